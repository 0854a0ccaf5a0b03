# Tetbury-GJK

Tetbury-GJK is the convex-distance engine of a robot motion-planning SoC. The
planner's CPUs send link-pair queries, each naming two convex hulls already
loaded into the engine, and get back the squared separation distance or a
collision status. Eight hardened `gjk_cluster` partitions run the
Gilbert-Johnson-Keerthi iteration in fixed point, eight queries at a time
each, and the top level `gjk_top` dispatches queries, broadcasts hull loads,
merges results and holds the register-ring endpoint. Each cluster has four
256x64 vertex banks and a 128x64 simplex RAM, 40 SRAMs in all. The design was
planned at about 222,000 cells, and the base layout places 35,237 per cluster
and 19,816 at the top, spare cells left out. The target is ASAP7 at 800 MHz.
Two outlines come from one netlist: the base, and a narrow revision that
gives the east neighbour a strip of 5% of the width. Release 1.3 added a
900 MHz speed grade of the base, and release 1.4 a low-power revision of the
base with gated SRAM clocks.

![Routed base top level, run 29](doc/images/gjk_top.png)

The routed base top of run 29 (west column, spine and the two rows of
clusters under the supply mesh), drawn by `make picture` from its final layout.

## Targets and results

The targets are the specification's, from the locked limits in `signoff/`
and the own checks. The base and narrow columns name the runs of release
1.4's release command, which release 1.5's cut-off release command repeated
(runs 91 to 96). The grade and low-power columns name the record runs of
their release 1.5 layouts. The RTL on this branch has changed since, for
release 1.6, which is not signed off yet (see Status).
Slacks are at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
extracted parasitics, 5% OCV and the specification's uncertainty. Flat
timing, insertion, skew, channels, Vt share, spares and scan come from the
own checks of the same command.

| target | specification | base (runs 66, 67; ECO top 70) | narrow (runs 68, 69; ECO top 71) | 900 MHz grade (runs 84, 86) | low-power (runs 83, 85) |
|---|---|---|---|---|---|
| setup at SS (cluster, top, flat) | met at 1.25 ns, grade 1.111 ns | +51.6, +178.8, +51.7 ps | +41.9, +166.7 (ECO +166.6), +41.9 ps | +38.9, +40.1, +38.9 ps | +54.8, +86.0, +54.8 ps |
| hold at FF, both modes (cluster, top, flat) | met | +6.3, +12.4, +7.7 ps | +7.3, +9.9, +8.0 ps | +8.0, +12.0, +5.8 ps | +8.3, +12.3, +8.3 ps |
| clock insertion and skew over every flop | at most 595 ps, 100 ps | 524.9, 62.5 ps over 59,279 flops | 510.2, 47.7 ps | 541.5, 80.8 ps | 517.2, 44.0 ps |
| top trunk to the cluster clock pins | 340 ps, 40 ps spread (design target) | 315.7, 30.1 ps | 308.4, 30.9 ps | 306.0, 9.9 ps | 296.6, 6.4 ps |
| static drop, worst rail (cluster, top, sum) | 0.5%, 2.5%, 3% | 0.261%, 0.984%, 1.245% (VSS) | 0.272% (VDD), 1.042%, 1.284% (VSS) | 0.300%, 1.050%, 1.350% | 0.182%, 0.636%, 0.818% |
| power at TT on the workload (cluster, top) | low-power goals 23.0, 195.0 mW | 27.97, 233.14 mW | 27.99, 233.35 mW | 30.20, 251.97 mW | 18.23, 154.96 mW |
| workload cycles | low-power goal at most 28,887 | 28,887 | 28,887 | 28,887 | 28,887 |
| throughput per lane, `LANES` = 1 | 17.5 M queries/s, grade 19.69 | 20.33 | 20.33 | 22.85 | 20.33 |
| Johnson sequencer | 20 cycles per step | 13.52 | 13.52 | 13.46 | 13.52 |
| die area (cluster, top) | outline goals | 17,210, 183,562 um2 | 16,155, 174,331 um2 | 17,210, 183,562 um2 (base outline) | 17,210, 183,562 um2 (base outline) |
| standard-cell area (cluster, top) | low-power cluster goal at most 5,587.0 um2 | 5,586.8, 3,454.0 um2 | 5,635.8, 3,430.3 um2 | 5,510.8, 3,261.6 um2 | 5,372.2 um2 (met; 5,693.7 at release 1.4), 3,236.0 um2 |
| hold cells kept (cluster, top) | | 3,763 (293.1 um2), 4,267 (339.4 um2) | as released | 1,009 (66.5 um2), 1,362 (98.2 um2); release 1.4: 334.3, 303.8 um2 | 1,080 (68.9 um2), 1,484 (101.4 um2); release 1.4: 389.6, 234.0 um2 |
| cluster utilization (plan, without spares) | 50% at freeze, 56% narrow and grade | 49.8% | 53.1% | 50.4% | 49.9% |
| plain channels | at most 12 um | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty |
| SLVT share | at most 25% | 0% | 0% | 0% | 0%; RVT 51.6% cluster, 59.7% top |
| spare groups, farthest cell | within about 20 um | 32 per cluster, 70 at the top, 16.0 um | the same counts, 16.3 um | the same counts, 16.0 um | the same counts, 16.0 um |
| decap, share of the free sites | every free site | 94.6% cluster, 99.2% top | 93.8%, 99.3% | 95.0%, 99.3% | 94.7%, 99.3% |
| pins against the base | west, south, clock identical; east in order | reference | pass (145 west, 112 south, 9 east, clock) | identical on every edge; `[frozen]` 0 changes | identical on every edge; `[frozen]` 0 changes |
| same netlist | frozen | the base synthesis | 0 changes of ports and logic against the base placement | own synthesis of the frozen RTL at 1.111 ns | own synthesis of the gated RTL; lockstep with the base on every bench test |
| cluster cells | 26,000 planned; at most 39,000 logic cells | 29,287 synthesized (29,283 logic); 35,749 placed, 35,237 without spares | 35,880 placed, 35,368 without spares | 30,259 synthesized; 34,345 placed | 29,597 synthesized (53 clock gates); 33,691 placed |
| top cells (own) | 14,000 planned; at most 21,000 logic cells | 12,864 synthesized (12,859 logic); 20,936 placed, 19,816 without spares | 20,915 placed, 19,795 without spares | 12,853 synthesized; 18,418 placed | 12,864 synthesized; 18,637 placed |
| bench, coverage, mutants | pass, 90%, 26 of 30 | 15 items pass, top 100% lines and 99.8% branches, 28 of 30 | the same | pass, top 100% lines and 99.8% branches, 28 of 30 | pass, top 100% lines and 99.8% branches, 29 of 30 |
| unit testbenches, surviving mutants | | pass at 1 to 3 lanes; 2 of 3 survivors caught, 1 proved in parts | the same | the same RTL | the base RTL's |
| scan shift, four-state reset | pass | 2 cluster and 18 top chains shift, no unknown output | the same | the same | the same |

Synthesized cells are sign-off's `synth_cells`, and logic cells its
`logic_cells` (without buffers and ties). Placed cells count every standard
cell without taps, fill and decap, spares included unless stated. Hold cells
kept are those that hold repair inserted and the final layout holds
(`make hold-cells`). The figures of each release and of the ECO tops are in
[*Tetbury-GJK releases*](doc/releases.rst), and the grade's and low-power
revision's release 1.4 against 1.5 in
[*Runs 76 to 100*](runs/19_release_1_5.rst).

## Releases

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `e9fb6ef` | 23 to 26 | both revisions signed off with the release bars |
| 1.1 | `afc813e` | 32 to 35 (recorded as 28 to 31) | spare cells and decap at both levels; ECO and final parasitics from sign-off's extractor, which closes the 10 ps hold gap at the cluster inputs; trunk shares derived again from the limits; unit testbenches settle the three surviving mutants |
| 1.2 | `3b2b49d` | 42 to 47 (recorded as 40 and 41) | metal-only change of `ID` and the `ITER_CAP` reset value on the release 1.1 tops of both revisions, with six spare cells each and new wires on M1 to M3 |
| 1.3 | `327a8fb` | 52 to 59 (recorded as 50 and 51) | 900 MHz speed grade of the base revision (`gjk_cluster-900`, `gjk_top-900`): own synthesis at 1.111 ns, base outline and pins, LVT only |
| 1.4 | `6474c73` | 66 to 75 (recorded as 61, 62, 64 and 65) | low-power revision (`gjk_cluster-lp`, `gjk_top-lp`): gated SRAM clocks and Johnson registers, RVT where paths keep 100 ps; the trunk of the grade's and the low-power top routed ahead of the signals |
| 1.5 | `3fcb8a7` | 91 to 97, cut off (recorded as 83 to 86) | not released: hold repair of the grade and the low-power revision with the kit's delay cells, scan chains stitched along the clock tree and a 20 ps hold guard at the cluster outputs; its release command stopped during run 98 |

A release is named by its commit, and is one `make signoff
SIGNOFF_ARGS=--release` in a fresh clone with an empty build folder.

## Status

Release 1.4, commit `6474c73`, is the current release. Its release run gave
SIGNOFF PASS with the release bars at all ten configurations (runs 66 to 75),
with every own check, the three pin comparisons, the gate proof, the lockstep
and the enable counts passing. The base and narrow revisions and both ECO
tops are **signed off** with it, and their figures above come from it.

Release 1.5, commit `3fcb8a7`, took the hold-cell area of the grade's and
the low-power clusters down by 80% and 82% and of their tops by 68% and 57%,
and the low-power cluster met its area goal with 5,372.2 um2 (record runs
83 to 86, SIGNOFF PASS). Its release command gave SIGNOFF PASS with the
release bars in runs 91 to 97 (base, narrow, both ECO tops and the grade
cluster, each repeating its recorded figures), and the hand-off of the base
and narrow revisions passed in its clone; the machine was then shut down
during run 98, the grade top. Runs 98 to 100 and the own checks of that
command have no result, so **release 1.5 is not made**, and its grade and
low-power tops also carry release 1.1's register values (below). Release
1.6 replaces it.

Since release 1.5 the RTL of every revision has changed, for release 1.6,
for three failing tests (*Tetbury-GJK specification*, section *RTL
freeze*, and design review D1):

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

The benches, the low-power lockstep and gate proof, and the layouts of all
four revisions pass at commit `5e34d1e` (runs 101 to 104, the flow's own
figures, in [*Runs 101 to 104*](runs/20_release_1_6.rst)): every level
meets setup and hold in the flow, and the workload takes 28,886 cycles at
12.58 Johnson cycles per step and 20.33 million queries per second. The
low-power goals are the base's release 1.4 figures. The base cluster now has
5,690.8 um2 of standard cells against 5,586.8 before, the low-power cluster
5,347.7 um2 against its goal of 5,587.0, and both take 28,886 cycles against
the goal of 28,887. Release 1.6's sign-off runs, own checks and release
command have not been made, so **release 1.6 is not signed off**.

The RTL freeze is at `a9403c5`, with the low-power variant and release
1.6's changes after it, each for a recorded reason. CI passed in 1,325 s in
a clean clone of `43f6616` with an empty HOME, beside the release run. The
details are in the run records, above all
[*Runs 101 to 104*](runs/20_release_1_6.rst),
[*Runs 76 to 100*](runs/19_release_1_5.rst) and
[*Runs 60 to 75: release 1.4*](runs/18_release_1_4.rst).

Open items and known weaknesses:

- Release 1.6: the sign-off runs with `--record`, the own checks and pin
  comparisons of its layouts, its release command and hand-off.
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
- The SRAM views are typical only, so SRAM timing, power and drop are
  estimates. The kit has no antenna rules and no LVS deck: LVS traces metal
  and vias to every pin without extracting devices, and DRC runs on a sample
  of windows.
- Sign-off's extractor reads the wide clock trunk at minimum width, and the
  flow agrees within 1 ps, so trunk figures are pessimistic by about 30 ps.
- Sign-off lists surviving mutants within its bars, since its draw runs only
  the top testbench. The unit testbenches catch the three survivors of
  release 1.1 on the release 1.6 RTL.
- The base cluster's hold at FF is +6.3 ps, against +8.0 ps in release 1.0,
  because its 6 ps repair margin is now read in sign-off's extraction.
- The clusters' timing views read about 50 ps more hold slack than flat
  timing at the top's result registers. The grade's and the low-power
  clusters repair their outputs with 20 ps in hand in the flow; the base and
  narrow revisions keep their released flow without it.
- In the grade the top's own tree came out later against its clusters:
  skew over every flop is 80.8 ps (limit 100) and flat hold at FF +5.8 ps,
  against 53.7 and +8.1 ps in release 1.4.
- The base still carries 3,763 hold buffers. A tree-stage trial with the
  same changes cuts its tree stage's hold cells by 73%, about 225 um2 in all
  by estimate, for its next all-layer spin.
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
