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

The cluster is **signed off**: its whole `signoff` run gave SIGNOFF PASS
(run 09). The top is **not signed off**: its last whole run (run 11) failed
three checks, which stand in `signoff/pending` with their causes, and the
fixes for two of them are in the flow but have not been through a whole run
yet. The RTL is frozen at commit `a9403c5`. Figures come from the runs in
`runs/`, on the flow of commit `61520aa` plus the changes named in run 11's
record, at SS (0.63 V, 100 C) for setup and SS and FF for hold, with
extracted parasitics, 5% OCV and the specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | cluster +56.9 ps, top +266.4 ps, flat +45.7 ps | 09, 11, check-own |
| hold at SS and FF | met | cluster +7.9 ps, top +8.5 ps, flat +8.2 ps | 09, 11, check-own |
| clock insertion and skew, all flops | 595 ps, 100 ps | 461.4 ps, 49.8 ps | check-own on run 11 |
| cluster tree (design target) | 230 ps, 40 ps skew | about 194 ps, 22.6 ps | check-own on run 11 |
| static IR drop | 0.5% cluster, 2.5% top | 0.299% cluster, pass at the top | 09, 11 |
| throughput per lane | 17.5 M queries/s | 20.33 M queries/s at `LANES` = 1 | bench `test=workload` |
| Johnson sequencer | 20 cycles per step | 13.52 cycles per step | bench `test=workload` |
| cluster cells | 26,000 planned | 29,309 at synthesis, 31,251 placed, 35,284 final | 01, 04, 09 |
| top cells (own) | 14,000 planned | 12,859 at synthesis, 15,426 placed | 07 |
| cluster utilization | 50% at RTL freeze | 49.9% (91.584 x 187.92 um) | 04 |
| plain channels | at most 12 um | 11.664 um, empty | check-own |
| SLVT share | at most 25% | 0% at both levels | check-own |
| bench | every run passes | 12 of 12 | 09, 11 |
| coverage | 90% of lines and branches | top 100% and 99.8%, cluster 100% and 100% | 09, 11 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 09, 11 |
| top DRC, port buffers, levels | pass | fail, see `signoff/pending` | 11 |

The SRAM views are typical only, so timing through the SRAMs, power and IR
drop are estimates. The kit has no antenna rules and no LVS deck: LVS traces
the GDS's metal and vias to every pin without extracting devices, and DRC
runs the flow's deck on a sample of windows. The two surviving mutants
change only which waiting thread one cluster's Johnson unit serves next (the
interface leaves that order free) and a held register value that no
instruction reads after its first cycle. The scan shift simulation through every
chain of both levels (2 cluster chains, 18 top chains) and the four-state
reset simulation of the top passed in `make check-own` on run 11's layout.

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
    make signoff                        # both levels to GDS, sign-off, own checks

`make ci` runs sign-off's lock, design, bench and mutant checks, the cluster
flow through placement with the floorplan check (also shown failing on a
bad input), early sign-off on both levels and the equivalence proof of the
placed cluster. Results go to `build/`.
