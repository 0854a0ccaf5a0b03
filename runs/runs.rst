Runs
====

One line per run. WNS and TNS are setup at SS, hold is the worst hold slack at
SS before the tree and over all corners after it, at the stage reached. DRC
counts the router's markers. Area is the
standard-cell area of the level without taps. Overflow and DRC are blank
until the run reaches global and detailed routing.

==== ============ ============== ========= ======== ======== ======== ===== ======== =======================
run  level        stage reached  WNS ps    TNS ps   hold ps  overflow DRC   area um2 record
==== ============ ============== ========= ======== ======== ======== ===== ======== =======================
01   gjk_cluster  synthesis      -38       n/a      n/a                     4,505    01_lanes (LANES = 1)
02   gjk_cluster  placement      0         0        -15                     5,157    02_cluster_outline
03   gjk_cluster  placement      failed                                              02_cluster_outline
04   gjk_cluster  placement      0         0        -14.8                   5,157    02_cluster_outline
05   gjk_top      placement      -159      -797     +1.9                             05_top_place
06   gjk_top      placement      0         0        +5.6                             05_top_place
07   gjk_top      placement      0         0        +3.5                             05_top_place
08   gjk_cluster  sign-off       0 (+51)   0        +6.7     0        0     5,519    08_cluster_signoff
09   gjk_cluster  sign-off PASS  0 (+57)   0        +7.9     0        0     5,516    08_cluster_signoff
10   gjk_top      sign-off       0 (+265)  0        +4.9     0        0              10_top_signoff
11   gjk_top      sign-off       0 (+266)  0        +8.5     0        0              10_top_signoff
==== ============ ============== ========= ======== ======== ======== ===== ======== =======================

The synthesis WNS of run 01 is the ideal-clock estimate with wires by fanout.
The bench runs on the RTL (eleven runs, all passing, ``FIGURE mqps 20.33`` at
``LANES`` = 1) are recorded in the README.
