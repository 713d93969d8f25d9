# Routing blockages for the escape ECO's routing, one LAYER XMIN YMIN XMAX YMAX
# (um) a line. eco/escape.tcl adds each as an obstruction before global
# routing of the changed nets and removes it after detailed routing, so the
# final layout has none. The router keeps its spacing rules to the held
# (unchanged) nets' shapes, but not the corner-to-corner rule of M3
# (LEF58_CORNERSPACING, 20 nm): sign-off's routing check of the first
# routed ECO layout found it broken at seven places, each between a changed
# and a held net, and its DRC deck found the one at 107.6, 94.7 (M3.S.6).
# Each blockage is a 100 nm square on M3 around one marker:
#   _000916_ and _012410_ at 103.671 72.427
#   _006194_ and _012406_ at 98.955 74.190
#   _012406_ and _098732_ at 90.495 70.440
#   _012409_ and _100917_ at 108.315 73.231
#   _016376_ and _016684_ at 64.323 64.560
#   _045158_ and net7559 at 107.595 94.747 (110 x 90 nm)
#   net2626 and net3772 at 106.227 101.707
M3 103.621 72.377 103.721 72.477
M3 98.905 74.140 99.005 74.240
M3 90.445 70.390 90.545 70.490
M3 108.265 73.181 108.365 73.281
M3 64.273 64.510 64.373 64.610
M3 107.540 94.700 107.650 94.790
M3 106.177 101.657 106.277 101.757
