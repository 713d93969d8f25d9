# spares that the unchecked ECO does not use, one SPARE REASON a line
spare_c09r06_nor_0 as an inverter its joined inputs shorted on M2 to the held clock net u_status.gen_entry[5].entry_clock_leaf1 at (186.44, 126.85), for 64 iterations of the first routing round
spare_c08r07_nand_0 its output shorted on M2 to the held net _000821_ at (166.86, 145.57), in both routing rounds of the second ECO
spare_c08r07_nor_1 the tapped net _003563_ to it left three M3 corner end-of-line keep-out markers against held shapes at (175.58, 145.47) in every routing round of the second ECO, keep-outs on either side notwithstanding
spare_c09r04_aoi_0 the net read_half0 to it left the M3 corner-spacing marker against the held net net12282 at (195.50, 88.12) in every routing round of the second ECO (release 1.1's finding there too)
spare_c09r04_oai_0 in its place, the net read_half0 to it left the same M3 corner-spacing marker at (195.50, 88.12) in both routing rounds
