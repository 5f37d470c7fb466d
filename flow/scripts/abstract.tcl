source $::env(PSE_ROOT)/flow/scripts/common.tcl

# One corner a session, so that each view keeps its own clock-to-output. The constraints leave out the driving
# cell (PSE_NO_DRIVER), which write_timing_model would otherwise count into every arc.
set corner $::env(PSE_CORNER)
read_libraries $corner
read_db $stage_dir/3_detail.odb
read_constraints
estimate_parasitics -placement

set folder $::env(PSE_BUILD)/abstract
file mkdir $folder
write_timing_model -library_name $::env(PSE_DESIGN)_$corner $folder/$::env(PSE_DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(PSE_DESIGN).lef
}
