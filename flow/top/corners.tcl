set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

# CORNERS
# Setup at the slow corner, hold at both.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $top_db
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
