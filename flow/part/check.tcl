source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $macro_libs] {
  read_liberty $lib
}
read_db $::env(PART_DB)

set failures {}
set report [open $::env(PART_REPORT) w]
proc result {name ok detail} {
  global failures report
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts $report "$word $name $detail"
  puts "$word $name $detail"
  if {!$ok} { lappend failures $name }
}

# CONSTRAINTS
# A warning while the SDC is read means a name that matches nothing or a
# command that did not take.
utl::teeStringBegin
read_sdc $::env(PART_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR)[^\n]*} $sdc_log]
result sdc_read [expr {$sdc_warnings == 0}] "$sdc_warnings warnings in [file tail $::env(PART_SDC)]"

source $platform/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
result check_setup [expr {$setup_log eq ""}] [lindex [split $setup_log "\n"] 0]

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set notch_right [expr {round(($notch_width + $core_margin) * $dbu)}]
set notch_top [expr {round(($notch_height + $core_margin) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] < $notch_right && [$box yMin] < $notch_top} {
    lappend problems "in the notch"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  result macro [expr {[llength $problems] == 0}] "$name [join $problems {, }]"
}

# PLACEMENT
set placement_ok [expr {![catch {check_placement -verbose}]}]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
result placement [expr {$placement_ok && $unplaced == 0}] "$unplaced unplaced"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
result supply_pins [expr {$open_supplies == 0}] "$open_supplies open supply pins"
# Vias from each macro's M4 supply pins
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} { continue }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M4"} { continue }
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    result macro_supply [expr {$vias > 0}] "[$inst getName] $net_name $vias vias"
  }
}
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  result power_grid_$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

close $report
if {[llength $failures]} {
  error "placed checks failed: [join $failures {, }]"
}
