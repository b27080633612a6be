set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "expected 8 instances of $macro_master, found [llength $macros]"
}

# Order by the indices in the instance names (slice, then macro), so that
# the four macros of one slice take two neighbouring pairs.
proc name_indices {inst} {
  regexp -all -inline {\d+} [$inst getName]
}
proc by_indices {a b} {
  foreach x [name_indices $a] y [name_indices $b] {
    if {$x eq "" || $y eq ""} { break }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  string compare [$a getName] [$b getName]
}
set macros [lsort -command by_indices $macros]

set master [[lindex $macros 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# As high as the core allows, with the bottom on a row boundary and on the
# M4 track pitch, so that every pin lies on a track. Rows and tracks meet
# every 2.16 um.
set row_height 0.27
set track_pitch 0.048
set top_edge [expr {$die_height - $core_margin}]
set rows_below [expr {int(floor(($top_edge - $macro_height - $core_margin) / $row_height))}]
while {[expr {round(($core_margin + $rows_below * $row_height) * $dbu)}] % round($track_pitch * $dbu)} {
  incr rows_below -1
}
set macro_y [expr {$core_margin + $rows_below * $row_height}]

# Facing pairs from the spine edge. The left macro of a pair is mirrored, so
# that both pin edges face the channel, which opens down to the RMW logic.
set pair_width [expr {2 * $macro_width + $pair_channel}]
set x $core_margin
foreach {left right} $macros {
  place_macro -macro_name [$left getName] -location [list $x $macro_y] \
    -orientation MY -exact
  set channel_left [expr {$x + $macro_width}]
  set channel_right [expr {$channel_left + $pair_channel}]
  place_macro -macro_name [$right getName] -location [list $channel_right $macro_y] \
    -orientation R0 -exact

  # The channel carries the macro pins' wires only.
  create_blockage -region [list $channel_left $macro_y $channel_right $top_edge]

  set x [expr {$x + $pair_width + $pair_gap}]
}

# PIN EDGE
# The macro's own obstruction leaves a strip of 0.1 um free at its edges.
# There the router ran wrong-way M4 jogs between tied pins, and dropped vias
# from M5 onto pins, over the macro's M4 supply pins 0.048 um in. M4 is
# closed from the supply pins inwards, and M5 over the strip, so that every
# pin is reached from the channel.
set supply_inset [expr {round($macro_supply_inset * $dbu)}]
set strip [expr {round($macro_edge_strip * $dbu)}]
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    odb::dbObstruction_create $block $m4 [$box xMin] [$box yMin] [expr {$edge - $supply_inset}] [$box yMax]
    odb::dbObstruction_create $block $m5 [expr {$edge - $strip}] [$box yMin] $edge [$box yMax]
  } else {
    set edge [$box xMin]
    odb::dbObstruction_create $block $m4 [expr {$edge + $supply_inset}] [$box yMin] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $m5 $edge [$box yMin] [expr {$edge + $strip}] [$box yMax]
  }
}

# Halo, clipped to the die
set die_box [$block getDieArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$die_box xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$die_box yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$die_box xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$die_box yMax])}]
}
