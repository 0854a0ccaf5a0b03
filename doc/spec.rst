Tetbury-GJK specification
=========================

Tetbury-GJK answers link-pair queries for the motion planner. A query names
two convex hulls that are already loaded into the engine, and the engine
returns their squared separation distance, or a collision status when they
overlap. It runs the Gilbert-Johnson-Keerthi (GJK) iteration in fixed point
at 800 MHz (1.25 ns) in ASAP7.

The design has two levels. Eight hardened copies of ``gjk_cluster`` do the
geometry. Each cluster holds a full copy of the hull memory and runs up to
eight queries at once, one per thread context. The top level ``gjk_top``
spreads queries over the clusters, broadcasts hull loads to all of them,
merges their results and holds the register-ring endpoint.

This document is the plan of the design and the specification that the
reference model, the RTL and the testbench are written from. What is seen at
the ports and registers, reset timing included, is specified in
*Tetbury-GJK interface*.

Levels and names
----------------

=========== ================ ====== ========= ================ =========================================
level       module           copies planned   placed           memories
=========== ================ ====== ========= ================ =========================================
cluster     ``gjk_cluster``  8      26,000    31,251 each      4 x ``fakeram_256x64`` (vertex banks),
                                                               1 x ``fakeram7_128x64`` (simplex state)
top         ``gjk_top``      1      14,000    15,426 own       none
=========== ================ ====== ========= ================ =========================================

The whole design is 265,434 placed cells and 40 SRAMs, against the 222,000
planned. A cell count means the placed standard cells of one level, without
spare cells, taps, fill or decap. The placed counts are those of runs 04 and
07 (see the run records), after scan swap, repair and detailed placement and
before the clock tree.

The one sizing parameter is ``LANES``, the number of support lanes per
cluster (1 to 3). It lives in the package ``gjk_pkg``, so the top
instantiates the cluster with no parameter override. The plan had 2. At the
first synthesis a cluster came to 29,309 logic cells with one lane, 34,324
with two and 39,156 with three, because the Johnson unit alone takes about
15,000 cells. ``LANES`` is therefore 1, the value nearest 26,000. A lane
still delivers its share of the throughput (see `Throughput budget`_).
Nothing is added to or removed from the design to reach a size.

The design has two modes, ``func`` and ``shift``, and two revisions of the
layout, ``base`` and ``narrow`` (see `Narrow revision`_). The sign-off
configurations are ``signoff/gjk_cluster.toml`` and ``signoff/gjk_top.toml``
for the base, and ``signoff/gjk_cluster-narrow.toml`` and
``signoff/gjk_top-narrow.toml`` for the narrow revision. A 900 MHz speed
grade of the base revision (see `900 MHz speed grade`_) has
``signoff/gjk_cluster-900.toml`` and ``signoff/gjk_top-900.toml``, and the
low-power revision (see `Low-power revision`_) has
``signoff/gjk_cluster-lp.toml`` and ``signoff/gjk_top-lp.toml``.

Cluster
-------

============================= ===================== ===================================================
unit                          module                job
============================= ===================== ===================================================
thread scheduler              ``gjk_thread_sched``  eight thread contexts, query intake, lane and
                                                    Johnson issue, result output
support lane (``LANES`` x)    ``gjk_support_lane``  one vertex per cycle, dot product with the
                                                    direction, running maximum
crossbar                      ``gjk_xbar``          lanes and the hull write port to four banks, with
                                                    conflict arbitration
Johnson unit                  ``gjk_johnson``       sequenced 24-bit multiply-accumulate datapath,
                                                    simplex reduction, next direction, distance
divider                       ``gjk_divider``       the one division per query, beside the Johnson
                                                    sequencer
vertex banks                  ``gjk_bank_ram`` x 4  256 x 64 each, one vertex per word
simplex state                 ``gjk_simplex_ram``   128 x 64, 16 words per thread
============================= ===================== ===================================================

The 1,024 vertices of a cluster are interleaved over the four banks by the
low two address bits, so a sequential scan rotates through the banks. A
query names hull A and hull B by first
address and vertex count, and carries a 16-bit tag that comes back with its
result.

One GJK iteration needs the support point of A in direction ``d`` and that
of B in direction ``-d``. The scheduler turns each into a scan job (one
hull, one thread, one direction) and gives jobs to free lanes, round-robin
over the threads, so two lanes can scan both hulls of one thread at once. A
lane can take its next job while the previous one drains. When both scans
of a thread are done, the scheduler forms the Minkowski support point and
queues a step for the Johnson unit. Steps waiting together go to the Johnson
unit round-robin over the threads: the pick is the first waiting thread at
or above a pointer, which starts at thread 0 after reset and moves to the
thread after each one picked.

The support path is seven stages from lane request to updated maximum when
there is no contention:

===== ====== ==================================================================
stage name   work
===== ====== ==================================================================
1     REQ    lane address register
2     BANK   crossbar arbitration and bank select, SRAM address and enable at
             the macro pins
3     READ   SRAM read, return multiplexer, read-data register
4     MUL1   three 16 x 24 partial-product arrays
5     MUL2   final product adds
6     SUM    three-input sum
7     MAX    compare and select into the running maximum, in one cycle
===== ====== ==================================================================

A hull write has priority at its bank. A lane that loses arbitration holds
its request for a cycle and then leads or trails the other lane by one
cycle, so two lanes scanning in step collide once at most.

The Johnson unit is shared by the eight threads. It has 24-bit operands, a
wide accumulator and a small sequencer that can issue several multiplies per
cycle. It keeps each thread's simplex in the single-port simplex RAM. The
division at the end of a query runs in ``gjk_divider``, a sequential divider
with its own subtractor, fed by a queue of up to eight finished threads, so
it overlaps other threads' steps.

Top
---

========================= ====================== ===========================================================
unit                      module                 job
========================= ====================== ===========================================================
query dispatcher          ``gjk_dispatch``       query intake, one credit counter per cluster (eight
                                                 threads each), round-robin over the clusters that have
                                                 a credit
hull broadcast            ``gjk_hull_bcast``     registers hull writes at the south pins and drives the
                                                 same write to all eight clusters through a pipelined tree
result merger             ``gjk_result_merge``   a four-entry buffer per cluster, round-robin over the
                                                 clusters into the result port, with a skid buffer
ring endpoint             ``gjk_ring_node``      forwards other nodes' frames, decodes its own, crosses
                                                 register accesses into ``clk``
registers                 ``gjk_regs``           identification, control, status and counters
========================= ====================== ===========================================================

Queries and results cross the cluster boundary with credits in both
directions, so no ready signal crosses it. The hull-write path to the banks
is no deeper than the query path to a lane's first read. The hull input
register leaves reset together with the clusters' last reset stage, so a
write that the top takes always lands.

Word formats
------------

Vertex word
~~~~~~~~~~~

A bank word holds one vertex. Coordinates are signed two's complement
integers in the world frame, and their unit is one least significant bit
(LSB), so the engine is free of scale.

======= ======= ====================================
bits    field   meaning
======= ======= ====================================
15:0    x       signed 16-bit
31:16   y       signed 16-bit
47:32   z       signed 16-bit
63:48   tag     hull tag, written by software
======= ======= ====================================

Query word
~~~~~~~~~~

======= =========== ================================================
bits    field       meaning
======= =========== ================================================
9:0     a_addr      first vertex address of hull A
16:10   a_last      vertex count of hull A minus one (0 to 127, for
                    1 to 128 vertices)
26:17   b_addr      first vertex address of hull B
33:27   b_last      vertex count of hull B minus one
47:34   reserved    must be zero
63:48   qtag        query tag, returned with the result
======= =========== ================================================

Vertex ``i`` of a hull (0 <= i <= last) is at address ``(addr + i) mod 1024``.
For example, a hull with ``a_addr = 1020`` and ``a_last = 7`` uses
addresses 1020 to 1023 and 0 to 3.

Result word
~~~~~~~~~~~

======= =========== ================================================
bits    field       meaning
======= =========== ================================================
35:0    dist2       squared distance (see `Final distance`_), 0
                    unless status is SEPARATED or CAP
43:36   iterations  support steps performed (1 to 255, and 0 for
                    BAD_QUERY)
46:44   status      see the status table
47      reserved    zero
63:48   qtag        the query's tag
======= =========== ================================================

====== ============ ====================================================
code   status       meaning
====== ============ ====================================================
0      SEPARATED    the iteration converged, and dist2 is the result
1      COLLISION    the origin lies in the simplex, and dist2 is 0
2      CAP          the iteration cap was reached, and dist2 is the
                    distance of the last feature, an upper bound
3      TAG_ERROR    a vertex tag differed from the hull's latched tag
4      BAD_QUERY    reserved query bits were not zero
====== ============ ====================================================

For TAG_ERROR and BAD_QUERY, dist2 is 0 and iterations is the number of
support steps begun (0 for BAD_QUERY).

Arithmetic
----------

All arithmetic below is exact integer arithmetic unless an operator says
otherwise. Vectors have three components (x, y, z).

Configuration
~~~~~~~~~~~~~

Two settings come from the registers. The cluster latches them when it
accepts a query, so a change affects only later queries.

* ``cap`` is the iteration cap, 8 bits. A value of 0 acts as 1.
* ``tol`` is the termination tolerance, 16 bits, unsigned, in units of
  2^8 of ``p``. Its reset value is 2048.

Support step
~~~~~~~~~~~~

A thread holds a direction ``d`` of three signed 24-bit components, each in
[-(2^23 - 1), 2^23 - 1]. The first direction of every query is
``d0 = (2^23 - 1, 0, 0)``.

The support point of hull A in direction ``d`` is the vertex ``a`` of A with
the greatest ``ha = a . d``. The support point of hull B is the vertex ``b``
with the greatest ``hb = b . (-d)``. Ties go to the vertex that comes first
in scan order (lowest ``i``), because a later vertex replaces the running
maximum only when its dot product is strictly greater. Dot products of a
vertex with a direction are exact (41 bits).

The Minkowski support point is ``w = a - b`` (17-bit components) and its
projection is ``p = ha + hb = d . w`` (42 bits). One support step, which is
one scan of each hull, is one iteration.

Tag check
~~~~~~~~~

Each thread latches the tag of hull A from the first vertex of its first
scan of A, and likewise for B. Every vertex of every scan, including the
rest of the first scan, must carry the latched tag. Any mismatch ends the
query with TAG_ERROR once that iteration's scans finish.

Software gives a hull a new tag each time it reloads it. A query that meets
a reload in any of its scans therefore reports TAG_ERROR rather than a
distance to a mixture of two hulls. Checking the rest of the first scan
matters when a reload has written vertex 0 but not yet the others. The first
scan then latches the new tag and finds old tags on the following vertices.

Vector operators
~~~~~~~~~~~~~~~~

``CROSS(a, b)`` and ``DOT(a, b)`` are the exact cross and dot products. Every
operand that the Johnson unit feeds to them is at most 24 bits wide, so a
single 24 x 24 multiplier forms every product.

``NORM(v)`` scales a vector to 24 bits with a common shift:

1. ``m = max(|v.x|, |v.y|, |v.z|)``. If ``m = 0`` the result is the zero
   vector, and the caller treats it as a degenerate case.
2. ``L`` is the bit length of ``m`` (``2^(L-1) <= m < 2^L``) and
   ``s = L - 23``.
3. If ``s > 0`` each component is shifted right arithmetically by ``s``,
   which rounds toward minus infinity. Otherwise it is shifted left by
   ``-s``.
4. Each component is clamped to [-(2^23 - 1), 2^23 - 1]. Only -2^23 can
   need the clamp, and clamping it keeps ``-d`` exact for hull B.

After ``NORM``, the largest component magnitude lies in [2^22, 2^23 - 1].
For example, ``NORM((-128, -32, 0))`` shifts left by 15 and gives
(-2^22, -2^20, 0). ``NORM((3, 0, -1))`` shifts left by 21 and gives
(3 x 2^21, 0, -2^21). ``NORM((-(2^24 - 1), 0, 0))`` shifts right by 1,
floors to -2^23 and is clamped to -(2^23 - 1).

Johnson step
~~~~~~~~~~~~

The simplex ``S`` is a list of 0 to 3 points stored between iterations,
newest first. After a support step with result ``(w, p)`` for direction
``d``, at iteration number ``it`` (1 for the first), the step is:

1. If ``S`` is not empty, ``q = DOT(d, S[0])``. If ``p - q <= tol x 2^8``, or
   if ``w`` equals a point of ``S``, the query ends with FINAL(S, d) and
   status SEPARATED.
2. ``S := [w] + S``.
3. ``(S, d, hit) := REDUCE(S)``. If ``hit`` is set, the query ends with
   status COLLISION.
4. If ``S`` no longer holds ``w``, the step has brought no progress, and
   the query ends with FINAL(S, d) and status SEPARATED.
5. If ``it = cap``, the query ends with FINAL(S, d) and status CAP.
6. Otherwise ``S`` and ``d`` are kept and the next iteration scans with
   ``d``.

Note that ``d`` is not a unit vector, so ``p - q`` is the gain in LSB of
distance times ``|d|``, which lies between 2^22 and about 2^23.8. A
tolerance of 2^14 is therefore about one LSB of gain, and the reset value of
2048 is at most 1/8 LSB. Because ``NORM`` rounds, the points of a feature
do not all have the same projection on ``d``, so a support point that is
already in the simplex can still show a gain, of up to ``d . (B - A)`` for
two points of the feature. That is at most about
2^18.6 x 2^-21 x 2^23.8 = 2^21.4 units of ``p``, far above zero but within
the error bound below. Such a step brings nothing new, so step 1 ends the
query on it whatever the tolerance.

The rounding can also make REDUCE leave ``w`` out of the feature that it
returns. The feature then lies in the previous simplex, so the distance
does not fall and the next iteration would find the same ``w`` again. The
gain can still be far above the tolerance when the simplex is large
against its distance. For example, a triangle about 20,000 units across at
a distance of 201 units gave a new point a gain of 13,302 units of ``p``
with a rounded direction, and REDUCE returned the same triangle. Step 4
ends such a query whatever the tolerance, with the distance of the
returned feature.

REDUCE returns the feature of the simplex ``[w] + S`` that is closest to the
origin (a vertex, an edge, a face, or the inside of a tetrahedron), the
direction from it toward the origin, and ``hit`` when the origin lies on it.
It tests the regions of the features that hold the newest point first,
because with exact directions the closest feature always holds it, and then
the regions of the other features, because the rounded directions can leave
the closest point on the older ones. Each region test is the sign of one
dot product.

``A = S[0]`` is the newest point. For points ``X`` and ``Y`` of the simplex,
``xo = -X`` and ``xy = Y - X``, so ``ao = -A`` and ``ab = B - A``. A result
lists its points in the order of its arguments unless it says otherwise.

``POINT(X)``
  ``d = NORM(xo)``. If ``d`` is zero, ``hit`` is set. ``S = [X]``.

``SEG(X, Y)``
  ``c = NORM(CROSS(xy, xo))``. If ``c`` is zero the origin is on the line,
  and ``hit`` is set. Otherwise ``d = NORM(CROSS(c, xy))`` and
  ``S = [X, Y]``.

``LINE(X, Y)``, the closest feature of a segment
  If ``DOT(xy, xo) <= 0`` the result is ``POINT(X)``. Else, if
  ``DOT(xy, yo) >= 0``, it is ``POINT(Y)``. Otherwise it is ``SEG(X, Y)``.

``FACE(X, Y, Z, n)``, with ``n = NORM(CROSS(xy, xz))``
  ``s = DOT(n, xo)``. If ``s > 0``, ``S = [X, Y, Z]`` and ``d = n``. If
  ``s < 0``, ``S = [X, Z, Y]`` and ``d = -n``. If ``s = 0``, ``hit`` is
  set. The order keeps the rule that ``CROSS(S[1] - S[0], S[2] - S[0])``
  points toward the origin for a stored triangle.

``REDUCE([A])`` is ``POINT(A)``, and ``REDUCE([A, B])`` is ``LINE(A, B)``.

``REDUCE([A, B, C])`` is ``TRI(A, B, C)``:
  ``n = NORM(CROSS(ab, ac))``. If ``n`` is zero the points lie on a line,
  and the result is ``LINE(B, C)`` if ``DOT(ab, ac) <= 0``, else
  ``LINE(A, B)`` if ``DOT(ab, B - C) >= 0``, else ``LINE(A, C)``.
  Otherwise ``cab = NORM(CROSS(ab, ao))`` and ``cac = NORM(CROSS(ac, ao))``.
  The projection of the origin onto the plane lies outside edge AB when
  ``DOT(cab, n) < 0`` and outside edge AC when ``DOT(cac, n) > 0`` (these
  are the signs of its barycentric coordinates for C and B).

  1. If ``DOT(ab, ao) <= 0`` and ``DOT(ac, ao) <= 0``, the result is
     ``POINT(A)``.
  2. Else, if it is outside AB, ``DOT(ab, ao) > 0`` and ``DOT(ab, bo) < 0``,
     the result is ``SEG(A, B)``.
  3. Else, if it is outside AC, ``DOT(ac, ao) > 0`` and ``DOT(ac, co) < 0``,
     the result is ``SEG(A, C)``.
  4. Else, if it is outside neither AB nor AC and
     ``DOT(NORM(CROSS(bc, bo)), n) >= 0`` (inside edge BC), the result is
     ``FACE(A, B, C, n)``.
  5. Otherwise the closest point lies on BC, and the result is
     ``LINE(B, C)``.

``REDUCE([A, B, C, D])``
  ``n1 = NORM(CROSS(ab, ac))`` and ``o = DOT(n1, ad)``. If
  ``|o| <= |ad.x| + |ad.y| + |ad.z|`` the tetrahedron is flat, and the
  result is ``TRI(B, C, D)``. Each component of ``n1`` is off by less than
  1 from the exact normal scaled by NORM's shift, so four points in one
  plane give such an ``o`` even where it is not 0. The stored triangle BCD
  was returned as a face by the previous step, so it holds the projection
  of the origin on the common plane, and the closest feature of the four
  points is that of BCD. The test can also pass when A lies slightly off
  the plane of BCD, as when ABC is much larger than BCD and D lies within
  NORM's rounding of the plane of ABC; the Accuracy bound, whose diameter
  is that of ABCD, covers the result. Otherwise
  ``g = 1`` if ``o < 0`` and ``g = -1`` if ``o > 0``,
  ``n2 = NORM(CROSS(ac, ad))`` and ``n3 = NORM(CROSS(ad, ab))``; ``g n1``,
  ``g n2`` and ``g n3`` are the outward normals of the faces ABC, ACD and
  ADB, and a face is visible when ``DOT(g n, ao) > 0``.
  ``cax = NORM(CROSS(ax, ao))`` for X = B, C and D. Each face is taken as
  ``(A, X, Y, n)``: ``(A, B, C, n1)``, ``(A, C, D, n2)`` and
  ``(A, D, B, n3)``. In a face, the projection of the origin lies inside
  edge AX when ``DOT(cax, n) >= 0``, inside edge AY when
  ``DOT(cay, n) <= 0``, and inside edge XY when
  ``DOT(NORM(CROSS(xy, xo)), n) >= 0``. The origin is outside edge AX of the
  tetrahedron when its projection is outside AX in both faces that hold AX.

  1. The first visible face, in the order above, whose projection is inside
     all three edges gives ``FACE(A, X, Y, n)``.
  2. Else the first X, in the order B, C, D, for which the origin is outside
     edge AX, ``DOT(ax, ao) > 0`` and ``DOT(ax, xo) < 0`` gives
     ``SEG(A, X)``.
  3. Else, if ``DOT(ax, ao) <= 0`` for X = B, C and D, the result is
     ``POINT(A)``.
  4. Else, if a face is visible, the closest point lies on the triangle BCD,
     and the result is ``TRI(B, C, D)``.
  5. Otherwise, with ``n4 = NORM(CROSS(bd, bc))``, the result is
     ``TRI(B, C, D)`` if ``DOT(g n4, bo) > 0`` (the origin is beyond the
     face BCD), and ``hit`` is set if not (the origin is inside).

``TRI(B, C, D)`` is the triangle case with B in the place of A.

Every operand above is at most 24 bits. Points are 17 bits, edges 18, and
``NORM`` results 24.

Final distance
~~~~~~~~~~~~~~

``FINAL(S, d)`` takes ``A = S[0]`` and ``t = DOT(d, A)`` (42 bits), and
returns

::

    dist2 = floor(t^2 / DOT(d, d))

The numerator is at most 83 bits and the divisor at most 48 bits. Because
``t^2 <= |d|^2 |A|^2``, the quotient is below 2^34, so a radix-2 divider
needs 34 steps.

Accuracy
~~~~~~~~

The region tests and the final distance use the normalized directions, so
the result is close to, but not always equal to, the exact squared distance.
``NORM`` keeps 22 or more significant bits, which puts each direction within
about 2^-21 radians of the exact one after the two normalizations of the
segment case. A region test that the rounding decides wrongly lies within
that angle of a region boundary, where the two features are at nearly the
same distance. With ``D`` the diameter of the last simplex that REDUCE
took, the new point included (at most 2^18.6), and ``r`` the true distance,
the error of the returned dist2 is at most ``1 + 2^-19 x D x r`` units, plus
the floor. A SEPARATED result can also
exceed the exact value by up to ``2^-13 x tol x r + 2^-28 x tol^2``, because
the iteration stops once the gain is within the tolerance.

Because REDUCE keeps the closest feature and a step that leaves ``w`` out
ends the query, the distance of the simplex does not grow from one
iteration to the next beyond this rounding, and the iteration ends on
polytopes in a few steps at any tolerance. CAP is left for a cap set below
what a pair needs.

The thin triangle with vertices (-59000, -7, 5), (1000, -7, 5) and
(1000, 7, 5) in the Minkowski difference returns 25, the exact value,
because the face normal is formed by an exact cross product before any
rounding. The reference model is checked against a real-valued distance on
such thin simplexes and on random hull pairs, within the bound above.

Termination
~~~~~~~~~~~

A query ends with exactly one result. The tag check takes precedence, so
when a scan of an iteration saw a mismatch, the result is TAG_ERROR whatever
the Johnson step would have given.

Throughput budget
-----------------

The target is 17.5 million queries per second per lane over the eight
clusters, for 32-vertex hull pairs that converge in five iterations. Each
iteration scans both hulls, so such a query costs 5 x 64 = 320 lane cycles.
Per lane, the target leaves 800 MHz x 8 / 17.5 million = 366 cycles per
query, so every lane must be busy 320 / 366 = 87% of the time. With two
lanes a cluster must finish a query every 183 cycles on average, and with
three every 122. At the chosen ``LANES`` = 1 the cluster must finish a query
every 366 cycles. The single lane scans in nearly every cycle, and the
testbench's workload run measures 20.33 million queries per second (run
106), which is 314.8 cycles per query per cluster. That figure is taken over
a window between two results, and the whole run of 720 queries in 28,886
cycles gives 321 cycles per query per cluster.

The Johnson sequencer is shared by the eight threads of a cluster. Its
budget is 20 cycles per step on average, simplex RAM traffic included,
which is 100 cycles per query. That keeps the lanes the bottleneck at every
``LANES`` setting up to 3. The division takes about 34 to 46 cycles and is
not in that figure, because it runs in its own divider. Done in the
sequencer, it would bring a query to 134 cycles at three lanes, above the
122 available.

Eight threads cover the latency of an iteration. At two lanes one iteration
of a thread takes about 32 cycles of scan, the seven-stage drain and about
20 cycles of Johnson step, roughly 60 cycles, while it keeps the lanes busy
for 32 of them. Two threads in flight would keep both lanes busy, so eight
leave room for queueing and for threads waiting on a division.

The testbench's workload run reports the measured figures as
``FIGURE mqps`` (million queries per second at the run's clock period),
``FIGURE lanes`` and ``FIGURE johnson_cycles_per_step``. Sign-off compares
``mqps`` divided by ``lanes`` with 17.5.

Clocks, resets and modes
------------------------

============ =============================== ========================== ================
clock        source                          func                       shift
============ =============================== ========================== ================
``clk``      pin at the southwest corner     800 MHz (1.25 ns)          100 MHz (10 ns)
``ring_clk`` pin on the west edge            100 MHz, asynchronous to   100 MHz
                                             ``clk``
============ =============================== ========================== ================

Every clock has an uncertainty of 40 ps for setup and 10 ps for hold, and
5% on-chip variation on cells and nets, early and late. Setup is signed off
at the slow corner (SS, 0.63 V, 100 C), and hold at the slow and fast (FF)
corners. The SRAMs have typical views only, so they get a 10% derate, and
figures that rest on them are marked as estimates.

Each clock domain has its own reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each is asserted asynchronously, released
through a two-stage synchronizer in its own domain and then passed through
two plain register stages, so the logic sees both edges of its reset
synchronously and every output changes only at a clock edge. The
synchronizers are the only flops with an asynchronous reset, because ASAP7
has no scan flop with one. Every other register has a synchronous reset or
none. The top delivers the core reset to each cluster through pipeline
registers, and the cluster registers it once at its boundary, so ``rst_n``
is a synchronous input of the cluster. The edges at which each part leaves
reset, what a reset of one domain alone does and each reset's minimum
length are given in *Tetbury-GJK interface*, section *Resets*.

The only clock-domain crossing is the register access from the ring node
into ``clk`` and back. It is a four-phase request and acknowledge handshake
in which only the request and the acknowledge pass through two-flop
synchronizers. Address and data are held stable by the sending side and
captured with an enable from the synchronized request or acknowledge, never
synchronized bit by bit. Each side also receives the other side's reset
state through a synchronizer. A reset blocks new accesses, and an access
already in the handshake either completes or is dropped as a whole, so
neither a hang nor a torn word can reach the other side.

In ``shift`` mode ``scan_en`` is 1 and both resets are held inactive. Scan
chains never mix clocks, so the ring domain
has its own chain. Clock gates are the kit's ICG cells, with their test
enable on ``scan_en``. SRAMs, clock gates and synchronizers are used only
through the wrappers ``gjk_bank_ram``, ``gjk_simplex_ram``,
``gjk_clock_gate``, ``gjk_sync`` and ``gjk_reset_sync``.

Both sides of the cluster boundary register its signals close to the pin,
as *Tetbury-GJK interface*, section *Cluster ports*, gives, so each side
gets half the period. ``scan_en`` is left unregistered and buffered as a
static net, because a register on it would be a scan flop and would shift
chain data into every scan enable.

Timing constraints
------------------

Each level has one constraints file per mode (``constraints/LEVEL.MODE.sdc``),
which defines the clocks and the mode's case analysis and then reads two
shared files: ``gjk_environment.sdc`` (derates, port drivers and clock
propagation) and ``LEVEL.ports.sdc`` (port budgets and loads). Times are in
ps and loads in fF. Port budgets count from the mean clock arrival at our
own registers, because the CPU cluster's insertion delay matches ours. At
the cluster boundary both sides register every signal, so each side gets
half the period.

The sign-off command counts every case analysis and path exception as an
exception, once per level however many modes read it. The cluster has 3 and
the top 12, and the top's path exceptions reach 252 endpoints. They are all
listed here.

===== ======= =============================================== ==========================================================
level mode    statement                                       reason
===== ======= =============================================== ==========================================================
both  func    ``set_case_analysis 0 scan_en``                 ``scan_en`` is a static test input, low outside shift
both  shift   ``set_case_analysis 1 scan_en``                 selects the chains
both  shift   ``set_case_analysis 1 rst_n``                   no register clears while a pattern shifts
top   shift   ``set_case_analysis 1 ring_rst_n``              as for ``rst_n``, in the ring domain
top   func    ``set_max_delay 1250 -ignore_clock_latency``    asynchronous assertion of the core reset, bounded to one
              ``-from rst_n``                                 core period to the synchronizer's flops
top   func    ``set_false_path -hold -from rst_n``            removal is taken by the two-stage synchronizer, so no hold
                                                              check against ``clk`` applies
top   func    the same two for ``ring_rst_n``                 the ring reset, released through its own synchronizer
top   both    ``set_max_delay 1250 -ignore_clock_latency``    acknowledge, read data and the core's reset state cross to
              ``-from clk -to ring_clk``                      the ring through synchronized strobes, and the bound keeps
                                                              the held data inside the two-flop settling time
top   both    ``set_false_path -hold -from clk -to ring_clk`` the clocks are asynchronous, so no hold relation exists
top   both    the same two from ``ring_clk`` to ``clk``       request, index, write data and the ring's reset state
===== ======= =============================================== ==========================================================

The two ``set_case_analysis`` lines on ``scan_en`` and the one on ``rst_n``
appear at both levels. No exception lies inside one clock: the false paths
are hold checks from an asynchronous reset pin or between the two
asynchronous clocks, and the register access that crosses between them is
tested by the testbench's ``crossing`` and ``reset_ring`` runs.

Floorplan
---------

Utilization is the area of the standard cells (taps included, spare cells,
fill and decap excluded) plus the macros, over the core area. It is
measured on the placed netlist after scan insertion and before timing
repair.

Cluster outline
~~~~~~~~~~~~~~~

The cluster is a tall rectangle of 91.58 x 187.92 um, at 50% utilization.
The plan's 80 x 165 um assumed 26,000 cells of about 0.13 um2. The measured
cluster is larger, and the outline comes from its area at 50%:

========================================= =============== ===============
item                                      planned (um2)   measured (um2)
========================================= =============== ===============
four ``fakeram_256x64`` (16.72 x 42.0)    2,809           2,809
one ``fakeram7_128x64`` (16.72 x 21.6)    361             361
standard cells after scan swap, and taps  3,400           5,060
total                                     6,570           8,230
core at 50% utilization                   13,140          16,460
========================================= =============== ===============

The die is 212 columns of 0.432 um across and 87 double rows of 2.16 um up,
which puts the core (16,500 um2) at 49.9% in the placement of run 04. The
column and row grids keep every cluster pin on the top's tracks wherever
the cluster is placed. The outline is confirmed at RTL freeze.

All signal pins of the cluster are on the edge that faces the spine, on M5,
with the clock pin in the middle of that edge. Two banks stand on the west
side, mirrored so their pins face east, and two on the east side with their
pins facing west. The crossbar and the lanes sit between them. The simplex
RAM is near the Johnson unit, and the scheduler and the port registers run
along the pin edge.

Both SRAMs have all their signal pins on one edge on M4, and M1 to M4 are
obstructed over the macro. The bank pin edges therefore get placement
halos, which keep room for routing and for the hold buffers that the SRAM
inputs need (about five per input). A routing blockage there would cut off
the only pin access, so none is used.

Top outline
~~~~~~~~~~~

The top is a near-square rectangle. The clusters sit in two rows of four,
cluster 0 at the southwest and numbered by row. The south row is placed R0
and the north row MX, so that every cluster's pins face the spine between
the rows. The spine is about 35 um high. It carries the query and hull
broadcasts, the result buses, the clock trunk and their pipeline registers.
A column about 45 um wide along the west edge holds the dispatcher, the
merger, the registers and the ring endpoint beside their pins, with the
hull-load registers at its south end, right above their pins. The vertical
channels between cluster columns are plain (no cells, no rows) and at most
12 um wide.

The outline follows from the cluster:

* across, 45.36 + 4 x 91.58 + 3 x 11.66 = 446.69 um (west column, four
  clusters, three channels),
* up, 2 x 187.92 + 35.1 = 410.94 um (two clusters and the spine).

The die is therefore 446.69 x 410.94 um, against the plan's 400 x 370 um,
and its aspect ratio is 1.09. The figures are written in the flow from the
cluster outline, and every top coordinate is derived from the die's
southwest corner.

Clusters use M1 to M6. Top signals cross over them only on M7, which is
vertical, so horizontal top traffic stays in the spine and the west column.
The pins are placed by edge as given in *Tetbury-GJK integration notes*,
section *Pins*.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made
in metal only. One group holds what a small functional change needs:

========================== ===== ==============================================
cell                       count use
========================== ===== ==============================================
``INVx2``, ``BUFx2``       2, 2  inversion, buffering and delay
``NAND2x1``, ``NOR2x1``    2, 2  any two-input function with the inverters
``XOR2x1``, ``XNOR2x1``    1, 1  parity and compare
``AOI22x1``, ``OAI22x1``   1, 1  a 2:1 multiplexer or an and-or term
``SDFHx1``                 2     a register bit, scan capable
``TIELOx1``                2     tie-low for every spare input
========================== ===== ==============================================

A group is 16 cells, 7.67 um of row or 2.07 um2. Its inputs are tied low, its
outputs are left open, and every cell name starts with ``spare_`` and the
group's number. The groups stand on a grid of equal cells over each level's
placeable area, with the same count in both revisions:

=========== ========================== ========= =========================
level       area                       groups    pitch, base (narrow), um
=========== ========================== ========= =========================
cluster     core                       4 x 8     22.5 (21.1) x 22.9
top         west column                2 x 18    22.7 x 22.8
top         spine, east of the column  17 x 2    23.6 (22.3) x 17.6
=========== ========================== ========= =========================

That is 32 groups (512 cells, 66 um2 or 0.4% of the core) in each cluster
and 70 groups (1,120 cells, 145 um2) at the top, so every standard cell lies
within 20 um of a group's centre.
The west column's groups also serve ``gjk_regs``, ``gjk_dispatch`` and
``gjk_result_merge``.

The groups are created right after global placement and the scan stitch,
and the detailed placer legalizes them with the rest. Gates and tie cells
are ``dont_touch``, so no repair or ECO step sizes or removes them. The
flops are clocked from ``clk`` and left free, because the tree builder has
to treat them as ordinary sinks. They join no scan chain: both revisions
share the chains of the base placement, while the spare flops stand at
positions of their own in each, and a spare flop has no function to test
until a change puts it to use. That change wires its scan input and enable
as well. Spare cells are added once the outline is fixed, into room that
the placement leaves, so they count toward neither the utilization figure
nor a planned or synthesized cell count. They take 66 um2 of a cluster,
which would add 0.4 points: 50.2% in the base cluster and 53.5% in the
narrow one.

Every free site of both levels is filled with decap after the repair at
global route and before detailed routing, so the router sees the cells.
Filler takes only the gaps under the smallest decap (four sites). An ECO
takes decap and filler out before it repairs and fills the rows again the
same way.

Clock tree
----------

The clock enters at the southwest corner and runs in a buffered trunk, on M6
and M7 with a wide-wire rule, to the centre of the spine. From there a
balanced H-tree reaches the clock pin of each cluster. The top's own flops
hang on the trunk at the same delay as the cluster flops. The SRAM clock
pins are disconnected while the tree is built and hung on the register tree
afterwards.

In the 900 MHz grade and the low-power revision the trunk is routed ahead of
the signals, on M6 and M7 with drops on M5 to M7 to the cluster pins. The
spine's supply vias leave too little room on M6 for the wide wire at every
M7 strap, and routed with the signals the grade's trunk went down to M2 at
each of them and missed its share (370.3 ps). The released 800 MHz
layouts keep their trunk route.

The limits come from the CPU cluster that we exchange data with. The
insertion delay from the corner pin to any flop is at most 595 ps, with a
skew within 100 ps. They are shared out between the levels at SS with
extracted parasitics:

========================================== ============= =================
part                                       insertion     skew
========================================== ============= =================
top trunk, corner pin to each cluster pin  <= 340 ps     <= 40 ps spread
cluster, clock pin to each flop            <= 230 ps     <= 40 ps
margin                                     25 ps         20 ps
limit                                      595 ps        100 ps
========================================== ============= =================

The cluster's share comes first, because its tree is built once and placed
eight times. The trunk takes what is left after a margin for the top's own
flops, which hang on the trunk inside the window of the cluster flops. The
trunk spread adds to the cluster's own skew between flops of different
clusters, so the two skew shares and the margin add up to the limit.

The first plan gave the trunk 300 ps and a 25 ps spread. Those were read
with the flow's own extraction, which counts the trunk's wide wires at their
width. Sign-off's extractor reads every wire at the rules' single width, so
the wide trunk gets about four times the resistance, and the trunk comes
out 20 to 30 ps later and its spread a few ps wider. A wider trunk buys
nothing in that reading, so the shares are taken from the limits as above,
with the flow now reading its parasitics from the same extractor.

Power grid and IR drop
----------------------

The cluster grid has M1 and M2 rails, M5 and M6 straps and a macro grid
over the SRAMs' M4 supply pins. The cluster's supply pins are on M6. The
top grid has M7 straps down to the clusters' M6 pins, with M8 and M9 above.
For IR analysis the supply enters on M9 at feed points 50 um apart on each
rail, as the SoC grid above delivers it. Each 256x64 macro counts 2.0 mW and
each 128x64 macro 1.0 mW.

The static IR limit of 3% per rail is shared out because the drops of the
two levels add. The top gets 2.5% and the cluster 0.5%. The top grid, fed at
points, carries the larger share. By estimate a cluster draws about 15 mW,
9 mW of it in SRAM, in about 13,200 um2 (about 1.2 W/mm2). A top grid of
this kit fed at points 50 um apart drops about 2% at that density, while a
block fed at its own pins drops about 0.2%.

Threshold voltages
------------------

Cells are LVT. SLVT is used only where a path needs it, for at most 25% of
the cells of each level, and is chosen during timing repair, not in
synthesis. Flops and clock buffers are always LVT. The 900 MHz grade keeps
this rule and closes with LVT alone (see `900 MHz speed grade`_). The
low-power revision returns cells with margin to RVT after routing and keeps
every cell of the clock network LVT (see `Low-power revision`_).

Narrow revision
---------------

Once the change is approved for the chip, the top gives a strip 5% of its width along the
east edge to the neighbouring block. Until then the top keeps the base
outline, so both outlines are delivered. The narrow revision is laid out
from the frozen netlist with no RTL change, and the same targets apply to
it.

* The die keeps its southwest origin and its height, and its east edge moves
  west.
* The clock, west and south pins keep identical coordinates.
* The east pins keep their order and their relative spacing along the edge.
* Each cluster column gets narrower, and cluster utilization may rise to at
  most 56%. The channels and the west column stay as they are.

5% of 446.69 um is 22.3 um, which takes 13 columns (5.62 um) from each of
the four clusters. The narrow die is 424.22 um across, 5.03% less. An
85.97 x 187.92 um cluster holds the same area at about 53%, within the 56%
limit.

The base floorplan prepares for this. It keeps every south pin clear of
the strip, as *Tetbury-GJK integration notes*, section *Pins*, gives. It
derives every coordinate from the die's southwest corner, and writes the
cluster and top outlines from one place in the flow.

The narrow layout starts from the base revision's synthesized netlists of
both levels and runs no synthesis of its own. Three rules keep its netlist
the base's, so that a cell-by-cell comparison holds:

* Timing repair at both revisions may size cells and add or remove buffers,
  but never swaps pins or rebuilds logic.
* The narrow revision wires the base revision's scan chains, read from the
  base placement's chain file, before its own global placement. Its chains
  and test patterns are therefore the base's, and the placer keeps each flop
  near its neighbours on the chain. Stitched after placement instead, the
  base order cost the narrow top about 40 mm of extra wire and 644 router
  violations in the spine.
* The narrow top restores the base revision's pin shapes from the base
  floorplan's pin file, with the east pins counted from the east edge.

The narrow sign-off configurations hold this with a ``[frozen]`` table,
which compares the narrow final layout of each level with the base
placement (ports and logic), and add the narrow outline as a goal on the
die area. The top's M7 straps stop 0.9 um short of the east edge at either
width, because on the narrow die the last ground strap fell 0.08 um from the
edge and its via landings met the ring output pins.

The job is done when both revisions pass sign-off from the same netlist and
a pin comparison shows the clock, west and south pins unchanged and the
east pins in the same order and spacing.

Metal-only revision
-------------------

Release 1.2 changed two register values of ``gjk_regs`` in metal only, with
spare cells and wires, on the routed databases of release 1.1 in both
outlines, whose base layers were already taped out.

============= ============== ============== =====================================
register      release 1.1    release 1.2    reason
============= ============== ============== =====================================
``ID``        ``0x474A4B01`` ``0x474A4B02`` software tells the metal revision apart
``ITER_CAP``  ``0x00000020`` ``0x00000010`` reset value: a query that does not
                                            converge runs 16 iterations, not 32,
                                            until the first write
============= ============== ============== =====================================

The RTL of every revision now carries ``ID`` ``0x474A4B03`` and the
``ITER_CAP`` reset value ``0x10`` (see `RTL freeze`_), so the metal-only
change is not built. Its patches, scripts and sign-off configurations stay
in the tree, outside the build and CI, and they run at commit ``3fcb8a7``,
where ``gjk_regs`` has release 1.1's values.

Nothing else changed, and the cluster of release 1.1 (its GDS, LEF, Liberty
and netlist) was used as it was. The RTL change is a patch under ``eco/``,
which make applied to a copy in the build folder at that commit; the
reference model takes the cap as an argument and needs no change. The patched testbench has one
more test, ``revision``, which runs after the ring test in the same bench
run: after a reset it reads both registers through the ring, and a query
that cannot converge at a tolerance of 0 stops with status CAP after exactly
16 iterations at the reset cap, 40 and 7 after writes, and 16 again after a
core reset.

The gate-level change is derived, not written by hand. A register-paired
equivalence run of the release 1.1 top netlist against a synthesis of the
patched RTL lists the registers whose next state differs: ``access_rdata``
bits 0 and 1 and ``cfg_iter_cap`` bits 4 and 5. For each of them the old
and the new D function are simulated from the same random states, and the
difference is written as the old D net combined by an XOR2 or XNOR2 with an
existing net or with a NAND2 or NOR2 of existing nets of ``gjk_regs``:

* ``cfg_iter_cap[4]`` and ``[5]``: the difference is the core reset, so each
  D takes one XOR2 or XNOR2 with a copy of the synchronized reset.
* ``access_rdata[0]`` and ``[1]``: the difference is a read of ``ID`` in the
  access cycle, ``access_do`` and not ``held_write`` and ``held_index`` = 0.
  One NAND2 and one NOR2 form it from existing nets, and it feeds one XOR2 on
  each of the two D nets.

The six gates are mapped onto the nearest free spare cells, the driven
register first. Every object is found by query, so one script serves both
revisions. The touched nets are routed in a scratch copy of the design that
holds only them, with every other wire within reach turned into an
obstruction, on M2 and M3. A net that only gains a pin keeps its wires, and
a branch runs from the spare's input to the nearest of its M2 or M3 wires.
The result is spliced into the full design and checked there against the
rules; violations left name the neighbours that the next round may route
anew, if all their wire lies on M2 and M3 and all their pins on cells.

No cell is added, removed, moved or resized, fill and decap included. The
changed masks are M1 (under the new first vias), V1, M2, V2 and M3, and the
ECO's sign-off configurations (``signoff/gjk_top-eco.toml`` and
``signoff/gjk_top-narrow-eco.toml``) prove with their ``[frozen]`` table
that V3 and every mask above it, the base layers, the ports, pins, pin
order, outline and clock tree equal release 1.1. The change touches 18 nets
(six spare outputs, four old D nets, five nets that gain a branch and three
tie nets); the goal on rerouted nets leaves room for six neighbours, 24 in
all.

900 MHz speed grade
-------------------

Release 1.3 adds a faster speed grade of the base revision: the same frozen
RTL, outline and pins, with the core clock at 900 MHz (1.111 ns). It is laid
out in ``build/900`` by ``make ... REVISION=900`` and signed off by
``signoff/gjk_cluster-900.toml`` and ``signoff/gjk_top-900.toml``, which
include the grade's own limits in place of the 800 MHz part's. Every other
target of this specification stays as it is.

* **Clock.** ``clk`` runs at 1.111 ns in ``func``, with the same 40 ps
  setup and 10 ps hold uncertainty. ``shift`` stays at 10 ns, and
  ``ring_clk`` at 10 ns. The grade's constraints are
  ``constraints/gjk_cluster-900.func.sdc``, ``constraints/gjk_top-900.func.sdc``
  and ``constraints/gjk_top-900.shift.sdc``; they differ from the 800 MHz
  files only in the core period. The cluster's shift constraints name no
  core period and serve both parts.
* **Budgets.** The top's port budgets stay in ns: 625 ps into the query and
  result inputs, 680 ps out of the outputs, 500 ps into the hull-load
  inputs, 4 ns on the ring ports, all counted from the mean clock arrival.
  The cluster boundary stays registered on both sides, so each side keeps
  half the period, 555.5 ps. The register-ring crossing and the two
  asynchronous reset pins are bounded to one core period, which becomes
  1.111 ns; in both top modes the bound is named ``core_period`` in the mode
  file.
* **Netlist.** Both levels are synthesized from the frozen RTL at 1.111 ns,
  with ``LANES`` = 1, and proved equal to the RTL with no new exception.
  The run record compares the base netlist laid out at 1.111 ns with it.
* **Floorplan.** The base outline, SRAM places and top pin coordinates: the
  grade's top restores the base revision's pin file, so it drops into the
  base revision's slot. Its sign-off proves that ports, pin shapes, pin
  order and outline equal the base's final layout (``[frozen]``), and the
  pin comparison requires every edge and the clock corner to be identical.
  The cluster inside keeps the base outline and ports; its pin places
  follow its own netlist, since the top is built around it.
* **Threshold voltages.** The rule of `Threshold voltages`_ holds unchanged:
  at most 25% SLVT at each level, flops, clock gates and clock buffers LVT,
  and SLVT only where a path needs it. The grade's netlist closes with LVT
  alone at both levels, so no cell is SLVT. Trials with SLVT freed after
  placement, kept or given back where a path kept 10 ps, are in the run
  record; none was needed.
* **Hold at the top's inputs.** Flat timing counts the port budgets from the
  mean clock arrival over every register, the clusters' included, which in
  the grade lies about 19 ps before the mean over the top's own registers at
  FF. The grade's top therefore repairs hold at its ``clk`` inputs with
  20 ps more in hand, in the flow only; the constraints are unchanged.
* **Scan enable.** The grade's route stage also repairs the buffer tree of
  ``scan_en``, which timing repair passes over while case analysis holds
  the net, on global routes.
* **Utilization.** The cluster may fill at most 56% of the base outline,
  the narrow revision's cap.
* **Hold cells and scan order.** From release 1.5 the grade repairs hold
  with the kit's delay cells and stitches its scan chains again after the
  tree, as `Hold cells and scan order`_ describes.
* **Clock tree.** Insertion at most 595 ps and skew at most 100 ps over
  every flop, as before. The tree is built by the same scripts and its
  structure is the base's, so the trunk's shares stand. From release 1.4 the
  trunk is routed ahead of the signals (see `Clock tree`_). No useful skew
  is used: the clock buffers keep their cells and places from the tree
  stage on.
* **Throughput.** The sign-off goal is 19.69 million queries per second per
  lane, 17.5 million scaled to 900 MHz; the testbench and the power
  workload run at 1.111 ns (``designs/gjk_top-900.json``).
* **Other targets.** Setup at SS and hold at SS and FF in both modes with
  OCV and uncertainty; static drop within 0.5% (cluster) and 2.5% (top) at
  the 900 MHz workload's power; plain channels at most 12 um; spare groups
  and decap as in release 1.1; scan chains, the four-state reset check and
  flat timing as in the other revisions.

Low-power revision
------------------

Release 1.4 adds a low-power revision (``lp``) of the base: 800 MHz, the
base outline, SRAM places and pins, and every target of the base, with the
SRAM clocks gated. The reason for this change after RTL freeze is the power
report of the base cluster (run 28): of its 27.97 mW at TT on the workload,
the five SRAMs take 20.45 mW. 9.0 mW of that is the fixed figure of
`Power grid and IR drop`_, and about 10.8 mW is the clock pin energy of the
kit's SRAM views, 1.345 pJ on every edge whether ``ce_in`` is high or not.
With ``LANES`` = 1 the crossbar reads at most one bank per cycle, so at least
three of the four bank clocks do nothing in every cycle.

The revision is built by ``make ... REVISION=lp`` in ``build/lp`` and
signed off by ``signoff/gjk_cluster-lp.toml`` and
``signoff/gjk_top-lp.toml``, whose locked limits add goals on power
(23.0 mW for the cluster, 195.0 mW for the top, at TT on the workload) and
on the workload's cycle count (at most 28,887, the base's at release 1.4).
From release 1.5
the cluster also has a goal on its standard-cell area, ``cell_area_um2`` at
most 5,587.0 um2, the base cluster's area (run 28).

**RTL.** The gated units are a variant in ``rtl/lp/`` that only
``designs/gjk_cluster-lp.json`` and ``designs/gjk_top-lp.json`` select, so
the other revisions never read them.

============================ ============================================ ==========================================
gate                         enable                                       registers behind it
============================ ============================================ ==========================================
``u_bank0`` to ``u_bank3``   a lane request or a hull write for the bank  the bank's macro clock pin
``u_simplex``                the registered ``simplex_ce``                the simplex macro's clock pin
``u_johnson`` (13 gates)     each group's own load condition              job operands, limit, five vector
                                                                          registers, simplex head, three edges,
                                                                          step outcome (854 flops)
============================ ============================================ ==========================================

Each SRAM wrapper puts the kit's clock gate, through ``gjk_clock_gate``, in
front of its macro's clock pin, and ``scan_en`` forces it open. A bank's
enable is the decode of the registered lane request and hull-write bits, not
the crossbar's grant: a bank is clocked whenever anyone asks for it, whoever
wins, and the enable has nearly a whole cycle. With one lane a lane is only
refused while a hull write holds its bank, so the bank enable equals the
macro's ``ce_in`` in every cycle. The simplex gate is enabled by the same
registered bit that drives its ``ce_in``. None of the gated Johnson
registers has a reset, and every register with a reset (thread busy and
valid, sequencer state) stays on the free clock, so a reset that comes while
a gate is shut misses nothing. The thread contexts were already gated in the
base. Synthesis keeps the registers by name and infers no gates, so every
gate is written in the RTL. The share of flops behind a gate rises from
58.5% to 71.3% of the cluster's flops.

**Clock tree.** The tree is built through each SRAM gate with the macro pin
as its sink. While the tree is built the gate's clock pin is off the clock;
then the gate takes the place of the leaf-buffer copy that drives the macro
pin in the base, 3 um off the pin edge, fed from the same leaf net, and is
sized so that the macro's edge meets the latest edge of that leaf's flops.
All five gates are ``ICGx8DC``. Insertion and skew over every flop stay
within 595 ps and 100 ps.

**Threshold voltages.** After routing, a leakage stage returns LVT cells to
their RVT twins, which have the same footprint and pins, where the worst path
through the cell keeps 100 ps of setup slack at SS after the swap and no pin
behind it exceeds 300 ps of slew (20 ps under the kit's limit). Flops,
clock gates, spare cells and every cell on a clock net stay LVT, because a
slower cell there would move its sinks after the tree is built, and SLVT
cells stay as repair chose them. Hold at FF, insertion and skew are checked
again on the final layout, and the Vt check fails on any RVT cell in the
clock network.

**Hold cells and scan order.** From release 1.5 the revision repairs hold
with the kit's delay cells and stitches its scan chains again after the
tree (see `Hold cells and scan order`_).

**Power.** On the workload at TT the cluster draws 18.24 mW against the
base's 27.98 mW, and the top 155.37 mW against 233.32 mW, with release
1.6's RTL (runs 112 and 113 against 105 and 106).
The banks are clocked in 23.5% of the workload's cycles and the simplex RAM
in 5.8%, which saves 126,974 macro clock cycles of 2.69 pJ in each cluster,
8.61 mW; that is the fall of the macro power that sign-off measures (20.45
to 11.84 mW). The register gates and the leakage stage take the cluster's
logic from 7.54 to 6.41 mW. The static drop falls with the macros' clock
current, from 0.242% to 0.204% in the cluster and from 0.973% to 0.706% at
the top, while the stated macro figure of the IR analysis stays fixed. The
workload takes as many cycles as the base's, 28,886 with release 1.6's RTL.

**Other targets.** The base's: setup at SS and hold at SS and FF in both
modes, static drop within 0.5% and 2.5%, the channels, spare groups and
decap, scan chains, the four-state reset check and flat timing. The top is
the base top's netlist on the low-power cluster's views, with the base pin
file and the trunk routed ahead of the signals (see `Clock tree`_); its
sign-off proves ports, pin shapes, pin order and outline equal to the base's
final layout (``[frozen]``), and the pin comparison keeps every edge.

Hold cells and scan order
-------------------------

The 900 MHz grade and the low-power revision take two changes at both
levels that the base and the narrow revision leave out, since those two keep
the hold repair and scan order with which they were first signed off.

* **Delay cells.** Hold repair at the tree, route and ECO stages may use the
  kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the stock dont_use list
  leaves out. One of them gives the delay of two or three ``BUFx2`` in less
  area. They are freed for the hold repair call alone, because their drive
  is too weak for any other repair. At the tree stage hold is repaired once
  before setup repair as well, so that the SRAM inputs, which miss hold by
  up to 25 ps once the tree is in, get delay cells rather than the plain
  buffers of setup repair's own hold pass. Synthesis keeps its list, since
  it repairs no hold.
* **Scan order.** Right after the tree is built, the chains of each clock
  are stitched again in the order of a depth-first walk of the clock tree,
  starting at the chain's ``scan_in`` port and taking at each branch the
  nearest subtree or flop first. A scan link then joins two flops on one
  leaf, or on leaves that part low in the tree, so its hold no longer
  depends on the skew between far branches. The chains keep their count,
  their ports and port buffers, and the placement's rule of equal lengths
  with synchronizers whole. The order is written to
  ``scan_order_tree.txt`` in the level's build folder.

The hold uncertainty, OCV and the repair margins are unchanged. The
floorplan check reads the final cluster and top of these revisions for
their chains, and the scan shift bench runs every chain.

RTL freeze
----------

The RTL is frozen at commit ``a9403c5``. From there on an RTL change needs a
reason from a report, a review or a failing test, and is recorded with that
reason. At freeze the cluster has 29,309 logic cells at synthesis and
31,251 placed standard cells, and its outline of 91.584 x 187.92 um
(17,210 um2) gives 49.9% utilization as the plan measures it. The top that
follows is 446.688 x 410.94 um (183,562 um2), with 12,859 logic cells of its
own at synthesis and 15,426 placed. Coverage is then 100% of lines and 99.8%
of branches at the top and 100% of both at the cluster, and it is part of CI
from freeze on.

The RTL has changed after the freeze commit in the low-power variant under
``rtl/lp/``, in the Johnson step and the step counter, and in the register
values, which ``rtl/gjk_regs.sv`` now sets for every revision (``ID``
``0x474A4B03``, ``ITER_CAP`` reset ``0x10``). Each change is recorded with
its reason in its commit message, and the changes of a release in that
release's run record, for example *Runs 60 to 75: release 1.4, the
low-power revision* and *Runs 101 to 121: the closest-feature Johnson step*.

Verification and sign-off
-------------------------

This specification and a bit-exact reference model in SystemVerilog come
before the RTL. The self-checking top-level testbench is written from this
document and *Tetbury-GJK interface* by an engineer other than the RTL's
author, and it checks every result against the model, matching results by
their tags. Its runs cover random and directed geometry, each reset alone
and both together in mid-traffic, resets at their minimum length from a
random start state and in each cycle of a register access across the
clocks, and an access in the first cycle after each reset. One run is the
sustained workload, which measures the throughput and gives the activity
for power. The clusters are tested where they stand, through the top's
ports.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``
for each level and run on the cluster first. It checks the testbench on the
RTL and the netlists, coverage and mutants, equivalence, the clock-domain
crossings, timing in every mode at the slow and fast corners with extracted
parasitics, port budgets, electrical rules, placement, routing, the power
grid, static IR drop, DRC and LVS. CI runs
``signoff run --only lock,design,bench``, with mutants from the first
landing whose testbench passes and coverage from RTL freeze on. It also runs
the flow of the cluster through global placement, ``signoff run --early``
on every level, and an equivalence proof of the placed netlist against the
RTL. ``make signoff``
rebuilds every level from a clean checkout to GDS and runs the whole
command and the project's own scripts. ``signoff/pending`` holds only rows
whose reason starts with ``tool:``, for a check that the command cannot make
on this design; a missed target is reported with its figure and cause.

The project's own short scripts cover what the command does not measure:

* a scan shift simulation through every chain of both levels,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across both levels,
* clock insertion and skew over every flop of both levels,
* a floorplan check in CI of the placed design against the floorplan and
  scan targets (utilization, halos, pin sides, macro orientation, chains,
  routing layers),
* the channel widths and the Vt mix,
* the pin comparison between the two revisions.
