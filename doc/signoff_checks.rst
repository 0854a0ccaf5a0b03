Tetbury-GJK own sign-off checks
===============================

The ``signoff`` command judges each level on its own. A few targets of
*Tetbury-GJK specification* span both levels or are not measured by it, so
the project checks them with short scripts of its own. Each one prints what
it measured, ends with ``PASS`` or with a ``FAIL`` line that names the
target and the figure, and exits non-zero on a miss or when it cannot run.

Checks
------

================ ============================== =====================================================
check            make target                    fails on
================ ============================== =====================================================
flat timing      ``check-flat-timing``          setup WNS below 0 at SS, or hold WNS below 0 at SS or
                                                FF, in the func or the shift mode, timed flat, or a
                                                final database without SPEF
clock insertion  ``check-clock-insertion``      insertion above 595 ps from ``clk`` to any flop of
                                                either level, or skew above 100 ps over all of them,
                                                at SS, or no clock tree yet
channels         ``check-channels``             a channel between cluster columns wider than 12 um
                                                or holding a row or a cell, or cluster utilization
                                                above 50% (56% in the narrow revision and the 900 MHz
                                                grade, 50% in the low-power revision) or any other miss of the floorplan check,
                                                which measures the utilization
Vt mix           ``check-vt``                   more than 25% SLVT among the standard cells of a level,
                                                or an RVT flop, clock gate or cell on a clock net
scan shift       ``check-scan``                 a chain of either level that does not return a random
                                                pattern after its length with its polarity
reset            ``check-reset-x``              an unknown ``query_ready``, ``result_valid`` or
                                                ``ring_out_valid`` once a reset has acted
spare cells      ``check-spares``               a level whose spare groups differ in count (32 per
                                                cluster, 70 at the top) or in contents, a spare
                                                input not tied low, a spare output that drives a
                                                net, a spare flop with no clock, or a standard cell
                                                more than 20 um from the nearest group's centre
pin comparison   ``check-pins``                 a west or south pin or ``clk`` of the narrow top that
                                                differs from the base in layer, shape or place, an
                                                east pin off the narrow east edge or out of the
                                                base's order or spacing, a pin on another edge, a
                                                changed direction, or a DEF that cannot be read
grade pins       ``check-pins-grade``           a die edge of the 900 MHz grade's top that moved, or
                                                any signal pin or ``clk`` on any edge that differs
                                                from the base in layer, shape or place
ECO LEF          ``eco-handoff``                an ECO top's LEF whose macro, size, obstructions or
                                                any pin (direction, use, shapes) differ from release
                                                1.1's, in whatever order the pins come
low-power pins   ``check-pins-lp``              as grade pins, for the low-power revision's top
gate proof       ``lp-gate-proof``              an SRAM access of the low-power cluster (``ce_in``
                                                high) while its clock gate's enable is low, proved
                                                for all inputs at one and at three lanes
lockstep         ``lp-lockstep``                any bench test on which a low-power cluster differs
                                                from a copy of the base cluster at an output port or
                                                an SRAM access in any cycle after reset (simulation)
enable counts    ``lp-enable-counts``           a bench run that fails, or SRAM ``ce_in`` cycles
                                                that differ between the revisions on the workload
================ ============================== =====================================================

``make check-own`` runs them all, and ``make check-own-bad`` runs each one on
a bad input that tests/cases writes, where it must fail. The bad inputs are a
clock of 400 ps, a flop clocked through twelve more buffers, clusters moved
apart with a cell in a channel, a third of the cells swapped to SLVT, a scan
flop whose enable is tied low, a result merger without the reset of
``result_valid``, a cluster layout with spare groups 10 to 19 moved onto
group 0, and two narrow top layouts, one with a west pin moved by one track
and one with two east pins swapped. ``make check-pins-grade-bad`` writes the
same two cases from the grade's top and also compares the narrow top (whose
east edge moved) as a grade; the comparison must fail on all three. The ECO
hand-off compares a copy of the ECO top's LEF with pin ``clk`` moved by one
track, on which the LEF comparison must fail. The Vt check also runs on a
copy with one clock buffer made RVT. For the low-power revision ``make
lp-gate-proof-bad`` proves three cluster copies whose gate enables miss the
hull write, the lane requests or the simplex enable, and ``make
lp-lockstep-bad`` runs a cluster copy without the hull term and a Johnson
copy whose edge gate misses the edge moves; each must fail. Spare cells pass no scan chain,
so the chain tracing and the floorplan check leave them out.

Each check runs on one revision, chosen with ``REVISION`` (``base`` by
default, ``narrow``, whose results go to ``build/narrow/checks``, ``900``
for the grade, in ``build/900/checks``, which reads the grade's
constraints, or ``lp``, in ``build/lp/checks``). The pin comparisons read the final DEF of the top revisions.

Inputs
------

The checks run on the latest stage that each level has reached in
``CHECK_TOP_DIR`` and ``CHECK_CLUSTER_DIR`` (by default the revision's build
folders),
or on the stages named by ``CHECK_TOP_STAGE`` and ``CHECK_CLUSTER_STAGE``.
The stitched netlists are written from those databases for each run. The
results go to ``CHECKS_DIR``. For example, the routed databases of another
folder are checked with::

    make check-own CHECK_TOP_DIR=/path/gjk_top CHECK_CLUSTER_DIR=/path/gjk_cluster \
      CHECKS_DIR=/path/checks CHECK_THREADS=3

Flat timing and clock insertion read the top's netlist with the cluster's
netlist in every one of the eight instances, in OpenSTA, one corner and one
mode a session, with the mode's constraints from constraints/. Each cluster
copy takes the cluster's SPEF under its instance path, and the top its own.
Before the final stage a level has no SPEF, so its wires are estimated from
the placement in its DEF, which the log notes. Before the tree, clocks are
ideal and the clock insertion check fails, because there is nothing to
measure.

Insertion and skew come from the late arrival of the rising edge at the
clock pin of every flop on ``clk``, with the constraints' 5% derate. SRAMs
and clock gates are left out. The check also reports the plan's shares of
the limits, which are design targets and fail nothing: the top trunk at most
340 ps to every cluster clock pin with at most 40 ps spread, and each
cluster's own tree at most 230 ps with at most 40 ps skew. A cluster's clock
pin is timed at the first cell that its clock net meets inside the cluster.

The scan shift simulation runs in the simulator in four states, on the
stitched netlists with cell models written from the kit's Liberty files at
run time and the clock gate and SRAM models in tb/models. Every flop starts
unknown, and an unknown scan output counts as a wrong bit. The chains are traced in the netlist
first, which gives each chain's length and its number of inversions (every
ASAP7 scan flop drives only QN). At the top, chains 0 to 15 pass through the
clusters' own chains, chain 16 is the top's ``clk`` chain and chain 17 its
``ring_clk`` chain. With ``scan_en`` at 1 and both resets inactive, a random
pattern is shifted in for the longest chain's length and 256 more cycles,
and every chain must return it after its own length.

The reset check runs the RTL top with the SRAM models in the simulator,
from an unknown state at power-up. Both resets are held for their minimum
length, then hulls are loaded, a query and a register read pass, and each
reset is applied alone once more. The control outputs are checked at every
edge of their clock from the end of the first reset on.

Run times
---------

On the routed databases (about 300,000 instances flat) each timing session
takes five to seven minutes with three threads, and the whole of
``make check-own`` about half an hour. Before routing, with estimated wires,
a session takes about two minutes. The top's scan shift takes about five
seconds in the simulator, compile included (Verilator took three to four
minutes to build the same bench). The pin comparison takes a few seconds.
