Tetbury-GJK integration notes
=============================

Tetbury-GJK is delivered as one hard block, ``gjk_top``, which contains eight
placements of the hardened ``gjk_cluster``. The die is a near-square
rectangle with the clock at the southwest corner, where the SoC clock spine
ends beside the CPU cluster. Two outlines are delivered from the same
netlist, ``base`` and ``narrow``. These notes give what the chip team needs
to place and connect the block. Their figures are those of release 1.7's
layouts, which the sign-off runs 122 to 129 judge, and release 1.7's
release run (runs 134 to 141) again with the same figures, except where a
section names release 1.6. The behaviour at the ports is specified in
*Tetbury-GJK interface*, and the floorplan, clocking and power grid in
*Tetbury-GJK specification*.

Outlines
--------

Both revisions keep the southwest origin, the height, the west column and
the spine. The narrow revision gives the east neighbour a strip of
22.464 um, 5.03% of the base width, by taking 13 placement columns
(5.616 um) from each of the four cluster columns.

========================== ====================== ======================
item                       base                   narrow
========================== ====================== ======================
top die (= core)           446.688 x 410.940 um   424.224 x 410.940 um
top die area               183,562 um2            174,331 um2
cluster die                91.584 x 187.920 um    85.968 x 187.920 um
cluster core               89.856 x 183.600 um    84.240 x 183.600 um
cluster utilization        50.7%                  54.0%
west column, spine         45.360 um, 35.100 um   the same
channels between clusters  11.664 um, empty       the same
========================== ====================== ======================

Utilization is measured as the specification defines it, on the floorplan
after scan insertion and before repair, and the narrow limit is 56%. The
base cluster's 50.7% is above the 50% at which its outline was set, and the
floorplan check lists it as a miss. The outline is kept, because it is the
cluster's slot in the top. In the base outline the 900 MHz grade's cluster
measures 51.3% (limit 56%) and the low-power cluster 50.0%, which the
floorplan check also lists as a miss, because it is just over its limit of
50%. The cluster core is inset 0.864 um from the east and west edges and
2.16 um from the north and south edges. Signals of the top use M1 to M7 and
the clusters M1 to M6. M8 and M9 carry only the supply.

Pins
----

Every coordinate counts from the die's southwest corner, in um. West and
east pins are on M6 and their coordinate is the centre in y. South pins are
on M5 and their coordinate is the centre in x. The exact rectangle of every
pin is in the hand-off pin table (``gjk_top.pins.txt``, name, direction,
layer, edge and rectangle).

===== ================================================ ============================= ===========
edge  pins                                             centres                       pitch
===== ================================================ ============================= ===========
west  ``clk``                                          1.040 (0.192 x 0.032 um pin)
west  ``rst_n``                                        1.552 (0.192 x 0.032 um pin)
west  ``result_data[47]``                              3.024
west  ``ring_clk``                                     194.000
west  ``query_data[63:0]``                             194.128 to 208.464            0.128 or more
west  ``ring_in_valid``, ``ring_in_data[7:0]``         195.280, 195.152 to 197.072   0.128 or more
west  ``ring_rst_n``                                   195.408
west  ``result_data``, the other 63 bits               197.200 to 211.792            0.128 or more
west  ``query_valid``, ``query_ready``                 206.160, 208.592
west  ``result_ready``, ``result_valid``               211.920, 212.048
south ``hull_wr_valid``, ``hull_wr_data[63:0]``,       18.876, 18.972 to 26.172,     0.096 or more
      ``hull_wr_addr[9:0]``                            26.268 to 27.132
south ``scan_out[17:0]``, ``scan_in[17:0]``,           27.228 to 44.220,             0.096 or more
      ``scan_en``                                      44.316
east  ``ring_out_valid``                               200.272
east  ``ring_out_data[7:0]``                           202.576 to 203.472            0.128
===== ================================================ ============================= ===========

The pin placer interleaves the query, result and ring input pins between
194.0 and 212.1 um and keeps no bus in index order, so the pin table is the
reference for each bit. Every one of these pins but ``result_data[50]``
and every east pin moved from its place in release 1.6, and
``hull_wr_addr[0]`` and ``hull_wr_addr[1]`` changed places.

The east pins stand on the east edge, at x = 446.688 um in the base and
424.224 um in the narrow revision, with the same heights, order and spacing
in both. Every west and south pin and ``clk`` has the same layer and
rectangle in both revisions, and every south pin lies west of 44.4 um, far
from the strip. ``make check-pins`` compares the two final layouts and fails
on any other difference.

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's mesh,
1.6 um wide at a pitch of 10.8 um for each rail, over the whole die.

Clocks and resets
-----------------

``clk`` is the core clock and ``ring_clk`` the register-ring clock, which
is asynchronous to it. Their periods in each mode are in
*Tetbury-GJK specification*, section *Clocks, resets and modes*.

The CPU cluster that exchanges data with the block matches its clock tree
to ours. From the ``clk`` pin to any flop of either level, the block's
insertion delay is at most 595 ps, and its skew over all flops at most
100 ps, at SS with the 5% derate. The measured figures are:

====================================== ================= ================= ================= =================
figure at SS                           base              narrow            900 MHz grade     low-power
====================================== ================= ================= ================= =================
latest flop (insertion)                527.6 ps          512.6 ps          539.2 ps          524.0 ps
skew over all flops                    60.8 ps           59.9 ps           60.5 ps           44.9 ps
cluster clock pins, earliest to latest 283.8 to 322.2 ps 274.7 to 306.7 ps 289.7 to 298.7 ps 298.5 to 315.1 ps
top flops                              507.6 to 527.6 ps 489.9 to 512.6 ps 512.8 to 539.2 ps 508.2 to 524.0 ps
cluster flops                          466.8 to 524.7 ps 452.7 to 503.2 ps 478.7 to 508.5 ps 479.2 to 523.1 ps
====================================== ================= ================= ================= =================

The figures come from the project's flat clock check on release 1.7's
layouts, those of runs 122 to 127 and of the grade. The check reads sign-off's extraction, which takes the top's wide clock trunk at
minimum width and so puts the cluster clock pins about 30 ps late. The top
flops include the spare flops at the far ends of the west column.

``rst_n`` and ``ring_rst_n`` are active low and can be asserted
asynchronously, alone or together, in any order. Each must be held low for
at least 50 ns (40 ``clk`` and five ``ring_clk`` periods), as
*Tetbury-GJK interface*, section *Resets*, gives with the first cycle at
which each port takes a transfer after its reset ends and what a reset of
one domain alone does. In shift mode both resets are held inactive.

Port budgets
------------

The budgets hold in func mode and count from the mean clock arrival at our
own registers, because the CPU cluster's insertion delay matches ours. The
hand-off SDC gives every port delay as a number against a register clock
pin at that mean arrival, and lists the mean arrival of each clock and
corner in its comments. The query input delay and the result output delay
are the CPU cluster's own launch and capture figures, so the ready signals
of the same partner get the opposite direction's figure.

=============================== ===== ================================ ================
ports                           dir   budget                           clock
=============================== ===== ================================ ================
``query_valid``, ``query_data`` in    input delay 625 ps               ``clk``
``query_ready``                 out   output delay 680 ps              ``clk``
``result_valid``,               out   output delay 680 ps              ``clk``
``result_data``
``result_ready``                in    input delay 625 ps               ``clk``
``hull_wr_*``                   in    input delay 500 ps               ``clk``
``ring_in_*``                   in    input delay 4 ns of 10 ns        ``ring_clk``
``ring_out_*``                  out   output delay 4 ns of 10 ns       ``ring_clk``
``scan_*``                      both  half the shift period            ``clk``, ``ring_clk``
=============================== ===== ================================ ================

Every data input goes straight into a register and every output comes
straight from one. The one exception is ``result_ready``, which drives the
load enable of the result output register and its skid buffer directly.
That path has 585 ps left after the budget and the setup uncertainty. The
hull-load port has no ready, so the NoC must deliver every write in the
cycle that it presents it. Inputs are timed with a ``BUFx4_ASAP7_75t_L``
driver and outputs with a 10 fF load.

Register ring
-------------

The ring port is eight data bits and a valid bit in each direction, on
``ring_clk`` at 100 MHz, with 4 ns of the period for the outside in each
direction. The node number is ``8'h21``. Frames have seven bytes and are
separated by at least one idle cycle. A request for this node is answered by
exactly one reply, and every other frame is forwarded unchanged and in
order. The frame format, the statuses and the registers are in
*Tetbury-GJK interface*, sections *Register ring* and *Registers*.

Scan
----

Shift mode runs both clocks at 100 MHz with ``scan_en`` at 1 and both resets
inactive. ``scan_en`` is a static input that reaches every cluster through a
buffer tree. Chains never mix clocks, and each one is passed straight to its
ports. Every ASAP7 scan flop drives only QN, so a chain inverts its data once
for every flop, and its polarity at ``scan_out`` follows from its length.
The four flops of the two reset synchronizers have an asynchronous reset and
are on no chain.

=================================== ===================================== ============== ===========
ports                               chain                                 clock          flops
=================================== ===================================== ============== ===========
``scan_in[2i]``, ``scan_out[2i]``   first chain of cluster ``i``          ``clk``        3,387
``scan_in[2i+1]``,                  second chain of cluster ``i``         ``clk``        3,387
``scan_out[2i+1]``
``scan_in[16]``, ``scan_out[16]``   the top's own ``clk`` chain           ``clk``        4,953
``scan_in[17]``, ``scan_out[17]``   the top's ``ring_clk`` chain          ``ring_clk``   310
=================================== ===================================== ============== ===========

The narrow revision keeps the base revision's chains flop for flop, so scan
patterns written for one outline serve both.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal (0.63 V at the
SS sign-off corner). Its static drop is shared between the levels, which
add: the top may drop 2.5% and each cluster 0.5%, against the
specification's 3% per rail.

The top's figures assume a chip grid that feeds each rail through bumps on a
50 um lattice, the ``VSS`` lattice shifted by half a pitch in both
directions. Each bump is a pad of about 16 um that lands on the nearest M9
strap of its rail, and it is modelled as five feed points 4 um apart along
that strap. The chip's grid must deliver at least this: a bump pitch of
50 um or less on each rail, pads of about 16 um over the block's M9 straps,
and a negligible drop of its own above M9.

======= ===== ======= ======= ============= ========= =====
level   rail  base    narrow  900 MHz grade low-power limit
======= ===== ======= ======= ============= ========= =====
cluster VDD   0.240%  0.239%  0.259%        0.185%    0.5%
cluster VSS   0.242%  0.242%  0.262%        0.173%    0.5%
top     VDD   0.977%  0.974%  1.056%        0.697%    2.5%
top     VSS   0.914%  1.044%  1.097%        0.693%    2.5%
sum     VDD   1.216%  1.213%  1.315%        0.883%    3%
sum     VSS   1.156%  1.286%  1.359%        0.866%    3%
======= ===== ======= ======= ============= ========= =====

The figures come from sign-off's static drop check on release 1.7's
layouts, in runs 122 and 123 (base), 124 and 125 (low-power) and 126 and
127 (narrow) and 128 and 129 (900 MHz grade). The cluster's drop
is taken with its own M6 supply pins as ideal sources, and the top's with
the clusters' power inside it, so the sum bounds the drop at a cluster's
cells. Each 256x64
SRAM counts 2.0 mW and each 128x64 SRAM 1.0 mW, as the specification gives.

Spare cells and decap
---------------------

Both levels carry spare cells for later fixes in metal only. Each group has
two each of ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, one
each of ``XOR2x1``, ``XNOR2x1``, ``AOI22x1`` and ``OAI22x1``, and two
``TIELOx1`` that tie every spare input low. Outputs are open. A cluster has
32 groups and the top 70 (its west column and its spine), in both revisions,
and every standard cell lies within 20 um of a group's centre. Spare cells
are named ``spare_NN_KIND_I`` (group, kind, index), for example
``spare_07_nand2_1``. The gates and tie cells are ``dont_touch``. The spare
flops are clocked from the local tree and sit on no scan chain, so a change
that uses one also connects its scan input and enable. No spare cell is in
use in any delivered layout.

Every free site of both levels holds decap, placed before detailed routing,
and filler only fills the gaps under four sites. The fill step of each
final layout gives the decap area and its share of the free sites' area:

======= ====================== ====================== ====================== ======================
level   base                   narrow                 900 MHz grade          low-power
======= ====================== ====================== ====================== ======================
cluster 6,609.4 um2, 93.9%     5,629.0 um2, 92.9%     6,817.6 um2, 94.7%     7,082.5 um2, 95.1%
top     26,186.2 um2, 99.2%    25,591.6 um2, 99.2%    26,429.9 um2, 99.1%    26,427.0 um2, 99.1%
======= ====================== ====================== ====================== ======================

These are the layouts of runs 122 to 127 and of the grade. Where the final timing repair
changed a layout, it filled the rows again, and the table gives that last
fill.

Register values by release
--------------------------

``ID`` and the reset value of ``ITER_CAP`` of ``gjk_regs`` for each release
and revision are given in *Tetbury-GJK interface*, section *Registers*.
Release 1.7's values are in the RTL of every revision, so every hand-off
(base, narrow, 900 MHz grade and low-power) carries them. Release 1.7 shares
release 1.6's ``ID``, although it ends the separated pairs that release 1.6
could run to the cap at a small ``TOLERANCE``. Release 1.2 made its change
in metal only, with six spare cells of the top on release 1.1's layouts.
That change is no longer built by make or CI. Its patches and scripts stay
in the tree and run at commit ``3fcb8a7``.

900 MHz speed grade
-------------------

Release 1.3 adds a 900 MHz speed grade of the base revision (core clock
1.111 ns), from the same RTL, in the same outline and with the same pins, so
it takes the base revision's slot. Between the grades an integrator swaps:

* the top's GDS, netlist, SPEF and Liberty views (SS, TT, FF), from
  ``make handoff REVISION=900`` under ``build/handoff/900/gjk_top``;
* the SDC of both modes, whose core clock is 1.111 ns and whose crossing
  and reset bounds follow it;
* the SoC's clock for the block, 900 MHz in place of 800 MHz, and the power
  budget (``runs/summary/900.power.txt``).

The LEF, the pin table, the port budgets in ns, the ring port, scan, the
supply pins and the feed points stay as they are: the grade's sign-off
proves ports, pin shapes, pin order and outline equal to the base's,
``make check-pins-grade`` compares every edge, and ``make handoff
REVISION=900`` fails unless the grade's top LEF and pin table equal the
base's. The clusters inside differ
(their own synthesis at 1.111 ns) and are not handed over on their own. The
grade's timing, drop and power summaries are ``runs/summary/900.timing.txt``,
``900.ir.txt`` and ``900.power.txt``.

Low-power revision
------------------

Release 1.4 adds a low-power revision of the base (``lp``) at 800 MHz, with
the SRAM clocks and thirteen register groups of each cluster's Johnson unit
gated and cells with margin returned to RVT. It takes the base revision's
slot: outline, pins, port budgets, modes, supply pins and feed points are
the base's. Between the two an integrator swaps:

* the top's GDS (with the low-power clusters merged), netlist, SPEF and
  Liberty views (SS, TT, FF), from ``make handoff REVISION=lp`` under
  ``build/handoff/lp/gjk_top``;
* the power budget of the block, 155.60 mW against the base's 234.40 mW at
  TT on the workload (runs 125 and 123, ``runs/summary/lp.power.txt``);
* the scan patterns. The chains keep their ports and lengths, but each
  layout orders its own flops: the base and narrow revisions by location at
  placement, the grade and the low-power revision along the clock tree after
  the tree stage, so the order is the revision's own.
  ``scan_en`` holds every new clock gate open, so shift and capture clock
  every flop and SRAM as in the base.

The SDC of both modes is unchanged. The revision's sign-off proves ports,
pin shapes, pin order and outline equal to the base's final layout,
``make check-pins-lp`` compares every edge, and ``make handoff REVISION=lp``
fails unless the top's LEF and pin table equal the base's. The cells of the
GDS use the kit's RVT implant layers beside LVT; no other layer is new.

Estimates
---------

The SRAMs have typical views only. Timing through them carries a 10%
derate at every corner, and the cluster's timing views, which contain those
paths, are estimates there, as are the power figures and the static drop.
The SRAMs have no layout, so DRC and LVS take them as their LEF pins. The
kit has no LVS deck, so LVS traces the GDS's metal and vias to every pin
and extracts no devices, and the DRC deck runs on a sample of windows.

Hand-off
--------

``make handoff REVISION=base`` (or ``narrow``, ``900`` for the speed grade or ``lp`` for the
low-power revision) writes, for each level, into
``build/handoff/REVISION/LEVEL``: the final database and DEF, the GDS (the
top's merged with its clusters), the LEF abstract, Liberty timing views at
SS, TT and FF, the final netlist, SPEF for each corner, the plain SDC of each
mode and the pin table. It also writes the timing, IR and power summaries
of the revision's sign-off runs to ``runs/summary``, which are committed. The views
are built from a checkout, never committed.

Each cluster and top Liberty view is written in a session with only its own
corner loaded and from constraints without port drivers. The top's view
leaves out the exceptions between the two clocks, which makes it slightly
tighter than the layout.

Open items
----------

* The SRAM views are typical only, so timing through the SRAMs, power and
  the static drop are estimates (see `Estimates`_).
* DRC runs on a sample of windows (about a fifth of the die), and LVS traces
  metal and vias only, because the kit has no LVS deck.
* Sign-off's extractor, which the flow now follows, reads the top's wide
  clock trunk at minimum width, so trunk delays and the hold into the
  cluster inputs are pessimistic by about 30 ps and 10 ps. The worst hold
  of the top at FF is +16.9 ps in the base, +16.8 ps in the narrow
  revision and +18.7 ps in the low-power revision (runs 123, 127 and 125),
  and the grade's top reads +18.7 ps in the flow.
* The top's Liberty views leave out the exceptions between ``clk`` and
  ``ring_clk``, so they are slightly tighter than the layout.
* Sign-off's mutant draw leaves survivors within its bars. It catches 29
  of 30 mutants at each level, 18 of the cluster's 20 control mutants and
  all 20 of the top's, in runs 122 and 123 and in the low-power runs 124
  and 125 alike.
* In the low-power revision the SRAM clock pins can see edges to x in a
  four-state simulation before the cluster's registered reset, while the
  gate enables are still unknown; the macro models ignore them because
  ``ce_in`` is unknown too.
* The grade's and the low-power clusters repair hold at their outputs with
  20 ps in hand in the flow, because their output budgets count from the
  mean clock arrival at the cluster's registers while the top's result
  registers are clocked up to 42 ps later, and the cluster's timing views
  read about 50 ps more hold slack at the top than flat timing does on
  those paths. The base and narrow clusters have no such guard in their
  flow. Their flat hold at FF passes with +8.2 ps and +8.1 ps, the worst of
  both modes, but nothing in their flow holds that margin on these paths.
