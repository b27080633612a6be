set_thread_count $::env(FLAT_THREADS)

# One level's wires for flat timing before sign-off: extracted where the
# layout is routed, estimated from the placement where it is not.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
  set kind "routed, extracted"
} else {
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  set kind "placed, estimated"
}
set file [open $::env(FLAT_KIND) w]
puts $file $kind
close $file
