# Tetbury-GJK

Tetbury-GJK is the convex-distance engine of a robot motion-planning SoC. The
planner's CPUs send link-pair queries, each naming two convex hulls already
loaded into the engine, and get back the squared separation distance or a
collision status. Eight hardened `gjk_cluster` partitions run the
Gilbert-Johnson-Keerthi iteration in fixed point, eight queries at a time
each, and the top level `gjk_top` dispatches queries, broadcasts hull loads,
merges results and holds the register-ring endpoint. Each cluster has four
256x64 vertex banks and a 128x64 simplex RAM, 40 SRAMs in all. The design was
planned at about 222,000 cells, and the base layout places 37,339 per cluster
and 23,700 at the top, spare cells left out. The target is ASAP7 at 800 MHz.
Two outlines come from one netlist: the base, and a narrow revision that
gives the east neighbour a strip of 5% of the width. Release 1.3 added a
900 MHz speed grade of the base, and release 1.4 a low-power revision of the
base with gated SRAM clocks.

![Routed base top level, run 123](doc/images/gjk_top.png)

The routed base top of run 123 (west column, spine and the two rows of
clusters under the supply mesh), drawn by `make picture` from its final layout.

## Targets and results

The targets are the specification's, from the locked limits in `signoff/`
and the own checks. The figures are those of release 1.7's layouts, built
from an empty build folder at commit `43657e0` and signed off with
`--record` in runs 122 to 129. Release 1.7's release run (runs 134 to 141,
from a fresh clone of commit `46f4b00`) rebuilt them and repeated every
figure.
Slacks are at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
extracted parasitics, 5% OCV and the specification's uncertainty. Flat
timing, insertion, skew, channels, Vt share, spares and scan come from the
own checks of the same layouts.

| target | specification | base (runs 122, 123) | narrow (runs 126, 127) | 900 MHz grade (runs 128, 129) | low-power (runs 124, 125) |
|---|---|---|---|---|---|
| setup at SS (cluster, top, flat) | met at 1.25 ns, grade 1.111 ns | +56.2, +222.1, +56.2 ps | +51.2, +218.7, +51.2 ps | +43.4, +45.8, +43.4 ps | +57.9, +97.4, +58.0 ps |
| hold at FF, both modes (cluster, top, flat) | met | +6.6, +16.9, +8.2 ps | +6.0, +16.8, +8.1 ps | +7.4, +18.7, +7.4 ps | +7.0, +18.7, +7.0 ps |
| clock insertion and skew over every flop | at most 595 ps, 100 ps | 527.6, 60.8 ps over 59,799 flops | 512.6, 59.9 ps | 539.2, 60.5 ps | 524.0, 44.9 ps |
| top trunk to the cluster clock pins | 340 ps, 40 ps spread (design target) | 322.2, 38.4 ps | 306.7, 32.0 ps | 298.7, 9.0 ps | 315.1, 16.6 ps |
| static drop, worst rail (cluster, top, sum) | 0.5%, 2.5%, 3% | 0.242%, 0.977%, 1.216% | 0.242%, 1.044%, 1.286% | 0.262%, 1.097%, 1.359% | 0.185%, 0.697%, 0.883% |
| power at TT on the workload (cluster, top) | low-power goals 23.0, 195.0 mW | 28.08, 234.40 mW | 28.05, 234.08 mW | 30.34, 253.25 mW | 18.27, 155.60 mW (goals met) |
| workload cycles | low-power goal at most 28,887 | 28,886 | 28,886 | 28,886 | 28,886 (goal met) |
| throughput per lane, `LANES` = 1 | 17.5 M queries/s, grade 19.69 | 20.33 | 20.33 | 22.85 | 20.33 |
| Johnson sequencer | 20 cycles per step | 12.68 | 12.68 | 12.68 | 12.68 |
| die area (cluster, top) | outline goals | 17,210, 183,562 um2 | 16,155, 174,331 um2 | 17,210, 183,562 um2 (base outline) | 17,210, 183,562 um2 (base outline) |
| standard-cell area (cluster, top) | low-power cluster goal at most 5,587.0 um2 | 5,773.1, 3,764.3 um2 | 5,725.3, 3,683.0 um2 | 5,612.1, 3,506.2 um2 | 5,363.8 um2 (goal met), 3,509.4 um2 |
| hold cells kept (cluster, top) | | 4,160 (336.5 um2), 7,946 (634.1 um2) | 3,869 (302.4 um2), 7,003 (555.3 um2) | 775 (54.6 um2), 5,893 (360.5 um2) | 775 (52.8 um2), 5,962 (359.6 um2) |
| cluster utilization before repair | 50% at freeze, 56% narrow and grade | **50.7%** (listed miss) | 54.0% | 51.3% | **50.0%** (listed miss, just over 50%) |
| plain channels | at most 12 um | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty |
| SLVT share | at most 25% | 0% | 0% | 0% | 0%; RVT 50.8% cluster, 67.8% top |
| spare groups, farthest cell | within about 20 um | 32 per cluster, 70 at the top, 16.0 um | the same counts, 16.3 um | the same counts, 16.0 um | the same counts, 16.0 um |
| decap, share of the free sites | every free site | 93.9% cluster, 99.2% top | 92.9%, 99.2% | 94.7%, 99.1% | 95.1%, 99.1% |
| pins against the base | west, south, clock identical; east in order | reference | pass (west, south and clock identical, east in order) | identical on every edge | identical on every edge |
| same netlist | frozen | the base synthesis | the base netlists | own synthesis at 1.111 ns | own synthesis of the gated RTL; lockstep with the base on every bench test |
| cluster cells | 26,000 planned; at most 39,000 logic cells | 30,790 synthesized (30,786 logic); 37,851 placed, 37,339 without spares | 37,449 placed, 36,937 without spares | 31,739 synthesized (31,735 logic); 35,218 placed | 29,682 synthesized (29,678 logic); 33,177 placed |
| top cells (own) | 14,000 planned; at most 21,000 logic cells | 12,865 synthesized (12,860 logic); 24,820 placed, 23,700 without spares | 23,831 placed, 22,711 without spares | 12,855 synthesized (12,850 logic); 23,001 placed | 12,865 synthesized (12,860 logic); 23,310 placed |
| bench, coverage, mutants | pass, 90%, 26 of 30 | pass, top 98.1% lines and 97.8% branches, 29 of 30 | pass, 29 of 30 | pass, 29 of 30; the top's control draw 19 of 20, its survivor answered by directed cases | pass, 29 of 30 |
| unit testbenches, surviving mutants | | pass at 1 to 3 lanes; the five survivors of releases 1.1 and 1.6 caught | the same | the same RTL | the base RTL's |
| scan shift, four-state reset | pass | 2 cluster and 18 top chains shift, no unknown output | the same | the same | the same |

Synthesized cells are sign-off's `synth_cells`, and logic cells its
`logic_cells` (without buffers and ties). Placed cells count every standard
cell without taps, fill and decap, spares included unless stated. Hold cells
kept are those that hold repair inserted and the final layout holds
(`make hold-cells`). The figures of each release are in
[*Tetbury-GJK releases*](doc/releases.rst), and those of release 1.7's
layouts with their causes in
[*Runs 122 to 141*](runs/21_release_1_7.rst).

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
| 1.7 | `46f4b00` | 134 to 141 (recorded as 122 to 129; a first release run, 130 to 133, cut off) | Johnson step without cycles at small tolerances (flat tetrahedron within rounding, end on a step that leaves out the new point); top ECO hold repair to 20 ps; every revision synthesized and laid out again |

A release is named by its commit, and is one `make signoff
SIGNOFF_ARGS=--release` in a fresh clone with an empty build folder.

## Status

Release 1.7, commit `46f4b00`, is the last release made. Its release run
gave SIGNOFF PASS with the release bars at all eight configurations (runs
134 to 141), with every own check, the pin comparisons and the hand-off of
every revision passing. A first release run of release 1.7, from commit
`4c91010`, was cut off by the machine's shut-down after three configurations
had passed (runs 130 to 133).

Release 1.7 changes the Johnson step of every revision, so that no
separated pair runs to the cap at a small tolerance (*Tetbury-GJK
specification*, section *Johnson step*, and design review D1). A
tetrahedron that is flat within the rounding of its face normal reduces to
the stored triangle, and a step whose closest feature leaves out the new
point ends the query as SEPARATED. Every revision was synthesized and laid
out again from this RTL, with the top's timing ECO now repairing hold to 20
ps (see *Runs 122 to 141*). Runs 122 to 127 signed off the base, the
low-power and the narrow revision with `--record`, and runs 128 and 129
the grade, each with SIGNOFF PASS, and the release run repeated them.
Every own check of every revision passed on these layouts (flat
timing, clock insertion, channels, Vt share, spares, scan shift and the
four-state reset check), with the three pin comparisons, the low-power gate
proof, the lockstep of all 12 bench tests and the enable counts. Two of
them first stopped on the low-power layout, the scan tracer one buffer
short of a port and the scan shift bench without a model of a clock gate
that repair had chosen, and passed once both were mended.

The low-power goals are the base's release 1.4 figures. The base cluster
now has 5,773.1 um2 of standard cells, a utilization before repair of 50.7%
and 28,886 workload cycles (runs 122 and 123, and 134 and 135 of the
release run). The low-power cluster meets
its goals with 5,363.8 um2, 18.27 mW and 28,886 cycles, and its top with
155.60 mW (runs 124 and 125, and 140 and 141), although its utilization before repair is
now 50.0%, just over the plan's 50%.

The metal-only change of release 1.2 is no longer built, and its patches
and scripts run at commit `3fcb8a7`. The RTL freeze is at `a9403c5`, and
every later RTL change is recorded with its reason in the run records. CI
passed in 1,502 s in a clean clone of `005b035` with an empty HOME, run
alone. The details are in the run records, above all
[*Runs 122 to 141*](runs/21_release_1_7.rst) and
[*Runs 101 to 121*](runs/20_release_1_6.rst).

Open items and known weaknesses:

- The top's timing ECO reroutes some clock nets around its new cells, in
  the base top the trunk's root net, which moved the clock of cluster
  column 0 by 14 ps. It now repairs hold to 20 ps, which keeps the routed
  result at +16.8 ps or more at every top, at the cost of about 4,700 hold
  buffers per top (634.1 um2 of hold cells at the base top, 398.8 um2 in
  release 1.6). Keeping the router off the clock nets did not work with
  dont_touch or fixed wires.
- The base top places its pins afresh in each layout, so release 1.7's
  west and east pins and two south pins sit elsewhere than release 1.6's
  (the hand-off pin table gives them). The other revisions take the base's
  pins.
- `ID` reads `0x474A4B03` in releases 1.6 and 1.7, so software cannot tell
  them apart by it.
- The base cluster's utilization before repair is 50.7% and the low-power
  cluster's 50.0%, over the plan's 50% for the outline set at freeze
  (49.9% then), because the Johnson step's mends added logic. The outline
  is the slot's and stays, and the floorplan check lists both figures as
  misses.
- The top bench covers 98.1% of lines and 97.8% of branches (run 123).
  The uncovered lines are the collinear triangle's words of the Johnson
  unit's micro-program and the RAM sequences that only it uses, and one
  branch of the ring node.
- The SRAM views are typical only, so SRAM timing, power and drop are
  estimates. The kit has no antenna rules and no LVS deck: LVS traces metal
  and vias to every pin without extracting devices, and DRC runs on a sample
  of windows.
- Sign-off's extractor reads the wide clock trunk at minimum width, and the
  flow agrees within 1 ps, so trunk figures are pessimistic by about 30 ps.
- Sign-off lists surviving mutants within its bars, since its draw runs only
  the specification's top testbench. The unit testbenches catch its five
  survivors of releases 1.1 and 1.6, the two flag mutants of the Johnson
  unit with directed queries. The grade's top draw (run 129) left the load
  of `beyond_near` in cluster 1's Johnson unit stuck off; the own bench
  `make bench-flat-cases` catches it with that register held at 0 or 1, but
  sign-off's draw does not run that bench, so the survivor stays there.
- The clusters' timing views read about 50 ps more hold slack than flat
  timing at the top's result registers. The grade's and the low-power
  clusters repair their outputs with 20 ps in hand in the flow; the base and
  narrow revisions keep their released flow without it.
- The base and narrow revisions keep their released flow, without the
  grade's delay cells in hold repair: the base cluster carries 4,160 hold
  cells (336.5 um2). A tree-stage trial with the grade's changes cut its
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
proof of the placed cluster. The floorplan check and the gate proof are
also seen failing on bad inputs.
Results go to `build/`, which may be a link to a scratch folder.

    bash .ci/run                        # the test command: make ci
    make final LEVEL=gjk_top            # synthesis to GDS, the cluster's views first
    make final LEVEL=gjk_top REVISION=lp        # also narrow and 900, in build/REVISION
    make sim TEST=workload              # one bench run in the simulator
    make unit unit-mutants              # unit testbenches and the surviving mutants
    make bench-flat-cases               # own flat-test cases on the top bench, and two held registers
    make signoff SIGNOFF_ARGS=--release # every revision to GDS, sign-off, own checks, pins
    make check-own REVISION=lp check-pins-lp      # one revision's own checks and pins
    make lp-gate-proof lp-lockstep      # gate-enable proof, lockstep with the base
    make hold-cells scan-hold-links     # reports of the run records
    make picture                        # layout pictures
    make handoff REVISION=base          # hand-off views after make signoff (also narrow, 900, lp)
