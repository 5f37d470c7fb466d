# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the kit's SRAMs have a typical view only, so they take a 10% derate at every corner
set typical_only_macros [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only_macros]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only_macros
  set_timing_derate -cell_delay -late 1.10 $typical_only_macros
}
