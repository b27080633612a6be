# Repairs setup and hold on extracted wires; each round routes its changes
# again and is undone if it loses. The delay cells are freed for hold, as in
# the earlier stages.
unset_dont_use [get_lib_cells $hold_cells]
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules]
set_dont_use [get_lib_cells $hold_cells]
