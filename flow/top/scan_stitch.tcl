set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [$die yMax]
set die_right [$die xMax]
set band [ord::microns_to_dbu $scan_band_height]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set pin [[$input getMTerm] getName]
      if {$pin in {CLK A}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Serpentine order, north to south in bands, east and west by turns.
proc scan_key {x y} {
  global die_top die_right band
  set row [expr {($die_top - $y) / $band}]
  set along [expr {$row % 2 ? $die_right - $x : $x}]
  return [expr {$row * 10000000 + $along}]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni $scan_chain_clocks} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list [scan_key $x $y] $x [$inst getName]]
}

# CHAIN ORDER
# The main clock's flops are dealt by band: each band is cut into one piece
# per chain along the serpentine, so every chain runs the whole die north to
# south. Each main chain passes the partitions' chain of its own index where
# their spine pins lie.
set main_chains [llength $scan_main_chains]
set chain_members {}
set members {}
foreach entry [dict get $flops clk] {
  dict lappend members [expr {[lindex $entry 0] / 10000000}] $entry
}
foreach row [lsort -integer [dict keys $members]] {
  set entries [lsort -index 0 -integer [dict get $members $row]]
  set count [llength $entries]
  for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * $count / $main_chains}]
    set last [expr {($chain + 1) * $count / $main_chains - 1}]
    foreach entry [lrange $entries $first $last] {
      dict lappend chain_members $chain [list [lindex $entry 0] flop [lindex $entry 2]]
    }
  }
}
foreach chain $scan_main_chains {
  foreach part $scan_partitions {
    set inst [$block findInst $part]
    set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
    set key [scan_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend chain_members $chain [list $key part $part]
  }
}
set register_chain [lindex $scan_register_chains 0]
foreach entry [lsort -index 0 -integer [dict get $flops reg_clk]] {
  dict lappend chain_members $register_chain [list [lindex $entry 0] flop [lindex $entry 2]]
}

# A synchronizer's first stage feeds its second stage only, so the second
# stage is taken out of its place and follows the first on the same chain.
set orders {}
set followers {}
set stages {}
foreach chain [dict keys $chain_members] {
  foreach entry [dict get $chain_members $chain] {
    set name [lindex $entry 2]
    if {[regexp $scan_sync_stage_pattern $name -> parent stage]} {
      dict set stages $parent $stage $name
    }
  }
}
dict for {parent named} $stages {
  if {![dict exists $named meta]} continue
  set others [dict remove $named meta]
  if {[dict size $others] != 1} {
    error "synchronizer $parent has stages [dict keys $named]"
  }
  dict set followers [dict get $named meta] [lindex [dict values $others] 0]
}
set moved [dict values $followers]
foreach chain [lsort -integer [dict keys $chain_members]] {
  set order {}
  foreach entry [lsort -index 0 -integer [dict get $chain_members $chain]] {
    lassign $entry key kind name
    if {$kind eq "flop" && $name in $moved} continue
    lappend order [list $kind $name]
    if {[dict exists $followers $name]} {
      lappend order [list flop [dict get $followers $name]]
    }
  }
  dict set orders $chain $order
}

# STITCH
# Each element's SI (or the partition's scan_in) moves to the output of the
# one before it. The buffer that held scan_out low now drives it from the
# last element.
proc element_output {chain kind name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$kind eq "part"} {
    set iterm [$inst findITerm "scan_out\[$chain\]"]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block ${name}_scan_out_$chain]
    }
    return [$iterm getNet]
  }
  return [[$inst findITerm QN] getNet]
}

proc element_input {chain kind name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$kind eq "part"} {
    return [$inst findITerm "scan_in\[$chain\]"]
  }
  return [$inst findITerm SI]
}

dict for {chain order} $orders {
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "no net on port scan_in\[$chain\]"
  }
  foreach element $order {
    lassign $element kind name
    set iterm [element_input $chain $kind $name]
    $iterm disconnect
    $iterm connect $previous
    set previous [element_output $chain $kind $name]
  }
  set port_net [$block findNet "scan_out\[$chain\]"]
  set tie_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_buffer [$iterm getInst]
    }
  }
  if {$tie_buffer eq "" || ![string match BUF* [[$tie_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$tie_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts [format "scan chain %d: %d elements" $chain [llength $order]]
}
