source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster dfu_part]

# REACH
# K-means puts each centre where its group's registers are densest, and can
# leave a far corner of a group (the slicer divider's tail) farther than the
# limit from every cluster. While a register lies farther than the goal
# from every centre, the centre of its own group nearest to it moves onto
# the register of that group, within the goal of it, that keeps the
# registers which the centre served nearest to some centre. Centres stay on
# registers, so on rows, and the set with the least worst distance is kept.
set spare_reach_goal 30.0                   ;# um, register to a cluster centre
set spare_reach_rounds 30

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Index of the nearest centre and its distance.
proc spare_nearest {point centres {skip -1}} {
  set best -1
  set best_distance 1e18
  set index 0
  foreach centre $centres {
    if {$index != $skip} {
      set distance [spare_distance $point $centre]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  list $best $best_distance
}

proc spare_refine {groups_points groups_centres} {
  global spare_reach_goal spare_reach_rounds
  set centres [concat {*}$groups_centres]
  set owner {}
  set points {}
  set group 0
  foreach group_points $groups_points group_centres $groups_centres {
    foreach centre $group_centres {
      lappend owner $group
    }
    foreach point $group_points {
      lappend points [list {*}$point $group]
    }
    incr group
  }
  set best_worst 1e18
  set best_centres $centres
  for {set round 0} {$round <= $spare_reach_rounds} {incr round} {
    set worst -1.0
    set far {}
    foreach point $points {
      lassign [spare_nearest $point $centres] index distance
      if {$distance > $worst} {
        set worst $distance
        set far $point
      }
    }
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_centres $centres
    }
    if {$worst <= $spare_reach_goal || $round == $spare_reach_rounds} break

    # The far register's own group's nearest centre, and what it serves.
    set group [lindex $far 2]
    set best -1
    set best_distance 1e18
    set index 0
    foreach centre $centres {
      if {[lindex $owner $index] == $group && [spare_distance $far $centre] < $best_distance} {
        set best $index
        set best_distance [spare_distance $far $centre]
      }
      incr index
    }
    set served {}
    foreach point $points {
      lassign [spare_nearest $point $centres] index distance
      if {$index == $best} {
        lappend served [list $point [lindex [spare_nearest $point $centres $best] 1]]
      }
    }

    # The candidate that keeps the served registers nearest.
    set chosen {}
    set chosen_cost 1e18
    foreach point $points {
      if {[lindex $point 2] != $group || [spare_distance $point $far] > $spare_reach_goal - 4.0} continue
      set cost 0.0
      foreach entry $served {
        lassign $entry member other
        set cost [expr {max($cost, min([spare_distance $member $point], $other))}]
      }
      if {$cost < $chosen_cost} {
        set chosen_cost $cost
        set chosen [lrange $point 0 1]
      }
    }
    if {$chosen eq ""} break
    lset centres $best $chosen
    puts [format "spare reach: %.1f um at %.1f %.1f, centre %d moved to %.1f %.1f" $worst \
      [lindex $far 0] [lindex $far 1] $best {*}$chosen]
  }
  set centres $best_centres
  puts [format "spare reach: every register within %.1f um of a centre" $best_worst]

  set refined {}
  set index 0
  foreach group_centres $groups_centres {
    set count [llength $group_centres]
    lappend refined [lrange $centres $index [expr {$index + $count - 1}]]
    incr index $count
  }
  return $refined
}

# Release 1.5's insertion, with every group's centres refined together
# before any cluster is placed.
proc spare_insert {groups strap_layer strap_keepout reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_free_rows $strap_layer $strap_keepout]
  set groups_points {}
  set groups_centres {}
  foreach group $groups {
    lassign $group name patterns count clock
    set points [spare_register_points $patterns]
    if {[llength $points] < $count} {
      error "spare group $name: [llength $points] registers for $count clusters"
    }
    if {[$block findNet $clock] eq "NULL"} {
      error "spare group $name: no clock net $clock"
    }
    lappend groups_points $points
    lappend groups_centres [spare_kmeans $points $count]
  }
  set groups_centres [spare_refine $groups_points $groups_centres]

  set index 0
  foreach group $groups centres $groups_centres {
    lassign $group name patterns count clock
    set clock_net [$block findNet $clock]
    foreach centre $centres {
      lassign $centre x y
      set cluster [format c%02d $index]
      set cells [spare_cluster rows $cluster $x $y $clock_net $reach_um]
      set far 0.0
      foreach inst $cells {
        set box [$inst getBBox]
        set far [expr {max($far, abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y))}]
      }
      puts [format "spare cluster %s (%s) at %.1f %.1f on %s, cells within %.1f um" $cluster $name $x $y $clock $far]
      incr index
    }
  }
  return $index
}

# SPARES
set clusters [spare_insert $spare_groups $spare_strap_layer $spare_strap_keepout $spare_site_reach]
puts "spare clusters: $clusters"

# REVISION FIELD
# The field's ties are made firm first, so that their opposites are placed
# beside them and never over them where the rows are full.
foreach inst [$block getInsts] {
  if {[string match *u_revision.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set bits [spare_revision $spare_strap_layer $spare_strap_keepout]
puts "revision bits: $bits"
if {$bits != 8} {
  error "the revision field has $bits tie cells, not 8"
}
# Legalization moves tie cells towards their loads even when firm, so the
# ties and their opposites are locked.
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.|^rev_alt_} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# LEGALIZE
# Cells that a spare was put over move aside.
$part_master setType COVER
detailed_placement
check_placement -verbose
$part_master setType BLOCK

# SAVE
write_db $::env(TOP_BUILD)/3_1_spares.odb
write_def $::env(TOP_BUILD)/3_1_spares.def
