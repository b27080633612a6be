# DATABASE OF A METAL-ONLY CHANGE
# The spliced DEF read into a new database; netlist from it.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
if {[info exists ::env(ECO_CHECK_HOOK)] && $::env(ECO_CHECK_HOOK) ne ""} {
  source $::env(ECO_CHECK_HOOK)
}
write_db $::env(ECO_OUT)/6_final.odb
write_verilog $::env(ECO_OUT)/6_final.v
