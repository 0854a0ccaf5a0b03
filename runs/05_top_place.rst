Run 05 and 06: first placement of the top
=========================================

The top was placed with the views of the placed cluster (run 04). The first
placement (run 05) missed setup by 159 ps, and every failing path ran from a
cluster's ``scan_out`` through the spine to the top's ``scan_out`` port:

::

   Startpoint: cluster[3].u_cluster
   Endpoint: scan_out[7] (output port clocked by clk)
   265.33  265.33 v cluster[3].u_cluster/scan_out[1] (gjk_cluster)
     4.71  730.78 v scan_out[7] (out)
  -159.05   slack (VIOLATED)

In func mode those ports were held to half the core period, as in shift
mode. They carry no function outside scan shift, so the func mode now gives
them a zero budget (they are still timed), and shift mode keeps half of its
10 ns period. The placer had also freed SLVT cells to chase these paths.

===== ============= =========== ========= ========== =============
run   WNS at SS      TNS         hold      top cells  SLVT cells
===== ============= =========== ========= ========== =============
05    -159 ps        -797 ps     +1.9 ps   15,460     some
06    0 (+322 ps)    0           +5.6 ps   15,459     0
===== ============= =========== ========= ========== =============

Timing is at placement on ideal clocks, with the cluster as its Liberty view,
so paths inside the clusters are not part of these figures. The top's own
count is 15,459 placed standard cells against the planned 14,000, of which
5,309 are flops: the pipeline registers beside each cluster on the spine and
the four-entry result buffer of every cluster.
