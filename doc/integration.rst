Tetbury-GJK integration notes
=============================

Tetbury-GJK is delivered as one hard block, ``gjk_top``, which contains eight
placements of the hardened ``gjk_cluster``. The die is a near-square
rectangle with the clock at the southwest corner, where the SoC clock spine
ends beside the CPU cluster. Two outlines are delivered from the same
netlist, ``base`` and ``narrow``. These notes give what the chip team needs
to place and connect the block. The behaviour at the ports is specified in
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
cluster utilization        49.8%                  53.1%
west column, spine         45.360 um, 35.100 um   the same
channels between clusters  11.664 um, empty       the same
========================== ====================== ======================

Utilization is measured as the specification defines it, on the floorplan
after scan insertion and before repair (limits 50% and 56%). The cluster
core is inset 0.864 um from the east and west edges and 2.16 um from the
north and south edges. Signals of the top use M1 to M7 and the clusters M1
to M6. M8 and M9 carry only the supply.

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
west  ``rst_n``                                        1.552
west  ``result_data[63:0]``                            3.024 to 209.232              0.128 or more
west  ``ring_rst_n``                                   194.768
west  ``ring_in_valid``, ``ring_clk``,                 196.304, 196.944,             0.128
      ``ring_in_data[7:0]``                            197.072 to 197.968
west  ``query_data[63:0]``                             203.600 to 220.240            0.128 or more
west  ``query_valid``, ``query_ready``                 207.184, 207.312
west  ``result_ready``, ``result_valid``               209.360, 209.488
south ``hull_wr_valid``, ``hull_wr_data[63:0]``,       18.876, 18.972 to 26.172,     0.096 or more
      ``hull_wr_addr[9:0]``                            26.268 to 27.132
south ``scan_out[17:0]``, ``scan_in[17:0]``,           27.228 to 44.220,             0.096 or more
      ``scan_en``                                      44.316
east  ``ring_out_valid``                               200.016
east  ``ring_out_data[7:0]``                           202.192 to 203.088            0.128
===== ================================================ ============================= ===========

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

=========================================== ==================== ====================
figure at SS                                base                 narrow
=========================================== ==================== ====================
latest flop (insertion)                     524.9 ps             510.2 ps
skew over all flops                         62.5 ps              47.7 ps
cluster clock pins, earliest to latest      285.5 to 315.7 ps    277.5 to 308.4 ps
top flops                                   507.4 to 524.9 ps    462.5 to 484.9 ps
cluster flops                               462.4 to 513.6 ps    463.3 to 510.2 ps
mean arrival that the budgets count from    487.6 ps             446.1 ps
=========================================== ==================== ====================

The figures come from the project's flat clock check on the final layouts of
release 1.1, runs 28 and 29 (base) and 30 and 31 (narrow), with sign-off's
extraction, which reads the top's wide clock trunk at minimum width and so
puts the cluster clock pins about 30 ps late. The top flops include the
spare flops at the far ends of the west column. The mean arrival is the one
that the constraints count the port budgets from, as the hand-off SDC lists it.

``rst_n`` and ``ring_rst_n`` are active low and can be asserted
asynchronously, alone or together, in any order. Each must be held low for
at least 50 ns (40 ``clk`` and five ``ring_clk`` periods), as
*Tetbury-GJK interface*, section *Resets*, gives with the first cycle at
which each port takes a transfer after its reset ends and what a reset of
one domain alone does. In shift mode both resets are held inactive.

Port budgets
------------

The budgets hold in func mode and count from the mean clock arrival at our
own registers (the last row of the table above), because the CPU
cluster's insertion delay matches ours. The hand-off SDC gives every port
delay as a number against a register clock pin at that mean arrival, and
lists the mean arrival of each clock and corner in its comments. The query
input delay and the result output delay are the CPU cluster's own launch
and capture figures, so the ready signals of the same partner get the
opposite direction's figure.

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
``scan_in[2i]``, ``scan_out[2i]``   first chain of cluster ``i``          ``clk``        3,354
``scan_in[2i+1]``,                  second chain of cluster ``i``         ``clk``        3,355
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
and a negligible drop of its own above M9. Fed at one point a bump, the
same grid read up to 3.65% (run 10).

============== ===== ================= ================= ================
level          rail  base              narrow            limit
============== ===== ================= ================= ================
cluster        VDD   0.240%            0.272%            0.5%
cluster        VSS   0.261%            0.242%            0.5%
top            VDD   0.973%            0.953%            2.5%
top            VSS   0.984%            1.042%            2.5%
sum            worst 1.245% (VSS)      1.284% (VSS)      3%
============== ===== ================= ================= ================

The figures are those of release 1.1, runs 28 to 31. The cluster's drop is taken with its
own M6 supply pins as ideal sources, and the top's with the clusters' power
inside it, so the sum bounds the drop at a cluster's cells. Each 256x64 SRAM counts 2.0 mW and each 128x64 SRAM
1.0 mW, as the specification gives.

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
that uses one also connects its scan input and enable.

Every free site of both levels holds decap, placed before detailed routing,
and filler only fills the gaps under four sites. The decap area of each
level is in the run records of release 1.1.

Release 1.2
-----------

Release 1.2 is a metal-only revision of release 1.1 in both outlines. It
changes two register values of ``gjk_regs``:

============= ============== ==============
register      release 1.1    release 1.2
============= ============== ==============
``ID``        ``0x474A4B01`` ``0x474A4B02``
``ITER_CAP``  ``0x00000020`` ``0x00000010`` (reset value)
============= ============== ==============

Software tells the two apart by ``ID``. Six spare cells of the top carry the
change, and only the masks M1, V1, M2, V2 and M3 of the top differ from
release 1.1; V3 and every mask above it, the base layers, the pins and the
clusters are those of release 1.1. An integrator swaps the top's GDS,
netlist, SPEF and Liberty views for those of ``make handoff`` under
``build/handoff/eco/REVISION/gjk_top``. The top's LEF, its SDC of both modes
and its pin table are unchanged, and so are all cluster views. The hand-off
writes the ECO top's own LEF and pin table and fails unless they equal
release 1.1's; the LEF is compared pin by pin, because a database read from
a DEF lists the supply pins first and its abstract has the same pins in
another order. The SDC is release 1.1's, since the change keeps the clock
tree. The top's timing and drop summaries of release 1.2 are
``runs/summary/REVISION-eco.timing.txt`` and ``REVISION-eco.ir.txt``.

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
the SRAM clocks and twelve register groups of each cluster's Johnson unit
gated and cells with margin returned to RVT. It takes the base revision's
slot: outline, pins, port budgets, modes, supply pins and feed points are
the base's. Between the two an integrator swaps:

* the top's GDS (with the low-power clusters merged), netlist, SPEF and
  Liberty views (SS, TT, FF), from ``make handoff REVISION=lp`` under
  ``build/handoff/lp/gjk_top``;
* the power budget of the block, 155.0 mW against 233.1 mW at TT on the
  workload (``runs/summary/lp.power.txt``);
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
  at FF is +12.4 ps at the base top and +9.9 ps at the narrow top, and every
  cluster input keeps at least 16 ps.
* The top's Liberty views leave out the exceptions between ``clk`` and
  ``ring_clk``, so they are slightly tighter than the layout.
* Sign-off's mutant draw still lists three survivors, within its bars. Two
  are caught by the thread scheduler's unit testbench and one, a held head
  coordinate bit that no output can show, is proved equivalent in parts
  (*Runs 27 to 35: release 1.1*, section *Surviving mutants*).
* Release 1.2 uses six spare cells of the top in each revision. The DRC
  sample of its sign-off runs does not say whether it covered the changed
  wires, which sign-off's routing check and the router's own rule check
  (both 0 violations) do cover.
* In the low-power revision the SRAM clock pins can see edges to x in a
  four-state simulation before the cluster's registered reset, while the
  gate enables are still unknown; the macro models ignore them because
  ``ce_in`` is unknown too.
* The grade's and the low-power clusters repair hold at their outputs with
  20 ps in hand in the flow, because their output budgets count from the
  mean clock arrival at the cluster's registers while the top's result
  registers are clocked up to 42 ps later, and the cluster's timing views
  read about 50 ps more hold slack at the top than flat timing does on
  those paths. The base and narrow revisions, whose layouts stay as
  released, have no such guard; their flat hold at FF passes with +7.7 and
  +8.0 ps, but nothing in their flow holds that margin on these paths.
