# The router's own steps for the metal change's scratch session: the changed
# nets kept to the change's layers, routed without timing (the session has no
# libraries), and the wiring checked for opens and dead ends.
set_net_routing -layers $::env(ECO_LAYERS) [get_nets $changed]
global_route -verbose
detailed_route -no_timing -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
puts "eco: check_wiring faults [check_wiring]"
