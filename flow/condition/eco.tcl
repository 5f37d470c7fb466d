# In pass-3 a repair round here, to the margins of the stages before (10 ps of setup), made 308 new or resized cells
# and rerouted 285 nets, and the router was left at 1,592 violations. A round now repairs only the misses of the
# routed unit: setup to 0 ps, hold to 5 ps, slew and capacitance to 5% below their limits (pass-4 left two pins at
# 0.33 ns of slew against 0.32 ns).
set eco_setup_margin 0
set eco_slew_margin 5
set eco_cap_margin 5
set eco_electrical 1

# In the taller outline every routed repair stopped with RSZ-0074 ("failed to build tree from global routes") on a
# net of the worst setup path, with a dont-touch on the net and its cells and after a new incremental global route
# of the changed nets alike. A repair that stops so is left out, and the miss stays for sign-off to judge.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[catch {uplevel 1 [list eco_repair_timing {*}$args]} message]} {
    if {![regexp {RSZ-0074} $message]} {
      error $message
    }
    puts "eco: repair_timing $args stopped with RSZ-0074 and is left out"
  }
}
# the second round stopped in repair_design with RSZ-0074 on a buffer of the first round's setup repair
set eco_rounds 1


# Clock edits ahead of the first round's repair (flow/scripts/eco_clock.tcl). Routed, the registers behind the
# configuration entries' clock gates arrived 45 ps after the port registers' mean at SS (pass-5-condition:
# u_config.g_entry mean 392.3 ps against 347.1 ps, worst 404.8 ps at a port register, port skew 57.8 ps), because
# clock_gates.tcl had put a delay buffer in front of each gate on the placement's estimate, which put the gates'
# two-level subtrees some 60 ps faster than routed (flow's routed timing: the gates' clock pins at the free
# registers' mean, their registers 95 ps later). And the leaf buffer of g_entry[24] left its pins at 61.8 ps of
# slew at TT (limit 60; 69.5 ps at the slow corner in the flow's timing). A probe of these edits on the pass-5
# database removed 67 gate delay buffers (the read-data gate kept its own: 33.2 ps of setup slack at its enable),
# upsized 5 clock buffers, and moved u_config.g_entry[0]'s registers from 436.4 to 399.5 ps in the flow's timing.
source $::env(PSE_ROOT)/flow/scripts/eco_clock.tcl
set eco_gate_late 50.0
set eco_gate_slack 40.0
set eco_clock_slew 60.0
