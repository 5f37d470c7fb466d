source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage $::env(PSE_IMAGE_STAGE)

# placed or routed view: cells, macros, pins and wires, without the supply straps
set height [microns [[[ord::get_db_block] getDieArea] dy]]
set view [list \
  {gui::fit} \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Shape Types/Pins" visible true} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  [list save_image -resolution [expr {$height / 1200.0}] $::env(PSE_BUILD)/${level}_$::env(PSE_IMAGE_NAME).png] \
  [list save_image -resolution [expr {$height / 400.0}] $::env(PSE_BUILD)/${level}_$::env(PSE_IMAGE_NAME)_small.png]]
gui::show [join $view "; "] false
