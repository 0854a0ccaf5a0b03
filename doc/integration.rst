Tetbury-GJK integration notes
=============================

Tetbury-GJK is delivered as one hard block, ``gjk_top``, which contains eight
placements of the hardened ``gjk_cluster``. The die is a near-square
rectangle with the clock at the southwest corner, where the SoC clock spine
ends beside the CPU cluster. Two outlines are
delivered from the same netlist, ``base`` and ``narrow``. These notes give
what the chip team needs to place and connect the block. The behaviour at
the ports is specified in *Tetbury-GJK interface*, and the floorplan,
clocking and power grid in *Tetbury-GJK specification*.

Pins
----

=========================== ======================================================= ==========================================
edge                        pins                                                    placement
=========================== ======================================================= ==========================================
west, at the corner         ``clk``, ``rst_n``                                      ``clk`` within 5 um of the southwest
                                                                                    corner, ``rst_n`` next to it
west                        ``query_valid``, ``query_data[63:0]``,                  along the west column of top logic
                            ``query_ready``, ``result_valid``,
                            ``result_data[63:0]``, ``result_ready``,
                            ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                            ``ring_in_data[7:0]``
south, western part         ``hull_wr_valid``, ``hull_wr_addr[9:0]``,               beside the hull-load registers
                            ``hull_wr_data[63:0]``
south, east of hull load    ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``      every south pin in the western 90% of the
                                                                                    edge
east                        ``ring_out_valid``, ``ring_out_data[7:0]``              moves with the east edge (see `Narrow
                                                                                    revision`_)
=========================== ======================================================= ==========================================

Clocks and resets
-----------------

``clk`` is the core clock and ``ring_clk`` the register-ring clock, which
is asynchronous to it. Their periods in each mode are in
*Tetbury-GJK specification*, section *Clocks, resets and modes*. The
block's insertion delay and skew are matched to the CPU cluster, with the
limits given in *Tetbury-GJK specification*, section *Clock tree*.

``rst_n`` and ``ring_rst_n`` are active low and can be asserted
asynchronously, alone or together, in any order. Each must be held low for
the minimum length given in *Tetbury-GJK interface*, section *Resets*,
which also gives the first cycle at which each port takes a transfer after
its reset ends, and what a reset of one domain alone does. In shift mode
both resets are held inactive.

Port budgets
------------

The budgets hold in func mode and count from the mean clock arrival at our
registers, because the CPU cluster's insertion delay matches ours. The
query input delay and the result output delay are the CPU cluster's own
launch and capture figures, so the ready signals of the same partner get
the opposite direction's figure.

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
``scan_*``                      both  shift mode only                  ``clk``
=============================== ===== ================================ ================

Every data input goes straight into a register and every output comes
straight from one. The one exception is ``result_ready``, which drives the
load enable of the result output register and its skid buffer directly.
That path has 585 ps left after the budget and the setup uncertainty. The
hull-load port has no ready, so the NoC must deliver every write in the
cycle that it presents it.

The hardened cluster
--------------------

The cluster is hardened once and placed eight times, as
*Tetbury-GJK specification*, section *Top outline*, gives. Its LEF abstract
shows its outline, its signal pins along the spine edge and its supply pins.

Each side of a cluster port has half the clock period, because both sides
register it. The cluster's timing views are written from the placed and
routed cluster, one Liberty file for each corner, from an SDC without
driving cells.

For each outline the hand-off holds:

* the cluster and top databases, GDS and LEF abstracts,
* the cluster's and the top's Liberty timing views for each corner,
* the netlists, SPEF and the SDC of each mode,
* the pin placements,
* the timing and IR summaries,
* the record of the runs.

The Makefile builds the GDS, LEF, Liberty, netlist, SPEF and SDC views from
a checkout. The power grid is fed on M9 at the feed points given in
*Tetbury-GJK specification*, section *Power grid and IR drop*.

Scan
----

Shift mode is described in *Tetbury-GJK specification*, section
*Clocks, resets and modes*. ``scan_en`` reaches every cluster through a
buffer tree. The chains are stitched by location after placement and are of
about equal length, one clock to a chain:

=================================== ===================================== ==============
ports                               chain                                 clock
=================================== ===================================== ==============
``scan_in[2i+1:2i]``,               the two chains of cluster ``i``       ``clk``
``scan_out[2i+1:2i]`` (i = 0 to 7)  (passed straight through the top)
``scan_in[16]``, ``scan_out[16]``   the top's own ``clk`` chain           ``clk``
``scan_in[17]``, ``scan_out[17]``   the top's ``ring_clk`` chain          ``ring_clk``
=================================== ===================================== ==============

Narrow revision
---------------

Once the change is approved for the chip, the block gives a strip along its east edge to
the trajectory-optimization block. Until then the base outline is used. The
narrow outline is laid out from the same frozen netlist, and its rules and
size are in *Tetbury-GJK specification*, section *Narrow revision*. For
integration, only the east edge moves west, by the width of the strip, and
the ring output pins move with it. Every other pin keeps its coordinates.
