# Worst setup paths, one line each: slack, cell levels between the two
# registers, the module that holds both ends, start and end.
proc report_long_paths {file count} {
  set out [open $file w]
  puts $out [format "%8s %6s  %-24s %s" slack levels module "start -> end"]
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set instances {}
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set name [[$db_pin getInst] getName]
      if {$name ni $instances} {
        lappend instances $name
      }
    }
    set levels [expr {max(0, [llength $instances] - 2)}]
    set start [split [get_full_name [$path_end startpoint]] .]
    set end [split [get_full_name [$path_end endpoint]] .]
    set module {}
    foreach a [lrange $start 0 end-1] b [lrange $end 0 end-1] {
      if {$a ne $b} break
      lappend module $a
    }
    set module [expr {[llength $module] ? [join $module .] : "dfu_top"}]
    puts $out [format "%8.1f %6d  %-24s %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels $module \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  close $out
}
