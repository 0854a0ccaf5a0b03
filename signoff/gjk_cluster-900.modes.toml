# Cluster partition modes of the 900 MHz speed grade
# Shift mode is the 800 MHz part's: the cluster's shift constraints do not name the core clock's period.
[[mode]]
name = "func"
sdc = ["constraints/gjk_cluster-900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjk_cluster.shift.sdc"]
