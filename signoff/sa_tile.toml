include = "signoff/sa_tile.limits.toml"
design = "designs/sa_tile.json"

[files]
synth = "build/sa_tile/results/ihp-sg13g2/sa_tile/base/1_synth.v"
odb = "build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final.odb"
gds = "build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/sa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sa_tile.shift.sdc"]
