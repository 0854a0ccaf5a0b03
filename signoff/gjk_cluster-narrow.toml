# Tetbury-GJK cluster partition, narrow revision
include = ["signoff/gjk_cluster.limits.toml", "signoff/gjk_cluster.common.toml", "signoff/gjk_cluster.modes.toml"]
design = "designs/gjk_cluster.json"

[files]
synth = "build/gjk_cluster/synth/synth.v"
def = "build/narrow/gjk_cluster/5_final.def"
gds = "build/narrow/gjk_cluster/5_final.gds"

# narrow outline: 199 columns of 0.432 um by 187.92 um
[[goal]]
figure = "die_area_um2"
max = 16155.2

[frozen]
start = "build/gjk_cluster/2_place.def"
keep = ["ports", "logic"]
reason = "the narrow revision is laid out from the base revision's synthesized netlist with no synthesis of its own, keeps the base scan chains, and its repair only sizes and buffers, so it must hold the logic of the base placement"
