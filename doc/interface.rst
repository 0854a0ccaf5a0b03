Tetbury-GJK interface
=====================

The engine is seen through four ports on ``clk``: a 64-bit query input, a
64-bit result output, a 64-bit hull-load write and, on its own clock
``ring_clk``, an 8-bit daisy-chained register ring. Software loads hulls
through the hull port, sends queries, collects results by their tags, and
sets and reads registers over the ring. This document gives what is seen at
the ports and registers of ``gjk_top`` and at the ports of ``gjk_cluster``.
Word formats and arithmetic are in *Tetbury-GJK specification*.

Top ports
---------

=================== ===== ======= ===========================================
port                dir   clock   meaning
=================== ===== ======= ===========================================
clk                 in            core clock, 800 MHz
rst_n               in            core reset, active low, asynchronous assert
query_valid         in    clk     query offered
query_data[63:0]    in    clk     query word
query_ready         out   clk     query taken when valid and ready
result_valid        out   clk     result offered
result_data[63:0]   out   clk     result word
result_ready        in    clk     result taken when valid and ready
hull_wr_valid       in    clk     hull write, no backpressure
hull_wr_addr[9:0]   in    clk     vertex address
hull_wr_data[63:0]  in    clk     vertex word
ring_clk            in            register ring clock, 100 MHz, asynchronous
ring_rst_n          in            ring reset, active low, asynchronous assert
ring_in_valid       in    ring    byte valid
ring_in_data[7:0]   in    ring    byte
ring_out_valid      out   ring    byte valid
ring_out_data[7:0]  out   ring    byte
scan_en             in            scan shift enable (shift mode only)
scan_in[17:0]       in            scan chain inputs
scan_out[17:0]      out           scan chain outputs
=================== ===== ======= ===========================================

Queries and results
-------------------

Query and result ports use the usual valid/ready rule. A word moves at a
rising edge of ``clk`` where valid and ready are both 1. Once
``result_valid`` is 1 it stays 1, with ``result_data`` unchanged, until the
word is taken. ``query_ready`` and ``result_valid`` come straight from
registers. ``result_ready`` drives the load enable of the result output
register and its skid buffer directly, so the partner can drop it for any
number of cycles, one included, without a result being lost or repeated.

``query_ready`` is 0 while the core is in reset and while bit 0 of ``CTRL``
is 0. Otherwise it falls mainly when every thread of every cluster is
busy, and the partner can rely on no other timing of it. Every query taken
returns exactly one result, unless a core reset comes first, with the status
and format given in *Tetbury-GJK specification*, section *Result word*.

Results come back in completion order, not query order, and each carries
its query's ``qtag``. Software that needs the order uses the tags, and gives
queries that are outstanding together different tags if it must tell their
results apart.

Hull writes
-----------

A hull write is taken at every rising edge where ``hull_wr_valid`` is 1,
from the first edge given under `Resets`_ on. There is no ready, so every
write presented from then on is taken in its cycle. The same word is
written into all eight clusters. Address bits 1:0 select the bank and bits
9:2 the word in the bank.

For example, software loads a 32-vertex hull at addresses 64 to 95 with 32
writes, one per cycle, all with the hull's new tag in bits 63:48. A query
that names ``a_addr = 64`` and ``a_last = 31`` and is taken at any edge
after the one that took the last of these writes uses the whole new hull.

Where accesses meet
-------------------

The table gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a hull write and a query
     - A query taken at edge ``N`` sees every hull write taken at edge
       ``N - 1`` or earlier. Which vertices of the query's scans see a write
       taken at edge ``N`` or later is free, and the tag rule makes the
       outcome defined (see the reload case below).
   * - a hull write and a lane read on one bank in one cycle
     - The write goes first. The lane read is refused and repeated in the
       next cycle, so a read of the written address returns the new word.
       Writes that keep hitting a bank delay lane reads there, which changes
       the time of a result but not its value.
   * - two lanes on one bank in one cycle
     - One lane is served and the other repeats its read in the next cycle.
       Which one is served first is free and does not change any result.
   * - a hull reloaded while a query uses it
     - The reload must carry a new tag. The query then returns the result
       for the old hull, the result for the new hull, or TAG_ERROR, never a
       result for a mixture of the two. This holds for a reload between two
       scans of the query and for a reload that is paused after vertex 0
       while the query's first scan runs. Rewriting a hull that a running
       query uses without changing its tag is outside this specification.
   * - results of different clusters or threads
     - Results leave in completion order, as given under `Queries and
       results`_. Two results completed in the same cycle leave in either
       order. Which
       cluster and thread take a query is free and is not visible at the
       ports.
   * - a register write and a query
     - A query taken after the first byte of the reply to a write of
       ``ITER_CAP`` or ``TOLERANCE`` has appeared on ``ring_out_data`` uses
       the new value, and from that byte on ``query_ready`` follows a new
       value of ``CTRL`` bit 0. Before it, a query uses the value held when
       a cluster accepts it, which can be later than its transfer while
       every thread is busy.
   * - a ring frame for another node while an own access is outstanding
     - The frame is forwarded unchanged, in order with the other forwarded
       frames. The reply goes out by the rule given under `Register ring`_,
       so its place among the forwarded frames is free. The ring master
       matches a reply by its node number and index.
   * - a second request for this node while one is outstanding
     - The second request is discarded without a reply. The ring master
       keeps at most one access to this node outstanding. An access is
       outstanding at the node until the last byte of its reply has left
       it.

Resets
------

Each clock domain has its own reset. ``rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through a two-stage synchronizer in
their own domain, followed by two plain register stages, so that both edges
of the reset that the logic sees are synchronous to its clock.

Edges are numbered from the first rising edge of the domain's clock at which
the synchronizer's first stage samples the released reset as 1 (edge 0).

======================================== ===================================
event                                    edge
======================================== ===================================
top core logic leaves reset              updates normally from edge 4
cluster logic leaves reset               updates normally from edge 6
hull writes taken                        at edge 6 and later
``query_ready`` may first be 1           after edge 6 (first transfer at 7)
ring logic leaves reset                  updates normally from ring edge 4
ring frames decoded                      first byte at ring edge 4 or later
======================================== ===================================

While a domain's logic is in reset, its ports accept nothing.
``query_ready``, ``result_valid`` and ``ring_out_valid`` are 0 and hull
writes are ignored. The assertion reaches the logic two edges after
``rst_n`` falls, through the plain stages, so the partner never sees an
output change other than at a clock edge. The ring reset has no early port
stage, so the assertion of ``ring_rst_n`` clears ``ring_out_valid`` from the
third ring edge after it falls, and a frame that the node starts at the
second edge is cut after its first byte.

The table gives the first edge at which the query, hull and ring inputs
are taken after their reset ends. A hull write at edge 5 or earlier is
ignored. A ring byte at ring edge 4 or later is decoded or forwarded, and
it starts a frame only under the header rule given under `Register ring`_,
which counts ring edges within the reset too. For the other inputs:

* ``result_ready`` has no effect until ``result_valid`` is 1, which needs a
  query first.
* A register request that arrives around the release of ``rst_n`` is either
  served or answered with status 1, depending on when the ring side sees the
  release. The ring master repeats an access that got status 1.

A core reset alone does the following:

* It clears every query, result and counter, and sets every register to
  its reset value. A query that has not delivered its result gets none,
  including one taken at the two edges after ``rst_n`` falls. A result that
  is on the port when the reset reaches the logic is withdrawn at a clock
  edge, which is the one exception to the rule that ``result_valid`` stays
  1 until the word is taken.
* It does not clear the hull memory, so hulls loaded before the reset can
  be used after it. After power-up the contents are unknown. A hull load
  that overlaps a core reset may or may not land, so software loads such a
  hull again.
* The ring keeps forwarding frames. A request for this node that arrives
  while the core is in reset is answered at once with status 1. An access in
  flight when the reset arrives ends as a whole. A write is either done or
  not, and a read reply is either the correct word or status 2.

A ring reset alone does the following:

* It clears the ring node, with its forward buffer and any access in
  flight. While it lasts, arriving bytes are neither forwarded nor
  decoded.
* A frame that was leaving the node when the reset arrived is cut short.
  The node it is addressed to discards it, because it is not seven bytes
  long.
* The rest of a frame whose first bytes fell within the reset is discarded
  and not forwarded, because the node never saw its header. Forwarded, it
  would look like a new frame to the next node.
* A write in flight is either done or not. No reply is sent for an access
  in flight, because the reset clears the node's record of it.
* Queries, results, hull writes and the register contents are not affected.

When both resets are applied together, each domain follows its own table.

Each reset must be held low for at least 50 ns, which is five ``ring_clk``
periods and 40 ``clk`` periods. This minimum length covers the four stages of
the clock's own reset path, the two-stage synchronizer through which the
other domain learns of the reset, and the end of any register access in
flight.

Register ring
-------------

The ring carries bytes with a valid bit. A frame is a run of consecutive
valid bytes, and frames are separated by at least one idle cycle. The node
takes a byte as a frame header only if ``ring_in_valid`` was 0 in the
previous cycle, and it tracks that through its reset, so a frame that was
cut by a reset is never decoded from its middle.

A frame has seven bytes:

===== ============================================================
byte  meaning
===== ============================================================
0     node number (this node: ``8'h21``)
1     bit 7 write (1) or read (0), bit 6 reply (1) or request (0),
      bits 5:0 register index
2     status (replies only, 0 in requests)
3..6  data bits 7:0, 15:8, 23:16, 31:24 (0 in a write reply and in
      every reply whose status is not 0)
===== ============================================================

=========== ==================================================
status      meaning
=========== ==================================================
0           OK
1           core in reset
2           access dropped by a reset
3           bad index, or write to a read-only register
=========== ==================================================

* A frame whose node number is not this node's, and every reply frame, is
  forwarded unchanged and in order.
* A request frame for this node of exactly seven bytes is taken off the ring
  and answered by exactly one reply frame with the same node number, command
  (bit 6 set) and index. A frame of any other length for this node is
  discarded without a reply.
* The reply is sent at the first frame boundary of the output stream at
  which the node's forward buffer is empty. Frames that arrive meanwhile wait
  in the buffer, which holds 16 bytes. The buffer is empty at a boundary
  only after two or more idle cycles at the input, so a ring master that
  sends frames one idle cycle apart delays every reply until it leaves such
  a gap.

For example, a read of ``ITER_CAP`` after reset is the request
``21 02 00 00 00 00 00`` (hexadecimal, byte 0 first), and its reply is
``21 42 00 10 00 00 00``.

Registers
---------

The registers are 32 bits wide, in the ``clk`` domain, and reset by the
core reset. The table below gives releases 1.6 and 1.7. ``ID`` and the reset
value of ``ITER_CAP`` of each release and revision as built are these, and
software tells the releases apart by ``ID``, except releases 1.6 and 1.7,
which share it:

=============================================== ============ ==============
release and revision                            ``ID``       ``ITER_CAP``
=============================================== ============ ==============
1.0 and 1.1, base and narrow                    0x474A4B01   0x00000020
1.2 to 1.5, base and narrow (metal-only change) 0x474A4B02   0x00000010
1.3 to 1.5, 900 MHz grade                       0x474A4B01   0x00000020
1.4 and 1.5, low-power                          0x474A4B01   0x00000020
1.6 and 1.7, every revision                     0x474A4B03   0x00000010
=============================================== ============ ==============


===== ============= ==== =========== ==========================================
index name          type reset       meaning
===== ============= ==== =========== ==========================================
0x00  ID            RO   0x474A4B03  identification
0x01  CTRL          RW   0x00000001  bit 0 enable, 0 holds ``query_ready`` low
0x02  ITER_CAP      RW   0x00000010  bits 7:0 iteration cap (0 acts as 1)
0x03  TOLERANCE     RW   0x00000800  bits 15:0 termination tolerance
0x04  STATUS        RO   0           bit 0 busy: a query has been taken whose
                                       result has not been taken
0x05  QUERY_COUNT   RO   0           queries taken
0x06  RESULT_COUNT  RO   0           results delivered
0x07  ERROR_COUNT   RO   0           results with TAG_ERROR or BAD_QUERY
0x08  JOHNSON_STEPS RO   0           Johnson steps finished, all clusters
0x09  JOHNSON_BUSY  RO   0           Johnson sequencer busy cycles, all clusters
===== ============= ==== =========== ==========================================

Unused bits read 0 and ignore writes. Counters wrap. ``JOHNSON_BUSY``
divided by ``JOHNSON_STEPS`` is the sequencer's average number of cycles
per step.

Cluster ports
-------------

Every signal except ``clk`` and ``scan_en`` is registered on both sides of
the boundary, close to the pin.

=================== ===== =================================================
port                dir   meaning
=================== ===== =================================================
clk                 in    core clock
rst_n               in    synchronous core reset from the top, active low
query_valid         in    one query per cycle where 1
query_data[63:0]    in    query word
query_credit        out   one-cycle pulse when a thread is freed
result_valid        out   one result per cycle where 1
result_data[63:0]   out   result word
result_credit       in    one-cycle pulse when the top frees a result entry
hull_wr_valid       in    hull write
hull_wr_addr[9:0]   in    vertex address
hull_wr_data[63:0]  in    vertex word
cfg_iter_cap[7:0]   in    static, latched per query
cfg_tolerance[15:0] in    static, latched per query
perf_step           out   one-cycle pulse per finished Johnson step
perf_busy           out   1 while the Johnson sequencer works on a step
scan_en             in    unregistered, buffered static net
scan_in[1:0]        in    scan chain inputs
scan_out[1:0]       out   scan chain outputs
=================== ===== =================================================

Both directions use credits. After reset the top holds eight query credits
for each cluster (one per thread) and the cluster holds four result credits
(the top's result buffer for that cluster). Each ``query_valid`` or
``result_valid`` cycle moves exactly one word and uses one credit, and each
credit pulse returns one. No ready signal crosses the boundary, so the
register stages on both sides cannot repeat or lose a word.
