# Tetbury-GJK

Tetbury-GJK is the convex-distance engine of a robot motion-planning SoC. The
planner's CPUs send link-pair queries, each naming two convex hulls already
loaded into the engine, and get back the squared separation distance or a
collision status. Eight hardened `gjk_cluster` partitions run the
Gilbert-Johnson-Keerthi iteration in fixed point, eight queries at a time
each, and the top level `gjk_top` dispatches queries, broadcasts hull loads,
merges results and holds the register-ring endpoint. The target is ASAP7 at
800 MHz.

![Placed top level, run 07](doc/images/gjk_top_placed.png)

The picture is the placed top of run 07 (west column, spine and the two rows
of clusters), written by `make picture` from its DEF.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS and the whole `signoff` run come next.
All figures below come from the runs in `runs/` on the RTL of commit
`a9403c5`, at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock
gates, 5% OCV and 40 ps setup uncertainty, on ideal clocks before the tree.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 1.25 ns | cluster WNS 0 (worst +71.8 ps), top WNS 0 (worst +238 ps) | 04, 07 |
| throughput per lane | 17.5 M queries/s | 20.33 M queries/s at `LANES` = 1 | bench `test=workload` |
| Johnson sequencer | 20 cycles per step | 13.52 cycles per step | bench `test=workload` |
| cluster cells | 26,000 planned | 29,309 at synthesis, 31,251 placed | 01, 04 |
| top cells (own) | 14,000 planned | 12,859 at synthesis, 15,426 placed | 07 |
| cluster utilization | 50% at RTL freeze | 49.9% (91.58 x 187.92 um) | 04 |
| SLVT share | at most 25% | 0% at both levels | 04, 07 |
| bench | every run passes | 12 of 12 in Verilator, 9.9 s in all | `signoff --only bench` |
| coverage | 90% of lines and branches | top 100% and 99.8%, cluster 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff --only mutants` |
| equivalence | placed netlist equal to RTL | proved for the placed cluster | `make equiv` |
| insertion, skew, hold, IR, DRC, LVS | see the specification | not run yet | |

The two surviving mutants change only which waiting thread one cluster's
Johnson unit serves next (the interface leaves that order free) and a held
register value that no instruction reads after its first cycle.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, unit benches, SRAM and clock-gate models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts by level |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `scripts/` | floorplan and scan check, netlist writer, source lists |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool commands, synthesis script, equivalence job and tool versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence use the team's tools. Everything that names them stands in
`tools/`, whose notes (*Tools*) give their versions and the step each one
runs. Verilator, OpenROAD, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts are also used where they are
installed.

## Building and testing

    bash .ci/run                        # the test command: make ci
    make synth LEVEL=gjk_cluster        # and floorplan, place, cts, route, final
    make place LEVEL=gjk_top            # needs the cluster's views
    make sim TEST=workload              # one bench run in the simulator

`make ci` runs sign-off's lock, design, bench and mutant checks, the cluster
flow through placement with the floorplan check (also shown failing on a
bad input), early sign-off on both levels and the equivalence proof of the
placed cluster. Results go to `build/`.
