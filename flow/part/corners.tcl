# The slow corner repairs setup and the fast one hold, in one session.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach lib [concat $::env($variable) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
