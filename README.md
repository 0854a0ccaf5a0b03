# Tetbury-GJK

Tetbury-GJK is the convex-distance engine of a robot motion-planning SoC. The
planner's CPUs send link-pair queries, each naming two convex hulls already
loaded into the engine, and get back the squared separation distance or a
collision status. Eight hardened `gjk_cluster` partitions run the
Gilbert-Johnson-Keerthi iteration in fixed point, eight queries at a time
each, and the top level `gjk_top` dispatches queries, broadcasts hull loads,
merges results and holds the register-ring endpoint. The target is ASAP7 at
800 MHz. The block is delivered in two outlines from one netlist: the base,
and a narrow revision that gives the east neighbour a strip of 5% of the
width. A 900 MHz speed grade of the base, from the same RTL and with the
same outline and pins, is added in release 1.3, and a low-power revision of
the base, with gated SRAM clocks, in release 1.4.

![Routed base top level, run 29](doc/images/gjk_top.png)

The picture is the routed base top of run 29 (west column, spine and the
two rows of clusters under the supply mesh), drawn by `make picture` from its
final layout.

## Releases

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `e9fb6ef` | 23 to 26 | both revisions signed off with the release bars |
| 1.1 | `afc813e` | 32 to 35 (recorded as 28 to 31) | spare cells and decap at both levels; ECO and final parasitics from sign-off's extractor, which closes the 10 ps hold gap at the cluster inputs; trunk shares derived again from the limits; unit testbenches settle the three surviving mutants |
| 1.2 | `3b2b49d` | 42 to 47 (recorded as 40 and 41) | metal-only change of `ID` and the `ITER_CAP` reset value on the release 1.1 tops of both revisions, with six spare cells each and new wires on M1 to M3 |
| 1.3 | `327a8fb` | 52 to 59 (recorded as 50 and 51) | 900 MHz speed grade of the base revision (`gjk_cluster-900`, `gjk_top-900`): own synthesis at 1.111 ns, base outline and pins, LVT only |
| 1.4 | `6474c73` | 66 to 75 (recorded as 61, 62, 64 and 65) | low-power revision (`gjk_cluster-lp`, `gjk_top-lp`): gated SRAM clocks and Johnson registers, RVT where paths keep 100 ps; the trunk of the grade's and the low-power top routed ahead of the signals |

Release 1.2 is a metal-only revision of release 1.1: `ID` reads `0x474A4B02`
and `ITER_CAP` resets to `0x10`, made with six spare cells of the top and
new wires on M1 to M3 in each outline, with V3 and every mask above it, the
base layers and the clusters of release 1.1 unchanged (*Runs 36 to 47:
release 1.2*).

A release is named by its commit; the repository holds no tags. Each release
is one `make signoff SIGNOFF_ARGS=--release` in a fresh clone of its commit
with an empty build folder, which must give SIGNOFF PASS at every
configuration (four levels, from release 1.2 on the two ECO tops, and from
release 1.3 on the grade's two levels and from release 1.4 on the
low-power revision's two levels as well) and pass every own check of every
revision and the pin comparisons.

Release 1.3, commit `327a8fb`, adds the 900 MHz speed grade. Its release
command gave SIGNOFF PASS with the release bars at all eight configurations
(runs 52 to 59: the six of release 1.2 again, with byte-identical final
layouts, and the grade's cluster and top), with every own check and both pin
comparisons passing (exit 0, 3 h 34 min from an empty build folder; see
*Release 1.3* below).

Release 1.4, commit `6474c73`, adds the low-power revision and routes the
grade's trunk ahead of the signals. Its release command gave SIGNOFF PASS
with the release bars at all ten configurations (runs 66 to 75: the eight
of release 1.3 again, with final layouts byte-identical to the earlier
builds, and the low-power cluster and top), with every own check, the three
pin comparisons, the gate proof, the lockstep and the enable counts passing
(exit 0, 5 h 5 min from an empty build folder; see *Release 1.4* below).

## Status

Both revisions are **signed off** in release 1.1, commit `afc813e`. Its
release command gave SIGNOFF PASS with the release bars at the base cluster
(run 32), base top (33), narrow cluster (34) and narrow top (35), and every
own check and the pin comparison passed (exit 0, 1 h 44 min, from an empty
build folder). The figures below are those of the
recorded runs 28 to 31, which the release runs repeated. The narrow revision
is laid out from the base revision's synthesized netlists, and its sign-off
shows no change of ports or logic against the base placement, spare cells
included. `signoff/pending` is empty. The run records in `runs/`, above all
*Runs 27 to 35: release 1.1* with its comparison against release 1.0, give
the details.

Release 1.2, commit `3b2b49d`, adds the metal-only ECO tops. Its release
command gave SIGNOFF PASS with the release bars at all six configurations
(runs 42 to 47: the four levels of release 1.1 again, byte-identical, and
both ECO tops with their `[frozen]` tables and no `except`), with its own
checks of both revisions and both ECO tops and both pin comparisons
passing (exit 0, 2 h 40 min from an empty build folder). Its figures are those of the recorded runs 40 and 41 below.

Release 1.3, commit `327a8fb`, adds the 900 MHz speed grade. Its release
command (runs 52 to 59) rebuilt the six layouts of release 1.2
byte-identical and repeated their figures below, and signed off the grade's
two levels (figures under *Release 1.3*).

Release 1.4, commit `6474c73`, is the current release. It adds the
low-power revision, signed off with `--record` in runs 61 and 62, and the
grade with its trunk routed ahead of the signals, in runs 64 and 65. Its
release command (runs 66 to 75) rebuilt the layouts of release 1.3
byte-identical, the grade's top as in run 65 with its new trunk, and the
low-power layouts of runs 61 and 62, and repeated their figures (figures
under *Release 1.4*).

The RTL is frozen at commit `a9403c5`. Slacks are at SS (0.63 V, 100 C) for
setup and at SS and FF for hold, with extracted parasitics, 5% OCV and the
specification's uncertainty. Flat timing, insertion, skew, channels, Vt
share, spares and scan come from the own checks of the same command.

| target | specification | base (runs 28, 29) | narrow (runs 30, 31) | low-power (runs 61, 62) |
|---|---|---|---|---|
| core clock, setup at SS (cluster, top, flat) | 1.25 ns | +51.6, +178.8, flat +51.7 ps | +41.9, +166.7, flat +41.9 ps | +50.5, +109.9, flat +50.5 ps |
| hold at FF, both modes (cluster, top, flat) | met | +6.3, +12.4, flat +7.7 ps | +7.3, +9.9, flat +8.0 ps | +8.2, +12.3, flat +8.2 ps |
| clock insertion and skew over every flop | 595 ps, 100 ps | 524.9 ps, 62.5 ps over 59,279 flops | 510.2 ps, 47.7 ps | 532.1 ps, 51.0 ps |
| top trunk to the cluster clock pins | 340 ps, 40 ps spread | 315.7 ps, 30.1 ps | 308.4 ps, 30.9 ps | 314.4 ps, 16.0 ps |
| static drop per rail (cluster, top, sum) | 0.5%, 2.5%, 3% | worst 0.261%, 0.984%, sum 1.245% (VSS) | worst 0.272% (VDD), 1.042%, sum 1.284% (VSS) | worst 0.198%, 0.720%, sum 0.918% (VSS) |
| power at TT on the workload (cluster, top) | low-power goals 23.0 and 195.0 mW | 27.97, 233.14 mW | 27.99, 233.35 mW | 18.31, 155.73 mW |
| die area | outline goals | 17,210 um2 cluster, 183,562 um2 top | 16,155 um2 cluster, 174,331 um2 top | the base outline at both levels |
| cluster utilization (without spares) | 50% at freeze, 56% narrow | 49.8% | 53.1% | 49.9% |
| spare groups, farthest cell | within about 20 um | 32 per cluster, 70 at the top, 16.0 um | the same counts, 16.3 um | the same counts, 16.0 um |
| decap, share of the free sites | every free site | 94.6% cluster, 99.2% top | 93.8%, 99.3% | 94.1%, 99.2% |
| plain channels | at most 12 um | 11.664 um, empty | 11.664 um, empty | 11.664 um, empty |
| SLVT share | at most 25% | 0% at both levels | 0% at both levels | 0%; RVT 56.7% cluster, 62.0% top |
| pins against the base | west, south, clock identical; east in order | reference | pass (145 west, 112 south, 9 east, clock) | identical on every edge; `[frozen]` 0 changes |
| same netlist | frozen | the base synthesis | 0 changes of ports and logic against the base placement | own synthesis of the gated RTL; lockstep with the base on every bench test |
| throughput per lane | 17.5 M queries/s | 20.33 M queries/s at `LANES` = 1 | the same netlist | 20.33 M queries/s, 28,887 cycles (goal at most 28,887) |
| Johnson sequencer | 20 cycles per step | 13.52 cycles per step | the same netlist | 13.52 cycles per step |
| cluster cells | 26,000 planned | 29,287 synthesized (29,283 logic); 35,749 placed, 35,237 without spares | 35,880 placed, 35,368 without spares | 29,597 synthesized (53 clock gates); 37,193 placed |
| top cells (own) | 14,000 planned | 12,864 synthesized (12,859 logic); 20,936 placed, 19,816 without spares | 20,915 placed, 19,795 without spares | 12,864 synthesized; 19,643 placed |
| bench, coverage, mutants | pass, 90%, 26 of 30 | 15 items pass, top 100% lines and 99.8% branches, 28 of 30 | the same | pass; top 100% lines and 99.8% branches, 29 of 30 |
| unit testbenches, surviving mutants | | pass at 1 to 3 lanes; 2 of 3 survivors caught, 1 proved in parts | the same | the base RTL's |
| scan shift, four-state reset | pass | 2 cluster and 18 top chains shift, no unknown output | the same | 2 cluster and 18 top chains shift, no unknown output |
| CI time | about 20 min | 930 s in a clean clone of `afc813e` with an empty HOME, beside a release run (679 s alone for release 1.0) | | 640 s in a clean clone of `e0d0de7` with an empty HOME, three strands side by side, beside the end of a sign-off run |

Synthesized cells are sign-off's `synth_cells`, and logic cells its
`logic_cells` (without buffers and ties). Placed cells count every standard
cell of the final layout without taps, fill and decap, spare cells included
unless stated.

The SRAM views are typical only, so timing through the SRAMs, power and IR
drop are estimates. The kit has no antenna rules and no LVS deck: LVS traces
the GDS's metal and vias to every pin without extracting devices, and DRC
runs the flow's deck on a sample of windows. Sign-off's extractor reads the
top's wide clock trunk at minimum width; the flow now reads its parasitics
the same way, so their slacks agree within 1 ps at the top, and the trunk
figures are pessimistic by about 30 ps. The sign-off command still lists
three surviving mutants, within its bars, because its draw runs only the top
testbench. Two of them are caught by the unit testbench of the thread
scheduler, and the third, a held head coordinate bit of the Johnson unit
that no output can show, is proved equivalent in parts (two formal runs and
a step of induction made by hand), as *Runs 27 to 35: release 1.1*,
section *Surviving mutants*, gives. The base cluster's own hold at FF is
+6.3 ps, against +8.0 ps in release 1.0, because its 6 ps repair margin is
now read in sign-off's extraction.

### Release 1.2

The change is derived from a synthesis of the patched RTL (`eco/`) and
mapped onto spare cells by `make eco`, on the routed release 1.1 top of each
revision. The ECO tops were signed off in runs 40 (base) and 41 (narrow),
each with a `[frozen]` table that starts from the release 1.1 final layout
and keeps the base layers, ports, pins, pin order, outline, clock tree and
every mask from V3 up, with no `except`.

| figure | goal | base (run 40) | narrow (run 41) |
|---|---|---|---|
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted | at most 24 | 19 | 18 |
| masks changed | as few as pin access allows | M1 (under vias), V1, M2, V2, M3 | the same |
| spare cells used, free after | | 6 (NAND2, NOR2, 3 XOR2, XNOR2), 974 free at the top | 6, 974 free at the top |
| setup at SS, hold at FF (top) | met, hold at least +8 ps | +178.8, +12.4 ps | +166.6, +9.9 ps |
| flat setup at SS, hold at FF | met | +51.7, +7.7 ps | +41.9, +8.0 ps |
| insertion and skew over every flop | 595 ps, 100 ps | 524.9 ps, 62.5 ps | 510.2 ps, 47.7 ps |
| static drop at the top | 2.5% | 0.984% | 1.042% |
| bench on the patched RTL | pass | 16 items pass, `revision` test included | the same |
| equivalence with the patched synthesis and RTL | pass | pass, no new exception | pass |
| router violations, DRC, LVS metal trace | 0 | 0, pass (sampled), pass | 0, pass (sampled), pass |

The slack at the four rewired registers and the other figures are in the
run record. The ECO layouts pass every own check, with the six used spares
named to the spare check, and the narrow ECO top's pins match the base ECO
top's.

### Release 1.3

The 900 MHz speed grade of the base revision (specification, section *900
MHz speed grade*) is synthesized from the frozen RTL at 1.111 ns and laid
out in the base outline with the base pins. Its cluster and top are signed
off in runs 50 and 51 with `--record` (SIGNOFF PASS, 29 and 30 checks, on
layouts built by the flow of commit `9147ead`), and
its own checks and pin comparison pass. The grade is **released** in
release 1.3: the release run of commit `327a8fb` (runs 58 and 59, SIGNOFF
PASS with the release bars, 30 and 31 checks with the record check) rebuilt
both layouts byte-identical and repeated every figure below.

| target | specification | base 800 MHz (runs 28, 29) | 900 MHz grade (runs 50, 51) |
|---|---|---|---|
| core clock | 1.25 ns / 1.111 ns | 1.25 ns | 1.111 ns |
| setup at SS (cluster, top, flat) | met | +51.6, +178.8, flat +51.7 ps | +34.6, +65.4, flat +34.7 ps |
| hold at FF, both modes (cluster, top, flat) | met | +6.3, +12.4, flat +7.7 ps | +8.3, +11.2, flat +8.3 ps |
| insertion and skew over every flop | 595 ps, 100 ps | 524.9 ps, 62.5 ps | 560.7 ps, 62.8 ps |
| top trunk to the cluster clock pins | 340 ps, 40 ps spread (design target) | 315.7 ps, 30.1 ps | 370.3 ps, 35.3 ps: **missed** |
| static drop (cluster, top, sum) | 0.5%, 2.5%, 3% | 0.261%, 0.984%, 1.245% | 0.299%, 1.054%, 1.353% |
| power at TT on the workload (cluster, top) | | 27.97 mW, 233.14 mW | 30.30 mW, 253.03 mW |
| SLVT share | at most 25% | 0% | 0% at both levels |
| cluster utilization (plan, before repair) | 50% / 56% for the grade | 49.8% | 50.4% |
| pins and outline against the base | identical | reference | identical on every edge; `[frozen]` 0 changes |
| throughput per lane | 17.5 / 19.69 M queries/s | 20.33 | 22.85 |
| synthesized cells (cluster, top) | | 29,287, 12,864 | 30,259, 12,853 |
| CI time | about 20 min | | 1,255 s in a clean clone of `773d49c` with an empty HOME, alone |

The grade closes with LVT alone; trials with SLVT and with the base netlist
at 1.111 ns are in *Runs 48 to 59: release 1.3*, with the paths of release
1.1 at 1.111 ns by class. The worst remaining class, the Johnson multiply,
would allow about 929 MHz. The top's clock trunk is routed in many pieces
in the grade and misses its design target of 340 ps (the limits are met);
it is listed as open. Release 1.2's hand-off now ships the ECO top's own LEF,
which was found to hold all pins in another order, and
`runs/images/gjk_top-eco.png` shows the change around its six spares.

### Release 1.4

The low-power revision (specification, section *Low-power revision*) is
the base at 800 MHz with each SRAM clock gated (a bank is clocked when a
lane or a hull write asks for it, the simplex RAM with its registered
enable), twelve register groups of the Johnson unit gated, and LVT cells
returned to RVT after routing where the worst path through them keeps
100 ps of setup slack. Flops, clock gates and clock-net cells stay LVT. Its
gated RTL is a variant in `rtl/lp/` that only its design files select, so
the released revisions build byte-identical. Its cluster and top are signed
off with `--record` in runs 61 and 62 (SIGNOFF PASS, 29 and 30 checks, with
the locked power and cycle goals), and its own checks, pin comparison, gate
proof, lockstep against the base and hand-off pass. The revision is
**released** in release 1.4: the release run of commit `6474c73` (runs 74
and 75, SIGNOFF PASS with the release bars, 30 and 31 checks with the record
check) rebuilt both layouts byte-identical and repeated every figure below,
and the grade's layouts of runs 64 and 65 as well (runs 72 and 73). Run 60, the first
cluster run, failed only on the slew of the scan-enable tree behind RVT
cells, and the leakage stage now checks that tree. *Runs 60 to 75: release
1.4* gives the power plan, the enabled cycles per macro and the tables per
level.

| figure | goal | base (runs 28, 29) | low-power (runs 61, 62) |
|---|---|---|---|
| power at TT on the workload (cluster, top) | 23.0 mW, 195.0 mW | 27.97, 233.14 mW | 18.31, 155.73 mW |
| SRAM power of a cluster | | 20.45 mW | 11.87 mW |
| cluster logic (clock network, sequential, combinational) | | 1.71, 3.87, 1.95 mW | 1.41, 3.08, 1.95 mW |
| leakage (cluster, of it standard cells; top's own) | | 0.692, 0.047; 0.031 mW | 0.676, 0.032; 0.018 mW |
| SRAM clock cycles on the workload (banks, simplex) | | every cycle | 23.5%, 7.3% |
| flops behind a clock gate (cluster) | | 58.5% | 71.3% |
| workload cycles | at most 28,887 | 28,887 | 28,887 |
| SRAM clock at FF (range over the five) | as the base | 134.2 to 142.4 ps | 133.9 to 138.4 ps |
| FF hold at the SRAM inputs (worst per macro) | met | +8.4 to +13.4 ps | +15.8 to +24.8 ps |
| hold buffers (cluster; beside the bank pins) | | 3,763; 48 | 4,784; 126 |
| RVT cells (cluster, top) | | 0, 0 | 21,092, 12,182 |

The low-power clusters carry about 1,000 more hold buffers than the base's
and more of them beside the bank pins, with every hold target met. `make
scan-hold-links` shows why: the tree builder splits the low-power root in
five, and 1,749 scan links (base 317) join flops that share only the root
buffer and so get about 5 ps of reconvergence credit; 948 scan inputs miss
hold before the tree stage's repair against 264. Stitching the chains again
after the tree would remove most of them; it is not made in this release
and is listed as open. The equivalence tool cannot
compare the gated RTL with the base (*Tools*), so a formal proof that every
SRAM access finds its gate open and a lockstep simulation against the base
stand in. The grade is signed off again in runs 64 and 65, with the trunk
routed ahead of the signals (SIGNOFF PASS, 29 and 30 checks): its trunk
reaches the cluster clock pins at 318.8 ps with a spread of 15.0 ps, against
370.3 ps and 35.3 ps in release 1.3 and the design target of 340 ps, so that
item is closed. Insertion and skew over every flop are 520.9 ps and 53.7 ps,
the top's setup at SS and hold at FF +64.1 ps and +12.4 ps, flat +34.7 ps
and +8.1 ps, and its power 253.09 mW. The grade's cluster is byte-identical
to release 1.3's and repeats its figures.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, own checks |
| `eco/` | release 1.2 patches of the RTL and the testbench, and its make rules |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lp/` the low-power variant of four units |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, unit benches, SRAM and clock-gate models |
| `constraints/` | SDC by level and mode, with the 900 MHz grade's (`*-900.*.sdc`) |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts by level, outlines of both revisions, the metal-only ECO |
| `designs/`, `signoff/` | design files and sign-off configurations of both revisions, the ECO tops, the 900 MHz grade and the low-power revision, with the locked limits |
| `scripts/` | floorplan, scan, timing, channel, Vt and pin checks, netlist writer, hand-off summaries |
| `tests/` | bad inputs of the own checks, scan and reset benches, surviving mutants and their proof, the low-power gate proof, lockstep and enable counts, clock-gate models |
| `runs/` | the run table, the records of runs that decided something, the hand-off summaries |
| `tools/` | tool commands, synthesis script, equivalence job and tool versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence use the team's tools. Everything that names them stands in
`tools/`, whose notes (*Tools*) give their versions and the step each one
runs. Verilator, OpenROAD, OpenSTA, Yosys, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts are also used where they are installed.

## Building and testing

    bash .ci/run                        # the test command: make ci
    make synth LEVEL=gjk_cluster        # and floorplan, place, cts, route, eco, final
    make final LEVEL=gjk_top            # builds the cluster's views first
    make final LEVEL=gjk_top REVISION=narrow
    make sim TEST=workload              # one bench run in the simulator
    make signoff                        # both revisions to GDS, sign-off, own checks, pin comparison
    make signoff SIGNOFF_ARGS=--release # the same with sign-off's release bars
    make unit unit-mutants              # unit testbenches and the surviving mutants
    make eco                            # release 1.2: the metal-only change on both release 1.1 tops
    make eco-sim TEST=ring,revision     # one run of the patched testbench
    make eco-check-own eco-paths        # own checks of the ECO tops, slack at the rewired registers
    make final LEVEL=gjk_top REVISION=900   # the 900 MHz grade in build/900, cluster views first
    make check-own REVISION=900 check-pins-grade  # the grade's own checks and its pins against the base
    make eco-picture                    # picture of the base ECO top around its used spares
    make handoff REVISION=base          # hand-off views of a revision and of its ECO top, after make signoff
    make handoff REVISION=900           # hand-off views of the grade, after make signoff
    make final LEVEL=gjk_top REVISION=lp    # the low-power revision in build/lp, cluster views first
    make check-own REVISION=lp check-pins-lp    # its own checks and its pins against the base
    make lp-gate-proof lp-lockstep      # formal gate-enable proof, lockstep of every bench test with the base
    make lp-enable-counts lp-figures    # SRAM clock cycles on the workload, gated flops, SRAM clock and hold
    make scan-hold-links                # scan and SRAM inputs missing hold at the tree stage, base and lp, by shared clock stages
    make handoff REVISION=lp            # hand-off views of the low-power revision, after make signoff

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks,
the unit testbenches and the surviving mutants, the cluster flow through placement with the floorplan check (also shown
failing on a bad input), early sign-off on both levels, the equivalence
proof of the placed cluster, the lock, design and bench checks of the
release 1.2 configuration on the patched RTL, the lock and design checks
of the grade's two configurations, and the lock, design and bench checks of
the low-power revision with its gate proof (and the proof failing on three
bad copies). Three independent strands run side by side, and each step
prints its wall time. Results go to
`build/`, which may be a link to a scratch folder.
