# release 1.0 (runs/release_1.0.rst): size in bytes and SHA-256
netlist 13985554 4160dc1a5767c9b151f2a9533c61f65a8bbe8196238b23d25610efa23a6c9354
spef 213221237 1aeb5374b1aed5de21b98bae8300bca95b9a66c57e902405e936f09aac958655
gds 191459240 bdd9a594fdcb74d1fd87327da1d160ccf9154aef511cc46cb5fa02f4a9781d3e
# The release's GDS and SPEF were written between commits 0cf6103 and
# f63e884. A search of that whole window on run 14's rebuild found their
# dates at 00:51:52 and 00:53:45, so a minute either side is kept.
gds_written 2026-12-27T00:50:52 2026-12-27T00:52:52
spef_written 2026-12-27T00:52:45 2026-12-27T00:54:45
