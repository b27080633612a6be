source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARTITION OUTLINE
# The notch is the corner at the abstract's origin that no M1 obstruction
# covers. An abstract whose obstructions fill that corner has no notch for the
# top to use, so the floorplan stops there.
set part_master [[ord::get_db] findMaster dfu_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set notch_width $part_width
set notch_height $part_height
foreach box [$part_master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M1"} continue
  if {[$box yMin] <= 0 && [$box yMax] > 0} {
    set notch_width [expr {min($notch_width, [ord::dbu_to_microns [$box xMin]])}]
  }
  if {[$box xMin] <= 0 && [$box xMax] > 0} {
    set notch_height [expr {min($notch_height, [ord::dbu_to_microns [$box yMin]])}]
  }
}
if {$notch_width < 1.0 || $notch_height < 1.0} {
  error "dfu_part abstract has no free notch at its origin (notch $notch_width x $notch_height um)"
}
puts "partition outline $part_width x $part_height um, notch $notch_width x $notch_height um"

# DIE
# Two partitions and one channel across each way. The eastern and northern
# copies must land on the grid on which the partition's sites, rows and M4
# and M5 tracks repeat, or their pins fall between the top's tracks. The die
# therefore snaps down to that grid, so each channel ends under its limit.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
foreach {size step} [list $part_width $part_grid_x $part_height $part_grid_y] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "partition side $size um is not a multiple of its $step um grid"
  }
}
set die_width [expr {floor((2 * $part_width + $channel_max) / $part_grid_x + 1e-6) * $part_grid_x}]
set die_height [expr {floor((2 * $part_height + $channel_max) / $part_grid_y + 1e-6) * $part_grid_y}]
foreach band [list $north_band $south_band] {
  if {abs($band / $part_grid_y - round($band / $part_grid_y)) > 1e-6} {
    error "band of $band um is not a multiple of the partition's $part_grid_y um grid"
  }
}
set channel_y [expr {$die_height - 2 * $part_height}]
set die_height [expr {$die_height + $north_band + $south_band}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# A mirrored macro carries its pins off the top's tracks when its side is a
# whole number of track pitches, and the router then finds no way into them
# (DRT-0073). Each macro is moved by the remainder, towards the die centre,
# until a pin on each of its pin layers sits on a track.
proc snap_to_tracks {inst} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set done {}
  foreach iterm [$inst getITerms] {
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {$name in $done} continue
    lappend done $name
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set at [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set at [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set off [expr {($at - $origin) % $step}]
    if {$off == 0} continue
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    set bounds [$inst getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set shift [expr {([$bounds yMin] + [$bounds yMax]) / 2 < $centre_y ? $step - $off : -$off}]
      $inst setLocation $x [expr {$y + $shift}]
    } else {
      set shift [expr {([$bounds xMin] + [$bounds xMax]) / 2 < $centre_x ? $step - $off : -$off}]
      $inst setLocation [expr {$x + $shift}] $y
    }
  }
}
set channel_x [expr {$die_width - 2 * $part_width}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$south_band + $part_height + $channel_y / 2.0}]
puts [format "die %.3f x %.3f um, channels %.3f (spine) and %.3f um" $die_width $die_height $channel_x $channel_y]

# PARTITIONS
# Each copy sits in its own corner of the die with the notch towards the
# centre: R0 is drawn with the notch at the lower left.
set east_x [expr {$die_width - $part_width}]
set north_y [expr {$die_height - $north_band - $part_height}]
foreach {name orientation x y} [list \
    u_part_ne R0 $east_x $north_y \
    u_part_nw MY 0 $north_y \
    u_part_se MX $east_x $south_band \
    u_part_sw R180 0 $south_band] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  snap_to_tracks [$block findInst $name]
  [$block findInst $name] setPlacementStatus FIRM
}

# POCKET
set pocket_left [expr {$part_width - $notch_width}]
set pocket_right [expr {$east_x + $notch_width}]
set pocket_bottom [expr {$south_band + $part_height - $notch_height}]
set pocket_top [expr {$north_y + $notch_height}]
puts [format "pocket %.3f x %.3f um at (%.3f %.3f)" \
  [expr {$pocket_right - $pocket_left}] [expr {$pocket_top - $pocket_bottom}] $pocket_left $pocket_bottom]

# SLICE BANKS
# Two columns of two on each side of the slicer, every bank with its pin edge
# towards the middle. The rows stand apart by the east-west channel, which
# stays open for the pixel broadcast to the notch edges, unless a smaller gap
# is set. Bank index bit 2 picks the side, bit 1 the row and bit 0 the column
# (0 outer).
if {$bank_row_gap eq ""} {
  set bank_row_gap $channel_y
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set needed_width [expr {2 * ($bank_edge_margin + 2 * $bank_width + $bank_pin_gap) + $pocket_middle_min}]
set needed_height [expr {2 * ($bank_height + $macro_row_halo) + $bank_row_gap}]
if {$pocket_right - $pocket_left < $needed_width || $pocket_top - $pocket_bottom < $needed_height} {
  error [format "the banks need a pocket of %.2f x %.2f um, so a notch of at least %.2f x %.2f um" \
    $needed_width $needed_height [expr {($needed_width - $channel_x) / 2}] [expr {($needed_height - $channel_y) / 2}]]
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp $bank_index_pattern [$inst getName] -> index]} {
    error "bank [$inst getName] has no index in its name"
  }
  lappend banks $index [$inst getName]
}
if {[dict size $banks] != 8} {
  error "expected 8 slice banks, found [dict size $banks]"
}
dict for {index name} $banks {
  set side [expr {($index >> 2) & 1}]
  set row [expr {($index >> 1) & 1}]
  set column [expr {$index & 1}]
  set offset [expr {$bank_edge_margin + $column * ($bank_width + $bank_pin_gap)}]
  if {$side == 0} {
    set x [expr {$pocket_left + $offset}]
    set orientation MY
  } else {
    set x [expr {$pocket_right - $offset - $bank_width}]
    set orientation R0
  }
  if {$row == 1} {
    set y [expr {$centre_y + $bank_row_gap / 2.0}]
  } else {
    set y [expr {$centre_y - $bank_row_gap / 2.0 - $bank_height}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / $row_height) * $row_height}]
  # place_macro compares outlines and stops on a bank inside a partition's
  # notch (MPL-0041), so overlap is allowed here and checked on the polygons
  # after placement.
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact -allow_overlap
  snap_to_tracks [$block findInst $name]
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# cut_rows and tapcell cut rows around each macro's outline, which would
# empty the notches. Rows are cut here around the partitions' obstructions and
# the banks' outlines instead, and the obstructions become hard placement
# blockages. A row piece narrower than the M5 strap pitch could miss every
# strap, so it is dropped.
set halo [ord::microns_to_dbu $macro_row_halo]
set part_halo [ord::microns_to_dbu $part_row_halo]
set die [$block getDieArea]
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "dfu_part"} {
    set transform [$inst getTransform]
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      set rect [$box getBox]
      $transform apply $rect
      set x0 [expr {max([$rect xMin] - $part_halo, [$die xMin])}]
      set y0 [expr {max([$rect yMin] - $part_halo, [$die yMin])}]
      set x1 [expr {min([$rect xMax] + $part_halo, [$die xMax])}]
      set y1 [expr {min([$rect yMax] + $part_halo, [$die yMax])}]
      lappend blocked [list $x0 $y0 $x1 $y1]
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    }
  } else {
    set rect [$inst getBBox]
    lappend blocked [list [expr {[$rect xMin] - $halo}] [expr {[$rect yMin] - $halo}] \
      [expr {[$rect xMax] + $halo}] [expr {[$rect yMax] + $halo}]]
  }
}
set min_width [ord::microns_to_dbu $row_min_width]
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set site [$row getSite]
  set step [$site getWidth]
  set free [list [$bounds xMin] [$bounds xMax]]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 >= [$bounds yMax] || $y1 <= [$bounds yMin]} continue
    set pieces {}
    foreach {left right} $free {
      if {$x1 <= $left || $x0 >= $right} {
        lappend pieces $left $right
        continue
      }
      if {$x0 > $left} {
        lappend pieces $left [expr {$left + (($x0 - $left) / $step) * $step}]
      }
      if {$x1 < $right} {
        lappend pieces [expr {$right - (($right - $x1) / $step) * $step}] $right
      }
    }
    set free $pieces
  }
  if {$free eq [list [$bounds xMin] [$bounds xMax]]} continue
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$bounds yMin]
  odb::dbRow_destroy $row
  set piece 0
  foreach {left right} $free {
    if {$right - $left < $min_width} continue
    odb::dbRow_create $block ${name}_$piece $site $left $y $orientation HORIZONTAL \
      [expr {($right - $left) / $step}] $step
    incr piece
  }
}

# While dfu_part counts as a cover master, tapcell and the placer leave its
# outline alone and see only the hard blockages over its obstructions.
$part_master setType COVER
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
$part_master setType BLOCK

set row_area 0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] area]}]
}
puts [format "row area %.1f um2" [expr {$row_area / double($dbu * $dbu)}]]

# STATIONS
# Each station is a fence for the registers that the pipeline places there.
proc fence {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name: no instance matches $patterns"
  }
  puts [format "fence %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name $members $x0 $y0 $x1 $y1]
}

set spine_left [expr {$part_width}]
set spine_right [expr {$east_x}]
fence north_station $north_station_patterns \
  $spine_left [expr {$die_height - $north_band - $north_station_length}] $spine_right $die_height
fence centre_station $centre_station_patterns \
  [expr {$centre_x - $centre_station_size / 2.0}] [expr {$centre_y - $centre_station_size / 2.0}] \
  [expr {$centre_x + $centre_station_size / 2.0}] [expr {$centre_y + $centre_station_size / 2.0}]
fence south_station $south_station_patterns \
  $spine_left 0 $spine_right [expr {$south_band + $south_station_length}]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# Streams in, register port, clocks and resets enter on the north edge, the
# RGB stream and the scan outputs leave on the south edge. The partitions
# reach the die edge and the pin placer keeps pins off them, so every pin
# stands in the spine, on two layers each way. The grid is built first, so
# that no pin lands under a strap, where the router finds no way in.
set north_pins {}
set south_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[regexp $south_pin_pattern $name]} {
    lappend south_pins $name
  } else {
    lappend north_pins $name
  }
}
# The partitions were moved onto the track grid, so the region keeps one
# pin pitch clear of their edges.
set pin_left [expr {$spine_left + $pin_edge_clearance}]
set pin_right [expr {$spine_right - $pin_edge_clearance}]
set_io_pin_constraint -pin_names $north_pins -region top:$pin_left-$pin_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_left-$pin_right
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks


write_db $::env(TOP_BUILD)/2_floorplan.odb
write_def $::env(TOP_BUILD)/2_floorplan.def
