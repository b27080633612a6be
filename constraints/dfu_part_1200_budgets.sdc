# The 1200 MHz grade's one set for all four instances. It counts from the
# mean clock arrival at the partition's registers and was derived from flat
# timing of release 1.1's layouts at 833 ps (specification, Release 1.2:
# 1200 MHz grade, Budgets): the record outputs give the top 60 ps more,
# cell_ready gives the partition 200 ps more and the spine outputs are held
# 20 ps longer; the other ports keep the 1.06 GHz set's absolute times. A
# negative minimum lets the top deliver an input before the mean arrival, or
# need an output held after it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NOTCH EDGE, FROM AND TO THE CENTRE STATION AND THE COMPOSITOR
set pixel_inputs [get_ports {pix_*}]
set_input_delay {*}$outside -max 500 $pixel_inputs
set_input_delay {*}$outside -min -10 $pixel_inputs

set ready_inputs [get_ports {cell_ready}]
set_input_delay {*}$outside -max 300 $ready_inputs
set_input_delay {*}$outside -min -60 $ready_inputs

set notch_outputs [get_ports {cell_valid cell_data[*]}]
set_output_delay {*}$outside -max 560 $notch_outputs
set_output_delay {*}$outside -min 0 $notch_outputs

# SPINE EDGE, FROM AND TO THE NORTH STATION
set spine_inputs [get_ports {cfg_* rst_n part_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min -30 $spine_inputs

set spine_outputs [get_ports {win_* scan_out[*]}]
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min -40 $spine_outputs
