# viu_tile, scan shift at 100 MHz (ps, fF)

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode holds scan_en high, which selects SI at every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, 40% of the shift period outside the tile on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# Minimum input delays as in the functional mode, since the same wires of the cluster drive the pins
# and the scan flops keep their D hold checks with SE high
set_input_delay {*}$outside -min 10 [get_ports {opa* opb* opc*}]
set_input_delay {*}$outside -min 15 [get_ports {fwd_in* fwd_high_in* bcast_own* bcast_pair*}]
set_input_delay {*}$outside -min 40 [get_ports ctl_*]
set_input_delay {*}$outside -min 20 [get_ports mask_*]
set_input_delay {*}$outside -min 60 [get_ports {shift_count_own* shift_count_pair*}]
set_input_delay {*}$outside -min 70 [get_ports hold]
set_input_delay {*}$outside -min 120 [get_ports {rst gate_en}]
set_input_delay {*}$outside -min 10 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
