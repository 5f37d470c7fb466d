# Extraction of a routed stage in a session of its own: extract_parasitics drops the router's patches from the
# database in memory, so this session never saves it. Run from eco.tcl with PSE_ECO_STAGE set.
source $::env(PSE_ROOT)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage $::env(PSE_ECO_STAGE) both
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PSE_ECO_SPEF)
