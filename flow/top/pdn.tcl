# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 straps run over the partitions, whose own grid ends on M5. The
# partitions draw four fifths of the current, so the straps are dense: each
# net holds a fifth of M6 and a quarter of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 2.16 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6 to M7 cuts stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Their supply pins are M5 straps, joined by the core grid's M6 straps above.
define_pdn_grid -name partitions -macro -cells dfu_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SLICE BANKS
# Bank supply pins are M4 rails across the macro; M5 straps cross them.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# POCKET STRAPS
# pdngen keeps the core grid off each partition's whole bounding box, so the
# notches, which hold the pocket's rows and banks, got no M5 straps, and their
# rails were fed along M2 from the channels. The core grid's M5 pattern is
# drawn again wherever no partition, bank or M5 shape stands, with the same via
# stacks down to the rails and up to M6 as in the channels.
proc span_minus {spans cut_lo cut_hi} {
  set result {}
  foreach span $spans {
    lassign $span lo hi
    if {$cut_hi <= $lo || $cut_lo >= $hi} {
      lappend result $span
      continue
    }
    if {$cut_lo > $lo} { lappend result [list $lo $cut_lo] }
    if {$cut_hi < $hi} { lappend result [list $cut_hi $hi] }
  }
  return $result
}

proc pocket_straps {strap_layer_name rail_layer_name upper_layer_name pitch clearance part_clearance pin_reach} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set strap_layer [$tech findLayer $strap_layer_name]
  set die [$block getDieArea]
  set rail_level [[$tech findLayer $rail_layer_name] getRoutingLevel]
  set strap_level [$strap_layer getRoutingLevel]
  set pitch_dbu [ord::microns_to_dbu $pitch]
  set clear_dbu [ord::microns_to_dbu $clearance]
  set part_clear_dbu [ord::microns_to_dbu $part_clearance]
  set reach_dbu [ord::microns_to_dbu $pin_reach]

  # Keep-outs: the partitions' obstructions and pins on the strap layer, each
  # pin drawn out from its edge so that its way in stays open, and every bank
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    if {[$master getName] eq "dfu_part"} {
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $strap_layer} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend keepouts [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $part_clear_dbu]
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $strap_layer} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend keepouts [list [$rect xMin] [expr {[$rect yMin] - $reach_dbu}] \
              [$rect xMax] [expr {[$rect yMax] + $reach_dbu}] $clear_dbu]
          }
        }
      }
    } else {
      set rect [$inst getBBox]
      lappend keepouts [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $clear_dbu]
    }
  }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set rails {}
    set uppers {}
    set stack {}
    set upper_via ""
    set width 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          set level [[$via getBottomLayer] getRoutingLevel]
          if {$level >= $rail_level && $level < $strap_level} {
            dict set stack $bottom $via
          }
          if {$bottom eq $strap_layer_name && $top eq $upper_layer_name} {
            set upper_via $via
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq $strap_layer_name} {
          lappend straps $rect
          set width [expr {[$box xMax] - [$box xMin]}]
        } elseif {$layer eq $rail_layer_name} {
          lappend rails $rect
        } elseif {$layer eq $upper_layer_name} {
          lappend uppers $rect
        }
      }
    }
    if {![llength $straps] || $upper_via eq "" || [dict size $stack] != $strap_level - $rail_level} {
      error "pocket straps: no $strap_layer_name straps or vias on $net_name to copy"
    }
    # pdngen squares off each stack's middle layers with a fill rectangle,
    # or the crossed via pads break the rectangles-only rule; so do we.
    set fills {}
    foreach layer_name [dict keys $stack] {
      if {$layer_name eq $rail_layer_name} continue
      set layer [$tech findLayer $layer_name]
      foreach via [dict values $stack] {
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          if {[dict exists $fills $layer_name]} {
            lassign [dict get $fills $layer_name] fx0 fy0 fx1 fy1
            dict set fills $layer_name [list [expr {min($fx0, [$box xMin])}] [expr {min($fy0, [$box yMin])}] \
              [expr {max($fx1, [$box xMax])}] [expr {max($fy1, [$box yMax])}]]
          } else {
            dict set fills $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    if {[dict size $fills] != $strap_level - $rail_level - 1} {
      error "pocket straps: the via stack on $net_name has no pad on some middle layer"
    }

    # The pattern's phase from the longest strap, which is a core one
    set longest [lindex [lsort -integer -decreasing -command {apply {{a b} {
      expr {([lindex $a 3] - [lindex $a 1]) - ([lindex $b 3] - [lindex $b 1])}
    }}} $straps] 0]
    set phase [expr {([lindex $longest 0] + [lindex $longest 2]) / 2 % $pitch_dbu}]
    set wire [odb::dbSWire_create $net ROUTED]
    set added 0
    set vias 0
    for {set x [expr {[$die xMin] + $phase}]} {$x < [$die xMax]} {incr x $pitch_dbu} {
      set x0 [expr {$x - $width / 2}]
      set x1 [expr {$x0 + $width}]
      set spans [list [list [$die yMin] [$die yMax]]]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1 margin
        if {$x1 + $margin <= $kx0 || $x0 - $margin >= $kx1} continue
        set spans [span_minus $spans [expr {$ky0 - $margin}] [expr {$ky1 + $margin}]]
      }
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x1 + $clear_dbu <= $sx0 || $x0 - $clear_dbu >= $sx1} continue
        set spans [span_minus $spans [expr {$sy0 - $clear_dbu}] [expr {$sy1 + $clear_dbu}]]
      }
      foreach span $spans {
        lassign $span y0 y1
        if {$y1 - $y0 < $clear_dbu} continue
        # A strap that ends part way across an upper strap is drawn to its far edge
        foreach upper $uppers {
          lassign $upper ux0 uy0 ux1 uy1
          set y [expr {($uy0 + $uy1) / 2}]
          if {$x0 < $ux0 || $x1 > $ux1 || $y < $y0 || $y > $y1} continue
          set y0 [expr {min($y0, $uy0)}]
          set y1 [expr {max($y1, $uy1)}]
        }
        odb::dbSBox_create $wire $strap_layer $x0 $y0 $x1 $y1 STRIPE
        incr added
        foreach rail $rails {
          lassign $rail rx0 ry0 rx1 ry1
          set y [expr {($ry0 + $ry1) / 2}]
          if {$x0 < $rx0 || $x1 > $rx1 || $y < $y0 || $y > $y1} continue
          dict for {bottom via} $stack {
            odb::dbSBox_create $wire $via $x $y STRIPE
          }
          dict for {layer_name fill} $fills {
            lassign $fill fx0 fy0 fx1 fy1
            odb::dbSBox_create $wire [$tech findLayer $layer_name] \
              [expr {$x + $fx0}] [expr {$y + $fy0}] [expr {$x + $fx1}] [expr {$y + $fy1}] DRCFILL
          }
          incr vias
        }
        foreach upper $uppers {
          lassign $upper ux0 uy0 ux1 uy1
          set y [expr {($uy0 + $uy1) / 2}]
          if {$x0 < $ux0 || $x1 > $ux1 || $uy0 < $y0 || $uy1 > $y1} continue
          odb::dbSBox_create $wire $upper_via $x $y STRIPE
          incr vias
        }
      }
    }
    puts [format "pocket straps %s: %d straps, %d via sites" $net_name $added $vias]
  }
}

pocket_straps M5 M2 M6 5.4 1.0 0.5 3.0
