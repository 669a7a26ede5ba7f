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

# Feed points on the M9 straps every 40 um, standing for the core's grid above the cluster, as written
# by flow/cluster/power_sources.py into build/viu_cluster/reports/power_sources.toml
[power]
sources.VDD = [["M9", 6.600, 10.585], ["M9", 6.600, 50.585], ["M9", 6.600, 90.585], ["M9", 6.600, 130.585], ["M9", 6.600, 170.585], ["M9", 26.600, 10.585], ["M9", 26.600, 50.585], ["M9", 26.600, 90.585], ["M9", 26.600, 130.585], ["M9", 26.600, 170.585], ["M9", 46.600, 10.585], ["M9", 46.600, 50.585], ["M9", 46.600, 90.585], ["M9", 46.600, 130.585], ["M9", 46.600, 170.585], ["M9", 66.600, 10.585], ["M9", 66.600, 50.585], ["M9", 66.600, 90.585], ["M9", 66.600, 130.585], ["M9", 66.600, 170.585], ["M9", 86.600, 10.585], ["M9", 86.600, 50.585], ["M9", 86.600, 90.585], ["M9", 86.600, 130.585], ["M9", 86.600, 170.585], ["M9", 106.600, 10.585], ["M9", 106.600, 50.585], ["M9", 106.600, 90.585], ["M9", 106.600, 130.585], ["M9", 106.600, 170.585], ["M9", 126.600, 10.585], ["M9", 126.600, 50.585], ["M9", 126.600, 90.585], ["M9", 126.600, 130.585], ["M9", 126.600, 170.585], ["M9", 146.600, 10.585], ["M9", 146.600, 50.585], ["M9", 146.600, 90.585], ["M9", 146.600, 130.585], ["M9", 146.600, 170.585], ["M9", 166.600, 10.585], ["M9", 166.600, 50.585], ["M9", 166.600, 90.585], ["M9", 166.600, 130.585], ["M9", 166.600, 170.585], ["M9", 186.600, 10.585], ["M9", 186.600, 50.585], ["M9", 186.600, 90.585], ["M9", 186.600, 130.585], ["M9", 186.600, 170.585], ["M9", 206.600, 10.585], ["M9", 206.600, 50.585], ["M9", 206.600, 90.585], ["M9", 206.600, 130.585], ["M9", 206.600, 170.585], ["M9", 226.600, 10.585], ["M9", 226.600, 50.585], ["M9", 226.600, 90.585], ["M9", 226.600, 130.585], ["M9", 226.600, 170.585], ["M9", 246.600, 10.585], ["M9", 246.600, 50.585], ["M9", 246.600, 90.585], ["M9", 246.600, 130.585], ["M9", 246.600, 170.585], ["M9", 266.600, 10.585], ["M9", 266.600, 50.585], ["M9", 266.600, 90.585], ["M9", 266.600, 130.585], ["M9", 266.600, 170.585], ["M9", 286.600, 10.585], ["M9", 286.600, 50.585], ["M9", 286.600, 90.585], ["M9", 286.600, 130.585], ["M9", 286.600, 170.585], ["M9", 306.600, 10.585], ["M9", 306.600, 50.585], ["M9", 306.600, 90.585], ["M9", 306.600, 130.585], ["M9", 306.600, 170.585], ["M9", 326.600, 10.585], ["M9", 326.600, 50.585], ["M9", 326.600, 90.585], ["M9", 326.600, 130.585], ["M9", 326.600, 170.585], ["M9", 346.600, 10.585], ["M9", 346.600, 50.585], ["M9", 346.600, 90.585], ["M9", 346.600, 130.585], ["M9", 346.600, 170.585], ["M9", 366.600, 10.585], ["M9", 366.600, 50.585], ["M9", 366.600, 90.585], ["M9", 366.600, 130.585], ["M9", 366.600, 170.585], ["M9", 386.600, 10.585], ["M9", 386.600, 50.585], ["M9", 386.600, 90.585], ["M9", 386.600, 130.585], ["M9", 386.600, 170.585], ["M9", 406.600, 10.585], ["M9", 406.600, 50.585], ["M9", 406.600, 90.585], ["M9", 406.600, 130.585], ["M9", 406.600, 170.585], ["M9", 426.600, 10.585], ["M9", 426.600, 50.585], ["M9", 426.600, 90.585], ["M9", 426.600, 130.585], ["M9", 426.600, 170.585], ["M9", 446.600, 10.585], ["M9", 446.600, 50.585], ["M9", 446.600, 90.585], ["M9", 446.600, 130.585], ["M9", 446.600, 170.585], ["M9", 466.600, 10.585], ["M9", 466.600, 50.585], ["M9", 466.600, 90.585], ["M9", 466.600, 130.585], ["M9", 466.600, 170.585], ["M9", 486.600, 10.585], ["M9", 486.600, 50.585], ["M9", 486.600, 90.585], ["M9", 486.600, 130.585], ["M9", 486.600, 170.585], ["M9", 506.600, 10.585], ["M9", 506.600, 50.585], ["M9", 506.600, 90.585], ["M9", 506.600, 130.585], ["M9", 506.600, 170.585], ["M9", 526.600, 10.585], ["M9", 526.600, 50.585], ["M9", 526.600, 90.585], ["M9", 526.600, 130.585], ["M9", 526.600, 170.585]]
sources.VSS = [["M9", 4.000, 10.585], ["M9", 4.000, 50.585], ["M9", 4.000, 90.585], ["M9", 4.000, 130.585], ["M9", 4.000, 170.585], ["M9", 24.000, 10.585], ["M9", 24.000, 50.585], ["M9", 24.000, 90.585], ["M9", 24.000, 130.585], ["M9", 24.000, 170.585], ["M9", 44.000, 10.585], ["M9", 44.000, 50.585], ["M9", 44.000, 90.585], ["M9", 44.000, 130.585], ["M9", 44.000, 170.585], ["M9", 64.000, 10.585], ["M9", 64.000, 50.585], ["M9", 64.000, 90.585], ["M9", 64.000, 130.585], ["M9", 64.000, 170.585], ["M9", 84.000, 10.585], ["M9", 84.000, 50.585], ["M9", 84.000, 90.585], ["M9", 84.000, 130.585], ["M9", 84.000, 170.585], ["M9", 104.000, 10.585], ["M9", 104.000, 50.585], ["M9", 104.000, 90.585], ["M9", 104.000, 130.585], ["M9", 104.000, 170.585], ["M9", 124.000, 10.585], ["M9", 124.000, 50.585], ["M9", 124.000, 90.585], ["M9", 124.000, 130.585], ["M9", 124.000, 170.585], ["M9", 144.000, 10.585], ["M9", 144.000, 50.585], ["M9", 144.000, 90.585], ["M9", 144.000, 130.585], ["M9", 144.000, 170.585], ["M9", 164.000, 10.585], ["M9", 164.000, 50.585], ["M9", 164.000, 90.585], ["M9", 164.000, 130.585], ["M9", 164.000, 170.585], ["M9", 184.000, 10.585], ["M9", 184.000, 50.585], ["M9", 184.000, 90.585], ["M9", 184.000, 130.585], ["M9", 184.000, 170.585], ["M9", 204.000, 10.585], ["M9", 204.000, 50.585], ["M9", 204.000, 90.585], ["M9", 204.000, 130.585], ["M9", 204.000, 170.585], ["M9", 224.000, 10.585], ["M9", 224.000, 50.585], ["M9", 224.000, 90.585], ["M9", 224.000, 130.585], ["M9", 224.000, 170.585], ["M9", 244.000, 10.585], ["M9", 244.000, 50.585], ["M9", 244.000, 90.585], ["M9", 244.000, 130.585], ["M9", 244.000, 170.585], ["M9", 264.000, 10.585], ["M9", 264.000, 50.585], ["M9", 264.000, 90.585], ["M9", 264.000, 130.585], ["M9", 264.000, 170.585], ["M9", 284.000, 10.585], ["M9", 284.000, 50.585], ["M9", 284.000, 90.585], ["M9", 284.000, 130.585], ["M9", 284.000, 170.585], ["M9", 304.000, 10.585], ["M9", 304.000, 50.585], ["M9", 304.000, 90.585], ["M9", 304.000, 130.585], ["M9", 304.000, 170.585], ["M9", 324.000, 10.585], ["M9", 324.000, 50.585], ["M9", 324.000, 90.585], ["M9", 324.000, 130.585], ["M9", 324.000, 170.585], ["M9", 344.000, 10.585], ["M9", 344.000, 50.585], ["M9", 344.000, 90.585], ["M9", 344.000, 130.585], ["M9", 344.000, 170.585], ["M9", 364.000, 10.585], ["M9", 364.000, 50.585], ["M9", 364.000, 90.585], ["M9", 364.000, 130.585], ["M9", 364.000, 170.585], ["M9", 384.000, 10.585], ["M9", 384.000, 50.585], ["M9", 384.000, 90.585], ["M9", 384.000, 130.585], ["M9", 384.000, 170.585], ["M9", 404.000, 10.585], ["M9", 404.000, 50.585], ["M9", 404.000, 90.585], ["M9", 404.000, 130.585], ["M9", 404.000, 170.585], ["M9", 424.000, 10.585], ["M9", 424.000, 50.585], ["M9", 424.000, 90.585], ["M9", 424.000, 130.585], ["M9", 424.000, 170.585], ["M9", 444.000, 10.585], ["M9", 444.000, 50.585], ["M9", 444.000, 90.585], ["M9", 444.000, 130.585], ["M9", 444.000, 170.585], ["M9", 464.000, 10.585], ["M9", 464.000, 50.585], ["M9", 464.000, 90.585], ["M9", 464.000, 130.585], ["M9", 464.000, 170.585], ["M9", 484.000, 10.585], ["M9", 484.000, 50.585], ["M9", 484.000, 90.585], ["M9", 484.000, 130.585], ["M9", 484.000, 170.585], ["M9", 504.000, 10.585], ["M9", 504.000, 50.585], ["M9", 504.000, 90.585], ["M9", 504.000, 130.585], ["M9", 504.000, 170.585], ["M9", 524.000, 10.585], ["M9", 524.000, 50.585], ["M9", 524.000, 90.585], ["M9", 524.000, 130.585], ["M9", 524.000, 170.585]]
