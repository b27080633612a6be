read_db $::env(SPARE_DB)
source [file join [file dirname [info script]] spares.tcl]
# after a metal change, the cells of its change list are marked used
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
  source [file join [file dirname [info script]] eco_changes.tcl]
  source [file join [file dirname [info script]] spare_map_used.tcl]
  set used {}
  foreach change [eco_read_changes $::env(SPARE_CHANGES)] {
    set inst [lindex $change 1]
    if {$inst ni $used} {
      lappend used $inst
    }
  }
  puts "spare map: [write_spare_map_used $::env(SPARE_MAP) $used] cells, [llength $used] used"
} else {
  puts "spare map: [write_spare_map $::env(SPARE_MAP)] cells"
}
