set_thread_count $::env(HANDOFF_THREADS)
set script [file normalize [info script]]
set role handoff
if {[info exists ::env(HANDOFF_ROLE)]} {
  set role $::env(HANDOFF_ROLE)
}
set names {setup hold port_setup port_hold}

# Slacks in the libraries' time unit (ps), or none where nothing is timed
proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if {![regexp {(-?[0-9.]+)$} [string trim $text] -> slack]} {
    return none
  }
  return $slack
}

proc port_slack {side} {
  set worst ""
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.4f $worst
}

# REFERENCE
# SDCs can't be unloaded, so the project's SDC is timed by this script in a
# session of its own, started before this one loads anything.
if {$role eq "handoff"} {
  set project_log [file rootname $::env(HANDOFF_REPORT)]_project.log
  set ::env(HANDOFF_ROLE) project
  catch {exec [info nameofexecutable] -exit $script > $project_log 2>@1}
  set file [open $project_log]
  set text [read $file]
  close $file
  foreach name $names {
    set reference($name) none
    regexp -line "^slack $name (-?\[0-9.\]+)$" $text -> reference($name)
  }
}

# READ
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The stand-alone SDC must read cleanly and without the tree flag that the
# project's budgets need.
if {$role eq "project"} {
  set ::clock_tree_built 1
  set sdc $::env(HANDOFF_PROJECT_SDC)
} else {
  set sdc $::env(HANDOFF_SDC)
}
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_log]
if {$failed} {
  puts "\[ERROR\] read_sdc stopped: $message"
  incr warnings
}
puts "[file tail $sdc]: $warnings warnings"
set_propagated_clock [all_clocks]

# SLACK
# The worst of all paths can lie between registers, where the port budgets
# play no part, so the paths from and to the ports are compared as well.
foreach side {max min} name {setup hold} {
  set worst($name) [worst_slack $side]
  set worst(port_$name) [port_slack $side]
}
foreach name $names {
  puts "slack $name $worst($name)"
}
if {$role eq "project"} {
  exit
}

# RESULT
set tolerance 0.1
set problems {}
set figures {}
if {$warnings} {
  lappend problems "$warnings warnings"
}
foreach name $names {
  set label [string map {_ " "} $name]
  if {"none" in [list $worst($name) $reference($name)]} {
    lappend problems "no $label slack"
  } elseif {abs($worst($name) - $reference($name)) > $tolerance} {
    lappend problems "$label differs"
  }
  lappend figures "$label $worst($name) (project $reference($name))"
}
set word [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line "$word handoff sdc: [file tail $sdc], $warnings warnings, [join $figures {, }]"
if {[llength $problems]} {
  append line ": [join $problems {, }]"
}
set file [open $::env(HANDOFF_REPORT) w]
puts $file $line
close $file
puts $line
if {$word eq "FAIL"} {
  error "[file tail $sdc] failed the hand-off check"
}
