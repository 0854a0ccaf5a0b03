# Cluster partition modes at the 800 MHz core clock
[[mode]]
name = "func"
sdc = ["constraints/gjk_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjk_cluster.shift.sdc"]
