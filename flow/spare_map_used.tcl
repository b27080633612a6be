# SPARE MAP AFTER A METAL CHANGE
# As the base's map (write_spare_map in spares.tcl), with a tenth column:
# used for a cell of the change list, - for the others. A pin that the change
# left open reads -.
proc spare_net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc write_spare_map_used {path used} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "# Spare map of [$block getName], written from the final database after a metal change by flow/spare_map_used.tcl"
  puts $out "kind\tcluster\tname\tmaster\tx_um\ty_um\torient\ttie_net\tclock_net[expr {[llength $used] ? "\tuse" : ""}]"
  set rows {}
  set plain_used [lmap cell $used {string map {\\ {}} $cell}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set cluster -
    set tie -
    set clock -
    if {[regexp {^spare_(c\d+)_} $name -> cluster]} {
      if {[string match SDF* $master]} {
        set kind flop
        set tie [spare_net_name [$inst findITerm D]]
        set clock [spare_net_name [$inst findITerm CLK]]
      } elseif {[string match TIEHI* $master]} {
        set kind tiehi
      } elseif {[string match TIELO* $master]} {
        set kind tielo
        set tie [spare_net_name [$inst findITerm L]]
      } else {
        set kind gate
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set tie [spare_net_name $iterm]
            break
          }
        }
      }
    } elseif {[string match rev_alt_* $name]} {
      set kind rev_alt
    } elseif {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.g_(hi|lo)\.u_tie$} $name]} {
      set kind rev_bit
      set pin [expr {[string match TIEHI* $master] ? "H" : "L"}]
      set tie [spare_net_name [$inst findITerm $pin]]
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    set row [list $kind $cluster $name $master [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] [spare_def_orient [$inst getOrient]] $tie $clock]
    if {[llength $used]} {
      lappend row [expr {[string map {\\ {}} $name] in $plain_used ? "used" : "-"}]
    }
    lappend rows $row
  }
  foreach row [lsort -index 2 $rows] {
    puts $out [join $row \t]
  }
  close $out
  return [llength $rows]
}
