Run 12: base sign-off after the fixes of run 11
===============================================

Both levels of the base revision were rebuilt from a clean build folder with
``make signoff`` on commit ``fb2ac4c`` (the flow of ``ca774ae`` with the
locked limits that add the die-area goals of RTL freeze), and each level went
through the whole ``signoff`` run.

The cluster gave SIGNOFF PASS (28 checks). The top passed every check of its
own, and failed only because the three rows of ``signoff/pending`` that run
11 had left no longer had anything under them:

::

   FAIL  electrical  fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  drc         fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...: remove the row
   FAIL  levels      fail pending/*: nothing fails under the pending row gjk_top:levels: remove the row

So the cut pitch of 0.078 um on the top grid's M2 to M7 connect cleared all
30,545 V6 spacing markers in the sampled windows, the kept input buffer
cleared the port-buffer miss on ``ring_rst_n``, and running the cluster first
cleared ``levels``. The rows were removed.

============================== ================= =================
figure                         cluster           top
============================== ================= =================
setup slack, SS, func          +56.9 ps          +252.9 ps
hold slack, worst corner       +7.9 ps (FF)      +6.8 ps (FF)
static drop, VDD / VSS         0.299% / 0.251%   0.968% / 0.999%
port-register skew, SS         5.9 ps            6.9 ps
power, workload                27.8 mW           231.8 mW (clusters included)
exceptions (endpoints)         3 (0)             12 (252)
verdict                        PASS              FAIL (pending rows only)
============================== ================= =================

The layout of this run was not kept as the release layout. The next flow
changes (repair that keeps the synthesized logic, the scan-order file and
restored pin status, for the narrow revision) make every stage run again, so
the closing figures come from the next whole ``make signoff``.
