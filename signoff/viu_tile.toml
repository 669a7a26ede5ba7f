# Tile, the hardened partition
include = "signoff/viu_tile.limits.toml"
design = "designs/viu_tile.json"

[files]
synth = "build/viu_tile/1_synth.v"
odb = "build/viu_tile/6_final.odb"
gds = "build/viu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/viu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viu_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement, replacing the tie-low on scan_out"

# Port budgets, derived in the functional SDC from the cluster's wires at 60 ps per 100 um of repeated M6;
# the minimum delays are the cluster's shortest paths at FF, as derived there

# Operands: 445 ps of register file and up to 170 um of the cluster's wire ahead of the pin
[[timing.port]]
name = ["opa*", "opb*", "opc*"]
modes = ["func"]
input_ns = [0.010, 0.790]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Results: up to 170 um of the cluster's wire and 445 ps of register file after the pin
[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.760]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Forwarding loop: launching tile 189 ps, channel 42 ps, capturing tile 847 ps
[[timing.port]]
name = ["fwd_out*"]
modes = ["func"]
output_ns = [0.0, 0.889]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fwd_in*"]
modes = ["func"]
input_ns = [0.015, 0.231]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Control word in DS from the cluster's IS register, up to 500 um
[[timing.port]]
name = ["ctl_valid", "ctl_opcode*", "ctl_esize*", "ctl_imm*", "ctl_sel_*"]
modes = ["func"]
input_ns = [0.040, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ctl_upper spreads from the centre to both element registers: 570 ps of the cluster and 320 ps of the
# tile, each side with half of what is left
[[timing.port]]
name = ["ctl_upper"]
modes = ["func"]
input_ns = [0.040, 0.665]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Mask bits, about 700 ps into EX1 from the cluster's DS mask register
[[timing.port]]
name = ["mask_*"]
modes = ["func"]
input_ns = [0.020, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Broadcast element to four tiles in one cycle, up to 500 um: launch 290 ps, wire 520 ps, capture 268 ps
[[timing.port]]
name = ["bcast_out*"]
modes = ["func"]
output_ns = [0.0, 0.790]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bcast_own*", "bcast_pair*"]
modes = ["func"]
input_ns = [0.015, 0.810]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Shift count from lane 0's B mux to the other tiles' EX2 register, 290 um between the pins: launch 717 ps, wire 175 ps, capture 178 ps
[[timing.port]]
name = ["shift_count_out*"]
modes = ["func"]
output_ns = [0.0, 0.361]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["shift_count_own*", "shift_count_pair*"]
modes = ["func"]
input_ns = [0.060, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Count flags of the result stages to the pair's other pipe, through its count mux to shift_count_out: R1's
# launching tile 407 ps, channel 42 ps, capturing tile 268 ps; R2's and R3's, registered, launch 292 ps and capture 383 ps
[[timing.port]]
name = ["fwd_high_out*"]
modes = ["func"]
output_ns = [0.0, 0.671]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fwd_high_in*"]
modes = ["func"]
input_ns = [0.015, 0.334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hold, reset and gating mode from the cluster's registers to every tile's clock gates, up to 500 um
[[timing.port]]
name = ["hold"]
modes = ["func"]
input_ns = [0.070, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst", "gate_en"]
modes = ["func"]
input_ns = [0.120, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Compare mask from R1 to the cluster's DS mask register, once across the die
[[timing.port]]
name = ["cmp_mask*"]
modes = ["func"]
output_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode, as the cluster's own
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.010, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Minimum input delays in scan shift as in the functional mode, since the same wires drive the pins
[[timing.port]]
name = ["opa*", "opb*", "opc*", "scan_in*"]
modes = ["shift"]
input_ns = [0.010, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fwd_in*", "fwd_high_in*", "bcast_own*", "bcast_pair*"]
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ctl_*"]
modes = ["shift"]
input_ns = [0.040, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mask_*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["shift_count_own*", "shift_count_pair*"]
modes = ["shift"]
input_ns = [0.060, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hold"]
modes = ["shift"]
input_ns = [0.070, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst", "gate_en"]
modes = ["shift"]
input_ns = [0.120, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, 40% of the shift period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
