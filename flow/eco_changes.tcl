# PIN CHANGES OF A METAL-ONLY CHANGE
# Reads a change list (NET INSTANCE PIN, or - INSTANCE PIN to leave a pin
# open) and applies it to the loaded database: new nets are made, no cell is
# added, moved or resized. dont_touch is lifted from a touched cell or net for
# the edit and set again after it. Returns the names of every net whose pins
# changed.

proc eco_read_changes {path} {
  set changes {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} {
      error "eco: unreadable line '$line' in $path"
    }
    lappend changes $line
  }
  close $in
  return $changes
}

proc eco_apply_changes {path} {
  set block [ord::get_db_block]
  set touched {}
  set held {}
  foreach change [eco_read_changes $path] {
    lassign $change net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: $inst_name has no pin $pin_name"
    }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend held $old
      }
      if {[$old getName] ni $touched} {
        lappend touched [$old getName]
      }
      $iterm disconnect
    }
    if {$net_name eq "-"} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
    $iterm connect $net
    if {$net_name ni $touched} {
      lappend touched $net_name
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $touched
}
