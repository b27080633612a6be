# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 straps run over the partitions, whose own grid ends on M5.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6 to M7 cuts stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Their supply pins are M5 straps, joined by the core grid's M6 straps above.
define_pdn_grid -name partitions -macro -cells dfu_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SLICE BANKS
# Bank supply pins are M4 rails across the macro; M5 straps cross them.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
