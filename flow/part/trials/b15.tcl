# The 1333 MHz grade: the ECO-ready base's settings and spares.
source [file join [file dirname [info script]] b13.tcl]
