Runs 60 to 75: release 1.4, the low-power revision
==================================================

Release 1.4 adds a low-power revision (``lp``) of the base: 800 MHz, the base
outline, SRAM places and pins and every base target, with the SRAM clocks
and twelve register groups of the Johnson unit gated and the cells with
margin returned to RVT after routing. The specification, section
*Low-power revision*, gives its rules. It is built by ``make ...
REVISION=lp`` in ``build/lp`` and signed off by
``signoff/gjk_cluster-lp.toml`` and ``signoff/gjk_top-lp.toml``. The same
release routes the top's clock trunk ahead of the signals in the 900 MHz
grade and the low-power top (see `Clock trunk`_).

Run 60 (the low-power cluster) failed ``electrical`` on the slew of the
scan-enable tree behind RVT cells, and ``record``, which needs a recorded
run first (see `What failed on the way`_). Runs 61 and 62 are the
low-power cluster and top with ``--record``. Run 63, the grade's top with
the new trunk, failed only ``levels``: the grade's cluster had been rebuilt
with the new flow, its DEF byte-identical to run 58's but its GDS new (the
stream carries its date), and no run of its own had judged that GDS, so the
top also counted no cluster power. Runs 64 and 65 are the grade's cluster and
top again with ``--record``. Runs 66 to 75 are the release run of commit
``6474c73`` over all ten configurations (see `Release run`_).

Power plan
----------

The base cluster's 27.97 mW at TT on the workload (run 28) is 20.45 mW of
SRAM power, 1.71 mW of clock network, 3.87 mW of sequential and 1.95 mW of
combinational power. Of the SRAM power, 9.0 mW is the stated figure of the
five macros and the rest is the clock pin energy of their views, 1.345 pJ on
each clock transition, so 2.69 pJ a cycle whether ``ce_in`` is high or not.
With ``LANES`` = 1 a bank is read in at most one cycle of four on a scan,
so the plan was:

* **SRAM clock gates**, one per macro, enabled by the decode of the
  registered lane request and hull write (banks) or by the registered
  ``simplex_ce``. The workload's enabled cycles per macro give the saving.
* **Register gates** on the Johnson unit's job operands, limit, vector
  registers, simplex head and edges and step outcome, which hold for many
  cycles between loads. The thread contexts and the lanes' slots were gated
  in the base already, and synthesis, which keeps registers by name, infers
  no gates.
* **Leakage recovery** after routing, LVT to RVT where a path keeps margin.

Enabled cycles (``make lp-enable-counts``, the workload test on the RTL,
cluster 0, over the whole run of 31,734 cycles):

=========== =========== =============== ================ =======
macro       base edges  low-power edges ``ce_in`` cycles clocked
=========== =========== =============== ================ =======
bank 0 to 3 31,734 each 7,456 each      7,456 each       23.5%
simplex     31,734      2,328           2,328            7.3%
=========== =========== =============== ================ =======

Over the steady window (10,827.5 to 36,510 ns) the banks are clocked in
25.0% of the cycles and the simplex RAM in 8.1%, and the eight clusters sum
to the same shares. No bank was clocked for a refused request: with one
lane a lane is refused only while a hull write holds its bank. The saving
is 4 x 24,278 + 29,406 = 126,518 cycles x 2.69 pJ = 340 nJ over the 39.66 us
of the workload, 8.58 mW a cluster, which is exactly the fall of the macro
power that sign-off measured (20.45 to 11.87 mW). Eight clusters save
68.6 mW.

Cluster, base against low-power
-------------------------------

Base figures are run 28 (release run 52 repeated them); low-power figures
are run 61 and the own checks of the same layout. Slacks are in ps.

================================= ======================= =========================
figure                            base (run 28)           low-power (run 61)
================================= ======================= =========================
setup, func, SS / TT / FF         +51.6 / +352.8 / +431.6 +50.5 / +272.5 / +364.9
hold, func, SS / TT / FF          +26.5 / +11.9 / +6.3    +26.8 / +15.2 / +8.2
setup at SS, hold at FF, shift    +4,680.7, +6.3          +4,489.3, +8.2
synthesized cells, clock gates    29,287, 36              29,597, 53
placed cells (spares included)    35,749                  37,193
Vt: LVT, RVT, SLVT                35,749, 0, 0            16,101, 21,092 (56.7%), 0
cell area, utilization (sign-off) 5,586.8 um2, 53.5%      5,693.7 um2, 54.1%
utilization before repair (plan)  49.8%                   49.9%
flops behind a clock gate         3,922 of 6,701 (58.5%)  4,776 of 6,701 (71.3%)
hold buffers, whole cluster       3,763                   4,784
own tree: insertion, skew at SS   203.5, 18.2             207.6, 21.9
``power_mw`` at TT, workload      27.97 mW                18.31 mW
of it, macros                     20.45                   11.87
of it, clock network              1.71                    1.41
of it, sequential                 3.87                    3.08
of it, combinational              1.95                    1.95
``leakage_power_mw``              0.692                   0.676
of it, standard cells             0.047                   0.032
annotated pins                    100% of 145,595         100% of 147,264
static drop, worst rail           0.261%                  0.198%
================================= ======================= =========================

The macros' own leakage in their views (0.645 mW) does not change, so the
RVT swap, which cut the standard cells' leakage by a third at TT, moves the
total by 2%. Leakage at SS is several times larger, and the swap counts for
more there. The drop falls because the macros' clock current falls with
their edges; the stated macro figure of the IR analysis is fixed. The
bench takes the base's 28,887 cycles and gives 20.33 million queries per
second per lane.

SRAM clocks (``make lp-figures``)
---------------------------------

The tree is built through each SRAM gate, which takes the place of the
base's leaf-buffer copy beside the macro pin. The sizing step tried ICGx3 to
ICGx8DC and took ICGx8DC at all five macros, whose edge then came within
1 ps of the latest edge of its leaf's flops at the tree stage (ICGx5 was
14 to 16 ps late). On the final layouts, with one corner a session:

======= ====================== ==================== ============================
macro   clock at SS / FF, base clock at SS / FF, lp FF hold at inputs, base / lp
======= ====================== ==================== ============================
bank 0  227.7 / 138.3 ps       227.6 / 137.9 ps     +10.9 / +20.5 ps
bank 1  231.5 / 142.2 ps       225.7 / 136.1 ps     +8.4 / +22.7 ps
bank 2  234.8 / 142.4 ps       222.3 / 133.9 ps     +13.4 / +20.4 ps
bank 3  219.3 / 134.2 ps       229.1 / 138.4 ps     +12.9 / +24.8 ps
simplex 230.3 / 140.9 ps       224.4 / 135.3 ps     +12.4 / +15.8 ps
======= ====================== ==================== ============================

The macros see the edge when the base macros did, within 9 ps either way,
and hold at their inputs improves. The hold buffers beside the pins (within
6.7 um of the pin edge, the halo, end caps and hold band) are 25, 60, 14, 27
and 79 against 16, 25, 4, 3 and 83 in the base, 126 against 48 at the banks.
In the whole cluster the tree stage found 1,115 hold endpoints against 420
in the base and inserted 3,387 buffers against 1,448 (4,784 against 3,763 in
the final layouts).

Hold buffers and scan links (``make scan-hold-links``)
------------------------------------------------------

The report reads each cluster's tree-stage database (the layouts of runs 28
and 61), takes the tree stage's hold buffers out again in memory and times
every scan input and every SRAM input at FF alone. Most of the extra
buffers sit on scan links, from a flop's QN to the next flop's SI, whose two
flops share only the clock tree's root buffer. Such a link gets about 5 ps of
clock reconvergence credit, against 8.5 to 20.7 ps where the two flops part
further down:

============= ================ ===================== ========================
shared stages links, base / lp SI below 0, base / lp mean credit, base / lp
============= ================ ===================== ========================
1 (root)      317 / 1,749      57 / 859              5.1 / 5.0 ps
2             1,565 / 610      203 / 67              8.5 / 8.6 ps
3             1,492 / 1,658    4 / 22                11.7 / 11.5 ps
4 to 6        3,255 / 2,656    0 / 0                 15.3-20.7 / 14.8-19.7 ps
all           6,629 / 6,673    264 / 948             14.1 / 12.2 ps
============= ================ ===================== ========================

The low-power tree's root buffer drives five branches, the base's three;
the tree builder's sinks differ by the seventeen new clock gates. The
chains are stitched by location at placement, before the tree exists, so
the first split falls across them far more often. At the SRAM inputs the
tree stage sees 6 and 17 inputs of banks 0 and 1 below zero (base none), and
the simplex RAM's 68 of 73 (base 73); the rest of the difference beside the
bank pins comes from the later stages' repairs and is not taken apart
further. Stitching the chains again after the tree, in the order of its
branches, is the remedy; it would change the signed-off layouts and is not
made in this release, so the extra buffers stay listed as open, with every
hold target met.

Leakage recovery
----------------

The leakage stage (``flow/common/leakage.tcl``) reads the ECO's database
with the open extractor's parasitics, takes every LVT logic cell whose worst
path keeps 100 ps of setup slack at SS, swaps all of them and then takes back
the swapped cells of every path that falls below 100 ps, until none does.
Flops, clock gates, spares and every cell on a clock net are never
candidates. In the cluster 24,952 cells were candidates; 21,095 stayed RVT
after 19 rounds, and 3 more went back for slew (below), leaving 21,092. At
the top 12,182 cells are RVT. Setup at SS stays at the value of the paths
without swapped cells (+44.7 ps in that session), and hold at FF moves from
+8.3 to +8.2 ps. The Vt check of both final layouts finds no RVT cell on a
clock network, and insertion and skew over every flop are 532.1 ps and
51.0 ps (limits 595 ps and 100 ps).

Top, base against low-power
---------------------------

Base figures are run 29 (release run 53 repeated them), low-power figures
run 62 and the own checks of the same layouts. The top's netlist is the base
top's synthesis; the layout differs by the cluster views it was built on,
its repairs, the trunk route and the leakage stage.

=================================== ======================== ========================
figure                              base (run 29)            low-power (run 62)
=================================== ======================== ========================
setup, func, SS / TT / FF           +178.8 / +294.4 / +358.9 +109.9 / +276.7 / +351.1
hold, func, SS / TT / FF            +37.4 / +20.7 / +12.4    +37.0 / +20.8 / +12.3
setup at SS, hold at FF, shift      +940.6, +12.4            +840.3, +12.3
flat setup at SS, hold at FF, func  +51.7, +7.7              +50.5, +8.2
placed cells (own, spares included) 20,936                   19,643
Vt: LVT, RVT, SLVT                  20,936, 0, 0             7,461, 12,182 (62.0%), 0
cell area, utilization (sign-off)   3,454.0 um2, 77.0%       3,337.5 um2, 76.9%
insertion, skew over every flop     524.9 ps, 62.5 ps        532.1 ps, 51.0 ps
trunk to the cluster pins, spread   315.7 ps, 30.1 ps        314.4 ps, 16.0 ps
``power_mw`` at TT, workload        233.14 mW                155.73 mW
of it, eight clusters               223.77                   146.49
of it, clock network (own)          2.51                     2.51
of it, sequential (own)             5.57                     5.60
of it, combinational (own)          1.29                     1.13
``leakage_power_mw`` (own)          0.031                    0.018
annotated pins                      100% of 77,557           100% of 74,971
static drop, worst rail             0.984% (VSS)             0.720% (VSS)
drop, cluster and top, sum          1.245%                   0.918%
=================================== ======================== ========================

The top's own logic is unchanged in function and takes 9.24 mW against
9.37 mW; the 77.4 mW saved is the eight clusters'. Both levels meet their
goals (23.0 mW and 195.0 mW) with 4.7 mW and 39.3 mW to spare.

Clock trunk
-----------

In the grade's top of release 1.3 the trunk's 223 um run from the west
column to the root was routed in 434 pieces down to M2. The cause is the
spine's supply: under every M7 strap pair the M2 to M7 via stacks put a
0.054 um M6 pad on every rail, 0.27 um apart, which leaves 0.216 um clear on
M6, while the wide M6 wire needs 0.304 um (0.16 um of width and 0.072 um of
wide-wire spacing on each side). The global router counts the full width,
so at every strap it took the trunk down to M2 and back, every 10.8 um. The
trunk routed alone, with a layer range or with a length limit came out as
winding.

The top's route stage now gives the trunk nets, in the grade and the
low-power top, a layer range (M6 and M7 for the long runs, M5 to M7 for the
column drops to the cluster pins on M5), routes them globally alone first
at the default width with double spacing, puts those guides back into the
full route's guide file before the detailed route, and routes them first
there with their wide rule, which the detailed router narrows only across
the straps. The base and narrow tops keep the old path: with the flow of
this release the base cluster, the base top (tree, route, ECO and final
DEF) and the grade's cluster rebuilt byte-identical to release 1.3's.

=============================================== ====================== ======================
grade top figure                                run 51 (release 1.3)   run 65
=============================================== ====================== ======================
north net: pieces, layers                       435: M4 95 um, M6 110,  87: M6 220.8 um,
                                                M2 16.5                 M7 38.6, M2 to M5 1.3
root net: pieces, layers                        521: M4 161, M6 114,    427: M6 301.7, M7 98.1,
                                                M2 37                   M4 9.8
trunk to the cluster clock pins at SS, spread   370.3 ps, 35.3 ps       318.8 ps, 15.0 ps
insertion, skew over every flop                 560.7 ps, 62.8 ps       520.9 ps, 53.7 ps
setup at SS, hold at FF (flat)                  +34.7, +8.3             +34.7, +8.1
router violations after route, after the ECO    31, 0                   0, 0
setup at SS, hold at FF (top)                   +65.4, +11.2            +64.1, +12.4
power at TT on the workload (top)               253.03 mW               253.09 mW
static drop (top)                               1.054%                  1.054%
=============================================== ====================== ======================

The root net still jogs on M7 between the pads, and its column 3 run climbs
to the 2.1 um band beside the north cluster row, which has no supply vias
and could carry the whole trunk if the buffers or the grid moved. The
detailed route of the top's route stage takes about 7.5 minutes against
81 s before. In the low-power top the trunk reaches the cluster pins at
314.4 ps with a spread of 16.0 ps.

What failed on the way
----------------------

* Run 60 failed ``electrical``: 22 pins of the scan-enable tree at up to
  0.3236 ns of slew (limit 0.32) at SS, behind an inverter of the tree that
  the leakage stage had made RVT. The stage read 11 ps there, because the
  functional constraints hold ``scan_en`` by case analysis and leave its
  tree without slews. The stage now lifts that case analysis and takes
  back every swapped cell whose net reaches a pin with more than 300 ps of
  slew; three cells went back, and run 61 passed.
* The stage first found no candidate: the databases of a layout built
  before the revision loaded the RVT library had no RVT masters. The
  revision's layout now reads the RVT LEF from the floorplan on.
* The equivalence tool cannot prove the low-power RTL equal to the base
  RTL: its macros are compared at their pins, and their clock pins are gated
  in one design and free in the other (tools notes, section *Equivalence*).
  A formal proof that every macro access finds its gate open (``make
  lp-gate-proof``, also at three lanes, and failing on three bad copies)
  and a lockstep simulation of each low-power cluster against a copy of the
  base on all twelve bench tests (``make lp-lockstep``, failing on two bad
  copies) stand in. The lockstep is a simulation, not a proof.
* In four-state simulation the low-power SRAM clock pins see 176 edges to
  x before the cluster's registered reset (4 per bank and 6 per simplex RAM
  in each cluster), while the gate enables are still unknown. The macro
  models ignore them, because ``ce_in`` is unknown too, and the base
  macros get a clean clock. A stricter macro model might flag them.

Own checks
----------

``make check-own REVISION=lp`` passed on the final layouts: flat setup at SS
+50.5 ps and hold at FF +8.2 ps in ``func`` (+840.3 and +8.2 ps in
``shift``), insertion 532.1 ps and skew 51.0 ps over 59,279 flops, each
cluster's own tree 205 to 206 ps with 23.5 ps of skew, channels 11.664 um and
empty, spare groups within 16.0 um, no SLVT and no RVT cell on a clock net,
both cluster chains and every top chain shifting, and the four-state reset
check. ``make check-pins-lp`` passed: every edge, pin and the clock corner
equal the base's. ``make lp-gate-proof``, ``lp-lockstep`` and
``lp-enable-counts`` passed.

``make check-own REVISION=900`` and ``make check-pins-grade`` passed on the
grade's layouts with the new trunk: flat setup at SS +34.7 ps and hold at FF
+8.1 ps, insertion 520.9 ps and skew 53.7 ps, trunk 318.8 ps with a spread
of 15.0 ps, and every pin and edge equal to the base's. ``make handoff
REVISION=lp`` passed; the low-power top's abstract also obstructs the RVT
implant layers, which the comparison with the base's abstract leaves out
(it still fails on a copy with ``clk`` moved by a track).

Release run
-----------

Runs 66 to 75 are one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=14`` in a fresh clone of commit ``6474c73`` with an empty build
folder. It gave SIGNOFF PASS with the release bars at all ten
configurations, each with its record check passing against
``runs/signoff.csv`` and no check left unrun:

=== ==================== ====== ========= ======== ======= ========= =========
run configuration        checks setup SS  hold     drop    power TT  cell area
=== ==================== ====== ========= ======== ======= ========= =========
66  gjk_cluster          29     +51.6 ps  +6.3 ps  0.261%  27.97 mW  5,587 um2
67  gjk_top              30     +178.8    +12.4    0.984%  233.14    3,454
68  gjk_cluster-narrow   30     +41.9     +7.3     0.272%  27.99     5,636
69  gjk_top-narrow       31     +166.7    +9.9     1.042%  233.35    3,430
70  gjk_top-eco          31     +178.8    +12.4    0.984%  233.14    3,454
71  gjk_top-narrow-eco   31     +166.6    +9.9     1.042%  233.35    3,430
72  gjk_cluster-900      30     +34.6     +8.3     0.299%  30.30     5,755
73  gjk_top-900          31     +64.1     +12.4    1.054%  253.09    3,425
74  gjk_cluster-lp       30     +50.5     +8.2     0.198%  18.31     5,694
75  gjk_top-lp           31     +109.9    +12.3    0.720%  155.73    3,337
=== ==================== ====== ========= ======== ======= ========= =========

Setup is the worst at SS and hold the worst over all corners and both
modes, as sign-off's report gives them. The checks of runs 72 to 75 count
one more than runs 61, 62, 64 and 65 because a release run adds the record
check. All ten final DEFs are byte-identical to those of the earlier builds:
the six of release 1.2 and the grade's cluster to release 1.3's (runs 52 to
58), the grade's top to run 65's and the low-power cluster and top to runs
61 and 62. The own checks of every revision, of both ECO tops, of the grade
and of the low-power revision, the three pin comparisons, the gate proof,
the lockstep of all twelve bench tests, the enable counts and the figures
of this record passed in the same command, with the figures given above.
The command exited 0 after 5 h 5 min.

``make handoff`` for the base, the narrow revision, the grade and the
low-power revision then ran in the release clone and passed, the low-power
top's abstract compared with the base's. The hand-off summaries in
``runs/summary`` are now those of the release run (runs 66 to 75); they
differ from the earlier ones only in the reports' times and the GDS hashes,
since each GDS carries its write time.

CI
--

CI now runs three strands side by side (the top's bench, coverage and
mutants; the other configurations' benches with the low-power lock, design
and bench checks and the gate proof; the unit benches, the cluster's
placement and the early sign-off). It passed in 640 s in a clean clone of
``e0d0de7`` with an empty HOME, against 1,255 s for release 1.3's serial
steps; the longest strand, the top's bench, coverage and mutants, took
639 s.
In a clean clone of ``6e08ce4`` with an empty HOME it passed in 1,147 s, run
at the lowest priority beside the release run (the longest strand 1,148 s).
