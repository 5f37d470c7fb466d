source /opt/signoff/sdc.tcl

# clocks, both slowed to the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

# loads and drivers
set_load 10 [all_outputs]
set data_inputs [get_ports {ing_* egr_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_en scan_in* rst_n apb_presetn}]
if {![info exists ::env(PSE_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
}

source [file join [file dirname [info script]] derates.sdc]

# core-side ports, tester budget
set core_outside [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain == 5} continue
  lappend core_scan_in [get_ports "scan_in[$chain]"]
  lappend core_scan_out [get_ports "scan_out[$chain]"]
}
set core_inputs [concat [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser* egr_tready}] $core_scan_in]
set core_outputs [concat [get_ports {ing_tready egr_tvalid egr_tdata*}] $core_scan_out]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# apb-side ports, with the apb_pclk chain
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_in[5]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[5]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# asynchronous resets reach only their synchronizers; bounded, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# apb crossing: a four-phase handshake with held data, so only the wire delay is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
