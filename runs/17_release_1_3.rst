Runs 48 to 59: release 1.3, the 900 MHz speed grade
====================================================

Release 1.3 adds a speed grade of the base revision with the core clock at
900 MHz (1.111 ns): the frozen RTL, the base outline and the base pins, with
every other target of the specification unchanged. The specification,
section *900 MHz speed grade*, gives its rules. The grade is built by
``make ... REVISION=900`` in ``build/900`` and signed off by
``signoff/gjk_cluster-900.toml`` and ``signoff/gjk_top-900.toml``.

Run 48 (the grade's cluster, with SLVT freed after placement) was stopped
after a minute, when the trials below showed that LVT alone closes. Run 49
(the grade's cluster, LVT) failed only ``electrical``, on the slew of one
branch of the scan-enable tree (see `What failed on the way`_). Runs 50 and
51 are the grade's cluster and top with ``--record``, which added their
rows to ``runs/signoff.csv``. Runs 52 to 59 are the release run, one ``make
signoff SIGNOFF_ARGS=--release`` over all eight configurations (see `Release
run`_).

Plan from the paths
-------------------

Release 1.1's base layouts were first timed at 1.111 ns with no new layout:
the cluster's final database with its SS parasitics (``scripts/retime.tcl``,
run by the place-and-route tool), and both final netlists flat with their
SS parasitics (``scripts/retime_flat.tcl``, the flat check's loader). Every
failing setup endpoint is sorted into a class by its start and end
(``scripts/path_classes.tcl``):

============================== ================================ =================================
class                          cluster alone: WNS, TNS, ends    flat: WNS, TNS, ends
============================== ================================ =================================
Johnson multiply               -87.5 ps, -10,760 ps, 335        -87.6 ps, -85,816 ps, 2,679
support lane                   -73.7 ps, -1,881 ps, 47          -88.0 ps, -15,159 ps, 376
scheduler                      -50.7 ps, -329 ps, 15            -50.7 ps, -2,631 ps, 120
SRAM read, crossbar            none                             none
top dispatch and broadcast,    (not in the cluster)             none
result merge, register ring
ports                          none                             none
all                            -87.5 ps, 397 ends               -88.0 ps, 3,175 ends
============================== ================================ =================================

The worst path runs from the Johnson unit's operand select
(``u_johnson.select_b[2]``) through the select decode, an XOR and a ripple of
five full adders and a carry chain to ``multiply_low[2][36]``: 1,040 ps of
LVT logic, captured 33 ps earlier than it was launched. The lane's worst
runs from ``direction_z`` into the product register ``high_z``, and the
scheduler's from ``johnson_select_thread`` to the operand register
``johnson_job_p``. All three are arithmetic or select logic inside the
cluster; nothing on the SRAMs, the crossbar, the top, the boundary or the
ports misses, and no path misses on wire or clock alone.

The plan was therefore:

* **Restructuring by synthesis** for all three classes: synthesis of both
  levels at 1.111 ns, which maps the adders and selects for the tighter
  clock. Expected to take back a part of the 88 ps; at synthesis the
  cluster's ideal-clock estimate went from -29.3 ps at 1.25 ns to -14.9 ps
  at 1.111 ns, for 30,259 cells against 29,287 (3.3% more).
* **SLVT** on what is left of the three classes, at roughly a fifth less
  delay per swapped cell, enough for the rest of the miss.
* **Sizing** as the flow already repairs, at every stage.
* No placement change and no useful skew: no class misses on wires or
  clock.

Trials
------

Each idea was judged on the cluster, at the tree stage, on global routes
and after detailed routing and the timing ECO (worst setup at SS, in ps).
Trials A, C and D ran with the flow of commit ``4b93774``, which had SLVT
freed for the repairs after placement and a step that gives SLVT data cells
back to LVT where the path keeps 10 ps on global routes (switched off by
``VT_RECOVER=0``); B is that flow with ``SLVT=0``, which is the grade's
flow now.

===== ============= ===================== ======= ======= ======= ======== ======== ====== ======
trial netlist       threshold voltages    tree    global  routed  final    hold FF  SLVT   util.
===== ============= ===================== ======= ======= ======= ======== ======== ====== ======
A     base (1.25)   SLVT freed at         +42.6   +25.2   +11.0   +15.9    +8.3     3.5%   53.6%
                    placement, given back
B     grade (1.111) LVT only              +28.7   +13.0   +27.3   +35.0    +8.2     0%     54.5%
C     grade         SLVT freed, kept      +32.5   +7.8    +62.4   +70.4    +8.3     2.8%   54.2%
D     grade         SLVT freed, given     +32.5   +7.8    +15.4   +26.3    +8.3     0.1%   54.2%
                    back
===== ============= ===================== ======= ======= ======= ======== ======== ====== ======

The base netlist needed SLVT already at placement (7,653 cells before the
give-back, 1,310 after) and closed with the least slack, so the grade keeps
its own synthesis. With the grade's netlist no path needs SLVT: LVT alone
closes with 35 ps. The give-back of trial D ends with less slack than B,
probably because repair with SLVT at hand swapped thresholds where B sized
or buffered, and the give-back left those paths at their LVT sizes. SLVT
kept (C) buys 35 ps more, which no target asks for. The grade therefore
follows the base's Vt flow, and its layouts have no SLVT cell. The top,
laid out on the grade's cluster views, closed with LVT too (in the flow's
own final reports +89.3 ps before the scan-enable repair below, +65.8 ps
after).

What failed on the way
----------------------

* Fill stopped on the first trial with SLVT cells (``DPL-0050``, no filler
  for the SLVT implant): fill now adds SLVT decap and filler when the
  layout has SLVT cells.
* The final stage's reports read the 800 MHz constraints; each level now
  reads its mode's constraints through ``level_sdc``, which picks the
  grade's.
* Flat hold at FF missed by 2.0 ps (func 1.3 ps) at two query inputs into
  ``u_dispatch.pin_data``, which met hold by 17 ps in the top alone: flat
  timing counts the port budgets from the mean arrival over every register,
  clusters included, which lay 19 ps before the top's mean. The grade's top
  repairs hold at its ``clk`` inputs with 20 ps more in hand (flow only);
  flat hold at FF is now +8.3 ps.
* Run 49 failed ``electrical``: 18 scan-enable pins of the scheduler and the
  Johnson unit at 0.345 ns of slew (limit 0.32 at SS), behind one inverter
  that placement's repair had put into the scan-enable tree. Repair passes
  over that net while case analysis holds it; the grade's route stage
  repairs it on global routes with the case analysis lifted (one resize and
  one buffer).
* The top's clock trunk is structurally the base's, but the router took its
  223 um run from the west column to the root in 434 pieces on M1 to M7
  instead of a few on M5, which doubled its resistance: the cluster clock
  pins come 370.3 ps after the clock port against 315.7 ps in the base, and
  the trunk's design target of 340 ps is missed (the limits, 595 ps of
  insertion and 100 ps of skew over every flop, are met). A length limit
  on the trunk nets in the route and ECO stages changed nothing and was
  taken out, and routing the trunk nets alone again after the ECO, tried
  in a scratch session, gave a winding route too (384 pieces), so the
  spine's crowding at the trunk's height, not the order of routing, sets
  it. The trunk's route depends on small changes elsewhere in the
  spine (82 pieces after routing in one layout, 559 in another).

Release 1.1 against the grade
-----------------------------

Release 1.1 figures are those of runs 28 and 29 (base cluster and top); the
grade's are runs 50 and 51 and the own checks of the same layouts. Slacks
are in ps, with the 800 MHz constraints for release 1.1 and the grade's for
the grade; TNS is 0 wherever setup and hold are met.

==================================== =================== =================== =================== ===================
figure                               cluster 1.1 (28)    cluster 900 (50)    top 1.1 (29)        top 900 (51)
==================================== =================== =================== =================== ===================
core clock                           1.25 ns             1.111 ns            1.25 ns             1.111 ns
setup at SS, func                    +51.6               +34.6               +178.8              +65.4
hold at SS, FF (func and shift)      +26.5, +6.3         +16.7, +8.3         +37.4, +12.4        +32.5, +11.2
setup at SS, shift                   +4,680.7            +4,670.7            +940.6              +818.7
TNS, setup and hold, every corner    0                   0                   0                   0
flat setup at SS, hold at FF                                                 +51.7, +7.7         +34.7, +8.3
worst path at SS                     Johnson multiply    Johnson multiply    ``result_ready``    ``result_ready``
                                                                             into the result     into the result
                                                                             word                word
synthesized cells                    29,287              30,259              12,864              12,853
placed cells (with spares)           35,749              37,344              20,936              21,161
SLVT share                           0%                  0%                  0%                  0%
utilization, plan before repair      49.8%, 51.3%        50.4%, 52.1%
and placed (limit 50% / 56%)
utilization, sign-off's              53.5%               54.5%               77.0%               77.0%
clock insertion, skew of the level   203.5, 18.2 ps      188.3, 24.9 ps      487.6, 22.9 ps      513.1, 26.0 ps
insertion, skew over every flop                                              524.9, 62.5 ps      560.7, 62.8 ps
trunk to the cluster clock pins                                              315.7, 30.1 ps      370.3, 35.3 ps
power (TT, workload)                 27.97 mW            30.30 mW            233.14 mW           253.03 mW
leakage                              0.692 mW            0.694 mW            0.031 mW            0.031 mW
static drop, worst rail              0.261% (VSS)        0.299% (VDD)        0.984% (VSS)        1.054% (VDD)
drop of both levels summed                                                   1.245% (VSS)        1.353% (VDD)
bench, M queries/s per lane          20.33               22.85               20.33 (goal 17.5)   22.85 (goal 19.69)
mutants caught                                                               28 of 30            28 of 30
==================================== =================== =================== =================== ===================

The flat figures, the insertion and skew over every flop and the trunk come
from the grade's own checks (``make check-own REVISION=900``), which all
passed, with channels (11.664 um, empty), Vt share, spare groups (32 per
cluster, 70 at the top, farthest cell 16.0 um; 448 and 980 free spare cells),
scan shift (2 cluster and 18 top chains) and the four-state reset check.
``make check-pins-grade`` passed: every edge, the clock corner and all 266
signal pin shapes equal the base's. It fails, as it should, on a grade top
with a west pin moved by a track, with two east pins swapped, and on the
narrow top, whose east edge moved; the flat timing, Vt and channel checks
fail on their bad inputs written from the grade's layouts. The sign-off
runs' ``[frozen]`` tables found 0 changes of ports, pins, pin order and
outline against the base's final layouts. The workload runs the core clock
at 1.112 ns in the simulator's time steps, which sign-off accepts for
1.111 ns.

The power rises by the clock ratio, 8.3% at the cluster and 8.5% at the top,
with the leakage unchanged, since both grades are all LVT. The hand-off
summaries ``runs/summary/900.timing.txt``, ``900.ir.txt`` and
``900.power.txt`` came from runs 50 and 51 and now come from the release
runs 58 and 59 (see `Release run`_); ``make handoff REVISION=900``
also found the grade's top LEF and pin table equal to the base's.

The worst remaining path class is the Johnson multiply in the cluster,
+34.6 ps in sign-off (flat +34.7 ps), so the grade's layouts would meet
about 1 / (1.111 - 0.035) ns = 929 MHz before that class fails. The top's
worst class, the ``result_ready`` input into the result word at +65.4 ps,
has a port budget fixed in ns and would allow about 956 MHz.

Release 1.2 items
-----------------

**LEF of the ECO top.** The LEF written from the ECO database had not lost
its pins: all 268 were there, with release 1.1's shapes, but VDD and VSS
came first. The cause is the DEF read, not the splice: a database read from
a DEF creates its ports in the order of the DEF's PINS section, where the
writer puts the supply pins first, and release 1.1's own final DEF read the
same way gives the same order. The hand-off had compared the files byte for
byte. ``scripts/compare_lef.py`` now compares two abstracts pin by pin in any
order, and the ECO hand-off ships the ECO top's own LEF after comparing it
with release 1.1's (and seeing the comparison fail on a copy with ``clk``
moved by one track). A later ECO that moves a pin therefore gets its own
LEF, and the comparison names the moved pin.

**ECO picture.** ``make eco-picture`` draws the base ECO top around its six
used spares in batch, from the GDS of release 1.1 and of the ECO top: the
shapes that the change added on M1 to M3 (M2 red, M3 orange, V1 white, V2
yellow), those that it removed (blue), each widened by 0.04 um so that
18 nm wires show, over the dimmed layout, and the spares in green. In the
window around the spares the change adds 16 V1, 94 M2, 178 V2 and 88 M3
shapes and removes 15, 15, 23 and 10; M1 shows no change there.

.. image:: images/gjk_top-eco.png

Release run
-----------

Runs 52 to 59 are one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=14`` in a fresh clone of commit ``327a8fb`` with an empty build
folder. It gave SIGNOFF PASS with the release bars at all eight
configurations, each with its record check passing against
``runs/signoff.csv`` and no check left unrun:

=== ==================== ====== ========= ======== ======= ========= =========
run configuration        checks setup SS  hold     drop    power TT  cell area
=== ==================== ====== ========= ======== ======= ========= =========
52  gjk_cluster          29     +51.6 ps  +6.3 ps  0.261%  27.97 mW  5,587 um2
53  gjk_top              30     +178.8    +12.4    0.984%  233.14    3,454
54  gjk_cluster-narrow   30     +41.9     +7.3     0.272%  27.99     5,636
55  gjk_top-narrow       31     +166.7    +9.9     1.042%  233.35    3,430
56  gjk_top-eco          31     +178.8    +12.4    0.984%  233.14    3,454
57  gjk_top-narrow-eco   31     +166.6    +9.9     1.042%  233.35    3,430
58  gjk_cluster-900      30     +34.6     +8.3     0.299%  30.30     5,755
59  gjk_top-900          31     +65.4     +11.2    1.054%  253.03    3,473
=== ==================== ====== ========= ======== ======= ========= =========

Setup is the worst at SS and hold the worst over all corners and both
modes, as sign-off's report gives them. The grade's checks count one more
than runs 50 and 51 because a release run adds the record check. All eight
final DEFs are byte-identical to those of the earlier builds: the six of
release 1.2 to runs 42 to 47, the grade's two to runs 50 and 51. The own
checks of both revisions, of both ECO tops and of the grade, and both pin
comparisons, passed in the same command (grade: flat SS setup +34.7 ps, flat
FF hold +8.3 ps, insertion 560.7 ps and skew 62.8 ps over every flop, 0%
SLVT at both levels; the trunk's 370.3 ps is printed as a design target
missed against 340 ps, which the check lists without failing, since the
limits are insertion and skew). The command exited 0 after 3 h 34
min.

``make handoff`` for the base, the narrow revision and the grade then ran in
the release clone and passed: each revision's and each ECO top's views,
the ECO tops' own LEFs compared pin by pin with release 1.1's (268 pins, in
another order; the comparison again seen failing on a copy with ``clk``
moved), and the grade's top LEF equal to the base's. The hand-off summaries
in ``runs/summary`` are now those of the release run (runs 52 to 59); they
differ from the earlier ones only in the reports' times and the GDS hashes,
since each GDS carries its write time. ``base.power.txt`` and
``narrow.power.txt`` are new, from runs 52 to 55.

Left unchecked
--------------

* CI took 1,255 s in a clean clone of ``773d49c`` with an empty HOME, run
  alone (bench and mutants of the top 540 s, the patched bench 234 s, the
  grade's lock and design checks 17 s).

* The trunk's poor route is listed, not mended (see above).
* The trials ran on the cluster only; the top was laid out once on the
  grade's cluster views with each flow.
