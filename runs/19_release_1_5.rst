Runs 76 to 100: hold cells and scan order for release 1.5
=========================================================

Release 1.5 takes area out of the hold repair of the 900 MHz grade and the
low-power revision, at both levels. Hold repair was the largest part of
what the layout adds to the synthesized netlist: the base cluster carried
3,763 hold buffers (293.1 um2) among 35,749 placed cells, the low-power
cluster 4,784 (389.6 um2) among 37,193. The low-power cluster's limits now
also hold a goal on its standard-cell area, at most 5,587.0 um2, the base
cluster's, which its release 1.4 layout missed with 5,693.7 um2 (run 74).
The specification, section *Hold cells and scan order*, gives the rules.
The base, the narrow revision and both ECO tops keep the flow they were
released with.

Causes
------

Two causes could be read off the release 1.4 layouts.

* The dont_use lists of both levels take the stock pattern ``*xp*_ASAP7*``,
  which also removes the kit's delay cells ``HB1xp67`` to ``HB4xp67``, so
  hold repair stacked ``BUFx2`` and ``BUFx4``. At 10 ps of input slew and
  0.72 fF of load the kit's FF Liberty gives 14.1 ps for ``BUFx2``
  (0.0729 um2), 24.5 ps for ``HB3xp67`` (0.0875 um2) and 31.6 ps for
  ``HB4xp67`` (0.1021 um2). ``HB1xp67`` is the smallest, at 0.0583 um2.
* The chains were stitched by location at placement, before the tree
  exists. In the low-power cluster 1,749 scan links joined flops that share
  only the tree's root buffer (base 317), where they get about 5 ps of
  clock reconvergence credit, and 948 scan inputs missed hold at the tree
  stage before its repair (base 264).

Changes
-------

**Delay cells.** A ``repair_hold`` step in the flow frees the four delay
cells for the hold repair call alone, at the tree, route and ECO stages,
and puts them back on the dont_use list after it. Every other repair keeps
them out, because their drive is weak. Synthesis keeps its list, since it
repairs no hold. The repair chose ``HB1xp67`` for most ends, which gives
the most delay per area, and ``HB3xp67`` and ``HB4xp67`` where an end
needed more, mostly at the tree stage (149 in the low-power cluster, 35 of
them at SRAM inputs).

**Scan order along the tree.** Right after the tree is built (and the SRAM
clock pins are joined to it), each clock's flops are put in the order of a
depth-first walk of the clock tree, starting at the chain's ``scan_in``
port and taking at each branch the nearest subtree, by its centroid, or the
nearest flop first. The placement's rule then cuts the order into chains of
equal length on unit boundaries, so that a synchronizer stays whole and in
stage order, and the chains are wired again between the port buffers that
placement left at both ends. Cells that fed only a scan input before are
removed. The order goes to ``scan_order_tree.txt``.

**Hold before setup at the tree stage.** The first layouts with both
changes still carried 736 hold cells at the grade cluster's tree stage, 646
of them ``BUFx2`` and ``BUFx4``: once the tree is in, the SRAM inputs miss
hold by up to 25 ps, and setup repair's own hold pass, which may not take
the delay cells, mended them first. A hold repair ahead of setup repair
gives those inputs delay cells, and the closing hold repair after setup
repair stays. That took the grade cluster's tree-stage hold cells
from 736 (64.5 um2) to 391 (30.2 um2), and the low-power cluster's from 413
(31.0 um2) to 386 (28.5 um2).

**Hold guard at the cluster outputs.** The own checks of the first full
low-power layouts with these changes (runs 78 and 79, both SIGNOFF PASS)
failed flat timing: hold at FF missed by 0.5 ps, in both modes, on one path
from ``result_data_q[59]`` of ``cluster[6]`` to the top's result register
``u_result_merge.buffer[6].arrival_data[59]``. The cluster's output budgets
count from the mean clock arrival at its registers, with a minimum output
delay of 0, but the top's result registers are clocked up to 42 ps later,
and the cluster's timing views read 50 ps of slack at the top on that path.
In release 1.4 the cluster's route stage had put a hold buffer (11.7 ps)
behind that output's port buffer, and the top's trunk reached the cluster
pins 8.8 ps later; neither was there any more. The grade passed, but its
worst flat hold fell from 8.1 to 6.7 ps on the same kind of path. The
route and ECO stages of both revisions' clusters now see the minimum
output delay of every output 20 ps later, as the grade's top already does
at its ``clk`` inputs; the constraints are not changed. This added 73
delay cells to the low-power cluster (4.2 um2).

Judged at the tree stage
------------------------

Each change was first judged at the low-power cluster's tree stage, from
release 1.4's placement:

============================================ ============ ================= ==========================
tree stage of the low-power cluster          hold ends    hold cells        hold cell area
============================================ ============ ================= ==========================
release 1.4                                  1,115        3,466             279.5 um2
delay cells                                  1,115        3,126             196.0 um2
delay cells and scan order                   190          413               31.0 um2
and hold before setup (release 1.5)          205          386               28.5 um2
============================================ ============ ================= ==========================

Hold ends are the endpoints that the tree stage's hold repair found below
its target (with hold before setup, its first call).

Scan links (``make scan-hold-links``)
-------------------------------------

The report reads each level's tree-stage database, takes the tree stage's
hold cells out again in memory and times every scan input at FF alone. It
gives the scan links, from a flop's QN to the next flop's SI, by the number
of clock tree stages that their two flops share, with the scan inputs that
then miss hold and the mean clock reconvergence credit. Release 1.4 is read
from the layouts of its release run (runs 72 to 75), release 1.5 from those
of runs 83 to 86 (see `Runs`_):

================= ========================= ========================= ==================
cluster           links sharing 1, 2, 3     links sharing 4 or more   SI below 0
                  stages, 1.4 / 1.5         stages, 1.4 / 1.5         1.4 / 1.5
================= ========================= ========================= ==================
grade             1,091, 2,197, 387 /       2,947 / 6,487             315 / 0
                  5, 39, 56
low-power         1,749, 610, 1,658 /       2,656 / 6,624             948 / 3
                  4, 9, 50
================= ========================= ========================= ==================

At the tops the chains of ``clk`` (4,953 flops) and ``ring_clk`` (310)
already shared most of the tree: 20 (low-power) and 22 (grade) scan inputs
missed hold at the tree stage in release 1.4, none and one in 1.5. The mean credit of a cluster's link
rose from 12.2 to 19.1 ps (low-power) and from 12.8 to 18.3 ps (grade).
The SRAM inputs are not scan links and keep their misses before repair
(the simplex RAM's 67 of 73 inputs in the low-power cluster, 72 in the
grade's); the tree stage's first hold repair now mends them with delay
cells.

Hold cells by stage (``make hold-cells``)
-----------------------------------------

Cells that hold repair inserted at each stage and that the next stage still
holds, by master without the Vt suffix; "kept" is what the final layout
holds. Release 1.4 is read from its release build, release 1.5 from the
layouts of runs 83 to 86. ``HBn`` stands for ``HBnxp67``.

============== ===== ========================== ===============================================
level          stage 1.4: cells, um2            1.5: cells, um2 (masters)
============== ===== ========================== ===============================================
grade cluster  tree  1,861, 151.0               391, 30.2 (160 HB1, 38 HB2, 89 HB3, 82 HB4,
                                                10 BUFx2, 12 BUFx4)
\              route 1,720, 125.9               618, 36.3 (607 HB1, 2 HB2, 9 BUF)
\              ECO   661, 48.2                  0
\              kept  4,242, 334.3               1,009, 66.5 (-80%)
grade top      tree  760, 63.4                  296, 23.9 (58 HB1, 75 HB2, 112 HB3, 51 HB4)
\              route 1,249, 103.5               772, 58.2 (238 HB1, 274 HB2, 74 BUFx2,
                                                186 BUFx4)
\              ECO   1,829, 133.8               294, 17.2 (291 HB1)
\              kept  3,838, 303.8               1,362, 98.2 (-68%)
lp cluster     tree  3,466, 279.5               386, 28.5 (164 HB1, 48 HB2, 121 HB3, 28 HB4,
                                                18 BUFx2, 7 BUFx4)
\              route 686, 50.2                  694, 40.5 (693 HB1, 1 HB2)
\              ECO   632, 46.1                  0
\              kept  4,784, 389.6               1,080, 68.9 (-82%)
lp top         tree  685, 56.3                  230, 20.4 (10 HB1, 36 HB2, 104 HB3, 78 HB4)
\              route 1,202, 99.1                1,036, 68.3 (642 HB1, 259 HB2, 63 BUFx2,
                                                72 BUFx4)
\              ECO   1,043, 76.2                218, 12.7 (218 HB1)
\              kept  2,930, 234.0               1,484, 101.4 (-57%)
============== ===== ========================== ===============================================

What limits the figure
----------------------

Hold-cell area fell by 80% and 82% in the clusters and by 68% and 57% at the
tops. What is left has three sources.

* **Route stage margin.** The route stage repairs hold to 6 ps over the
  target, because hold inside the cluster reads a few ps worse in flat
  timing, and the clusters' outputs to 26 ps (the guard). About 610 and
  690 ``HB1xp67`` (36 and 40 um2) pad ends that already met hold but by less
  than that; this margin stays as it is.
* **Setup repair's own hold pass.** At the tops' route stage, setup repair
  keeps hold with plain buffers, because the delay cells are free only in
  the hold repair call: 135 ``BUFx2`` and ``BUFx4`` in the low-power top and
  260 in the grade's (about 20 and 26 um2).
* **SRAM inputs and the top's interfaces.** The tree stage's delay cells
  sit mostly on the SRAM inputs (the simplex RAM's inputs miss hold by up
  to 25 ps once the tree is in) and at the top on the query and result
  interfaces; the ECO stage adds 220 to 290 ``HB1xp67`` at the tops where
  sign-off's extraction reads hold under the margin.

The low-power cluster's cell area is 5,372.2 um2 against its 5,587.0 um2
goal (run 83), 321.5 um2 less than release 1.4's 5,693.7 um2. Of that, the
hold cells give 320.6 um2, and the rest comes from the repairs' sizing.

The base's next spin
--------------------

``make base-tree-trial`` takes the base cluster's placement (release 1.4,
run 66) through the tree stage with both changes, in a build folder of its
own. It is no release layout:

============================ ================== ==================
base cluster, tree stage     as released        trial
============================ ================== ==================
hold cells                   1,492 (123.1 um2)  440 (32.7 um2)
scan inputs below 0 (FF)     264                2
links sharing 1 or 2 stages  1,882              8
worst setup, hold (flow)     +48.0, +3.1 ps     +42.1, +6.6 ps
============================ ================== ==================

The tree stage's hold cells fall by 73%. If the route and ECO stages behave
as in the grade's and the low-power cluster, which the same placement rules
give, the base cluster would keep about 1,000 hold cells (about 67 um2)
instead of 3,763 (293.1 um2), some 225 um2 or 4% of its cell area less. The
estimate carries the route stage's margin over from those clusters and was
not routed.

Figures, release 1.4 against 1.5
--------------------------------

Sign-off figures of the record runs of release 1.5 (83 to 86) against
those of release 1.4's release run (72 to 75), with the own checks of each
build (``make area-summary``, in ``summary/area.txt``). Setup at SS, hold
at each corner, both modes; flat timing, insertion and skew are over both
levels.

======================================= =================== =================== =================== ===================
figure                                  grade cluster       grade top           lp cluster          lp top
                                        1.4 / 1.5           1.4 / 1.5           1.4 / 1.5           1.4 / 1.5
======================================= =================== =================== =================== ===================
placed cells                            37,344 / 34,345     20,695 / 18,418     37,193 / 33,691     19,643 / 18,637
``cell_area_um2``                       5,754.5 / 5,510.8   3,425.3 / 3,261.6   5,693.7 / 5,372.2   3,337.5 / 3,236.0
utilization (sign-off)                  54.5 / 53.0%        76.9 / 76.9%        54.1 / 52.2%        76.9 / 76.8%
setup func SS, TT, FF (ps)              +34.6, +276.2,      +64.1, +175.0,      +50.5, +272.5,      +109.9, +276.7,
                                        +349.3 / +38.9,     +234.6 / +40.1,     +364.9 / +54.8,     +351.1 / +86.0,
                                        +275.9, +362.1      +165.9, +230.0      +298.0, +381.5      +256.9, +333.8
setup shift SS (ps)                     +4,670.7 / +4,668.9 +813.3 / +814.8     +4,489.3 / +4,527.6 +840.3 / +860.9
hold func SS, TT, FF (ps)               +16.7, +13.5, +8.3  +35.1, +20.8, +12.4 +26.8, +15.2, +8.2  +37.0, +20.8, +12.3
                                        / +27.5, +15.7,     / +35.2, +20.2,     / +29.0, +15.9,     / +37.0, +20.4,
                                        +8.0                +12.0               +8.3                +12.3
hold shift FF (ps)                      +8.3 / +8.0         +12.4 / +12.0       +8.2 / +8.3         +12.3 / +12.3
``power_mw`` (TT, workload)             30.30 / 30.20       253.09 / 251.97     18.31 / 18.23       155.73 / 154.96
``leakage_power_mw``                    0.694 / 0.690       0.030 / 0.028       0.676 / 0.675       0.018 / 0.018
static drop, worst rail                 0.299 / 0.300%      1.054 / 1.050%      0.198 / 0.182%      0.720 / 0.636%
wire length (um)                        238,754 / 240,113   272,877 / 267,183   234,522 / 235,695   252,879 / 250,156
flat setup SS func (ps)                 +34.7 / +38.9                            +50.5 / +54.8
flat hold FF func, shift (ps)           +8.1, +8.1 /                            +8.2, +8.2 /
                                        +5.8, +5.8                              +8.3, +9.6
insertion, skew over every flop (ps)    520.9, 53.7 /                           532.1, 51.0 /
                                        541.5, 80.8                             517.2, 44.0
======================================= =================== =================== =================== ===================

The standard-cell area falls by 244 um2 in the grade's cluster and 322 um2
in the low-power cluster, almost all of it hold cells, and by 164 and
101 um2 at the tops. Power moves by under 0.6%, and leakage by about as
much: the SRAM views' fixed leakage dominates, and the hold cells that went
were mostly RVT in the low-power revision. The grade top's worst setup fell
from +64.1 to +40.1 ps on a path inside the top, the result merge's
arbitration chain from ``u_result_merge.result_taken``, whose placement
moved with the new cluster views, and the low-power top's from +109.9 to
+86.0 ps on the 32-bit counter ``u_regs.busy_count``, both as the flow's
final reports give them. Both are paths inside the top, without hold cells.

The grade top's own tree also came out later against its clusters than
in release 1.4: its flops are clocked from 512.5 to 541.5 ps at SS (487.4 to
520.9 ps) while the clusters' run from 460.7 to 497.1 ps (467.3 to
509.1 ps), so the skew over every flop rose from 53.7 to 80.8 ps, within
its 100 ps limit. Already at the tree stage the top's flops sit 15 ps later
than in release 1.4, from a placement that moved with the new cluster views.
That skew takes most of the output guard on the same result paths:
the grade's flat hold at FF is +5.8 ps in both modes, from
``cluster[0]``'s ``result_valid`` register to
``u_result_merge.buffer[0].arrival_valid``, against +8.1 ps in release 1.4.
It passes and is listed as open.

Route stage with the delay cells
--------------------------------

The router met the delay cells' pins as it meets ``BUFx2``'s: no stage
logged a pin-access message, the first detailed routing pass found 3,190,
2,299, 3,127 and 3,031 markers (release 1.4: 3,071, 2,390, 3,243 and 3,141)
in the low-power cluster and top and the grade's cluster and top, and every
stage ended with 0 violations. The route stage's electrical reports list no
slew, capacitance or fanout violator at either level, and sign-off's
``electrical``, ``routing``, ``drc`` and ``lvs`` checks passed in runs 83 to
86 (LVS traces metal and vias to every cell pin).

Own checks
----------

``make check-own`` passed for both revisions on the layouts of runs 83 to
86, with ``check-pins-lp``, ``check-pins-grade``, the gate proof, the
lockstep of all twelve bench tests (eight clusters each), the enable counts
and the figures of the low-power revision:

* the floorplan check on the final cluster and top: 3,354 and 3,355 flops
  on the cluster's two ``clk`` chains, as before, 4,953 on the top's
  ``clk`` chain and 310 on ``ring_clk``, every chain on one clock, none
  ending on a synchronizer's first stage;
* the scan shift bench: all 18 chains shift through both levels from an
  unknown state;
* flat timing, insertion and skew as in the table above, and the channels,
  spares, Vt share (0% SLVT; RVT 51.6% of the low-power cluster's cells and
  59.7% of its top's) and the four-state reset check.

The own checks ran beside the sign-off runs with ``STA_SLOTS`` set to one
flat timing session at a time (``scripts/sta_slot.sh``), as the full
sign-off now runs them. With ``-j 4`` and no bound, three flat timing
sessions of 16, 11.5 and 11 GB beside a cluster's sign-off run left under
2.5 GB free.

``make handoff`` passed for both revisions on the layouts of runs 83 to 86,
and ``summary/`` holds its timing, IR and power summaries of them; the
pictures in ``images/`` (``gjk_cluster-lp.png``, ``gjk_top-900.png`` and the
others) were drawn from the same layouts by ``make picture``.

Runs
----

===== ============ ========================================================================
run   level        result
===== ============ ========================================================================
76    lp cluster   stopped after 4.5 min with every check so far passed, to start it
                   again with ``--record``
77    lp cluster   stopped after 4 min, when hold repair before setup repair was found
                   to halve the grade cluster's tree-stage hold cells
78    lp cluster   SIGNOFF PASS, 5,368.6 um2, +54.2 / +8.3 ps, without the output guard
79    lp top       SIGNOFF PASS, +79.8 / +12.0 ps; its own checks then failed flat hold
                   by 0.5 ps (see `Changes`_)
80    900 cluster  stopped after 17 min, when the output guard was applied to the grade
81    900 cluster  stopped at once: a waiting script started it before the cluster was
                   laid out again
82    900 cluster  stopped at once, for the same reason
83    lp cluster   SIGNOFF PASS, 29 checks, 5,372.2 um2, +54.8 / +8.3 ps, 18.23 mW
84    900 cluster  SIGNOFF PASS, 29 checks, 5,510.8 um2, +38.9 / +8.0 ps, 30.20 mW
85    lp top       SIGNOFF PASS, 30 checks, 3,236.0 um2, +86.0 / +12.3 ps, 154.96 mW
86    900 top      SIGNOFF PASS, 30 checks, 3,261.6 um2, +40.1 / +12.0 ps, 251.97 mW
===== ============ ========================================================================

Runs 77 to 86 were made with ``--record``, and runs 83 to 86 left the
figures in ``signoff.csv``. The layouts of runs 78 and 79 were built by the
flow of commit ``05f4913``, those of runs 83 to 86 by the flow of commit
``ed70ff4``. With the flow of commit ``229a0c8`` the base cluster and top,
the narrow cluster and top and both ECO tops were built again, and all six
final DEFs are byte-identical to those of release 1.4's release run. CI
passed in clean clones of ``2804747`` and ``74d9746`` with an empty HOME, in
516 and 517 s at low priority beside the own checks.

Rehearsal of the release command
--------------------------------

Runs 87 to 90 are the two-strand ``make signoff SIGNOFF_ARGS=--release``
from a fresh clone of commit ``c398cbc`` with an empty build folder, started
to try the command, not as the release. The layout strand built every
revision in 20 minutes, and the base cluster, base top and narrow cluster
gave SIGNOFF PASS with the release bars and their record checks (runs 87 to
89, 15, 27 and 15 minutes) while the own checks of the base and narrow
revisions ran beside them with one flat timing session at a time. Memory
peaked at 24.4 GB of 48. Its final DEFs of the base, narrow, ECO, grade and
low-power layouts are byte-identical to those of this record. It was stopped
during run 90, the narrow top, 70 minutes in, because the session ended. At
that pace the ten sign-off runs take about three and a half hours after the
base's four minutes of layout, against 5 h 5 min for release 1.4's serial
command.

Release run
-----------

Runs 91 to 100 are release 1.5's ``make signoff SIGNOFF_ARGS=--release``
from a fresh clone of commit ``3fcb8a7`` with an empty build folder. That
commit is ``93fad93`` with the locked limits' planned cells of 26,000 per
cluster and 14,000 at the top, whose size bars of 39,000 and 21,000 logic
cells the netlists pass with 29,283, 30,255 and 29,593 in the base, grade
and low-power clusters and 12,859 at the top.

===== ================= ============================================================
run   configuration     result
===== ================= ============================================================
91    gjk_cluster       SIGNOFF PASS, 29 checks, 5,586.8 um2, +51.6 / +6.3 ps
92    gjk_top           SIGNOFF PASS, 30 checks, 3,454.0 um2, +178.8 / +12.4 ps
93    narrow cluster    SIGNOFF PASS, 30 checks, 5,635.8 um2, +41.9 / +7.3 ps
94    narrow top        SIGNOFF PASS, 31 checks, 3,430.3 um2, +166.7 / +9.9 ps
95    ECO top           SIGNOFF PASS, 31 checks, 3,454.0 um2, +178.8 / +12.4 ps
96    narrow ECO top    SIGNOFF PASS, 31 checks, 3,430.3 um2, +166.6 / +9.9 ps
97    900 cluster       SIGNOFF PASS, 30 checks, 5,510.8 um2, +38.9 / +8.0 ps
98    900 top           stopped: the machine was shut down during the run
99    lp cluster        not run
100   lp top            not run
===== ================= ============================================================

Runs 91 to 97 gave SIGNOFF PASS with the release bars, and each repeated its
recorded figures within the record check's 2%. Base, narrow and both ECO
tops rebuilt byte-identical to release 1.4, and ``make handoff`` passed for
the base and narrow revisions in the clone. The machine was shut down during
run 98, and the build folder, the logs and the hand-off summaries went with
it. The own checks of the grade and the low-power revision in the layout
strand, runs 98 to 100 and the hand-off of those two revisions have no
result. Release 1.5 is therefore not made. It is not run again, because
release 1.6 changes the RTL of every revision, and the grade's and the
low-power tops of release 1.5 read release 1.1's ``ID`` and ``ITER_CAP``
reset value.

Open
----

* The cluster output guard is a flow setting: the cluster's timing views
  still read about 50 ps more hold slack than flat timing at the top's
  result registers, and the base and narrow revisions, which keep their
  flow, have no guard (flat hold +7.7 and +8.0 ps).
* The route stage's margin and setup repair's own hold pass still take
  about 40 um2 a level (see `What limits the figure`_).
* The grade's flat hold at FF is +5.8 ps and its skew over every flop
  80.8 ps, against +8.1 and 53.7 ps in release 1.4 (see `Figures, release
  1.4 against 1.5`_).
