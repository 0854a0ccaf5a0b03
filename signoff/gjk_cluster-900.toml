# Tetbury-GJK cluster partition, 900 MHz speed grade
# Synthesized from the frozen RTL at 1.111 ns and laid out in the base outline. Its pins follow its
# own netlist: the cluster is hardened inside the top, whose pins and outline are the base's.
include = ["signoff/gjk_cluster-900.limits.toml", "signoff/gjk_cluster.common.toml", "signoff/gjk_cluster-900.modes.toml"]
design = "designs/gjk_cluster-900.json"

[files]
synth = "build/900/gjk_cluster/synth/synth.v"
def = "build/900/gjk_cluster/5_final.def"
gds = "build/900/gjk_cluster/5_final.gds"

[frozen]
start = "build/gjk_cluster/5_final.def"
keep = ["ports", "outline"]
reason = "the grade's cluster keeps the base cluster's ports and outline, so the top's floorplan and power grid stay the base's"
