# Cluster top level, scan shift mode (ps, fF)

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]

# AXI clock
# The scan enable opens the AXI clock gate too, so in shift every AXI register takes core_clk at every
# edge. The gate's output is named as a clock of core_clk's period, so that the AXI ports count from the
# AXI registers' mean arrival, as in the functional mode. Counted from core_clk's mean arrival, which
# lies ahead of the gate and its subtree, the AXI inputs missed hold at the AXI registers by 66.0 ps at
# SS in release1, and the same paths have 52.9 ps of functional setup slack at SS, too little to pad.
set axi_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift holds the scan enable high, which opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Every port at 4000 ps from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports -filter "direction == input && name != clk" {rf_* iss_* aclk_en rst_n scan_*}]
set core_outputs [get_ports -filter "direction == output" {rf_* iss_* scan_*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside_axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside_axi -max 4000 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 4000 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs
