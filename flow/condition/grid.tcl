source $::env(PSE_ROOT)/flow/scripts/partition_grid.tcl
