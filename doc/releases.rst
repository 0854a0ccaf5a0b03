Tetbury-GJK releases
====================

This document describes each release of Tetbury-GJK, newest first, with the
runs that signed it off and the figures they gave.

A release is named by its commit, and the repository holds no tags. Each
release is one ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
its commit with an empty build folder. It must give SIGNOFF PASS at every
configuration and pass every own check of every revision and the pin
comparisons. The configurations are the four levels of the base and narrow
revisions, from release 1.2 to 1.5 the two ECO tops as well, from release
1.3 the grade's two levels and from release 1.4 the low-power revision's two
levels.

Release 1.7
-----------

Release 1.7, commit ``46f4b00``, changes the Johnson step of every revision
so that no separated pair runs to the cap at a small tolerance (*Tetbury-GJK
specification*, section *Johnson step*, and design review D1). A
tetrahedron that is flat within the rounding of its face normal reduces to
the stored triangle, and a step whose closest feature leaves out the new
point ends the query as SEPARATED. The top's timing ECO repairs hold to
20 ps, because its own route can move the clock trunk. ``ID`` stays
``0x474A4B03``. Every revision was synthesized and laid out again.

Every configuration was signed off with ``--record`` in runs 122 to 129. A
first release run, from commit ``4c91010``, passed three configurations
(runs 130 to 132) and was cut off by the machine's shut-down during run
133. The release command in a fresh clone of ``46f4b00`` then gave SIGNOFF
PASS with the release bars at all eight configurations in runs 134 to 141
and repeated the record runs' figures. Every own check of every revision,
the three pin comparisons, the low-power gate proof, the lockstep of all
twelve bench tests and the enable counts passed in the same command, which
ended after 4 h 2 min from an empty build folder, and the hand-off of every
revision passed in its clone. CI passed in 1,502 s in a clean clone of ``005b035``, which
adds the records of this run, with an empty HOME, run alone.

======================================== =============== ================ ================
figure                                   goal            release 1.6      release 1.7
======================================== =============== ================ ================
base cluster standard-cell area                          5,690.8 um2      5,773.1 um2
low-power cluster standard-cell area     at most 5,587.0 5,347.7 um2      5,363.8 um2
low-power power at TT (cluster, top)     23.0, 195.0 mW  18.24, 155.37 mW 18.27, 155.60 mW
workload cycles (base, low-power)        at most 28,887  28,886, 28,886   28,886, 28,886
base setup at SS (cluster, top)          met             +64.3, +196.5 ps +56.2, +222.1 ps
base hold (cluster, top)                 met             +4.5, +10.8 ps   +6.6, +16.9 ps
base hold cells kept at the top                          398.8 um2        634.1 um2
narrow top trunk (design target 340 ps)                  376.0 ps         306.7 ps
======================================== =============== ================ ================

The base cluster's utilization before repair is 50.7% and the low-power
cluster's 50.0%, over the plan's 50%, and both are listed open in the
README. *Runs 122 to 141: the Johnson step at small tolerances* gives the
faults, the changes, the tests and the figures per level.

Release 1.6
-----------

Release 1.6, commit ``b836f3a``, changes the RTL of every revision for three
failing tests (*Tetbury-GJK specification*, sections *Johnson step* and
*RTL freeze*, and design review D1). The Johnson step returns the closest
feature of the simplex, where its shortcut ran the pair of review D1 to the
cap, and a support point already in the simplex ends the query.
``JOHNSON_STEPS`` counts only finished Johnson steps. Every revision reads
``ID`` ``0x474A4B03`` and resets ``ITER_CAP`` to ``0x10``, where the grade's
and the low-power tops of releases 1.3 to 1.5 read release 1.1's values.
Every revision was synthesized and laid out again. The metal-only ECO tops
of releases 1.2 to 1.5 no longer build on this RTL and run at commit
``3fcb8a7``, so the release command signs off eight configurations.

Every configuration was signed off with ``--record`` in runs 105 to 113.
The release command gave SIGNOFF PASS with the release bars at all eight
configurations in runs 114 to 121, rebuilt the eight layouts byte-identical
to the record runs' and repeated their figures. Every own check of every
revision, the three pin comparisons, the low-power gate proof, the lockstep
of all twelve bench tests and the enable counts passed in the same command,
which exited 0 after 3 h 23 min from an empty build folder, and the hand-off of
every revision passed in its clone. CI passed in 1,005 s in a clean clone
of ``a50c29b``, which adds only the records of this run, with an empty
HOME, run alone.

======================================== =============== ================ ================
figure                                   goal            release 1.4      release 1.6
======================================== =============== ================ ================
base cluster standard-cell area                          5,586.8 um2      5,690.8 um2
low-power cluster standard-cell area     at most 5,587.0 5,693.7 um2      5,347.7 um2
low-power power at TT (cluster, top)     23.0, 195.0 mW  18.31, 155.73 mW 18.24, 155.37 mW
workload cycles (base, low-power)        at most 28,887  28,887, 28,887   28,886, 28,886
base setup at SS (cluster, top)          met             +51.6, +178.8 ps +64.3, +196.5 ps
base hold (cluster, top)                 met             +6.3, +12.4 ps   +4.5, +10.8 ps
narrow top trunk (design target 340 ps)                  308.4 ps         376.0 ps
======================================== =============== ================ ================

The narrow top's trunk misses its design target of 340 ps, with insertion
and skew within their limits, and the base cluster's utilization before
repair is 50.1%, over the plan's 50%; both are listed open in the README.
*Runs 101 to 121: the closest-feature Johnson step* gives the faults, the
changes, the tests and the figures per level.

Release 1.5
-----------

Release 1.5, commit ``3fcb8a7``, takes hold repair's area out of the 900 MHz
grade and the low-power revision. Hold repair may take the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), the scan chains are stitched again along the
clock tree right after it is built, hold is repaired once before setup
repair at the tree stage, and the clusters' outputs are repaired for hold
with 20 ps in hand. The base, the narrow revision and both ECO tops keep
their flow and rebuild as in release 1.4. The locked limits plan 26,000
cells per cluster and 14,000 at the top again, so the size bars are 39,000
and 21,000 logic cells.

The grade's and the low-power layouts were signed off with ``--record`` in
runs 83 to 86. The release command gave SIGNOFF PASS with the release bars
in runs 91 to 97, repeating the recorded figures, and was cut off by the
machine's shut-down during run 98, so release 1.5 is not made. Release 1.6
replaces it. The figures below are the record runs'.

======================================== =============== ================ ================
figure                                   goal            release 1.4      release 1.5
======================================== =============== ================ ================
low-power cluster standard-cell area     at most 5,587.0 5,693.7 um2      5,372.2 um2
grade hold cells kept (cluster, top)                     334.3, 303.8 um2 66.5, 98.2 um2
low-power hold cells kept (cluster, top)                 389.6, 234.0 um2 68.9, 101.4 um2
low-power power at TT (cluster, top)     23.0, 195.0 mW  18.31, 155.73 mW 18.23, 154.96 mW
grade flat hold at FF                    met             +8.1 ps          +5.8 ps
grade skew over every flop               at most 100 ps  53.7 ps          80.8 ps
======================================== =============== ================ ================

*Runs 76 to 100: hold cells and scan order for release 1.5* gives the
causes, the changes and the figures per level.

Release 1.4
-----------

Release 1.4, commit ``6474c73``, adds the low-power revision and routes the
900 MHz grade's clock trunk ahead of the signals.

The low-power revision (*Tetbury-GJK specification*, section *Low-power
revision*) is the base at 800 MHz with each SRAM clock gated, twelve
register groups of the Johnson unit gated, and LVT cells returned to RVT
after routing where the worst path through them keeps 100 ps of setup slack.
A bank is clocked when a lane or a hull write asks for it, and the simplex
RAM with its registered enable. Flops, clock gates and clock-net cells stay
LVT. The gated RTL is a variant in ``rtl/lp/`` that only the revision's
design files select, so the released revisions build byte-identical.

Its cluster and top were signed off with ``--record`` in runs 61 and 62
(SIGNOFF PASS, 29 and 30 checks, with the locked power and cycle goals), and
its own checks, pin comparison, gate proof, lockstep against the base and
hand-off passed. Run 60, the first cluster run, failed only on the slew of
the scan-enable tree behind RVT cells, and the leakage stage now checks that
tree. The grade was signed off again in runs 64 and 65 with its trunk routed
ahead of the signals (SIGNOFF PASS, 29 and 30 checks).

The release command gave SIGNOFF PASS with the release bars at all ten
configurations in runs 66 to 75. It rebuilt the layouts of release 1.3
byte-identical, the grade's top as in run 65 with its new trunk, and the
low-power layouts of runs 61 and 62, and repeated their figures. The
low-power cluster and top (runs 74 and 75) ran 30 and 31 checks with the
record check. Every own check, the three pin comparisons, the gate proof,
the lockstep and the enable counts passed, and the command exited 0 after 5
h 5 min from an empty build folder.

======================================================== ================= ====================== =======================
figure                                                   goal              base (runs 28, 29)     low-power (runs 61, 62)
======================================================== ================= ====================== =======================
power at TT on the workload (cluster, top)               23.0 mW, 195.0 mW 27.97, 233.14 mW       18.31, 155.73 mW
SRAM power of a cluster                                                    20.45 mW               11.87 mW
cluster logic (clock network, sequential, combinational)                   1.71, 3.87, 1.95 mW    1.41, 3.08, 1.95 mW
leakage (cluster, of it standard cells; top's own)                         0.692, 0.047; 0.031 mW 0.676, 0.032; 0.018 mW
SRAM clock cycles on the workload (banks, simplex)                         every cycle            23.5%, 7.3%
flops behind a clock gate (cluster)                                        58.5%                  71.3%
workload cycles                                          at most 28,887    28,887                 28,887
SRAM clock at FF (range over the five)                   as the base       134.2 to 142.4 ps      133.9 to 138.4 ps
FF hold at the SRAM inputs (worst per macro)             met               +8.4 to +13.4 ps       +15.8 to +24.8 ps
hold buffers (cluster; beside the bank pins)                               3,763; 48              4,784; 126
RVT cells (cluster, top)                                                   0, 0                   21,092, 12,182
======================================================== ================= ====================== =======================

The low-power clusters carry about 1,000 more hold buffers than the base's,
and more of them beside the bank pins, with every hold target met. ``make
scan-hold-links`` shows why. The tree builder splits the low-power root in
five, and 1,749 scan links (base 317) join flops that share only the root
buffer and so get about 5 ps of reconvergence credit. Before the tree
stage's repair, 948 scan inputs miss hold against 264 in the base. Stitching
the chains again after the tree would remove most of them. It is not made in
this release and is listed as open.

The equivalence tool cannot compare the gated RTL with the base (*Tools*,
section *Equivalence*). A formal proof that every SRAM access finds its gate
open and a lockstep simulation against the base stand in.

In runs 64 and 65 the grade's trunk reaches the cluster clock pins at 318.8
ps with a spread of 15.0 ps, against 370.3 ps and 35.3 ps in release 1.3 and
the design target of 340 ps, so that item is closed. Insertion and skew over
every flop are 520.9 ps and 53.7 ps. The top's setup at SS and hold at FF
are +64.1 ps and +12.4 ps, flat +34.7 ps and +8.1 ps, and its power is
253.09 mW. The grade's cluster is byte-identical to release 1.3's and
repeats its figures.

CI passed in 640 s in a clean clone of ``e0d0de7`` with an empty HOME, with
three strands side by side, beside the end of a sign-off run. In a clean
clone of ``6e08ce4`` it passed in 1,147 s beside the release run.

After the release, the low-power cluster's limits gained a goal on the
standard-cell area of at most 5,587.0 um2, the base cluster's area. Release
1.4's low-power cluster measures 5,693.74 um2 (run 74) and misses it.

*Runs 60 to 75: release 1.4, the low-power revision* gives the power plan,
the enabled cycles per macro and the tables per level.

Release 1.3
-----------

Release 1.3, commit ``327a8fb``, adds the 900 MHz speed grade of the base
revision (*Tetbury-GJK specification*, section *900 MHz speed grade*). It is
synthesized from the frozen RTL at 1.111 ns and laid out in the base outline
with the base pins. Its cluster and top were signed off with ``--record`` in
runs 50 and 51 (SIGNOFF PASS, 29 and 30 checks, on layouts built by the flow
of commit ``9147ead``), and its own checks and pin comparison passed.

The release command gave SIGNOFF PASS with the release bars at all eight
configurations in runs 52 to 59. It rebuilt the six layouts of release 1.2
byte-identical and repeated their figures, and rebuilt the grade's two
layouts byte-identical (runs 58 and 59, 30 and 31 checks with the record
check), repeating every figure below. Every own check and both pin
comparisons passed, and the command exited 0 after 3 h 34 min from an empty
build folder.

=========================================== ======================= ====================== ==========================
target                                      specification           base 800 MHz           900 MHz grade
                                                                    (runs 28, 29)          (runs 50, 51)
=========================================== ======================= ====================== ==========================
core clock                                  1.25 ns / 1.111 ns      1.25 ns                1.111 ns
setup at SS (cluster, top, flat)            met                     +51.6, +178.8,         +34.6, +65.4,
                                                                    flat +51.7 ps          flat +34.7 ps
hold at FF, both modes (cluster, top, flat) met                     +6.3, +12.4,           +8.3, +11.2,
                                                                    flat +7.7 ps           flat +8.3 ps
insertion and skew over every flop          595 ps, 100 ps          524.9 ps, 62.5 ps      560.7 ps, 62.8 ps
top trunk to the cluster clock pins         340 ps, 40 ps spread    315.7 ps, 30.1 ps      370.3 ps, 35.3 ps:
                                            (design target)                                **missed**
static drop (cluster, top, sum)             0.5%, 2.5%, 3%          0.261%, 0.984%,        0.299%, 1.054%, 1.353%
                                                                    1.245%
power at TT on the workload (cluster, top)                          27.97 mW, 233.14 mW    30.30 mW, 253.03 mW
SLVT share                                  at most 25%             0%                     0% at both levels
cluster utilization (plan, before repair)   50% / 56% for the grade 49.8%                  50.4%
pins and outline against the base           identical               reference              identical on every edge;
                                                                                           ``[frozen]`` 0 changes
throughput per lane (M queries/s)           17.5 / 19.69            20.33                  22.85
synthesized cells (cluster, top)                                    29,287, 12,864         30,259, 12,853
CI time                                     about 20 min                                   1,255 s in a clean clone
                                                                                           of ``773d49c`` with an
                                                                                           empty HOME, alone
=========================================== ======================= ====================== ==========================

The grade closes with LVT alone. Trials with SLVT and with the base netlist
at 1.111 ns, and the paths of release 1.1 at 1.111 ns by class, are in *Runs
48 to 59: release 1.3, the 900 MHz speed grade*. The worst remaining class,
the Johnson multiply, would allow about 929 MHz. The top's clock trunk was
routed in many pieces in the grade and missed its design target of 340 ps,
while the limits were met. It was listed as open and was closed in release
1.4.

Release 1.2's hand-off now ships the ECO top's own LEF, which was found to
hold all pins in another order. The same record, section *Release 1.2
items*, shows a picture of the change around the six used spares.

Release 1.2
-----------

Release 1.2, commit ``3b2b49d``, is a metal-only revision of release 1.1.
``ID`` reads ``0x474A4B02`` and ``ITER_CAP`` resets to ``0x10``. The change
uses six spare cells of the top and new wires on M1 to M3 in each outline,
with V3 and every mask above it, the base layers and the clusters of release
1.1 unchanged (*Runs 36 to 47: release 1.2, a metal-only change*).

The change is derived from a synthesis of the patched RTL (``eco/``) and
mapped onto spare cells by ``make eco``, on the routed release 1.1 top of
each revision. The ECO tops were signed off in runs 40 (base) and 41
(narrow). Each has a ``[frozen]`` table that starts from the release 1.1
final layout and keeps the base layers, ports, pins, pin order, outline,
clock tree and every mask from V3 up, with no ``except``.

The release command gave SIGNOFF PASS with the release bars at all six
configurations in runs 42 to 47: the four levels of release 1.1 again,
byte-identical, and both ECO tops with their ``[frozen]`` tables and no
``except``. The own checks of both revisions and both ECO tops, and both pin
comparisons, passed, and the command exited 0 after 2 h 40 min from an empty
build folder. The figures are those of the recorded runs 40 and 41.

=============================================== ========================= ============================= =============================
figure                                          goal                      base (run 40)                 narrow (run 41)
=============================================== ========================= ============================= =============================
cells added, removed, moved, resized            0                         0, 0, 0, 0                    0, 0, 0, 0
nets rerouted                                   at most 24                19                            18
masks changed                                   as few as pin access      M1 (under vias), V1, M2, V2,  the same
                                                allows                    M3
spare cells used, free after                                              6 (NAND2, NOR2, 3 XOR2,       6, 974 free at the top
                                                                          XNOR2), 974 free at the top
setup at SS, hold at FF (top)                   met, hold at least +8 ps  +178.8, +12.4 ps              +166.6, +9.9 ps
flat setup at SS, hold at FF                    met                       +51.7, +7.7 ps                +41.9, +8.0 ps
insertion and skew over every flop              595 ps, 100 ps            524.9 ps, 62.5 ps             510.2 ps, 47.7 ps
static drop at the top                          2.5%                      0.984%                        1.042%
bench on the patched RTL                        pass                      16 items pass, ``revision``   the same
                                                                          test included
equivalence with the patched synthesis and RTL  pass                      pass, no new exception        pass
router violations, DRC, LVS metal trace         0                         0, pass (sampled), pass       0, pass (sampled), pass
=============================================== ========================= ============================= =============================

The slack at the four rewired registers and the other figures are in the run
record. The ECO layouts pass every own check, with the six used spares named
to the spare check, and the narrow ECO top's pins match the base ECO top's.

Release 1.1
-----------

Release 1.1, commit ``afc813e``, lays out both revisions again with spare
cells and decap at both levels. The ECO and the final parasitics come from
sign-off's extractor, which closes the 10 ps hold gap at the cluster inputs,
the trunk's shares are derived again from the limits, and unit testbenches
settle the three surviving mutants.

Both revisions were signed off. The release command gave SIGNOFF PASS with
the release bars at the base cluster (run 32), base top (33), narrow cluster
(34) and narrow top (35), and every own check and the pin comparison passed.
It exited 0 after 1 h 44 min from an empty build folder. The figures are
those of the recorded runs 28 to 31, which the release runs repeated, and
they still stand for the base and narrow revisions. The narrow revision is
laid out from the base revision's synthesized netlists, and its sign-off
shows no change of ports or logic against the base placement, spare cells
included. ``signoff/pending`` was empty.

The base cluster's own hold at FF is +6.3 ps, against +8.0 ps in release
1.0, because its 6 ps repair margin is now read in sign-off's extraction. CI
passed in 930 s in a clean clone of ``afc813e`` with an empty HOME, beside a
release run.

*Runs 27 to 35: release 1.1* gives the details, with the comparison against
release 1.0 in its section *Before and after*.

Release 1.0
-----------

Release 1.0, commit ``e9fb6ef``, signed off both revisions with the release
bars in runs 23 to 26, one release command in a fresh clone with an empty
build folder, which exited 0 after 1 h 32 min. CI took 679 s, run alone.
*Runs 23 to 26: release 1.0* gives the verdicts, the own checks and the
surviving mutants of that time.
