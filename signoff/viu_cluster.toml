# Cluster top level
include = "signoff/viu_cluster.limits.toml"
design = "designs/viu_cluster.json"
patience = 4

[files]
synth = "build/viu_cluster/1_synth.v"
odb = "build/viu_cluster/6_final.odb"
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
