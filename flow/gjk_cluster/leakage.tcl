# Leakage recovery of the low-power revision on the routed database
source [file dirname [info script]]/setup.tcl

# A cell goes to RVT only where the worst path through it keeps 100 ps of setup slack at SS after
# the swap, about a twelfth of the period, which leaves room for the difference between this
# session and sign-off.
set leakage_margin 100

# The kit's slew limit is 320 ps at SS. With the setup margin alone, sign-off found 22 pins behind
# swapped cells up to 3.6 ps over it, so the swap keeps 20 ps below the limit.
set leakage_slew 300
source $flow_dir/common/leakage.tcl
