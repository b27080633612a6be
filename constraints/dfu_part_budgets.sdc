# One set of budgets serves all four instances. They count from the mean
# clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NOTCH EDGE, FROM AND TO THE CENTRE STATION AND THE COMPOSITOR
set notch_inputs [get_ports {pix_* cell_ready}]
set_input_delay {*}$outside -max 400 $notch_inputs
set_input_delay {*}$outside -min 0 $notch_inputs

set notch_outputs [get_ports {cell_valid cell_data[*]}]
set_output_delay {*}$outside -max 350 $notch_outputs
set_output_delay {*}$outside -min 0 $notch_outputs

# SPINE EDGE, FROM AND TO THE NORTH STATION
set spine_inputs [get_ports {cfg_* rst_n part_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {win_* scan_out[*]}]
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
