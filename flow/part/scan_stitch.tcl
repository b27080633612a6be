set block [ord::get_db_block]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items sorted by one key into count runs of near equal size.
proc split_even {items count} {
  set runs {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

# ORDER
# One strip of rows for each chain, counted from the bottom. Each strip is
# walked as a snake over an even number of bands, so that a chain starts and
# ends at the spine edge, where its ports are.
set chains {}
foreach strip [split_even [lsort -integer -index 2 $flops] $scan_chains] {
  set chain {}
  set band_index 0
  foreach band [split_even $strip $scan_bands] {
    set order [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $order -index 1 $band] {
      lappend chain [lindex $flop 0]
    }
    incr band_index
  }
  lappend chains $chain
}

# A synchronizer's first stage feeds only its next stage, so each such pair
# is kept together on one chain, the first stage ahead.
foreach {first_name next_name} $scan_stage_pairs {
  set first {}
  set next {}
  foreach chain $chains {
    foreach inst $chain {
      if {[string first $first_name [plain_name $inst]] == 0} { set first $inst }
      if {[string first $next_name [plain_name $inst]] == 0} { set next $inst }
    }
  }
  if {$first eq "" || $next eq ""} {
    error "no flops for the synchronizer stages $first_name and $next_name"
  }
  set moved {}
  foreach chain $chains {
    set index [lsearch -exact $chain $next]
    if {$index >= 0} { set chain [lreplace $chain $index $index] }
    set index [lsearch -exact $chain $first]
    if {$index >= 0} { set chain [linsert $chain [expr {$index + 1}] $next] }
    lappend moved $chain
  }
  set chains $moved
}

# STITCH
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }

  set net [$scan_in getNet]
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The port was tied low in the RTL. Its buffer and, once unused, the tie
  # cell go, and the port moves to the last flop's output.
  set old_net [$scan_out getNet]
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    set source [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
      set tie [[lindex [$source getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $source
    }
  }
  $scan_out disconnect
  odb::dbNet_destroy $old_net
  $scan_out connect $net

  puts "scan chain $index: [llength $chain] flops, from [plain_name [lindex $chain 0]] to [plain_name [lindex $chain end]]"
  incr index
}
