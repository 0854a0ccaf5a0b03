Tetbury-GJK design review
=========================

This table keeps the faults found in the plan (R1 to R9), in the
specification drafts (S1 to S6), in the plan of the low-power revision
(L1 to L4) and in the released design (D1). Each entry gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. The plan and the drafts were fixed for every finding, in
*Tetbury-GJK specification* and *Tetbury-GJK interface*. Later changes to
the architecture get the same treatment and are entered here.


Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A result is on the port in cycle t and the partner drops
       ``result_ready`` for that one cycle. With ready registered at the pin,
       the output register must choose its content for cycle t+1 before it
       sees ready of cycle t, so it repeats a taken result or loses one.
     - high
     - ``result_ready`` drives the load enable of the result register and
       its skid buffer directly, within the port budget of
       ``result_ready``.
     - bench run ``test=ready`` (random ``result_ready`` with single-cycle
       drops, no result lost or repeated)
   * - R2
     - A query scans hull A five times over about 1,300 cycles. Software
       reloads A with a new tag between two scans. The next scan sees the
       new tag on every vertex, which matches its own first vertex, so old
       simplex points mix with new support points and a wrong distance
       returns with a good status.
     - high
     - The thread latches each hull's tag at its first scan and checks every
       vertex of every later scan against it. Software gives every reload a
       new tag.
     - bench run ``test=reload`` (reload between two scans of a running
       query, TAG_ERROR expected)
   * - R3
     - The core raises the read data and the acknowledge, and a core reset
       clears them one cycle later. A ``ring_clk`` edge inside that 1.25 ns
       pulse, with the data bits synchronized one by one, can take a mixed
       word as a good reply.
     - high
     - Only the request and the acknowledge are synchronized. Address and
       data are held and captured with an enable. A reset blocks new
       accesses, and an access in flight completes or is dropped as a
       whole.
     - bench run ``test=crossing`` (a reset in each ring cycle of an
       access, for each reset, every reply a correct word or a stated error)
   * - R4
     - Every cluster-boundary signal was registered, ``scan_en`` included. In
       shift mode that register is a scan flop, so the clusters' scan enables
       follow chain data and the shift fails.
     - medium
     - ``scan_en`` crosses the boundary as a buffered static net.
     - ``make check-scan``: a scan shift through every chain of both levels
       (2 cluster chains, 18 top chains), passing on the final netlists
   * - R5
     - A hull write in the first cycle after ``rst_n`` rises meets a hull
       register still in reset and is dropped, and a later one can land in a
       cluster whose reset has not ended. Ring frames after ``ring_rst_n``
       have the same fault.
     - medium
     - *Tetbury-GJK interface* gives the first cycle in which each input
       is taken.
       The hull register leaves reset together with the clusters' last reset
       stage.
     - bench runs ``test=reset_core`` and ``test=reset_ring`` (a hull
       write at edges 5 and 6, a ring frame at ring edges 3 and 4)
   * - R6
     - At ``LANES`` = 3 a cluster must finish a query every 122 cycles. Five
       Johnson steps of 20 cycles plus a 34-cycle radix-2 division in the
       same sequencer take 134, which caps the throughput at 47.8 million
       queries per second against 52.5.
     - medium
     - The divider has its own subtractor and a queue of finished threads,
       and overlaps other threads' steps.
     - workload run (``test=workload``) with its Johnson cycles per step
   * - R7
     - A cluster draws about 15 mW (9 mW of it in SRAM) in about
       13,200 um2, about 1.2 W/mm2. A top grid of this kit fed at points
       50 um apart dropped 2.7% at 1.6 W/mm2, which scales to about 2% here,
       more than the top's first share of the 3% limit. A block fed at its
       own pins drops about 0.2%.
     - medium
     - The split is 2.5% to the top and 0.5% to the cluster.
     - sign-off ``ir`` check of both levels: 0.299% at the cluster (run 09)
       and a pass at the top with bumps as 16 um pads (run 11)
   * - R8
     - A cross product with a component just above -2^L, such as
       -(2^24 - 1), normalizes by a right shift with floor to -2^23. Hull B's
       direction then needs +2^23, which wraps in 24 bits, so lane B
       maximizes the wrong function and the iteration can stop early.
     - low
     - ``NORM`` clamps every component to plus or minus (2^23 - 1).
     - bench run ``test=directed`` (a segment whose cross product floors to
       -2^23, compared with the model)
   * - R9
     - Both SRAMs have all signal pins on one edge on M4, and M1 to M4 are
       obstructed over the macro. A routing blockage along that edge leaves
       the pins unreachable, and the SRAM inputs need about five hold buffers
       each near the pins.
     - low
     - Placement halos only, sized for routing and the hold buffers.
     - the cluster's global and detailed routing (no overflow, no router
       violations, sign-off ``routing`` and ``drc`` pass in run 09), and the
       halo rule of the floorplan check

Review of the specification drafts
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reload writes vertex 0 of a hull with its new tag and pauses while
       a query's first scan of that hull runs. The first scan latches the new
       tag from vertex 0 and, unchecked, takes its support point from old
       vertices. If the reload then finishes before the next scan, every
       later scan matches the new tag and the result mixes two hulls.
     - high
     - Every vertex of every scan is checked against the latched tag,
       including the rest of the first scan.
     - bench run ``test=reload`` (reload paused after vertex 0 during a
       first scan, TAG_ERROR expected)
   * - S2
     - ``rst_n`` falls between two clock edges. The synchronizer's output
       falls at once and gates ``query_ready`` and ``result_valid``, so the
       partner sees them fall in mid-cycle, possibly inside its setup
       window, and one side can count a transfer that the other does not.
     - high
     - Two plain register stages follow each synchronizer, so both edges of
       every reset are synchronous, and the outputs come straight from
       registers.
     - bench runs ``test=reset_core``, ``test=reset_ring`` and
       ``test=reset_both`` (each reset alone and both together in
       mid-traffic), and the sign-off ``crossings`` check
   * - S3
     - The cluster's ``result_ready`` is registered on both sides of the
       boundary, so the cluster sees a one-cycle drop two cycles late, after
       it has already sent the next words. A result is lost or repeated, as
       in R1.
     - high
     - Credits in both directions. ``result_credit`` replaces
       ``result_ready``, and the cluster holds four result credits.
     - bench runs ``test=workload`` and ``test=ready``, each result
       counted exactly once
   * - S4
     - The Johnson datapath has 24-bit operands, but the cross product of
       two 18-bit edges has 36-bit components, and the next cross or dot
       product takes them as operands. Without a stated rounding the RTL and
       the model differ, and an early rounding of the face normal of the
       thin triangle (-59000, -7, 5), (1000, -7, 5), (1000, 7, 5) moves the
       distance away from its exact value of 25.
     - high
     - Exact cross products before any rounding, ``NORM`` to 24 bits, every
       operand at most 24 bits, and a stated error bound. The thin triangle
       returns 25 exactly.
     - bench run ``test=directed`` (the thin triangle returns 25, and the
       model against a real-valued distance on thin simplexes)
   * - S5
     - A ring reset ends in the middle of a frame for this node. The node
       takes the next byte as byte 0, and if the remaining data bytes read
       as ``21 81``, it performs a write to ``CTRL`` that nobody sent.
     - high
     - Frames are separated by an idle cycle. A byte is a header only after
       an idle cycle, which is tracked through the reset, and a frame for
       this node that is not seven bytes long is discarded.
     - bench runs ``test=ring`` and ``test=reset_ring`` (short and long
       frames, a ring frame cut by a reset)
   * - S6
     - A register read arrives while the core is in reset, or a core reset
       falls during its handshake. The core never acknowledges, the ring
       node waits forever and the ring master gets no reply.
     - medium
     - Every own access gets exactly one reply while the ring is out of
       reset. Status 1 answers a request
       that arrives while the core is in reset, and status 2 an access
       dropped by a reset.
     - bench runs ``test=crossing`` (a reset in each ring cycle of an
       access) and ``test=ring`` (status 1 during a core reset)

Review of the low-power revision
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A register group gets a new clock gate whose enable is its load
       strobe. Thread 3 waits on its scans with its gate shut, ``rst_n`` is
       asserted, and the group's synchronous reset never gets an edge. After
       release the dispatcher counts eight free threads while thread 3 still
       runs its old query, and at power-up the group never leaves x.
     - high
     - No register behind a new gate has a reset: the gated Johnson groups
       and the SRAMs have none, and thread busy and valid and the
       sequencer state stay on the free clock.
     - bench runs ``test=reset_core`` and ``test=reset_both`` of the
       low-power top (resets in mid-traffic, all threads and credits free
       afterwards), its four-state reset check (``make check-reset-x
       REVISION=lp``) and the lockstep of every bench run against the base
       (``make lp-lockstep``)
   * - L2
     - The macro clock pins are hung on the register tree after it is built,
       behind their new gates. Each macro then sees the edge one gate delay
       late (19 to 43 ps at FF), and every macro input needs one to three
       more hold buffers in the bank halos, where congestion is worst.
     - high
     - The tree is built through each gate with the macro pin as its sink,
       the gate sized for that pin, and the bank enable decoded from
       registered request bits, so that it has nearly a cycle.
     - the clock arrival at each macro pin, FF hold at the macro inputs and
       the hold buffers beside the pins against the base, in the run record
       (``make lp-figures``)
   * - L3
     - The RVT swap after routing takes a clock gate, which is neither a flop
       nor a clock buffer and whose enable has margin. An RVT gate into
       30 fF is 25 ps slower at SS and 7.6 ps at FF, which shifts every sink
       behind it after the tree was built.
     - medium
     - Flops, clock gates and every cell on a clock net stay LVT, and hold at
       FF, insertion and skew are checked again after the swap.
     - the Vt check of the revision (no RVT cell on the clock network, seen
       failing on a layout with one clock buffer swapped) and the insertion
       and skew check of the final layout
   * - L4
     - The power estimate did not state its lane count. At two lanes two
       banks are read in most cycles, the banks save 4.85 mW, and the
       cluster lands at 23.1 mW, above its goal unless the simplex gate is
       counted.
     - medium
     - The plan states ``LANES`` = 1 and counts the simplex gate, and the
       record derives the saving from the enabled cycles of each macro on
       the workload.
     - sign-off's power check of both levels against their goals, and the
       enabled cycles per macro (``make lp-enable-counts``) in the run record

Review of the released design
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Hull A (1043, 470, 645), (321, -405, 1098), (530, 453, 693),
       (115, 415, 818) against hull B (811, -240, 466), (196, 440, 671), at
       the reset settings. At iteration 7 the simplex is a triangle at
       dist2 17038, and the new point (334, 13, 22) makes a tetrahedron that
       the Johnson step reduces to a segment at dist2 70417, although the
       triangle is one of its faces. The simplex then repeats every seven
       iterations, and the query ends in CAP with dist2 44030 where the
       exact value is 13859.3. The step was the shortcut of the GJK
       intersection test: it never tested the regions of the older points
       of a triangle, and it took the first tetrahedron face with the origin
       outside, not the closest feature.

       Two more pairs of the same cause ran to the cap at ``TOLERANCE`` 32
       and ``ITER_CAP`` 255. In two hulls on lines with a flat Minkowski
       difference, a flat tetrahedron was reduced to TRI(A, B, C), which
       left out the stored triangle and returned a segment at dist2
       156045482 against the exact 96939089.9, and the next step went back
       to the triangle. With hull A on a line, REDUCE returned the stored
       triangle without the new point after a gain of 13,302 units of
       ``p``, so every later step found the same point (CAP with dist2
       40423, exact 40422.7). Four coplanar points can also give a
       nonzero ``o`` through the rounding of ``n1``, and such pairs
       alternated between two triangles (CAP at ``TOLERANCE`` 8, dist2
       5982, exact 5982.84).
     - high
     - The Johnson step returns the closest feature of the simplex and tests
       every vertex, edge and face region that can hold the closest point,
       those that hold the newest point first. A tetrahedron that is flat
       within the rounding of ``n1`` reduces to the stored triangle BCD,
       and a step whose feature leaves out the new point ends the query as
       SEPARATED at any tolerance.
     - bench run ``test=directed`` (the three pairs return SEPARATED within
       the bound, the last two at ``TOLERANCE`` 32 and ``ITER_CAP`` 255),
       degenerate hulls at tolerances 1 to 256 in the random test against
       the model, and the model's checks against a real-valued distance on
       random hull pairs, segment pairs, and hulls in parallel planes and on
       lines at tolerances 1 to 256 (no separated pair ends in CAP at cap
       255, every SEPARATED result within the bound)
