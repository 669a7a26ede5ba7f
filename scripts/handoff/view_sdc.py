# Functional SDC of the cluster as the timing models are written from it
import sys

source, output = sys.argv[1:]
text = open(source).read()

# write_timing_model counts a driving cell into every arc, so the drivers are left out. It also makes
# arcs only for clocks defined on ports, so the AXI registers are left on core_clk through their gate
# (the model's AXI arcs then stand against clk, on the edges where aclk_en opens the gate).
edits = [
    ("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]\n", ""),
    ("create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \\\n"
     "  [get_pins -of_objects $axi_gate -filter \"direction == output\"]\n", ""),
    ("[at_mean_arrival axi_clk]", "[at_mean_arrival core_clk]"),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"ERROR view_sdc: {source} holds {count} copies of {old.splitlines()[0]!r}, expected 1")
    text = text.replace(old, new)

with open(output, "w") as channel:
    channel.write(text)
