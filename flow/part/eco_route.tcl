# ROUTING OF A METAL-ONLY CHANGE
# A scratch session on the scratch DEF, in which every net outside the change
# is special wire: the router sees only the changed nets, which it routes on
# the change's layers, and keeps to every other shape.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(ECO_THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH)
set block [ord::get_db_block]

set changed {}
set in [open $::env(ECO_NETS)]
while {[gets $in line] >= 0} {
  lappend changed [lindex [split $line \t] 0]
}
close $in

set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
puts "eco: $regular regular nets, [llength $changed] changed"
if {$regular != [llength $changed]} {
  error "eco: the scratch DEF holds other regular nets than the change's"
}

# The design's own layer range, so that a kept wire above the change's layers
# is not routed anew. The router's own step, where the tools name one, keeps
# the changed nets to the change's layers and routes them.
set_routing_layers -signal $::env(ECO_DESIGN_LAYERS)
if {[info exists ::env(ECO_ROUTE_HOOK)] && $::env(ECO_ROUTE_HOOK) ne ""} {
  source $::env(ECO_ROUTE_HOOK)
} else {
  global_route -verbose
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
}
write_def $::env(ECO_OUT)/routed.def
