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
