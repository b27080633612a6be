set block [ord::get_db_block]

proc port_bits {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# SIDES
# The pixel broadcast, the cell records and the clock come from the pocket
# and enter at the notch edges. All other ports use the spine edge.
set notch_vertical_ports [port_bits {pix_*}]
set notch_horizontal_ports [port_bits {cell_*}]
set clock_ports [port_bits {clk}]
set spine_ports [concat [port_bits {win_*}] [port_bits {cfg_*}] \
  [port_bits {rst_n part_id* scan_*}]]

set placed [concat $notch_vertical_ports $notch_horizontal_ports $clock_ports $spine_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no pin side"
  }
}

# Tracks of M4 and M5
set track_pitch 0.048
set track_offset 0.012
proc on_track {value} {
  global track_pitch track_offset
  expr {$track_offset + ceil(($value - $track_offset) / $track_pitch - 1e-6) * $track_pitch}
}
set half_depth [expr {$pin_depth / 2}]

# SPINE EDGE, upward from the notch
set y [on_track [expr {$notch_height + $pin_corner_space}]]
foreach port $spine_ports {
  place_pin -pin_name $port -layer $vertical_edge_layer \
    -location [list $half_depth $y] -pin_size [list $pin_depth 0.024]
  set y [expr {$y + $spine_pin_pitch}]
}
if {$y > $macro_y - $macro_halo} {
  error "spine edge pins run beside the macro row"
}

# NOTCH EDGE FACING WEST, upward from the die corner
set y [on_track $pin_corner_space]
foreach port $notch_vertical_ports {
  place_pin -pin_name $port -layer $vertical_edge_layer \
    -location [list [expr {$notch_width + $half_depth}] $y] -pin_size [list $pin_depth 0.024]
  set y [expr {$y + $notch_pin_pitch}]
}

# The clock enters at the inner corner of the notch, nearest the middle of
# the partition's registers.
set clock_y [on_track [expr {$notch_height - $pin_corner_space}]]
if {$y > $clock_y - $notch_pin_pitch} {
  error "notch edge pins run into the clock pin"
}
foreach port $clock_ports {
  place_pin -pin_name $port -layer $vertical_edge_layer \
    -location [list [expr {$notch_width + $half_depth}] $clock_y] -pin_size [list $pin_depth 0.024]
}

# NOTCH EDGE FACING SOUTH, rightward from the die corner
set x [on_track $pin_corner_space]
foreach port $notch_horizontal_ports {
  place_pin -pin_name $port -layer $horizontal_edge_layer \
    -location [list $x [expr {$notch_height + $half_depth}]] -pin_size [list 0.024 $pin_depth]
  set x [expr {$x + $notch_pin_pitch}]
}
if {$x > $notch_width - $pin_corner_space} {
  error "notch edge pins run past the inner corner"
}
