# Tetbury-GJK top level, narrow revision with the metal-only change of release 1.2
include = ["signoff/gjk_top.limits.toml", "signoff/gjk_top.common.toml", "signoff/gjk_top.modes.toml", "signoff/gjk_top-narrow.sources.toml"]
design = "designs/gjk_top-eco.json"

[files]
synth = "build/eco/gjk_top/synth/synth.v"
def = "build/eco/narrow/gjk_top/5_final.def"
gds = "build/eco/narrow/gjk_top/5_final.gds"

[[macro]]
name = "gjk_cluster"
lef = "build/narrow/gjk_cluster/views/gjk_cluster.lef"
gds = "build/narrow/gjk_cluster/5_final.gds"
lib = { slow = "build/narrow/gjk_cluster/views/gjk_cluster_SS.lib", typical = "build/narrow/gjk_cluster/views/gjk_cluster_TT.lib", fast = "build/narrow/gjk_cluster/views/gjk_cluster_FF.lib" }

# The change uses spare cells and wires only: every cell stays where release 1.1 placed it. Its wires
# lie on M1 to M3 (M1 only under the first vias), so V3 and every mask above it stay those of 1.1.
[frozen]
start = "build/narrow/gjk_top/5_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes two register values of gjk_regs in metal only, on the base layers of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 18 nets that the change touches (six spare outputs, four old D nets, five inputs that gain a
# branch, three tie nets) and room for six neighbours that the router may have to move
[[goal]]
figure = "nets_rerouted"
max = 24

# narrow outline: 424.224 um by 410.94 um
[[goal]]
figure = "die_area_um2"
max = 174330.7
