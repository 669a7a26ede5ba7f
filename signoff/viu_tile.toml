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

# Port budgets, derived in the functional SDC from the cluster's wires at 60 ps per 100 um of repeated M6

# Operands: 445 ps of register file and up to 170 um of the cluster's wire ahead of the pin
[[timing.port]]
name = ["opa*", "opb*", "opc*"]
modes = ["func"]
input_ns = [0.0, 0.790]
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
input_ns = [0.0, 0.231]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Control word in DS from the cluster's IS register, up to 500 um
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Mask bits, about 700 ps into EX1 from the cluster's DS mask register
[[timing.port]]
name = ["mask_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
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
input_ns = [0.0, 0.810]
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
input_ns = [0.0, 0.900]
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
input_ns = [0.0, 0.334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hold, reset and gating mode from the cluster's registers to every tile's clock gates, up to 500 um
[[timing.port]]
name = ["hold", "rst", "gate_en"]
modes = ["func"]
input_ns = [0.0, 0.620]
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
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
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
