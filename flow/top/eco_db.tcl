# DATABASE OF A METAL-ONLY CHANGE
# The spliced DEF read into a new database; netlist from it.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
if {[info exists ::env(ECO_CHECK_HOOK)] && $::env(ECO_CHECK_HOOK) ne ""} {
  source $::env(ECO_CHECK_HOOK)
}
write_db $::env(ECO_OUT)/6_final.odb
write_verilog $::env(ECO_OUT)/6_final.v
