# The 1333 MHz grade's one set for all four instances, before its rebudget.
# It counts from the mean clock arrival at the partition's registers and was
# set from flat timing of release 1.4's layouts at 750 ps (specification,
# Release 1.5: 1333 MHz grade, Budgets): each budget covers the worst copy's
# top side with at least the spread between the copies, and leaves the
# partition's side what its paths took at 833 ps. The record outputs count on
# the grade's arrival register at the compositor. A negative minimum lets the
# top deliver an input before the mean arrival, or need an output held after
# it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NOTCH EDGE, FROM AND TO THE CENTRE STATION AND THE COMPOSITOR
set pixel_inputs [get_ports {pix_*}]
set_input_delay {*}$outside -max 460 $pixel_inputs
set_input_delay {*}$outside -min -10 $pixel_inputs

set ready_inputs [get_ports {cell_ready}]
set_input_delay {*}$outside -max 300 $ready_inputs
set_input_delay {*}$outside -min -60 $ready_inputs

set notch_outputs [get_ports {cell_valid cell_data[*]}]
set_output_delay {*}$outside -max 450 $notch_outputs
set_output_delay {*}$outside -min 0 $notch_outputs

# SPINE EDGE, FROM AND TO THE NORTH STATION
set spine_inputs [get_ports {cfg_* rst_n part_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min -30 $spine_inputs

set spine_outputs [get_ports {win_* scan_out[*]}]
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min -40 $spine_outputs
