# keep-outs placed on the ground net for the ECO's detailed routing and taken out after it,
# one LAYER X1 Y1 X2 Y2 REASON a line (um)
M3 195.40 88.02 195.60 88.22 the end of the held net net12282's M3 wire at (195.52, 88.11): the ECO's nets that came down beside it broke M3 corner spacing in release 1.1 and in each ECO of release 1.3
