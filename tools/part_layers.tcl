# Only the nets of the window macros may use M1, which they need in the pair
# channels. M1 wires among the cells, beside the cells' own M1, break the
# kit's rule V0.M1.AUX.3.
set macro_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set macro_nets [$net getName] 1 }
  }
}
set cell_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $macro_nets [$net getName]]} {
    lappend cell_nets [$net getName]
  }
}
set_net_routing -layers M2-M5 [get_nets $cell_nets]
puts "M1 kept to [dict size $macro_nets] macro nets, [llength $cell_nets] nets on M2 to M5"
