source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 2_3_pins

# rows end the level's halo short of every macro, which keeps cells out of its surroundings
set tap_cell TAPCELL_ASAP7_75t_[string index [lindex $::env(PSE_VT) 0] 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

save_stage 2_4_taps
