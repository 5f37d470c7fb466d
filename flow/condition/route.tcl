# Pass-1 and pass-2 capped the router at three passes, which took 60 minutes with the signature table's crowded
# square (1,930 violations left). With that square relieved (settings.tcl) three passes took 7 minutes and left 681
# violations (run pass-3-condition), so the router runs up to 20 passes.
set route_iterations 19
