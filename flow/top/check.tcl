source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_BUILD)/3_place.odb

set failures 0
set report [open $::env(TOP_REPORT) w]
proc result {name ok detail} {
  global failures report
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts $report "$word $name $detail"
  puts "$word $name $detail"
  if {!$ok} {
    incr failures
  }
}

# CONSTRAINTS
# Any warning while the SDC is read is a name that matches nothing or a
# command that did not take.
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_log]
result sdc [expr {$warnings == 0}] "$warnings warnings reading [file tail $::env(TOP_SDC)]"

source $platform/setRC.tcl
estimate_parasitics -placement

# An endpoint that one mode leaves untimed must be timed in the other, which
# top.mk checks from the lists written here. Every other finding fails.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set endpoints {}
set findings {}
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    if {![string match "*unconstrained endpoint*" $section]} {
      lappend findings [string trim $line]
    }
  } elseif {[string match "*unconstrained endpoint*" $section] && [string trim $line] ne ""} {
    lappend endpoints [string trim $line]
  }
}
set list [open $::env(TOP_REPORT).endpoints w]
puts -nonewline $list [join [lsort $endpoints] "\n"]
close $list
result check_setup [expr {[llength $findings] == 0}] "[llength $endpoints] endpoints untimed in this mode [join $findings {; }]"

# PLACEMENT
set block [ord::get_db_block]
set unplaced 0
set supply_open 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr supply_open
    }
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"
result supplies [expr {$supply_open == 0}] "$supply_open supply pins on no net"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result grid_$net $ok [expr {$ok ? "connected" : $message}]
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    incr macros
  }
}
result macros [expr {$macros == 12}] "$macros fixed macros of 12"

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
result slvt [expr {$share <= $slvt_share_max}] [format "%.1f%% of %d cells" $share $cells]

close $report
if {$failures} {
  error "$failures checks failed"
}
