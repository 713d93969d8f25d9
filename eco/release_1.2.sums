# release 1.2's final layout by content (runs/release_1.2.rst), which the
# rebuilt base must equal before the unchecked ECO runs on it
# (the SPEF size counts its *DATE line emptied; as written it was 206921937 bytes)
netlist 13369421 40cf8dc4db4329ea45bd4b8446071971bc8c99f83bc38c6649a25c0cd3284584
spef 206921904 800783c2a7c1107c2093ea6ef71a9eaa1e6cedb19b7e9f24f04946729696b0b5
gds 187240970 7cb710df16aa15e4e2d289e5bf936d58ec0fcd84978cf2d1ed1e23497cdf0c65
