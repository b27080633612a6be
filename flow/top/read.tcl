set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

# LIBRARIES
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}

# DESIGN
if {[info exists top_db]} {
  read_db $top_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(TOP_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $::env(PART_LEF)
  read_verilog $::env(TOP_NETLIST)
  link_design dfu_top
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
