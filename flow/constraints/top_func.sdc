source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]

# loads and drivers
set_load 10 [all_outputs]
set data_inputs [get_ports {ing_* egr_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_en scan_in* rst_n apb_presetn}]
if {![info exists ::env(PSE_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
}

source [file join [file dirname [info script]] derates.sdc]

# ingress, west edge, adjacent reassembly block
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 400 [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser*}]
set_output_delay {*}$core_outside -max 400 [get_ports ing_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_tready]

# egress, east edge, flow-record block across the die
set_input_delay {*}$core_outside -max 550 [get_ports egr_tready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_tready]
set_output_delay {*}$core_outside -max 550 [get_ports {egr_tvalid egr_tdata*}]
set_output_delay {*}$core_outside -min 0 [get_ports {egr_tvalid egr_tdata*}]

# Scan ports carry no function in this mode, and a chain may end in a tile 600 um from its port, so the chip keeps
# them to 100 ps. Chain 5 is timed against apb_pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain == 5} continue
  lappend core_scan_in [get_ports "scan_in[$chain]"]
  lappend core_scan_out [get_ports "scan_out[$chain]"]
}
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# apb, south edge
set apb_outside [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_in[5]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_in[5]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[5]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[5]}]

# asynchronous resets reach only their synchronizers; bounded, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# apb crossing: a four-phase handshake with held data, so only the wire delay is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
