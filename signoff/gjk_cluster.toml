# Tetbury-GJK cluster partition, base revision
include = ["signoff/gjk_cluster.limits.toml", "signoff/gjk_cluster.common.toml", "signoff/gjk_cluster.modes.toml"]
design = "designs/gjk_cluster.json"

[files]
synth = "build/gjk_cluster/synth/synth.v"
def = "build/gjk_cluster/5_final.def"
gds = "build/gjk_cluster/5_final.gds"
