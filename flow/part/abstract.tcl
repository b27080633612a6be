source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(PART_DB)
write_abstract_lef -bloat_occupied_layers $::env(PART_ABSTRACT)
