Run 02 to 04: the cluster outline
=================================

The first placement of the ``LANES`` = 1 cluster used the plan's outline,
79.92 x 165.24 um. Utilization as the plan defines it (standard cells with
taps, and macros, over the core, after scan swap and before repair) came to
66.4%, against the 50% that the plan asks for at RTL freeze.

Scaling the core by 66.4 / 50 at the same aspect ratio gave 90.29 x 185.76 um
(run 03). That run failed twice:

* the floorplan check read 51.2%, just over the plan's 50%;
* detailed placement stopped with ``DPL-0033``, because 157 tap cells stood
  under the half-density bands beside the bank pin edges:

  ::

    [WARNING DPL-9532] 157 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The bands, which keep room for the SRAM inputs' hold buffers, became soft
blockages, since a tap column can fall inside them at any width. The outline
grew to 212 columns of 0.432 um and 87 double rows: 91.58 x 187.92 um.

===== ================ =============== ============== =====================
run   outline um       utilization     worst setup    result
===== ================ =============== ============== =====================
02    79.92 x 165.24   66.4%           +59.9 ps       over utilization
03    90.29 x 185.76   51.2%           not reached    DPL-0033
04    91.58 x 187.92   49.9%           +71.8 ps       floorplan check passes
===== ================ =============== ============== =====================

Run 04 has 31,251 placed standard cells (taps excluded), all LVT, two scan
chains of 3,354 and 3,355 flops, and WNS 0 at SS with scan flops, clock
gates, 5% OCV and 40 ps uncertainty, on ideal clocks before the tree. The
top follows from this outline: 441.5 x 406.6 um before this run, 446.7 x
410.9 um after it, with the narrow revision's clusters at 85.97 um, about
53% utilization.
