include = ["signoff/isar_sbuf.limits.toml", "signoff/isar_sbuf.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/isar_sbuf.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
