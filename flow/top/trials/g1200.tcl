# The 1200 MHz grade: settings that differ from the 1.06 GHz flow.
