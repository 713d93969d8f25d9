# spares that the unchecked ECO does not use, one SPARE REASON a line
spare_c09r06_nor_0 as an inverter its joined inputs shorted on M2 to the held clock net u_status.gen_entry[5].entry_clock_leaf1 at (186.44, 126.85), for 64 iterations of the first routing round
