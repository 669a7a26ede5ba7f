# viu_tile, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off in functional mode, so SE of every scan flop and clock gate is held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The timing views are written without drivers, since write_timing_model counts the driver into every arc.
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Minimum input delays are the cluster's shortest path at FF into each group, measured on the top laid out
# around the tile of R25 with the tile's clock aligned to the top's registers and rounded down: 14 ps from
# the register file's ports to opa and opc, 38 ps plus a clock to Q of about 20 ps for the control word,
# 8 ps plus clock to Q for the mask, 75 ps for hold and about 140 ps for reset and gating mode. Outputs
# of a partner tile (fwd, count flags, broadcast) launch from registers of the tile itself and cross
# the pair's channel unbuffered, about 15 ps at FF; the shift count passes the partner's count mux, 80 ps.
# Each budget is counted from the mean clock arrival and splits one period less the 33 ps of setup
# uncertainty (1078 ps) between the tile and the cluster. Each side gets its estimated need plus half of
# what is left. Wires of the cluster are taken at 60 ps per 100 um of repeated M6 at SS: a BUFx12f chain
# every 100 to 150 um measured 51 to 54 ps per 100 um with the kit's M6 resistance and capacitance,
# and 57 ps with the 5% late derate.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Operands, south edge
# Register file 445 ps plus 135 ps for the cluster's input buffer and 170 um of wire, against about 80 ps
# from pin to OP0 in the tile. 418 ps are left, so the outside gets 445 + 135 + 209 = 789.
set_input_delay {*}$outside -max 790 [get_ports {opa* opb* opc*}]
set_input_delay {*}$outside -min 10 [get_ports {opa* opb* opc*}]

# Results, south edge
# The tile needs about 140 ps (clock to Q, R1 or R2 select, pin) and the outside 445 + 135 ps.
# Half of the 358 ps left goes to each side, so the outside takes 1078 - 140 - 179 = 759.
set_output_delay {*}$outside -max 760 [get_ports res*]
set_output_delay {*}$outside -min 0 [get_ports res*]

# Forwarding, north edge
# The loop runs from R1 of one tile through the pair's channel into the partner's operand mux, ALU and R1
# in one period. The channel takes 42 ps (pins a track apart across 8 um, one buffer). At trial placement
# R1 to the north edge took 221 ps and fwd_in to R1 879 ps, 64 ps over between them, so each tile side
# carries half of that: launch 189 ps, capture 847 ps.
set_output_delay {*}$outside -max 889 [get_ports fwd_out*]
set_output_delay {*}$outside -min 0 [get_ports fwd_out*]
set_input_delay {*}$outside -max 231 [get_ports fwd_in*]
set_input_delay {*}$outside -min 15 [get_ports fwd_in*]

# Control word in DS, from the cluster's IS register at the west edge
# The cluster needs about 500 ps (clock to Q, decode, up to 500 um of wire), the tile about 100 ps to its
# control registers. With half of the 478 ps left to each side the outside takes 739.
set_input_delay {*}$outside -max 740 [get_ports ctl_*]

# ctl_upper selects the pair's element into both element registers, 64 muxes in each half of the lane, so
# from its pin at the centre it spreads up to 130 um each way. Routed, that took about 320 ps to the
# registers' D pins, where the cluster needed 570 ps from the mean arrival to the pin (top of R25 at SS).
# Half of the 190 ps left goes to each side.
set_input_delay {*}$outside -max 665 [get_ports ctl_upper]
set_input_delay {*}$outside -min 40 [get_ports ctl_*]

# Mask bits in EX1, from the cluster's DS mask register
# They arrive about 700 ps into EX1, which leaves the tile 378 ps for the element size decode, the spread
# over half the width and the merge into R1.
set_input_delay {*}$outside -max 700 [get_ports mask_*]
set_input_delay {*}$outside -min 20 [get_ports mask_*]

# Broadcast element, OP0 B of the lane-0 tile to four tiles in DS
# Launch about 110 ps from OP0 to the north edge, up to 500 um and a fanout of four in the cluster
# (about 380 ps), capture about 90 ps. The 498 ps left are shared in thirds: launch 290, wire 520,
# capture 268.
set_output_delay {*}$outside -max 790 [get_ports bcast_out*]
set_output_delay {*}$outside -min 0 [get_ports bcast_out*]
set_input_delay {*}$outside -max 810 [get_ports {bcast_own* bcast_pair*}]
set_input_delay {*}$outside -min 15 [get_ports {bcast_own* bcast_pair*}]

# Shift count in EX1, from lane 0's operand B mux to the other tiles' EX2 register
# The count pins sit at the centre of the north edge, so the farthest consumer (the other lane of the pair's
# other pipe) is 256 um east and under 30 um north: about 290 um, 175 ps. Launch is given 717 ps, which its
# late sources use almost whole: the pair's R1 flag, at 449 ps and about 240 ps from the pin through the count
# mux, and the broadcast element, reduced over 64 bits from its register. Capture keeps 178 ps after the 33 ps
# of uncertainty for the select, the hold buffers that the 8 ps of hold uncertainty and the register's late
# clock call for, and the EX2 register's setup. With 153 ps no hold buffer fitted after the clock tree.
set_output_delay {*}$outside -max 361 [get_ports shift_count_out*]
set_output_delay {*}$outside -min 0 [get_ports shift_count_out*]
set_input_delay {*}$outside -max 900 [get_ports {shift_count_own* shift_count_pair*}]
set_input_delay {*}$outside -min 60 [get_ports {shift_count_own* shift_count_pair*}]

# Count flags of the result stages, to the pair's other pipe in the same lane
# The flag crosses the channel in 42 ps, as fwd does, and passes the other tile's count mux to shift_count_out,
# whose 361 ps leave 675 ps for both tiles. R2's and R3's flags are registered and launch in about 190 ps
# (clock to Q and the pin buffer, as fwd_out). Their way through the count mux is one level longer than R1's,
# about 280 ps. Half of the 205 ps left goes to each side: launch 292 ps, capture 383 ps.
set_output_delay {*}$outside -max 786 [get_ports fwd_high_out*]
set_output_delay {*}$outside -min 0 [get_ports fwd_high_out*]
set_input_delay {*}$outside -max 334 [get_ports fwd_high_in*]
set_input_delay {*}$outside -min 15 [get_ports fwd_high_in*]

# R1's flag sets the tighter budget. It takes clock to Q, the 58-input OR over 110 um (225 ps from the fwd_in
# pins at trial placement) and the pin buffer, about 380 ps, and the other tile needs about 240 ps. Half of the
# 55 ps left goes to each side: launch 407 ps, capture 268 ps.
set_output_delay {*}$outside -max 671 [get_ports {fwd_high_out[0]}]
set_input_delay {*}$outside -max 449 [get_ports {fwd_high_in[0]}]

# Hold, reset and gating mode, to every clock gate
# The cluster needs about 430 ps (clock to Q, up to 500 um, a tree to twelve tiles). The tile needs about
# 270 ps for the enable logic, the spread to its clock gates, their setup and their earlier clock.
set_input_delay {*}$outside -max 620 [get_ports {hold rst gate_en}]
set_input_delay {*}$outside -min 70 [get_ports hold]
set_input_delay {*}$outside -min 120 [get_ports {rst gate_en}]

# Compare mask, R1 to the cluster's DS mask register, once across the die
# The tile needs about 180 ps, the cluster about 580 ps for the wire, the mask bypass and slicing.
set_output_delay {*}$outside -max 740 [get_ports cmp_mask*]
set_output_delay {*}$outside -min 0 [get_ports cmp_mask*]

# Scan ports, with the cluster's budget for its own scan ports
set_input_delay {*}$outside -max 610 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min 10 [get_ports scan_in*]
set_output_delay {*}$outside -max 610 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
