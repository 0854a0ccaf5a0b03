Runs 101 to 104: the closest-feature Johnson step
=================================================

Release 1.6 changes the RTL of every revision after the freeze, for three
failing tests. The changes are in *Tetbury-GJK specification*, sections
*Johnson step*, *Accuracy* and *RTL freeze*, and in the design review as
D1. This record covers the RTL, its tests and the first layouts of every
revision from it (runs 101 to 104). The sign-off runs of these layouts and
the release command have not been made.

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

==================================== ============ ============
workload (``test=workload``, seed 10) old RTL      new RTL
==================================== ============ ============
cycles                               28,887       28,886
Johnson cycles per step              13.52        12.58
million queries per second           20.33        20.33
==================================== ============ ============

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

Not run
-------

The sign-off command, the pin comparisons, the low-power proofs on the
layouts and the hand-off have not been run on runs 101 to 104, nor the own
checks of runs 102 to 104 (those of run 104 were stopped to give the
release run's checks their timing slot), so none of these revisions is
signed off at this commit.
