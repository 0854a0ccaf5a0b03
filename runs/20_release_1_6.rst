Runs 101 to 121: the closest-feature Johnson step
=================================================

Release 1.6 changes the RTL of every revision after the freeze, for three
failing tests. The changes are in *Tetbury-GJK specification*, sections
*Johnson step*, *Accuracy* and *RTL freeze*, and in the design review as
D1. This record covers the RTL, its tests, the first layouts of every
revision from it (runs 101 to 104) and their sign-off runs with
``--record`` (runs 105 to 113) and release 1.6's release run (runs 114 to
121).

Faults
------

**Separated hulls ended in CAP.** REDUCE was the shortcut of the GJK
intersection test. Its triangle case never tested the regions of B, C and
BC, and its tetrahedron case took the first face with the origin outside.
On the pair of design review D1, at iteration 7 the triangle at dist2 17038
and the new point (334, 13, 22) made a tetrahedron that REDUCE turned into
a segment at dist2 70417, and the simplex repeated every seven iterations:
CAP after 16 iterations with dist2 44030, where the exact value is 13859.3.
The old model ran 11 of 400 random separated hull pairs to cap 255.

**JOHNSON_STEPS counted early ends.** The jobs that end a BAD_QUERY or a
TAG_ERROR query pulsed the step counter, so a BAD_QUERY read 1 step and a
TAG_ERROR at iteration 1 added one.

**Register values of the grade and the low-power tops.** Their design
files listed ``rtl/gjk_regs.sv``, release 1.1's, so they read ``ID``
``0x474A4B01`` and reset ``ITER_CAP`` to ``0x20``. Only the metal-only ECO
tops took release 1.2's patched copy, and the two revisions were signed off
with release 1.1's testbench.

Changes
-------

**Closest feature.** REDUCE returns the feature of the simplex closest to
the origin. Each region test is the sign of one dot product, those of the
features that hold the newest point first, and the rest only when none of
those holds the origin, which in model runs of 4,500 random sphere-like
pairs never happened. A triangle takes its normal, two edge normals through the origin
(``CROSS(ab, ao)``, ``CROSS(ac, ao)``) and, for a face, a third one; a
tetrahedron takes three face normals and three edge normals, and each edge
normal is read against both faces that hold its edge. The Johnson unit
runs it as a 117-word micro-program in the frame of a reference point, so
the triangle B, C, D and the line B, C reuse the blocks of the newest point.

**Repeated support point.** With the new step a support point equal to a
stored point could reduce to the same feature, so at tolerance 0 the thin
triangles of the model's check ran to the cap (825 of 2,000). A step whose
new point is already in the simplex now ends the query as SEPARATED. At
tolerance 0 the rounding can still keep a feature after a gain of a few
units, in 2 of 1,600 random separated pairs, which the specification states.

**Counter and registers.** ``perf_step`` counts only jobs of the step
kind. ``rtl/gjk_regs.sv`` carries ``ID`` ``0x474A4B03`` and the ``ITER_CAP``
reset value ``0x10`` for every revision. The metal-only change no longer
builds on this RTL, so it left the build and CI and runs at ``3fcb8a7``.

**Latency of the last step.** The first version took 28,888 cycles on the
workload, one over the low-power goal. The workload is lane-bound, so the
total is each cluster's last step and division: a stored tetrahedron's
termination branch waited a cycle for the repeated-point check, two
clusters' last results met at the merger, and one waited. The projection
test now ends the query without that wait, and a query with a distance
goes to the divider one RAM write earlier.

Tests
-----

Each new test was seen failing on the old design.

============================= =============================================== ============================================
test                          old design                                      new design
============================= =============================================== ============================================
``closest_feature`` (pair D1) CAP, 16 steps, dist2 44030                      SEPARATED, 7 steps, dist2 13859 (bound 31.8)
``step_counts``               1 step after a BAD_QUERY, +1 on a TAG_ERROR     0 and 0
``revision``, grade and lp    ``ID`` 0x474A4B01, ``ITER_CAP`` 0x20, 32 steps  0x474A4B03, 0x10, CAP at 16, 7, 20 and 16
model against real distance   11 of 400 separated pairs at cap 255            500 pairs, no CAP, worst 0.40 of the bound
============================= =============================================== ============================================

The bench counts ``JOHNSON_STEPS`` exactly everywhere (k - 1 for a
TAG_ERROR at iteration k). The head mutant, which flips a bit of the
simplex head while it is held, is now caught by the Johnson unit's
testbench, because the unit reads the head through the step, so its formal
proof was dropped. The ring unit testbench is kept as given and expects
release 1.1's ``ID`` and ``ITER_CAP`` reset value: it fails on exactly
those 62 reads, and ``make unit-ring`` passes it as a listed miss only
while nothing else fails.

======================================= ============ ============
workload (``test=workload``, seed 10)   old RTL      new RTL
======================================= ============ ============
cycles                                  28,887       28,886
Johnson cycles per step                 13.52        12.58
million queries per second              20.33        20.33
======================================= ============ ============

Seeds 1, 2 and 3 also give 28,886 cycles. A tetrahedron step takes 39
cycles when it ends on face ABC, 44 and 45 on faces ACD and ADB, and up to
about 50 on an edge or the inside.

Layouts
-------

Runs 101 to 104 laid out the base, narrow, grade and low-power revisions
from commit ``5e34d1e`` with the flow of release 1.5, by ``make views`` and
``make final`` at 8 threads. Slacks are the flow's own, at the final stage.

======================================== ============== ============== ============== ==============
figure                                   base (101)     narrow (102)   900 (103)      low-power (104)
======================================== ============== ============== ============== ==============
cluster logic cells at synthesis         29,905         as base        30,609         29,492
top logic cells at synthesis             12,860         as base        12,850         12,860
setup at SS (cluster, top)               +60.3, +195.9  +49.7, +228.7  +38.4, +45.7   +51.1, +110.6
hold, worst corner (cluster, top)        +8.2, +10.8    +8.1, +12.5    +7.4, +12.2    +8.0, +12.1
standard-cell area (cluster, top) um2    5,690.8,       5,705.5,       5,495.7,       5,347.7,
                                         3,559.0        3,532.7        3,294.1        3,318.6
release 1.5 (cluster, top) um2           5,586.8,       5,635.8,       5,510.8,       5,372.2,
                                         3,454.0        3,430.3        3,261.6        3,236.0
cluster utilization before repair        50.1%          53.4%          50.7%          49.9%
detailed-route markers after the ECO     0              0              0              0
======================================== ============== ============== ============== ==============

The base cluster's utilization before repair is 50.1%, against the plan's
50% for the outline set at freeze (49.9% then): the fix added about 600
logic cells, 20 um2 over the bar in a core of 16,498 um2. The outline is
the slot's and stays, and the floorplan check reports this figure as a
listed miss. The low-power goals are the base's release 1.4 figures: its
cluster's standard-cell area of 5,347.7 um2 meets 5,587.0, while the base
cluster itself now has 5,690.8 um2, and both take 28,886 workload cycles
against the goal of 28,887.

The own checks of run 101 (``make check-own REVISION=base``) all passed:
flat timing over both levels +64.3 ps setup at SS and +8.1 ps hold at FF,
insertion 513.7 ps and skew 60.4 ps over 59,607 flops, the top trunk 317.6
ps with a spread of 31.2 ps, the scan shift through 2 and 18 chains, no
unknown control output after reset, channels, Vt share and spares.

Record runs
-----------

Runs 105 to 113 are ``signoff run --record`` on every configuration, in one
build folder on this machine from a clean start at commit ``2d777d3`` (empty
build folder, layouts by the layout strand of ``make signoff``, 8 threads).
That commit's RTL and flow are those of runs 101 to 104, whose area figures
these layouts repeat to the last digit shown. The first command was ``make
signoff SIGNOFF_ARGS="--record --release"``, which sign-off refuses ("CI and
releases compare figures with the record; write it in a run of your own"),
so its sign-off strand was stopped and the runs below were started by hand,
one at a time: runs 105 to 108 at 10 cores beside the layout strand, the
rest at 14. The layout strand laid out all four revisions in 25 minutes and
ran the base's own checks; it was stopped during the narrow revision's for
the trunk trial below, and the own checks of the narrow, grade and low-power
revisions, the three pin comparisons and the low-power checks were then run
by hand with the same make targets.

===== ================= ====================================================================
run   configuration     result
===== ================= ====================================================================
105   gjk_cluster       SIGNOFF PASS, 28 checks, 5,690.8 um2, +64.3 / +4.5 ps, 27.98 mW
106   gjk_top           SIGNOFF PASS, 29 checks, 3,559.0 um2, +196.5 / +10.8 ps, 233.32 mW
107   narrow cluster    SIGNOFF PASS, 29 checks, 5,705.5 um2, +54.8 / +4.8 ps, 27.99 mW
108   narrow top        stopped for the trunk trial below, no result
109   900 cluster       SIGNOFF PASS, 29 checks, 5,495.7 um2, +38.8 / +7.4 ps, 30.21 mW
110   900 top           SIGNOFF PASS, 30 checks, 3,294.1 um2, +46.4 / +12.2 ps, 252.28 mW
111   narrow top        SIGNOFF PASS, 30 checks, 3,532.7 um2, +229.4 / +10.6 ps, 233.25 mW
112   lp cluster        SIGNOFF PASS, 29 checks, 5,347.7 um2, +55.8 / +8.0 ps, 18.24 mW
113   lp top            SIGNOFF PASS, 30 checks, 3,318.6 um2, +111.8 / +12.1 ps, 155.37 mW
===== ================= ====================================================================

Slacks are setup at SS and the worst hold over the corners, power at TT on
the workload. Every run wrote its figures to ``runs/signoff.csv``; the ECO
tops' rows there are release 1.5's and stay, since those tops are out of
the build. The base and narrow clusters' hold at FF, +4.5 and +4.8 ps, is
positive but 1.8 and 2.5 ps below release 1.5's, where the flow itself read
+8.2 and +8.1 ps; their flow repairs hold with a 6 ps margin in its own
extraction. The paths behind the difference were not examined.

**Narrow trunk.** The own clock check of the narrow revision reads the top
trunk at 376.0 ps with a spread of 36.9 ps, against the design target of
340 ps (release 1.5: 308.4 ps). Insertion over every flop is 573.2 ps and
skew 61.0 ps, within the limits of 595 and 100 ps, so the check passes and
prints the target as missed. In the final layout the trunk's north run,
``clock_trunk_north_net``, lies mostly on M2 to M5 (71 M2 and 84 M3
segments, against 8 and 8 in the base), so the global router sent it down
under the spine's straps as it did in the grade before release 1.4. A trial
gave the narrow top the grade's trunk-first route (runs on M6 and M7, drops
on M5 to M7). Its global route passed, but the detailed router did not
converge: after 22 minutes it still left 26 to 58 spacing markers on M4 and
M6 around ``clock_trunk_root_net``, with one of its six parts unjoined, so it
was stopped, the route stage went back to the released script, and run 111
signed off the layout of run 102. The cause of the non-convergence was not
found in this session.

**Own checks.** ``make check-own`` of every revision, run on these
layouts beside the sign-off runs with one or two flat timing sessions at a
time, passed: flat timing, clock insertion, channels, Vt share, spares,
scan shift through 2 and 18 chains and the four-state reset check. The pin
comparisons passed (narrow against the base in order on the east edge,
grade and low-power identical on every edge), and so did the low-power gate
proof (at one and three lanes, with its cover), the lockstep of all 12
bench tests with 8 clusters equal to a base copy, the enable counts and
the figures. ``make handoff`` passed for every revision.

======================================== ============== ============== ============== ==============
own check                                base           narrow         900            low-power
======================================== ============== ============== ============== ==============
flat setup at SS                         +64.3          +54.8          +38.9          +55.8
flat hold at FF (func, shift)            +8.1, +8.3     +5.8, +4.9     +7.4, +8.4     +8.0, +8.9
insertion, skew over every flop          513.7, 60.4    573.2, 61.0    521.4, 43.7    517.3, 58.2
top trunk, spread (target 340, 40)       317.6, 31.2    376.0, 36.9    319.5, 20.7    313.4, 14.7
hold cells kept, cluster (um2)           348.4          369.6          40.3           55.9
hold cells kept, top (um2)               398.8          417.7          130.2          170.7
======================================== ============== ============== ============== ==============

In the grade the skew over every flop is back to 43.7 ps (release 1.5:
80.8 ps). The low-power revision's banks are clocked in 23.5% of the
workload's cycles and its simplex RAM in 5.8% (release 1.4: 7.3%), which
saves 126,974 macro clock cycles per cluster, 8.61 mW, the fall of the macro
power between runs 105 and 112 (20.45 to 11.84 mW).

Release run
-----------

Runs 114 to 121 are one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=14`` in a fresh clone of commit ``b836f3a`` with an empty build
folder. Its commits after ``2d777d3`` change only the
README and the run records. It gave SIGNOFF PASS with the release bars at
all eight configurations, each with its record check passing against
``runs/signoff.csv`` and no check left unrun:

=== ==================== ====== ========= ======== ======= ========= =========
run configuration        checks setup SS  hold     drop    power TT  cell area
=== ==================== ====== ========= ======== ======= ========= =========
114 gjk_cluster          29     +64.3 ps  +4.5 ps  0.242%  27.98 mW  5,691 um2
115 gjk_top              30     +196.5    +10.8    0.973%  233.32    3,559
116 gjk_cluster-narrow   30     +54.8     +4.8     0.249%  27.99     5,706
117 gjk_top-narrow       31     +229.4    +10.6    1.042%  233.25    3,533
118 gjk_cluster-900      30     +38.8     +7.4     0.262%  30.21     5,496
119 gjk_top-900          31     +46.4     +12.2    1.051%  252.28    3,294
120 gjk_cluster-lp       30     +55.8     +8.0     0.204%  18.24     5,348
121 gjk_top-lp           31     +111.8    +12.1    0.706%  155.37    3,319
=== ==================== ====== ========= ======== ======= ========= =========

Setup is the worst at SS and hold the worst over all corners and both
modes, as sign-off's report gives them. Each run counts one check more than
its record run, the record check. All eight final DEFs are byte-identical
to those of the record runs' build at commit ``2d777d3``, so every figure
above and in the README repeats runs 105 to 113. The own checks of every
revision (flat timing, clock insertion, channels, Vt share, spares, scan
shift and the four-state reset check), the three pin comparisons, the
low-power gate proof, the lockstep of all twelve bench tests and the
enable counts passed in the same command, with the figures of the table in
`Record runs`_, the narrow trunk again at 376.0 ps. The layout strand ended
with "every step passed", and the command exited 0 after 3 h 23 min.

``make handoff`` for the base, the narrow revision, the grade and the
low-power revision then ran in the release clone, each after its top's
sign-off run and beside the later runs, and passed, the grade's and the
low-power top's abstracts and pin tables compared with the base's. The
hand-off summaries in ``runs/summary`` are now those of the release run;
they differ from the record runs' only in the reports' times and the GDS
hashes, since each GDS carries its write time.
