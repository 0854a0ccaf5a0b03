Runs 27 to 35: release 1.1
==========================

Release 1.1 lays out both levels of both revisions again from the frozen
netlists, with spare cells and decap, and with the ECO reading its
parasitics the way sign-off does. No RTL, outline, limit or target of the
specification changed, apart from the clock trunk's shares of the insertion
and skew limits, which are derived again below. Release 1.0 stays buildable
from commit ``e9fb6ef``.

Run 27 was the base cluster with spares and decap alone. Runs 28 to 31 are
one ``make signoff SIGNOFF_ARGS=--record`` that renewed
``runs/signoff.csv``. Runs 32 to 35 are one ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit ``afc813e`` with an
empty build folder (see `Release runs`_).

Spare cells and decap
---------------------

Each level gets groups of 16 spare cells on a fixed grid right after global
placement and the scan stitch (the group and the grid are in the
specification, section *Spare cells and decap*). The count is the same in
both revisions, so the spare cells of the narrow layouts carry the base's
names and the frozen check of the narrow revision passes with no exception.
Decap goes into every free site after the repair at global route, ahead of
detailed routing, and filler only into gaps under four sites. The figures
are from the final layouts of runs 28 to 31 (the ECO's fill, which is
the last):

=========================== ============== ============== ============== ==============
figure                      base cluster   base top       narrow cluster narrow top
=========================== ============== ============== ============== ==============
spare groups (cells)        32 (512)       70 (1,120)     32 (512)       70 (1,120)
farthest cell from a group  16.0 um        16.0 um        16.3 um        15.7 um
decap cells                 30,372         89,596         27,118         87,000
decap area                  6,837 um2      26,502 um2     5,769 um2      25,858 um2
share of the free sites     94.6%          99.2%          93.8%          99.3%
filler area                 388 um2        214 um2        381 um2        192 um2
=========================== ============== ============== ============== ==============

The cluster keeps a smaller share because its rows have many gaps of one to
three sites between hold buffers. Two own checks stopped on the spares
before the runs: the floorplan check counted the spare flops as scan flops
on no chain, and the chain tracer met a spare inverter with an open output.
Both now leave spare cells out, the chains are unchanged (3,354 and 3,355
flops in the cluster, 4,953 and 310 at the top), and the new
``check-spares`` fails on a cluster layout with ten groups moved away::

   check_spares: 32 groups, 35237 cells, farthest 16.0 um from a group (limit 20.0)   (base cluster)
   check_spares: 70 groups, 19816 cells, farthest 16.0 um from a group (limit 20.0)   (base top)
   check_spares: FAIL a cell lies 45.2 um from the nearest group                       (bad input)

Hold at the cluster inputs
--------------------------

In release 1.0 the flow's ECO session read hold into a cluster input about
10 ps better than sign-off. We timed the narrow top of release 1.0 both ways
at FF and changed one factor at a time. Loading one corner or two, the
cluster's timing views, the clock settings, derates, clock reconvergence
and the port drivers together moved the result by less than 0.05 ps. The
parasitics explain it all:

=============================================== ======================= =======================
reading at FF, release 1.0 narrow top           query_data[29] of       query_data[46] of
                                                cluster 4               cluster 0
=============================================== ======================= =======================
sign-off                                        +3.67 ps                +8.12 ps
flow ECO session (its own extraction)           +13.12 ps               +18.26 ps
the same session with sign-off's parasitics     +3.70 ps                +8.12 ps
sign-off's timing with the flow's parasitics    +13.09 ps               +18.23 ps
=============================================== ======================= =======================

Sign-off extracts with the open extractor, whose rules hold one width per
layer. It reads the top's clock trunk, which runs at five times the minimum
width on M6 and M7, as a minimum-width wire. The 204 um M7 run after the
clock port buffer, for example, is 2,557 ohm and 23.6 fF there, against
about 600 ohm and 41.2 fF in the flow's own extraction. The capture branch
from the trunk root to a cluster clock pin lies past the common point of
launch and capture, so its extra delay counts fully against hold:

::

                                   flow extraction       sign-off extraction
   clock_trunk_root/Y (capture)    159.62                191.17
   cluster[4].u_cluster/clk        238.59                280.53
   clock reconvergence pessimism   -17.81                -22.71
   library hold time                82.92                 83.24
   slack                            13.12                  3.67

The ECO and the final stage now take their parasitics from the open
extractor in a session of their own on the stage's DEF, so the flow reads
what sign-off reads. The 12 ps margin that release 1.0 put on the cluster
inputs is gone. The top repairs hold to 10 ps, so its worst hold stays above
the cluster's own, and the cluster repairs to 6 ps as before. After the
change, in runs 28 to 31:

======================================= ============ ============ ============ ============
worst hold at FF                        base cluster base top     narrow       narrow top
                                                                  cluster
======================================= ============ ============ ============ ============
flow, after the ECO                     +7.0 ps      +12.4 ps     +8.1 ps      +9.9 ps
sign-off                                +6.3 ps      +12.4 ps     +7.3 ps      +9.9 ps
flow, worst cluster input at the top                 +23.3 ps                  +16.2 ps
======================================= ============ ============ ============ ============

The top's worst hold is now on paths inside the top, and the cluster inputs
keep at least 16 ps. The cluster itself reads 0.7 to 0.8 ps apart between
the flow and sign-off, on paths from an input port, and ends at +6.3 ps in
the base against +8.0 ps in release 1.0: its 6 ps margin is now read in the
extraction that sign-off uses, where release 1.0's extraction was about
2 ps more pessimistic for the cluster. Flat hold across both levels is
+7.7 ps (base) and +8.0 ps (narrow) at FF.

In the narrow top the ECO added 2,978 hold buffers and the router left 12
violations in the spine after its first pass. The ECO now takes the wires
off the nets named in any violation and routes them again, up to three
times. One more pass left none.

Clock trunk
-----------

With sign-off's extraction the trunk reaches the cluster clock pins at
315.7 ps with a 30.1 ps spread in the base, and at 308.4 ps with 30.9 ps in
the narrow revision, against the first plan's 300 ps and 25 ps. A wider
trunk buys nothing in that reading, so we derived the trunk's shares again
from the limits (specification, section *Clock tree*): 595 ps of insertion
less the cluster's 230 ps and a 25 ps margin gives 340 ps, and 100 ps of
skew less the cluster's 40 ps and a 20 ps margin gives a 40 ps spread. Both
revisions meet them, and insertion and skew over all flops (524.9 ps and
62.5 ps base, 510.2 ps and 47.7 ps narrow) stay within the limits.

Surviving mutants
-----------------

Each survivor of the release 1.0 runs was rebuilt as a patch in
``tests/mutants`` from the sign-off command's own change, and Yosys proved
each patch equal, register for register, to that change. Two descriptions
in the release 1.0 record were wrong: survivor 17 changes ``done_a`` of
thread 4 only, and survivor 25 inverts bit 0 of the Johnson pick pointer's
next value in every cycle out of reset, not its reset value. ``make
unit-mutants`` applies each patch to a copy of the RTL under
``build/mutants`` and runs in CI.

* Survivor 17 is caught by the new scheduler testbench at ``LANES`` = 2,
  where hull B can return before hull A. The testbench gives queries a long
  hull A and a short hull B and fails any Johnson job that leaves before both
  scan results are back. At ``LANES`` = 1 the mutant passes, as argued in
  release 1.0::

     ERROR cycle 2379: thread 4: Johnson job before the scan result of hull A
     BENCH FAIL: 41 errors

* Survivor 25 is caught by the same testbench at ``LANES`` = 1, which checks
  the round-robin order of Johnson picks. The order was stated only in the
  RTL's comments, and the specification now gives it::

     ERROR cycle 116: round-robin, gap 2: Johnson jobs for threads 0 1 2 3 5 6 7 4,
           expected round-robin order 0 1 2 3 4 5 6 7
     BENCH FAIL: 4 errors

* Survivor 30 reaches no output, so no test can catch it. The equivalence
  tool ended inconclusive after 13 min 53 s (it pairs registers as equal or
  complementary, and here the head is equal only where it is read), ABC's
  ``dprove`` on the whole miter gave no answer in 30 min, and a one-step
  miter that compared products gave none in 25 min. ``make unit-proof``
  (55 s) proves instead that an issued operation reads the head only in the
  cycle after its load, with a cover run that reaches such a read, and that
  one step of the unit beside its mutated copy keeps the outputs and operands
  equal under a stated register relation. The induction over cycles and the
  argument that both copies' multipliers give equal products from equal
  operands are made by hand, so this is a proof in parts, not one run of a
  tool.

The sign-off command still lists the three as survivors, because its draw
runs only the top testbench and unit testbenches do not count at a
release. Writing the scheduler testbench also showed that no make target
had run the unit testbenches: the ring testbench still expected the old
reset value of ``TOLERANCE`` (0 instead of 0x800) and failed with 61 errors,
and the lane testbench printed a pass line of its own. Both are corrected,
and ``make unit`` runs in CI. The scheduler testbench's first-pick sweep
depends on the scheduler's internal latency, so a retimed scheduler would
need its offsets changed.

Before and after
----------------

Release 1.0 is runs 23 to 26 (commit ``e9fb6ef``), release 1.1 runs 28 to
31, which the release runs 32 to 35 repeated. Slacks are sign-off's, at SS
for setup and at SS and FF for hold, in ps. Flat timing, insertion, skew and
cell counts come from the own checks of the same commands. Placed cells
count every standard cell without taps, fill and decap.

=============================== ================= ================= ================= =================
figure                          base 1.0          base 1.1          narrow 1.0        narrow 1.1
=============================== ================= ================= ================= =================
setup, cluster / top            +47.0 / +225.5    +51.6 / +178.8    +48.1 / +169.1    +41.9 / +166.7
hold at SS, cluster / top       +21.4 / +31.4     +26.5 / +37.4     +23.2 / +31.7     +19.9 / +32.6
hold at FF, cluster / top       +8.0 / +9.1       +6.3 / +12.4      +8.0 / +3.7       +7.3 / +9.9
flat setup SS / hold FF         +38.8 / +8.3      +51.7 / +7.7      +37.5 / +8.3      +41.9 / +8.0
insertion / skew                490.1 / 65.8      524.9 / 62.5      507.7 / 54.1      510.2 / 47.7
trunk, latest pin / spread      282.3 / 39.3      315.7 / 30.1      312.8 / 31.5      308.4 / 30.9
drop cluster VDD / VSS          0.296 / 0.250%    0.240 / 0.261%    0.240 / 0.242%    0.272 / 0.242%
drop top VDD / VSS              0.970 / 1.189%    0.973 / 0.984%    0.950 / 1.037%    0.953 / 1.042%
placed cells, cluster           35,669            35,749 (35,237)   35,928            35,880 (35,368)
placed cells, top               18,435            20,936 (19,816)   17,944            20,915 (19,795)
spare cells, cluster / top      0 / 0             512 / 1,120       0 / 0             512 / 1,120
decap cells, cluster / top      0 / 0             30,372 / 89,596   0 / 0             27,118 / 87,000
utilization, sign-off's count   53.3% / 76.8%     53.5% / 77.0%     57.0% / 76.0%     57.3% / 76.2%
cluster utilization, plan       49.8%             49.8% (50.2%)     53.1%             53.1% (53.5%)
power, cluster / top (mW)       27.89 / 232.25    27.97 / 233.14    27.89 / 232.14    27.99 / 233.35
router violations               0                 0                 0                 0
=============================== ================= ================= ================= =================

Placed cells and the plan's utilization in parentheses leave out and take
in the spare cells respectively. Beyond its spares
the top grew by 1,381 cells in the base and 1,851 in the narrow revision,
mostly hold buffers: the top now repairs
hold to 10 ps in sign-off's reading of the trunk, which is later at the
cluster pins than the flow's own reading was. Power rose by under 0.1 mW
at the cluster and by 0.9 to 1.2 mW at the top. Setup at the top fell by 47 ps in the base and 2 ps in the narrow
revision; it has 167 ps or more to spare. CI, with the unit testbenches and
mutants now in it (90 s), took 930 s in a clean clone of ``afc813e`` with an
empty HOME while a release run shared the machine, against 679 s alone for
release 1.0.

Release runs
------------

Runs 32 to 35 are one ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of commit ``afc813e`` with an empty build folder: both revisions from
synthesis to GDS, the sign-off command with the release bars on each level,
then the own checks of both revisions and the pin comparison. It exited 0
after 1 h 44 min (8 layout threads, 12 sign-off jobs), while CI ran beside it
for a quarter of an hour. The final DEF and netlist of all four levels came
out byte-identical to those of runs 28 to 31, and the SPEF files differ only
in the date in their header, so each run's ``record`` check passed against
``runs/signoff.csv``. Excerpt of the sign-off output::

   SIGNOFF PASS gjk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       2 of 2 items passed, 82 s                                  (narrow cluster)
   SIGNOFF PASS gjk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gjk_cluster-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       2 of 2 items passed, 68 s                                  (narrow top)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gjk_top-narrow: 31 passed; not applicable: antenna, rebuilt, faults

and of the own checks::

   flat_timing: SS func setup WNS 51.7 ps, TNS 0.0 ps, 0 failing endpoints      (base)
   flat_timing: FF func hold WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints        (base)
   clock_insertion: insertion 524.9 ps (limit 595), skew 62.5 ps (limit 100)    (base)
   clock_insertion: top trunk 315.7 ps to the cluster clock pins (target 340), spread 30.1 ps (target 40)
   flat_timing: FF func hold WNS 8.0 ps, TNS 0.0 ps, 0 failing endpoints        (narrow)
   clock_insertion: insertion 510.2 ps (limit 595), skew 47.7 ps (limit 100)    (narrow)
   check_spares: PASS gjk_top
   scan_shift: PASS 18 chains
   compare_pins: PASS

``make handoff`` wrote 30 files for each revision in the release clone, and
``runs/summary`` held its timing and IR summaries of runs 32 to 35 (since
release 1.3, those of its release runs 52 to 55, with the same figures). The
mean clock arrival that the port budgets count from is now 487.6 ps at SS in
the base and 446.1 ps in the narrow revision, against 424.5 ps and 439.9 ps
in release 1.0, because
the trunk reads about 30 ps later in sign-off's extraction and the top's
spare flops at the ends of the west column come late.

Not checked
-----------

* The SRAM views are typical only, so SRAM timing, power and drop remain
  estimates. DRC runs on a sample of windows and LVS traces metal and vias
  only, as in release 1.0.
* No spare cell has been used in a trial metal-only change, so the
  usefulness of a group is argued from its contents, not shown.
* Sign-off's extractor reads wide wires at minimum width, so every figure
  that involves the top's trunk is pessimistic, by about 30 ps at the
  cluster clock pins.
  The flow now follows it rather than the width-aware extraction.
