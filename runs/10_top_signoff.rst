Run 10 and 11: first whole sign-off runs of the top
===================================================

Both runs took the top from synthesis to GDS with the views of the routed
cluster of run 09, and then the whole ``signoff`` run.

Run 10 passed 24 checks and failed five:

* ``crossings``: the register-ring crossing and the resets had no entries.
  They are now listed: request and acknowledge as synchronizers, reply data
  and the held command, index and write data as qualified data, and the two
  reset pins and the two reset-state crossings as resets.
* ``drc`` and ``lvs``: the GDS put the four mirrored clusters of the north
  row 187.92 um too low, over the south row. The layout reader takes relative
  LEF paths from the DEF's folder, missed the cluster's LEF and placed the
  mirrored cells without their height. The merge script now passes absolute
  paths.
* ``ir``: 2.85% on VDD and 3.65% on VSS against the top's 2.5%, worst at the
  middle of the south-row clusters. The M8 and M9 mesh went from a 21.6 um
  to a 10.8 um pitch, and each 50 um bump feeds its strap at five points
  over its 16 um pad instead of at one point.
* ``electrical``: ``ring_rst_n`` met logic with no buffer.

Run 11 passed 26 checks (crossings, lvs and ir among them) and failed three:

::

   FAIL  drc    fail rule/V6.S.1-2-3: 30545 of 'Min. spacing between V6 : 45nm'
   FAIL  electrical  fail port_buffers: ring_rst_n
   FAIL  levels fail gjk_cluster: no run of its own has judged this GDS

* The V6 markers lie in the via stacks from the M2 rails of the spine and
  the west column to the M7 straps, whose connect had no cut pitch. It now
  has ``-cut_pitch 0.078``, as the connect of the cluster grid has. Not yet
  run through sign-off.
* The buffer that placement put on ``ring_rst_n`` was removed by timing
  repair after the tree, since its only loads are the two flops of the
  synchronizer. Input buffers are now kept with ``set_dont_touch``; a rebuilt
  final database has the buffer and meets timing (setup +239.7 ps at SS,
  hold +7.5 ps at FF). Not yet run through sign-off.
* Changing the merge script streamed the cluster's GDS again after its
  passing run 09, so the top's ``levels`` check found no cluster run on that
  file. ``make signoff`` runs the cluster first and clears it.

============================ ================ ================
figure                       run 10           run 11
============================ ================ ================
setup slack, SS              +265.4 ps        +266.4 ps
hold slack, worst corner     +4.9 ps          +8.5 ps
static IR drop               3.65% (VSS)      pass
power (workload, top only)   n/a              9.07 mW
failing checks               5                3
============================ ================ ================

The clusters' power inside the top comes from their own run, and SRAM views
are typical only, so power and drop are estimates. DRC at the top runs on a
fifth of the die's 10 um windows.

The project's own checks on the layout of run 11 (``make check-own``):
flat timing passes at SS and FF in both modes (setup +45.7 ps at SS in func
mode, hold +22.9 ps at SS and +8.2 ps at FF), clock insertion from ``clk`` is
461.4 ps at most with 49.8 ps of skew over all 58,627 flops of both levels,
the six channels are 11.664 um wide and empty, and both levels use no SLVT
cells.
