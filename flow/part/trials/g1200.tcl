# The 1200 MHz grade: settings that differ from the 1.06 GHz flow.

# CLOCK TREE
# The window macros clock gates, sized up for the wire up the pair channel
set macro_clock_gate ICGx5_ASAP7_75t_L

# NOTCH POCKETS
# At the outer end of each notch pin, on the pin layers: the spacing to wide
# metal of M4 and M5, which the router applies to an obstruction
set notch_pocket 0.072
set notch_pin_layers {M4 M5}
