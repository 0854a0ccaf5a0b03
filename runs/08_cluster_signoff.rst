Run 08 and 09: first whole sign-off of the cluster
==================================================

The cluster went from synthesis to GDS through clock tree, routing, the ECO
stage and the final database, and the whole ``signoff`` run followed.

Run 08 passed 26 checks and failed two:

::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.52029 % (at most 0.5), 3.64 mV at input1736 (15.795, 185.49)
   ERROR record       runs/signoff.csv has no row for gjk_cluster

A map of the drop over 10 x 20 um tiles showed most of the core below 1.5 mV
and three spots of 2.4 to 3.6 mV in the western third, the worst in the
corner of the pin edge. The current reaches the M5 straps through the thin
M2 rails, up to 2.7 um on average at a 5.4 um strap pitch. The M5 pitch
became 2.7 um and the M6 straps 0.416 um wide (from 0.288).

Run 09, with ``--record``, gave ``SIGNOFF PASS gjk_cluster``: 27 checks
passed, and the figures went to ``runs/signoff.csv``.

=============================== ============== ==============
figure                          run 08         run 09
=============================== ============== ==============
static IR drop, VDD             0.520%         0.299%
setup slack, SS                 +51.4 ps       +56.9 ps
hold slack, worst corner        +6.7 ps        +7.9 ps
clock insertion, SS             not recorded   194 ps
clock skew, SS                  not recorded   21.0 ps
power (workload)                27.8 mW        27.8 mW
placed cells, final             not recorded   35,284
=============================== ============== ==============

The SRAM views are typical only, so their timing and power, and with them
the drop, are estimates. DRC ran on 38 of the die's 190 windows of 10 um,
as the command samples them; 18,098 markers lie in rules that stock blocks
also break and are not judged. The kit has no antenna rules and no LVS
deck, so LVS traced the GDS's metal and vias to every pin with no device
extraction.
