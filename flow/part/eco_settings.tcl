# GATES
# One gate for each macro clock pin, at the place of the macro's clock buffer,
# enabled by the net on the macro's own enable pin.
set gate_master ICGx5_ASAP7_75t_L
set gate_tie_master TIELOx1_ASAP7_75t_L
set gate_pins {rclk {read ren_in} wclk {write wen_in}}
set macro_clock_buffer_pattern clkbuf_macro_*
set macro_clock_ndr macro_clock
# Distance in um from the macro's lower edge to the gates
set gate_drop 10.0
