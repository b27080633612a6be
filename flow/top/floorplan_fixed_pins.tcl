# The grade's top floorplan: the 1.06 GHz floorplan, then every signal pin put
# back where release 1.1's top has it, since the pin placer follows the
# netlist and would move them.
source [file join [file dirname [info script]] floorplan.tcl]

# PINS OF RELEASE 1.1
# Each pin gets its shape back as drawn, in database units.
proc fix_pin {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name is not in the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
source [file join [file dirname [info script]] pin_places.tcl]
write_db $::env(TOP_BUILD)/2_floorplan.odb
write_def $::env(TOP_BUILD)/2_floorplan.def
