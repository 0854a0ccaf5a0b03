# Tetbury-GJK

Tetbury-GJK is the convex-distance engine of a robot motion-planning SoC. The
planner's CPUs send link-pair queries, each naming two convex hulls already
loaded into the engine, and get back the squared separation distance or a
collision status. Eight hardened `gjk_cluster` partitions run the
Gilbert-Johnson-Keerthi iteration in fixed point, eight queries at a time
each, and the top level `gjk_top` dispatches queries, broadcasts hull loads,
merges results and holds the register-ring endpoint. Each cluster has four
256x64 vertex banks and a 128x64 simplex RAM, 40 SRAMs in all. The design was
planned at about 222,000 cells, and the base layout places 36,671 per cluster
and 21,074 at the top, spare cells left out. The target is ASAP7 at 800 MHz.
Two outlines come from one netlist: the base, and a narrow revision that
gives the east neighbour a strip of 5% of the width. Release 1.3 added a
900 MHz speed grade of the base, and release 1.4 a low-power revision of the
base with gated SRAM clocks.

![Routed base top level, run 106](doc/images/gjk_top.png)

The routed base top of run 106 (west column, spine and the two rows of
clusters under the supply mesh), drawn by `make picture` from its final layout.

## Targets and results

The targets are the specification's, from the locked limits in `signoff/`
and the own checks. The figures are release 1.6's, commit `b836f3a`. Its
layouts were built from an empty build folder and signed off with
`--record` in runs 105 to 113, and its release run (runs 114 to 121, SIGNOFF
PASS with the release bars at every configuration) rebuilt them
byte-identical from a fresh clone and repeated every figure.
Slacks are at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
extracted parasitics, 5% OCV and the specification's uncertainty. Flat
timing, insertion, skew, channels, Vt share, spares and scan come from the
own checks of the same layouts.

| target | specification | base (runs 105, 106) | narrow (runs 107, 111) | 900 MHz grade (runs 109, 110) | low-power (runs 112, 113) |
|---|---|---|---|---|---|
| setup at SS (cluster, top, flat) | met at 1.25 ns, grade 1.111 ns | +64.3, +196.5, +64.3 ps | +54.8, +229.4, +54.8 ps | +38.8, +46.4, +38.9 ps | +55.8, +111.8, +55.8 ps |
| hold at FF, both modes (cluster, top, flat) | met | +4.5, +10.8, +8.1 ps | +4.8, +10.6, +4.9 ps | +7.4, +12.2, +7.4 ps | +8.0, +12.1, +8.0 ps |
| clock insertion and skew over every flop | at most 595 ps, 100 ps | 513.7, 60.4 ps over 59,607 flops | 573.2, 61.0 ps | 521.4, 43.7 ps | 517.3, 58.2 ps |
| top trunk to the cluster clock pins | 340 ps, 40 ps spread (design target) | 317.6, 31.2 ps | **376.0** (missed), 36.9 ps | 319.5, 20.7 ps | 313.4, 14.7 ps |
| static drop, worst rail (cluster, top, sum) | 0.5%, 2.5%, 3% | 0.242%, 0.973%, 1.212% | 0.249%, 1.042%, 1.283% | 0.262%, 1.051%, 1.310% | 0.204%, 0.706%, 0.900% |
| power at TT on the workload (cluster, top) | low-power goals 23.0, 195.0 mW | 27.98, 233.32 mW | 27.99, 233.25 mW | 30.21, 252.28 mW | 18.24, 155.37 mW (goals met) |
| workload cycles | low-power goal at most 28,887 | 28,886 | 28,886 | 28,886 | 28,886 (goal met) |
| throughput per lane, `LANES` = 1 | 17.5 M queries/s, grade 19.69 | 20.33 | 20.33 | 22.85 | 20.33 |
| Johnson sequencer | 20 cycles per step | 12.68 | 12.68 | 12.72 | 12.68 |
| die area (cluster, top) | outline goals | 17,210, 183,562 um2 | 16,155, 174,331 um2 | 17,210, 183,562 um2 (base outline) | 17,210, 183,562 um2 (base outline) |
| standard-cell area (cluster, top) | low-power cluster goal at most 5,587.0 um2 | 5,690.8, 3,559.0 um2 | 5,705.5, 3,532.7 um2 | 5,495.7, 3,294.1 um2 | 5,347.7 um2 (goal met), 3,318.6 um2 |
| hold cells kept (cluster, top) | | 4,426 (348.4 um2), 4,962 (398.8 um2) | 4,590 (369.6 um2), 5,227 (417.7 um2) | 562 (40.3 um2), 1,888 (130.2 um2) | 804 (55.9 um2), 2,783 (170.7 um2) |
| cluster utilization before repair | 50% at freeze, 56% narrow and grade | **50.1%** (listed miss) | 53.4% | 50.7% | 49.9% |
| plain channels | at most 12 um | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty |
| SLVT share | at most 25% | 0% | 0% | 0% | 0%; RVT 50.9% cluster, 62.7% top |
| spare groups, farthest cell | within about 20 um | 32 per cluster, 70 at the top, 16.0 um | the same counts, 16.3 um | the same counts, 16.0 um | the same counts, 16.0 um |
| decap, share of the free sites | every free site | 94.5% cluster, 99.2% top | 93.3%, 99.3% | 94.9%, 99.3% | 95.2%, 99.3% |
| pins against the base | west, south, clock identical; east in order | reference | pass (west, south and clock identical, east in order) | identical on every edge | identical on every edge |
| same netlist | frozen | the base synthesis | the base netlists | own synthesis at 1.111 ns | own synthesis of the gated RTL; lockstep with the base on every bench test |
| cluster cells | 26,000 planned; at most 39,000 logic cells | 29,909 synthesized (29,905 logic); 37,183 placed, 36,671 without spares | 37,154 placed, 36,642 without spares | 30,613 synthesized (30,609 logic); 33,957 placed | 29,496 synthesized (29,492 logic); 33,010 placed |
| top cells (own) | 14,000 planned; at most 21,000 logic cells | 12,865 synthesized (12,860 logic); 22,194 placed, 21,074 without spares | 21,914 placed, 20,794 without spares | 12,855 synthesized (12,850 logic); 19,123 placed | 12,865 synthesized (12,860 logic); 20,117 placed |
| bench, coverage, mutants | pass, 90%, 26 of 30 | pass, top 97.9% lines and 97.6% branches, 29 of 30 | the same | the same | the same |
| unit testbenches, surviving mutants | | pass at 1 to 3 lanes, the ring bench as a listed miss; the three survivors of release 1.1 caught | the same | the same RTL | the base RTL's |
| scan shift, four-state reset | pass | 2 cluster and 18 top chains shift, no unknown output | the same | the same | the same |

Synthesized cells are sign-off's `synth_cells`, and logic cells its
`logic_cells` (without buffers and ties). Placed cells count every standard
cell without taps, fill and decap, spares included unless stated. Hold cells
kept are those that hold repair inserted and the final layout holds
(`make hold-cells`). The figures of each release are in
[*Tetbury-GJK releases*](doc/releases.rst), and those of release 1.6's
layouts with their causes in
[*Runs 101 to 121*](runs/20_release_1_6.rst).

## Releases

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `e9fb6ef` | 23 to 26 | both revisions signed off with the release bars |
| 1.1 | `afc813e` | 32 to 35 (recorded as 28 to 31) | spare cells and decap at both levels; ECO and final parasitics from sign-off's extractor, which closes the 10 ps hold gap at the cluster inputs; trunk shares derived again from the limits; unit testbenches settle the three surviving mutants |
| 1.2 | `3b2b49d` | 42 to 47 (recorded as 40 and 41) | metal-only change of `ID` and the `ITER_CAP` reset value on the release 1.1 tops of both revisions, with six spare cells each and new wires on M1 to M3 |
| 1.3 | `327a8fb` | 52 to 59 (recorded as 50 and 51) | 900 MHz speed grade of the base revision (`gjk_cluster-900`, `gjk_top-900`): own synthesis at 1.111 ns, base outline and pins, LVT only |
| 1.4 | `6474c73` | 66 to 75 (recorded as 61, 62, 64 and 65) | low-power revision (`gjk_cluster-lp`, `gjk_top-lp`): gated SRAM clocks and Johnson registers, RVT where paths keep 100 ps; the trunk of the grade's and the low-power top routed ahead of the signals |
| 1.5 | `3fcb8a7` | 91 to 97, cut off (recorded as 83 to 86) | not released: hold repair of the grade and the low-power revision with the kit's delay cells, scan chains stitched along the clock tree and a 20 ps hold guard at the cluster outputs; its release command stopped during run 98 |
| 1.6 | `b836f3a` | 114 to 121 (recorded as 105 to 113) | closest-feature Johnson step, `JOHNSON_STEPS` counting Johnson steps only, `ID` `0x474A4B03` and `ITER_CAP` reset `0x10` in every revision; every revision synthesized and laid out again |

A release is named by its commit, and is one `make signoff
SIGNOFF_ARGS=--release` in a fresh clone with an empty build folder.

## Status

Release 1.6, commit `b836f3a`, is the last release made. Its release run
gave SIGNOFF PASS with the release bars at all eight configurations (runs
114 to 121), with every own check of every revision, the three pin
comparisons, the low-power gate proof, the lockstep and the enable counts
passing, and the hand-off of every revision passed in its clone. The
command exited 0 after 3 h 23 min from an empty build folder. The release
before it is 1.4, commit `6474c73` (runs 66 to 75).

Release 1.5, commit `3fcb8a7`, took the hold-cell area of the grade's and
the low-power clusters down by 80% and 82% and of their tops by 68% and 57%,
and the low-power cluster met its area goal with 5,372.2 um2 (record runs
83 to 86). Its release command gave SIGNOFF PASS with the release bars in
runs 91 to 97 and was cut off by the machine's shut-down during run 98, so
**release 1.5 is not made**. Release 1.6 replaces it.

Release 1.6 changes the RTL of every revision for three failing tests
(*Tetbury-GJK specification*, section *RTL freeze*, and design review D1):

- The Johnson step returns the closest feature of the simplex. Its
  shortcut ran the pair of review D1 to the cap (CAP, dist2 44030, where the
  exact value is 13859.3) and 11 of 400 random separated pairs of the model
  to cap 255. A support point already in the simplex now also ends the
  query.
- `JOHNSON_STEPS` counts only finished Johnson steps (0 for a BAD_QUERY,
  k - 1 for a TAG_ERROR at iteration k).
- Every revision reads `ID` `0x474A4B03` and resets `ITER_CAP` to `0x10`.
  The grade and the low-power tops of releases 1.3 to 1.5 read release
  1.1's values, `0x474A4B01` and `0x20`. The metal-only change of release
  1.2 no longer builds on this RTL and runs at commit `3fcb8a7`.

Every revision was synthesized and laid out again from this RTL, and each
of the eight configurations gave SIGNOFF PASS with `--record` (runs 105 to
113, figures above). Every own check of every revision, the three pin
comparisons, the low-power gate proof, the lockstep of all 12 bench tests,
the enable counts and the hand-off of every revision passed on these
layouts. The low-power goals are the base's release 1.4 figures. The base
cluster now has 5,690.8 um2 of standard cells (5,586.8 before) and takes
28,886 workload cycles; the low-power cluster meets its goals with 5,347.7
um2, 18.24 mW and 28,886 cycles, and its top with 155.37 mW. The release
run rebuilt all eight layouts byte-identical and repeated these figures.

The RTL freeze is at `a9403c5`, with the low-power variant and release
1.6's changes after it, each for a recorded reason. CI passed in 1,005 s
in a clean clone of `a50c29b` with an empty HOME, run alone.
The details are in the run records, above all
[*Runs 101 to 121*](runs/20_release_1_6.rst),
[*Runs 76 to 100*](runs/19_release_1_5.rst) and
[*Runs 60 to 75: release 1.4*](runs/18_release_1_4.rst).

Open items and known weaknesses:

- The narrow top's clock trunk reads 376.0 ps against the design target
  of 340 ps: its global route takes the trunk's north run down to M2 and M3
  under the spine's straps. The grade's trunk-first route did not converge
  in detailed routing on the narrow top, so the narrow top keeps its
  released route; insertion (573.2 ps) and skew stay within their limits.
- The base cluster's utilization before repair is 50.1% with release 1.6's
  RTL, over the plan's 50% for the outline set at freeze (49.9% then). The
  outline is the slot's and stays, and the floorplan check lists the
  figure as a miss.
- The ring unit testbench is kept as given and expects release 1.1's `ID`
  and `ITER_CAP` reset value, so it fails on exactly those reads. `make
  unit-ring` runs it as a listed miss and fails on any other error.
- At a tolerance of 0 the rounding can keep a feature after a tiny gain, so
  2 of 1,600 random separated pairs of the model run to the cap. The reset
  tolerance ends them.
- The top bench covers 97.9% of lines and 97.6% of branches (release 1.5:
  100% and 99.8%). Run 106's uncovered lines are 14 micro-program words of
  the Johnson unit (the collinear triangle, the flat tetrahedron, the edge
  that leaves out the newest point and four RAM sequences) and one branch
  of the ring node; the bench reaches none of those cases.
- The base and narrow clusters' hold at FF is +4.5 and +4.8 ps, below
  release 1.5's +6.3 and +7.3 ps, with a 6 ps repair margin in the flow's
  own extraction.
- The SRAM views are typical only, so SRAM timing, power and drop are
  estimates. The kit has no antenna rules and no LVS deck: LVS traces metal
  and vias to every pin without extracting devices, and DRC runs on a sample
  of windows.
- Sign-off's extractor reads the wide clock trunk at minimum width, and the
  flow agrees within 1 ps, so trunk figures are pessimistic by about 30 ps.
- Sign-off lists surviving mutants within its bars, since its draw runs only
  the top testbench. The unit testbenches catch the three survivors of
  release 1.1 on the release 1.6 RTL.
- The clusters' timing views read about 50 ps more hold slack than flat
  timing at the top's result registers. The grade's and the low-power
  clusters repair their outputs with 20 ps in hand in the flow; the base and
  narrow revisions keep their released flow without it.
- The base and narrow revisions keep their released flow, without the
  grade's delay cells in hold repair: the base cluster carries 4,426 hold
  cells (348.4 um2). A tree-stage trial with the grade's changes cut its
  tree stage's hold cells by 73% at release 1.5.
- The equivalence tool cannot compare the gated RTL with the base, so a
  formal gate-enable proof and a lockstep simulation stand in. In four-state
  simulation the low-power SRAM clock pins can see edges to x before the
  registered reset, which the macro models ignore.
- The leakage stage's RVT cells save about a third of the standard cells'
  leakage but about 2% of the total, which the SRAM views' fixed leakage
  dominates.
- The top's Liberty views leave out the exceptions between `clk` and
  `ring_clk`, so they are slightly tighter than the layout.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
only its SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence use the team's tools, and everything that names them stands in
`tools/`. Its notes ([*Tools*](tools/README.rst), sections *Versions* and
*Steps*) give their versions and the step each one runs. Verilator, OpenROAD,
OpenSTA, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts are
used where they are installed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, side by side,
the top's sign-off bench, coverage and mutants; the cluster's bench and
coverage with the lock, design and bench checks of the other revisions and
the gate proof; and the unit testbenches, the cluster flow through placement
with its floorplan check, early sign-off of both levels and the equivalence
proof of the placed cluster. The floorplan check, the gate proof and the
ring bench's listed miss are also seen failing on bad inputs.
Results go to `build/`, which may be a link to a scratch folder.

    bash .ci/run                        # the test command: make ci
    make final LEVEL=gjk_top            # synthesis to GDS, the cluster's views first
    make final LEVEL=gjk_top REVISION=lp        # also narrow and 900, in build/REVISION
    make sim TEST=workload              # one bench run in the simulator
    make unit unit-mutants              # unit testbenches and the surviving mutants
    make signoff SIGNOFF_ARGS=--release # every revision to GDS, sign-off, own checks, pins
    make check-own REVISION=lp check-pins-lp      # one revision's own checks and pins
    make lp-gate-proof lp-lockstep      # gate-enable proof, lockstep with the base
    make hold-cells scan-hold-links     # reports of the run records
    make picture                        # layout pictures
    make handoff REVISION=base          # hand-off views after make signoff (also narrow, 900, lp)
