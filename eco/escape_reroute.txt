# pins at which the ECO's detailed routing stopped with DRT-1231 (no access
# point), one INSTANCE/PIN a line; their nets lose their wires and are routed
# again with the escape nets
u_egress.gen_table[46].entry[5]$_DFF_P_/D
u_egress.gen_table[18].entry[10]$_DFF_P_/D
