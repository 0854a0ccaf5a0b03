Run 05 to 07: first placements of the top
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
mode. They carry no function outside scan shift, so the func mode gave them
a zero budget in run 06, and shift mode keeps half of its 10 ns period. The
placer had also freed SLVT cells to chase these paths. Early sign-off then
refused a zero budget, and found the eight arrival registers of the
reserved result bit 47 unconstrained, because the cluster drives that bit
from a constant. Run 07 gives the scan ports a tenth of the core period in
func mode and no longer stores bit 47 at the top.

===== ============= =========== ========= ========== =============
run   WNS at SS      TNS         hold      top cells  SLVT cells
===== ============= =========== ========= ========== =============
05    -159 ps        -797 ps     +1.9 ps   15,460     some
06    0 (+322 ps)    0           +5.6 ps   15,459     0
07    0 (+238 ps)    0           +3.5 ps   15,426     0
===== ============= =========== ========= ========== =============

Timing is at placement on ideal clocks, with the cluster as its Liberty view,
so paths inside the clusters are not part of these figures. The top's own
count in run 07 is 15,426 placed standard cells (12,859 at synthesis)
against the planned 14,000, of which 5,267 are flops: the pipeline registers beside each cluster on the spine and
the four-entry result buffer of every cluster.
