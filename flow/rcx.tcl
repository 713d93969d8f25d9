# Parasitics of a routed stage, by OpenRCX with the platform's rules (ASAP7
# has one rule set, used at both corners). The database is not written here:
# extraction drops the router's patches.
set input $::env(RCX_STAGE)
source flow/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$input.spef
puts "rcx: wrote $stage_dir/$input.spef"
