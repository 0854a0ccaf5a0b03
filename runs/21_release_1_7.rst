Runs 122 to 141: the Johnson step at small tolerances
=====================================================

Release 1.7 changes the Johnson unit of every revision for two separated
pairs that still ran to the cap below the reset tolerance. The rules are in
*Tetbury-GJK specification*, sections *Johnson step* and *Accuracy*, and in
the design review as D1. This record covers the fault, the tests, and the
layouts of every revision from the new RTL with their sign-off runs with
``--record`` (runs 122 to 129), a first release run cut off by the
machine's shut-down (runs 130 to 133) and release 1.7's release run (runs
134 to 141).

Fault
-----

Both pairs end in CAP after 255 iterations at ``TOLERANCE`` 32 and
``ITER_CAP`` 255, and in CAP at the reset cap of 16 too.

**Flat tetrahedron.** In pair 1 both hulls lie on lines, so the Minkowski
difference is flat. At iteration 6 the stored triangle (dist2 96939061) and
a new point in its plane made a tetrahedron with ``o = 0``, and REDUCE
returned TRI(A, B, C). That triangle's first two points lie on a line with
the new point, so it gave the segment from the new point to (23828, -8265,
6191) at dist2 156045482, although the stored triangle is part of the flat
tetrahedron. The next step went back to the triangle, and the two repeated
to the cap. The exact value is 96939089.9.

**Step without progress.** In pair 2 hull A lies on a line. After
iteration 3 the simplex is the triangle (65, 11211, 10098), (-3846, 3389,
17920), (65, -819, -1932) at dist2 40423. The next support point gains
13,302 units of ``p`` against the rounded direction, far above 32 x 2^8,
and no region that holds it contains the origin, so REDUCE returned the
same triangle with the same direction. Every later step found the same
point, and the repeated-point rule did not catch it, because the point had
been dropped from the simplex. The exact value is 40422.7.

**Rounded flatness.** The new model checks below found a third case of the
same cause after the first two were mended. Four coplanar points can give
``o != 0``, because ``n1`` is rounded, and the step then kept the new point
in one of two triangles in turn. A pair of a 7-point and an 11-point hull
at ``TOLERANCE`` 8 (exact 5982.84) alternated between two triangles from
iteration 4 with gains of 2,590 and 2,770 units of ``p`` and ended in CAP
with dist2 5982. Such pairs were 9 in 1,000,000 parallel-plane pairs and 1
in 1,000,000 line pairs, all at tolerances up to 12.

In a model of the old rules, segment pairs ran to cap 255 in 336 of
1,000,000 at tolerance 32, and hulls in parallel planes or on lines in
about 1 of 700 at 32 and 1 of 1,800 at 64.

Changes
-------

**Flat tetrahedron.** A tetrahedron is flat when
``|o| <= |ad.x| + |ad.y| + |ad.z|``, since each component of ``n1`` is off
by less than 1 from the exact normal at NORM's scale, and it gives TRI(B,
C, D). The stored triangle was returned as a face by the previous step, so
it holds the projection of the origin on the common plane, and the closest
feature of the four points is the closest feature of BCD. In the
micro-program the flat branch goes to the block of the triangle B, C, D,
whose visibility test also passes on a flat tetrahedron, and the word that
went to TRI(A, B, C) is gone (116 words). The sign of ``o`` is kept at the
dot product as before, and the flat test takes the place of its zero bit a
cycle later, from the low bits of the dot product and the size of ``ad``.
The flat branch moved one word later to wait for it, so no step takes
longer.

**No progress.** A step whose returned feature no longer holds ``w`` ends
the query with FINAL of that feature and status SEPARATED, at any
tolerance and ahead of the cap. The unit keeps one register that says
whether the reference point is still ``w``. Every move of the reference to
another point clears it, except the two moves of the collinear triangle's
test, which go to the second point and back and now have a code of their
own. A finish without ``w`` takes the final-distance words of the cap,
whose result then carries SEPARATED.

Tests
-----

Each new check was seen failing on the release 1.6 RTL and model. The
bench compares every result with the model bit-exactly, so the random
test's new phases check the RTL on the new rules.

=============================== =========================================== =============================================
check                           release 1.6                                 release 1.7
=============================== =========================================== =============================================
``flat_pairs``, pair 1          CAP, 255 steps, dist2 156045482             SEPARATED, 4 steps, dist2 96939085 (bound 1513)
``flat_pairs``, pair 2          CAP, 255 steps, dist2 40423                 SEPARATED, 4 steps, dist2 40423 (bound 11.3)
model, 30,000 degenerate pairs  14 failures (CAP on separated pairs and      no CAP, worst error 0.50 of the bound
                                pairs in one plane)
random test, degenerate hulls   (new phases)                                 bit-exact with the model
=============================== =========================================== =============================================

The model check draws 10,000 pairs each of segments, hulls in two parallel
planes and hulls on lines, at tolerances 1 to 256 and cap 255; nine in ten
are separated, decided exactly in integers, and the tenth lies in one
plane. The distance comes from an exact planar routine. The random test
adds 24 phases of rings in one plane or in parallel planes and one mixed
phase with lines and segments, each at cap 255 and three tolerances from 1
to 256. In a model that counts them, those phases meet 5 to 30 flat
tetrahedra and 20 to 80 steps that leave the new point out, depending on
the seed. Three mutants of the Johnson unit, without the no-progress end,
without the flat case in the visibility test, and with the exact flat test
``o = 0``, are caught by random seeds 1 and 2.

Outside the bench, the model was run on 9,000,000 such pairs (four seeds):
no CAP, and the worst error 0.63 of the bound. The first version of the
mend, with the exact flat test, still gave the CAP results of the third
case above there.


======================================= ============ ============
workload (``test=workload``, seed 10)   release 1.6  release 1.7
======================================= ============ ============
cycles                                  28,886       28,886
Johnson cycles per step                 12.58        12.58
million queries per second              20.33        20.33
======================================= ============ ============

The workload's pairs meet neither new rule, so its figures repeat.

Layouts and record runs
-----------------------

Every revision was synthesized and laid out again from an empty build
folder by the layout strand of ``make signoff`` at commit ``43657e0``
(8 threads), and its own checks ran with the same command. Runs 122 to 129
are ``signoff run --record`` on these layouts, one at a time: the base
cluster and top at 10 cores beside the layout strand, the rest at 14 cores,
low-power first.

**Top timing ECO.** The first layouts, with the flow of release 1.6, left
the base top's hold at +0.2 ps after a repair to 10 ps. The ECO's
incremental route had rerouted the clock trunk's root net around the new
hold buffers (474 segments before, 681 after), which put the clock pin of
cluster column 0 14 ps later, and the hull-write inputs of cluster 0 lost
their margin. Setting the clock nets dont_touch or FIXED during the ECO,
or letting the route keep its overflow, did not keep the router off the
trunk, and the FIXED trials left opens. The top ECO now repairs hold to
20 ps: the base top then ends at +14.8 ps with no route violation. It
costs hold buffers at every top (base 7,946 cells, 634.1 um2, against
4,962 and 398.8 um2 in release 1.6). The ECO still reroutes some clock
nets, so the trunk delays move by a few picoseconds from layout to layout.

======================================== ============== ============== ============== ==============
figure                                   base           narrow         900            low-power
======================================== ============== ============== ============== ==============
cluster logic cells at synthesis         30,786         as base        31,735         29,678
top logic cells at synthesis             12,860         as base        12,850         12,860
cluster utilization before repair        50.7%          54.0%          51.3%          50.0%
top ECO hold before, after (flow)        +5.1, +16.9    -0.2, +16.8    +7.8, +18.7    +8.5, +18.9
top hold buffers of the ECO              4,943          4,768          4,640          4,691
hold cells kept (cluster, top) um2       336.5, 634.1   302.4, 555.3   54.6, 360.5    52.8, 359.6
======================================== ============== ============== ============== ==============

===== ================= ========================================================================
run   configuration     result
===== ================= ========================================================================
122   gjk_cluster       SIGNOFF PASS, 28 checks, 5,773.1 um2, +56.2 / +6.6 ps, 28.08 mW, 0.242%
123   gjk_top           SIGNOFF PASS, 29 checks, 3,764.3 um2, +222.1 / +16.9 ps, 234.40 mW, 0.977%
124   lp cluster        SIGNOFF PASS, 29 checks, 5,363.8 um2, +57.9 / +7.0 ps, 18.27 mW, 0.185%
125   lp top            SIGNOFF PASS, 30 checks, 3,509.4 um2, +97.4 / +18.7 ps, 155.60 mW, 0.697%
126   narrow cluster    SIGNOFF PASS, 29 checks, 5,725.3 um2, +51.2 / +6.0 ps, 28.05 mW, 0.242%
127   narrow top        SIGNOFF PASS, 30 checks, 3,683.0 um2, +218.7 / +16.8 ps, 234.08 mW, 1.044%
128   900 cluster       SIGNOFF PASS, 29 checks, 5,612.1 um2, +43.4 / +7.4 ps, 30.34 mW, 0.262%
129   900 top           SIGNOFF PASS, 30 checks, 3,506.2 um2, +45.8 / +18.7 ps, 253.25 mW, 1.097%
===== ================= ========================================================================

Slacks are setup at SS and the worst hold over the corners, power at TT on
the workload, and the drop is the worst rail. Every run wrote its figures
to ``runs/signoff.csv``. The bench of every run measured 28,886 workload
cycles, 20.33 million queries per second per lane and 12.68 Johnson cycles
per step. The top bench covers 98.1% of lines and 97.8% of branches (run
123), and every run's mutant draw caught 29 of 30. Run 129, the grade's top, measured 22.85
million queries per second per lane at 1.111 ns; its control draw caught 19 of 20, and the
survivor (the load of ``beyond_near`` in cluster 1's Johnson unit stuck off) is answered below.

The directed case ``flat_pairs`` ran its two pairs on clusters 0 and 1 only, and the model gives
both pairs the same result without the flat case, so nothing in the bench needed cluster 1's flat
test. The top testbench is the specification's and its copy must stay unchanged, so the answer is
an own bench, ``make bench-flat-cases``: a patch of the bench under ``tests/bench`` that runs every
pair of ``flat_pairs`` once more on each cluster against the model, and adds two pairs found by
comparing the model with copies whose flat test never fires or reads only the low 21 bits of
DOT(n1, ad). ``make flat-search`` runs that comparison (``tests/bench``); at its default of 3,000
pairs of each kind, 12 degenerate pairs differ without the flat case and 36 random pairs with the
low bits only. The two pairs of the patch came from an earlier draw of the same comparison with
another random sequence, and are not in this one's list: two segments at
``TOLERANCE`` 140 that end SEPARATED after 4 steps only through the flat case, and a colliding pair
whose DOT(n1, ad) lies beyond 2^20 with low bits inside the reach. It passes on the RTL and fails
with cluster 1's ``beyond_near`` held at 0 (two segments) or at 1 (the colliding pair), as the
mutant holds the register at its power-up value. Sign-off's draw runs only the specification's
bench, so the survivor stays in that draw.

The low-power goals are the base's release 1.4 figures. The base cluster
has 5,773.1 um2 of standard cells (5,690.8 in release 1.6), 50.7%
utilization before repair and 28,886 workload cycles. The low-power
cluster has 5,363.8 um2 against its goal of 5,587.0, 50.0% utilization,
28,886 cycles against 28,887 and 18.27 mW against 23.0, and its top
155.60 mW against 195.0.

======================================== ============== ============== ============== ==============
own check                                base           narrow         900            low-power
======================================== ============== ============== ============== ==============
flat setup at SS                         +56.2          +51.2          +43.4          +58.0
flat hold at FF (func, shift)            +8.2, +8.2     +8.1, +8.2     +7.4, +7.6     +7.0, +8.7    
insertion, skew over every flop          527.6, 60.8    512.6, 59.9    539.2, 60.5    524.0, 44.9
top trunk, spread (target 340, 40)       322.2, 38.4    306.7, 32.0    298.7, 9.0     315.1, 16.6
======================================== ============== ============== ============== ==============

The narrow top's trunk is back under its design target (306.7 ps, 376.0 ps
in release 1.6); its route stage is unchanged, so the difference comes from
the new layout and the ECO's route, not from a fix. The first pass of the
layouts, with the ECO at 10 ps, read the narrow trunk at 382.5 ps.

The scan-chain tracer of the floorplan check stopped on the low-power top:
the path from chain 16's last flop to ``scan_out[16]`` now holds 12
buffers, one more than the tracer followed. It now follows 32, and the
chain passes whole with 4,953 flops.

Release run
-----------

A first ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14``, in a fresh
clone of commit ``4c91010`` with an empty build folder, gave SIGNOFF PASS
with the release bars at ``gjk_cluster``, ``gjk_top`` and
``gjk_cluster-narrow`` (runs 130 to 132, 29, 30 and 30 checks) and was cut
off by the machine's shut-down during run 133, the narrow top. Its build
folder was lost with the machine, so its figures are not recorded here, and
it is no release.

Runs 134 to 141 are one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=14`` in a fresh clone of commit ``46f4b00`` with an empty build
folder. Its commits after ``43657e0``, where the record runs' layouts were
built, change two own checks (the floorplan check's scan tracer and a
clock-gate model of the scan shift check), the Johnson unit testbench and
its mutant list, the own flat-case bench and search, the record and the
documents, none of them a file that synthesis or a layout stage reads. It gave SIGNOFF
PASS with the release bars at all eight configurations, each with its
record check passing against ``runs/signoff.csv`` and no check left unrun:

=== ==================== ====== ========= ======== ======= ========= =========
run configuration        checks setup SS  hold     drop    power TT  cell area
=== ==================== ====== ========= ======== ======= ========= =========
134 gjk_cluster          29     +56.2 ps  +6.6 ps  0.242%  28.08 mW  5,773 um2
135 gjk_top              30     +222.1    +16.9    0.977%  234.40    3,764
136 gjk_cluster-narrow   30     +51.2     +6.0     0.242%  28.05     5,725
137 gjk_top-narrow       31     +218.7    +16.8    1.044%  234.08    3,683
138 gjk_cluster-900      30     +43.4     +7.4     0.262%  30.34     5,612
139 gjk_top-900          31     +45.8     +18.7    1.097%  253.25    3,506
140 gjk_cluster-lp       30     +57.9     +7.0     0.185%  18.27     5,364
141 gjk_top-lp           31     +97.4     +18.7    0.697%  155.60    3,509
=== ==================== ====== ========= ======== ======= ========= =========

Setup is the worst at SS and hold the worst over all corners and both
modes, as sign-off's report gives them. Each run counts one check more than
its record run, the record check, and every figure above and in the README
repeats runs 122 to 129. The own checks of every revision (flat timing,
clock insertion, channels, Vt share, spares, scan shift and the four-state
reset check), the three pin comparisons, the low-power gate proof, the
lockstep of all twelve bench tests and the enable counts passed in the same
command, with the figures of the table in `Layouts and record runs`_. The
layout strand ended with "every step passed", and the command ended after
4 h 2 min from an empty build folder. It ran detached and its exit status
was not kept, but each part that sets that status passed: the eight sign-off
runs and the layout strand's final line.

``make handoff`` for the base, the narrow revision, the grade and the
low-power revision then ran in the release clone, each after its top's
sign-off run and beside the later runs, and passed, the grade's and the
low-power top's abstracts and pin tables compared with the base's. The
hand-off summaries in ``runs/summary`` are now those of this release run.
