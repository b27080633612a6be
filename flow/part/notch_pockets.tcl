# NOTCH POCKETS
# The database stores the notched die as its bounding box and keeps the notch
# as system-reserved obstructions on every layer. A notch pin ends on that
# obstruction's edge, which the router then reports as an end-of-line and a
# short at every pin, though nothing is drawn there (the router markers record
# of release 1.0). On the pin layers the obstruction is replaced by plain
# obstructions that leave a pocket at the outer end of each pin, as deep and
# as wide to either side as the layers' spacing to wide metal, which the
# router applies to an obstruction. The other layers keep the notch, and so
# does the placement blockage.
#
# Needs: notch_width, notch_height (um), notch_pocket (um), notch_pin_layers.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round($notch_width * $dbu)}]
set notch_y [expr {round($notch_height * $dbu)}]
set pocket [expr {round($notch_pocket * $dbu)}]

# Pins whose outer end lies on a notch edge, by layer and edge
array set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $notch_pin_layers $layer] < 0} { continue }
      if {[$box yMin] == $notch_y && [$box xMax] <= $notch_x} {
        lappend pins($layer,south) [list [$box xMin] [$box xMax]]
      } elseif {[$box xMin] == $notch_x && [$box yMax] <= $notch_y} {
        lappend pins($layer,west) [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# A band along an edge, from 0 to the edge's length, less the pockets:
# the pieces between them
proc band_pieces {length spans pocket} {
  set pieces {}
  set from 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set cut_low [expr {max(0, $low - $pocket)}]
    if {$cut_low > $from} { lappend pieces [list $from $cut_low] }
    set from [expr {max($from, $high + $pocket)}]
  }
  if {$from < $length} { lappend pieces [list $from $length] }
  return $pieces
}

set swapped 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { continue }
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} { continue }
  set name [$layer getName]
  if {[lsearch -exact $notch_pin_layers $name] < 0} { continue }
  if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != $notch_x || [$box yMax] != $notch_y} {
    error "the reserved obstruction on $name is not the notch"
  }
  set south [expr {[info exists pins($name,south)] ? $pins($name,south) : {}}]
  set west [expr {[info exists pins($name,west)] ? $pins($name,west) : {}}]
  odb::dbObstruction_destroy $obstruction
  # The notch less a band of the pocket's depth along each edge that holds pins
  set top [expr {[llength $south] ? $notch_y - $pocket : $notch_y}]
  set right [expr {[llength $west] ? $notch_x - $pocket : $notch_x}]
  set pieces 1
  odb::dbObstruction_create $block $layer 0 0 $right $top
  if {[llength $south]} {
    foreach piece [band_pieces $right $south $pocket] {
      lassign $piece low high
      odb::dbObstruction_create $block $layer $low $top $high $notch_y
      incr pieces
    }
  }
  if {[llength $west]} {
    foreach piece [band_pieces $notch_y $west $pocket] {
      lassign $piece low high
      odb::dbObstruction_create $block $layer $right $low $notch_x $high
      incr pieces
    }
  }
  puts "notch pockets on $name: [llength $south] pins on the south edge, [llength $west] on the west edge, $pieces obstructions"
  incr swapped
}
if {$swapped != [llength $notch_pin_layers]} {
  error "found the notch obstruction on $swapped of [llength $notch_pin_layers] pin layers"
}
