# pins of untouched nets that are routed again with the escape nets, one
# INSTANCE/PIN a line, for a detailed routing that stops with DRT-1231 (no
# access point) on them. Empty: with every net that the ECO does not change
# held as fixed shapes (eco/escape.tcl), the router reaches only the pins of
# the changed nets. The runs that routed the whole database stopped on
# u_egress.gen_table[46].entry[5]$_DFF_P_/D and
# u_egress.gen_table[18].entry[10]$_DFF_P_/D.
