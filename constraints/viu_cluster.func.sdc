# Cluster top level, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1111 [get_ports clk]

# AXI clock
# The gate on aclk_en passes one high phase of core_clk in every other cycle, so the generated clock
# rises at core edges 1 and 5 and falls at edge 2 (2222 ps, 25% high).
set axi_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in this mode. The enable also forces every clock gate open, so holding it low
# is what lets the gates' own enables be timed.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports iss_stall]

# The tiles' timing models carry no slew limit on their pins, so repair left a pipe-5 operand reaching
# its tile with 580 ps. The kit's own limit is set on the design, so that the top's repair and checks
# see it at the tile pins too.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_axi [at_mean_arrival axi_clk]

# Register file, south edge
set rf_inputs [get_ports -filter "direction == input" rf_*]
set rf_outputs [get_ports -filter "direction == output" rf_*]
set_input_delay {*}$outside -max 445 $rf_inputs
set_input_delay {*}$outside -min 0 $rf_inputs
set_output_delay {*}$outside -max 445 $rf_outputs
set_output_delay {*}$outside -min 0 $rf_outputs

# Issue port and stall, west edge
set issue_inputs [get_ports -filter "direction == input" iss_*]
set_input_delay {*}$outside -max 610 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 610 [get_ports iss_stall]
set_output_delay {*}$outside -min 0 [get_ports iss_stall]

# AXI4-Lite and its reset, on axi_clk
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside_axi -max 890 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 890 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Clock enable, core reset and scan
set control_inputs [get_ports {aclk_en rst_n scan_en scan_in_*}]
set_input_delay {*}$outside -max 610 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 610 [get_ports scan_out_*]
set_output_delay {*}$outside -min 0 [get_ports scan_out_*]

# Tile scan ports
# A tile's scan_out is the QN of the last flop of one of its chains, up to 568 um from the west edge
# in cluster_route4. Its only reader is the scan unload, which samples it while scan_en is high, at
# the 10 ns shift clock, and the shift mode times that path against its 4 ns budget. This mode holds
# scan_en low, where no reader exists, so its setup check is false here and only here. Its hold check
# stays.
set_false_path -setup -to [get_ports scan_out_tile*]

# Each scan_in_tile bit drives, through buffers only, one tile's scan_in pin, which feeds the SI pin
# of that chain's first flop, and SI is selected only while scan_en is high. The shift mode times
# these paths. The placement and route stages stop if the fanout ever reaches anything else.
set_false_path -setup -from [get_ports scan_in_tile*]

# Path groups
# Ports take the paths that start or end at them. The tiles' own groups then hold the loop and the
# control, mask, hold and broadcast wires, and the clocks' default groups keep the top's own paths.
set tiles [get_cells u_tile_p*]
group_path -name rf_in -from $rf_inputs
group_path -name rf_out -to $rf_outputs
group_path -name issue -from $issue_inputs
group_path -name stall -to [get_ports iss_stall]
group_path -name axi_in -from $axi_inputs
group_path -name axi_out -to $axi_outputs
group_path -name control -from $control_inputs
group_path -name tile_to_tile -from $tiles -to $tiles
group_path -name to_tiles -to $tiles
group_path -name from_tiles -from $tiles
