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
width.

![Routed base top level, run 20](doc/images/gjk_top.png)

The picture is the routed base top of run 20 (west column, spine and the
two rows of clusters under the supply mesh), drawn by `make picture` from its
final layout, which release run 24 rebuilt byte for byte.

## Status

Both revisions are **signed off** and **released**. Release 1.0 is commit
`e9fb6ef`, tagged `v1.0`: one `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of it, from an empty build folder, gave SIGNOFF PASS with the
release bars at all four levels, base cluster (run 23), base top (run 24),
narrow cluster (run 25) and narrow top (run 26), in that order, and every own
check of both revisions and the pin comparison passed (exit 0, 1 h 32 min).
Its layouts are byte-identical to those of the recorded runs 19 to 22
(commit `08d9ab3`), whose figures each release run's record check compared.
The narrow revision is laid out from the base revision's synthesized
netlists, and its sign-off shows no change of ports or logic against the base
placement. `signoff/pending` is empty, so no level is left unsigned. The run
records in `runs/`, *Runs 23 to 26: release 1.0* and *Runs 13 to 22: closing
sign-off of both revisions* (worst paths, clock arrivals, own checks), give
the details.

The RTL is frozen at commit `a9403c5`. Figures come from the release runs 23
to 26 of commit `e9fb6ef` (equal to runs 19 to 22), at SS (0.63 V, 100 C) for
setup and at SS and FF for hold, with extracted parasitics, 5% OCV and the
specification's uncertainty. Flat timing, insertion, skew, channels, Vt share
and scan come from the own checks of the same command.

| target | specification | base (runs 23, 24) | narrow (runs 25, 26) |
|---|---|---|---|
| core clock, setup at SS (cluster, top, flat) | 1.25 ns | +47.0, +225.5, flat +38.8 ps | +48.1, +169.1, flat +37.5 ps |
| hold at SS and FF, both modes (cluster, top, flat) | met | +8.0, +9.1, flat +8.3 ps (FF) | +8.0, +3.7, flat +8.3 ps (FF) |
| clock insertion and skew over every flop | 595 ps, 100 ps | 490.1 ps, 65.8 ps over 58,627 flops | 507.7 ps, 54.1 ps |
| static drop per rail (cluster, top, sum) | 0.5%, 2.5%, 3% | worst 0.296%, 1.189%, 1.439% (VSS) | worst 0.242%, 1.037%, 1.279% (VSS) |
| die area | outline goals | 17,210 um2 cluster, 183,562 um2 top | 16,155 um2 cluster, 174,331 um2 top |
| cluster utilization | 50% at freeze, 56% narrow | 49.8% | 53.1% |
| plain channels | at most 12 um | 11.664 um, empty | 11.664 um, empty |
| SLVT share | at most 25% | 0% at both levels | 0% at both levels |
| pins against the base | west, south, clock identical; east in order | reference | pass (145 west, 112 south, 9 east, clock) |
| same netlist | frozen | the base synthesis | 0 changes of ports and logic against the base placement |
| throughput per lane | 17.5 M queries/s | 20.33 M queries/s at `LANES` = 1 | the same netlist |
| Johnson sequencer | 20 cycles per step | 13.52 cycles per step | the same netlist |
| cluster cells | 26,000 planned | 29,287 at synthesis, 35,669 final | 35,928 final |
| top cells (own) | 14,000 planned | 12,859 at synthesis, 18,435 final | 17,944 final |
| bench, coverage, mutants | pass, 90%, 26 of 30 | 15 items pass, top 100% lines and 99.8% branches, 28 of 30 | the same |
| scan shift, four-state reset | pass | 2 cluster and 18 top chains shift, no unknown output | the same |
| CI time | about 20 min | 679 s in a clean clone of `15e2352` with an empty HOME (731 s at the previous landing) | |

The SRAM views are typical only, so timing through the SRAMs, power and IR
drop are estimates. The kit has no antenna rules and no LVS deck: LVS traces
the GDS's metal and vias to every pin without extracting devices, and DRC
runs the flow's deck on a sample of windows. Three mutants survive, within
the bars: in the cluster runs, a thread's scan-A flag set instead of cleared
at intake (with one lane, A's own result sets it before B's ends); in the top
runs, the Johnson unit's round-robin pointer leaving reset at thread 1 (it
only moves one result by some cycles, and the interface leaves order and
latency free) and a held head coordinate bit that toggles after the one read
of it. They are argued equivalent from the RTL in *Runs 23 to 26: release
1.0*, section *Surviving mutants*, not proved, and no test catches them yet. The
top's clock trunk misses its design targets, which are not limits: 39.3 ps of
spread to the cluster clock pins in the base and 31.5 ps in the narrow
revision against 25 ps. The narrow top's worst hold, +3.7 ps at FF into a
cluster input, is the thinnest margin of the design.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, own checks |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, unit benches, SRAM and clock-gate models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts by level, outlines of both revisions |
| `designs/`, `signoff/` | design files and sign-off configurations of both revisions, with the locked limits |
| `scripts/` | floorplan, scan, timing, channel, Vt and pin checks, netlist writer, hand-off summaries |
| `tests/` | bad inputs of the own checks, scan and reset benches |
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
    make signoff SIGNOFF_ARGS=--release # the same with sign-off's release bars (release 1.0)
    make handoff REVISION=base          # hand-off views of a revision, after make signoff

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks,
the cluster flow through placement with the floorplan check (also shown
failing on a bad input), early sign-off on both levels and the equivalence
proof of the placed cluster. Each step prints its wall time. Results go to
`build/`, which may be a link to a scratch folder.
