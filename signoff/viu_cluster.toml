# Cluster top level
include = "signoff/viu_cluster.limits.toml"
design = "designs/viu_cluster.json"
patience = 4

[files]
synth = "build/viu_cluster/1_synth.v"
odb = "build/viu_cluster/6_final.odb"
def = "build/viu_cluster/6_final.def"
gds = "build/viu_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/viu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viu_cluster.shift.sdc"]

[vars]
tile_views = "build/viu_tile/views"

# In shift the scan enable holds the AXI clock gate open, and the shift SDC names its output axi_clk at
# core_clk's shift period, so that the AXI ports count from the AXI registers as in the functional mode.
# It takes the shift mode's core_clk period and uncertainty.
[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# The hardened tile, from its own routed views
[[macro]]
name = "viu_tile"
lef = "$tile_views/viu_tile.lef"
gds = "build/viu_tile/6_final.gds"
lib = { slow = "$tile_views/viu_tile_SS.lib", typical = "$tile_views/viu_tile_TT.lib", fast = "$tile_views/viu_tile_FF.lib" }

# Scan chains of the top's own flops and the tiles' chain ports are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_top*", "scan_out_top*", "scan_in_tile*", "scan_out_tile*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis, so the functional netlist is compared with scan held off"

# AXI4-Lite bits that the slave does not use
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word aligned and at most 16 bits wide, so address bits 1:0, write data bits 31:16 and their strobes are never read (interface specification, AXI4-Lite slave)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and both have bit 0 low"

# Tile scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in_tile"]
to = ["u_tile_p*_l*.scan_in"]
modes = ["func"]
reason = "scan data to the first flop of a tile's chain, selected only while scan_en is high; the functional SDC holds scan_en low and makes these paths false for setup, and the shift mode times them"

# Feed points on the M9 straps every 40 um, standing for the core's grid above the cluster, as written
# by flow/cluster/power_sources.py into build/viu_cluster/reports/power_sources.toml
[power]
sources.VDD = [["M9", 6.600, 17.065], ["M9", 6.600, 57.065], ["M9", 6.600, 97.065], ["M9", 6.600, 137.065], ["M9", 6.600, 177.065], ["M9", 26.600, 17.065], ["M9", 26.600, 57.065], ["M9", 26.600, 97.065], ["M9", 26.600, 137.065], ["M9", 26.600, 177.065], ["M9", 46.600, 17.065], ["M9", 46.600, 57.065], ["M9", 46.600, 97.065], ["M9", 46.600, 137.065], ["M9", 46.600, 177.065], ["M9", 66.600, 17.065], ["M9", 66.600, 57.065], ["M9", 66.600, 97.065], ["M9", 66.600, 137.065], ["M9", 66.600, 177.065], ["M9", 86.600, 17.065], ["M9", 86.600, 57.065], ["M9", 86.600, 97.065], ["M9", 86.600, 137.065], ["M9", 86.600, 177.065], ["M9", 106.600, 17.065], ["M9", 106.600, 57.065], ["M9", 106.600, 97.065], ["M9", 106.600, 137.065], ["M9", 106.600, 177.065], ["M9", 126.600, 17.065], ["M9", 126.600, 57.065], ["M9", 126.600, 97.065], ["M9", 126.600, 137.065], ["M9", 126.600, 177.065], ["M9", 146.600, 17.065], ["M9", 146.600, 57.065], ["M9", 146.600, 97.065], ["M9", 146.600, 137.065], ["M9", 146.600, 177.065], ["M9", 166.600, 17.065], ["M9", 166.600, 57.065], ["M9", 166.600, 97.065], ["M9", 166.600, 137.065], ["M9", 166.600, 177.065], ["M9", 186.600, 17.065], ["M9", 186.600, 57.065], ["M9", 186.600, 97.065], ["M9", 186.600, 137.065], ["M9", 186.600, 177.065], ["M9", 206.600, 17.065], ["M9", 206.600, 57.065], ["M9", 206.600, 97.065], ["M9", 206.600, 137.065], ["M9", 206.600, 177.065], ["M9", 226.600, 17.065], ["M9", 226.600, 57.065], ["M9", 226.600, 97.065], ["M9", 226.600, 137.065], ["M9", 226.600, 177.065], ["M9", 246.600, 17.065], ["M9", 246.600, 57.065], ["M9", 246.600, 97.065], ["M9", 246.600, 137.065], ["M9", 246.600, 177.065], ["M9", 266.600, 17.065], ["M9", 266.600, 57.065], ["M9", 266.600, 97.065], ["M9", 266.600, 137.065], ["M9", 266.600, 177.065], ["M9", 286.600, 17.065], ["M9", 286.600, 57.065], ["M9", 286.600, 97.065], ["M9", 286.600, 137.065], ["M9", 286.600, 177.065], ["M9", 306.600, 17.065], ["M9", 306.600, 57.065], ["M9", 306.600, 97.065], ["M9", 306.600, 137.065], ["M9", 306.600, 177.065], ["M9", 326.600, 17.065], ["M9", 326.600, 57.065], ["M9", 326.600, 97.065], ["M9", 326.600, 137.065], ["M9", 326.600, 177.065], ["M9", 346.600, 17.065], ["M9", 346.600, 57.065], ["M9", 346.600, 97.065], ["M9", 346.600, 137.065], ["M9", 346.600, 177.065], ["M9", 366.600, 17.065], ["M9", 366.600, 57.065], ["M9", 366.600, 97.065], ["M9", 366.600, 137.065], ["M9", 366.600, 177.065], ["M9", 386.600, 17.065], ["M9", 386.600, 57.065], ["M9", 386.600, 97.065], ["M9", 386.600, 137.065], ["M9", 386.600, 177.065], ["M9", 406.600, 17.065], ["M9", 406.600, 57.065], ["M9", 406.600, 97.065], ["M9", 406.600, 137.065], ["M9", 406.600, 177.065], ["M9", 426.600, 17.065], ["M9", 426.600, 57.065], ["M9", 426.600, 97.065], ["M9", 426.600, 137.065], ["M9", 426.600, 177.065], ["M9", 446.600, 17.065], ["M9", 446.600, 57.065], ["M9", 446.600, 97.065], ["M9", 446.600, 137.065], ["M9", 446.600, 177.065], ["M9", 466.600, 17.065], ["M9", 466.600, 57.065], ["M9", 466.600, 97.065], ["M9", 466.600, 137.065], ["M9", 466.600, 177.065], ["M9", 486.600, 17.065], ["M9", 486.600, 57.065], ["M9", 486.600, 97.065], ["M9", 486.600, 137.065], ["M9", 486.600, 177.065], ["M9", 506.600, 17.065], ["M9", 506.600, 57.065], ["M9", 506.600, 97.065], ["M9", 506.600, 137.065], ["M9", 506.600, 177.065], ["M9", 526.600, 17.065], ["M9", 526.600, 57.065], ["M9", 526.600, 97.065], ["M9", 526.600, 137.065], ["M9", 526.600, 177.065], ["M9", 546.600, 17.065], ["M9", 546.600, 57.065], ["M9", 546.600, 97.065], ["M9", 546.600, 137.065], ["M9", 546.600, 177.065], ["M9", 566.600, 17.065], ["M9", 566.600, 57.065], ["M9", 566.600, 97.065], ["M9", 566.600, 137.065], ["M9", 566.600, 177.065]]
sources.VSS = [["M9", 4.000, 17.065], ["M9", 4.000, 57.065], ["M9", 4.000, 97.065], ["M9", 4.000, 137.065], ["M9", 4.000, 177.065], ["M9", 24.000, 17.065], ["M9", 24.000, 57.065], ["M9", 24.000, 97.065], ["M9", 24.000, 137.065], ["M9", 24.000, 177.065], ["M9", 44.000, 17.065], ["M9", 44.000, 57.065], ["M9", 44.000, 97.065], ["M9", 44.000, 137.065], ["M9", 44.000, 177.065], ["M9", 64.000, 17.065], ["M9", 64.000, 57.065], ["M9", 64.000, 97.065], ["M9", 64.000, 137.065], ["M9", 64.000, 177.065], ["M9", 84.000, 17.065], ["M9", 84.000, 57.065], ["M9", 84.000, 97.065], ["M9", 84.000, 137.065], ["M9", 84.000, 177.065], ["M9", 104.000, 17.065], ["M9", 104.000, 57.065], ["M9", 104.000, 97.065], ["M9", 104.000, 137.065], ["M9", 104.000, 177.065], ["M9", 124.000, 17.065], ["M9", 124.000, 57.065], ["M9", 124.000, 97.065], ["M9", 124.000, 137.065], ["M9", 124.000, 177.065], ["M9", 144.000, 17.065], ["M9", 144.000, 57.065], ["M9", 144.000, 97.065], ["M9", 144.000, 137.065], ["M9", 144.000, 177.065], ["M9", 164.000, 17.065], ["M9", 164.000, 57.065], ["M9", 164.000, 97.065], ["M9", 164.000, 137.065], ["M9", 164.000, 177.065], ["M9", 184.000, 17.065], ["M9", 184.000, 57.065], ["M9", 184.000, 97.065], ["M9", 184.000, 137.065], ["M9", 184.000, 177.065], ["M9", 204.000, 17.065], ["M9", 204.000, 57.065], ["M9", 204.000, 97.065], ["M9", 204.000, 137.065], ["M9", 204.000, 177.065], ["M9", 224.000, 17.065], ["M9", 224.000, 57.065], ["M9", 224.000, 97.065], ["M9", 224.000, 137.065], ["M9", 224.000, 177.065], ["M9", 244.000, 17.065], ["M9", 244.000, 57.065], ["M9", 244.000, 97.065], ["M9", 244.000, 137.065], ["M9", 244.000, 177.065], ["M9", 264.000, 17.065], ["M9", 264.000, 57.065], ["M9", 264.000, 97.065], ["M9", 264.000, 137.065], ["M9", 264.000, 177.065], ["M9", 284.000, 17.065], ["M9", 284.000, 57.065], ["M9", 284.000, 97.065], ["M9", 284.000, 137.065], ["M9", 284.000, 177.065], ["M9", 304.000, 17.065], ["M9", 304.000, 57.065], ["M9", 304.000, 97.065], ["M9", 304.000, 137.065], ["M9", 304.000, 177.065], ["M9", 324.000, 17.065], ["M9", 324.000, 57.065], ["M9", 324.000, 97.065], ["M9", 324.000, 137.065], ["M9", 324.000, 177.065], ["M9", 344.000, 17.065], ["M9", 344.000, 57.065], ["M9", 344.000, 97.065], ["M9", 344.000, 137.065], ["M9", 344.000, 177.065], ["M9", 364.000, 17.065], ["M9", 364.000, 57.065], ["M9", 364.000, 97.065], ["M9", 364.000, 137.065], ["M9", 364.000, 177.065], ["M9", 384.000, 17.065], ["M9", 384.000, 57.065], ["M9", 384.000, 97.065], ["M9", 384.000, 137.065], ["M9", 384.000, 177.065], ["M9", 404.000, 17.065], ["M9", 404.000, 57.065], ["M9", 404.000, 97.065], ["M9", 404.000, 137.065], ["M9", 404.000, 177.065], ["M9", 424.000, 17.065], ["M9", 424.000, 57.065], ["M9", 424.000, 97.065], ["M9", 424.000, 137.065], ["M9", 424.000, 177.065], ["M9", 444.000, 17.065], ["M9", 444.000, 57.065], ["M9", 444.000, 97.065], ["M9", 444.000, 137.065], ["M9", 444.000, 177.065], ["M9", 464.000, 17.065], ["M9", 464.000, 57.065], ["M9", 464.000, 97.065], ["M9", 464.000, 137.065], ["M9", 464.000, 177.065], ["M9", 484.000, 17.065], ["M9", 484.000, 57.065], ["M9", 484.000, 97.065], ["M9", 484.000, 137.065], ["M9", 484.000, 177.065], ["M9", 504.000, 17.065], ["M9", 504.000, 57.065], ["M9", 504.000, 97.065], ["M9", 504.000, 137.065], ["M9", 504.000, 177.065], ["M9", 524.000, 17.065], ["M9", 524.000, 57.065], ["M9", 524.000, 97.065], ["M9", 524.000, 137.065], ["M9", 524.000, 177.065], ["M9", 544.000, 17.065], ["M9", 544.000, 57.065], ["M9", 544.000, 97.065], ["M9", 544.000, 137.065], ["M9", 544.000, 177.065], ["M9", 564.000, 17.065], ["M9", 564.000, 57.065], ["M9", 564.000, 97.065], ["M9", 564.000, 137.065], ["M9", 564.000, 177.065]]
