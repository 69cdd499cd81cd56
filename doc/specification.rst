Mangalore-BIN specification
===========================

Mangalore-BIN is the position-only binner of the GPU front end. It reads a
draw's index buffer over AXI, looks every vertex up in a 1,024-entry position
cache, requests missing positions from the shader cluster, turns returned
clip-space positions into snapped screen positions, sets up each triangle,
tests it against a grid of up to 128 bins and writes one visibility stream per
bin. It is hardened as one flat ASAP7 macro, ``mangalore_bin``, clocked at
1066.7 MHz (937.5 ps).

This document fixes the behaviour bit for bit. The RTL that implements it was
frozen at commit 3834a51; a later change to the RTL needs a reason from a
report, a review or a failing test. The reset synchronisers have changed since
(design review, DR-14), and so have the corner turn and the gather, for the
peak rate (DR-16). The reference model in
``model/`` implements it, and the testbench checks the RTL against the model.
Ports and registers are listed in the interface description (``doc/interface.rst``).

Frames and draws
----------------

Work arrives as 128-bit descriptors on the draw port. A DRAW descriptor names
an indexed triangle list. An END_FRAME descriptor closes the frame.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``op``
     - 0 DRAW, 1 END_FRAME, 2 and 3 reserved
   * - 2
     - ``index32``
     - 0 for 16-bit indices, 1 for 32-bit indices
   * - 7:3
     - reserved
     - ignored
   * - 31:8
     - ``triangles``
     - number of triangles N; the draw reads 3N indices
   * - 71:32
     - ``index_base``
     - byte address of the first index
   * - 103:72
     - ``base_vertex``
     - added modulo 2^32 to every index
   * - 127:104
     - reserved
     - ignored

The low address bit of ``index_base`` is ignored for 16-bit indices and the low
two bits for 32-bit indices. Index k of the draw lies at
``index_base + k * size``. A reserved ``op`` is accepted, does nothing and sets
``STATUS.bad_descriptor``. A DRAW with N = 0 is accepted and adds no triangle.

The vertex number of an index is ``index + base_vertex`` (modulo 2^32). The
cache is keyed by the vertex number, and the vertex request carries it.

A frame begins with the first DRAW or END_FRAME after reset or after an
END_FRAME. At that
moment the frame configuration (grid, bin size, cull mode, viewport, stream
addresses) is copied from the registers, so a register write during a frame
takes effect at the next frame. Triangles of a frame are numbered from 0 in
the order of the draws and, within a draw, in index-buffer order. Every
triangle takes a number, including culled ones. An END_FRAME writes the
partial batch, waits for every write response of the frame, then increments
``FRAME_COUNT``. A DRAW or END_FRAME that would begin a new frame is held on the draw port
(``draw_ready`` low) until the previous frame has completed. An END_FRAME with
no DRAW before it still completes a frame and counts it.

Index fetch
-----------

Each read on AR is one 16-byte beat at a 16-byte-aligned address, with ARID 0.
A draw's beats are read in increasing address order, starting at the beat
that holds index 0 and ending at the beat that holds index 3N - 1. Indices
outside the draw in the first and last beats are ignored. At most 24 beats are
in flight or buffered; a read is issued only when its beat has a reserved
place in the index buffer. The next draw's reads may start as soon as the last
beat of the current draw has been requested. R beats are taken in order. Indices are
little-endian, and index addresses wrap modulo 2^40. A response with RRESP other than OKAY, RID other than 0 or RLAST low sets
``STATUS.axi_error``; its data is used as delivered.

Position cache
--------------

Vertex number v maps to slot ``v[9:0]``; the slot lives in bank ``v[1:0]``, row
``v[9:2]``, and carries the tag ``v[31:10]``. Each bank is a 256 x 64
single-port SRAM. An entry holds:

.. list-table:: Cache entry
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - x, signed 14.4
   * - 35:18
     - y, signed 14.4
   * - 57:36
     - tag, vertex bits 31:10
   * - 58
     - unsnappable
   * - 59
     - w not positive
   * - 63:60
     - zero

Each slot has a state in flip-flops: invalid, pending, valid, or valid and
held. A slot is held while a triangle in the queue, or a triangle whose lookup
has resolved the slot, uses it. A pending slot is always held by the triangle
that allocated it. The lookup of vertex v reads slot ``v[9:0]``:

* valid (held or not) with an equal tag: a hit.
* pending with an equal tag: the vertex is already requested, and the
  triangle waits for that return. No second request is sent.
* invalid, or valid and not held with another tag: a miss. The slot is
  allocated: its state becomes pending, the tag is written to the entry, and a
  vertex request with tag = slot number is sent.
* pending or held with another tag: the lookup of this vertex stalls and reads
  the slot again until the slot is no longer held.

A hit of a triangle that enters the queue makes the slot held. A slot is
released, and becomes valid again, at most a few cycles after the last
triangle that holds it has been gathered, so a stalled lookup can wait
slightly longer than the holder's stay in the queue.

The allocation write takes its bank in the cycle after the tag compare, ahead
of every other access. A lookup that read the slot before that write (the
next triangle's lookup, one cycle behind) compares against the allocated tag,
not against the tag that it read. Without this forwarding a triangle can take
another vertex's position (the position cache protocol models, section
Findings).

Two vertices of one triangle with different vertex numbers and the same slot
cannot both use the slot. A vertex takes one of four overflow entries, tags
1024 to 1027, held in flip-flops, when an earlier vertex of the same triangle
(in the order v0, v1, v2) is looked up in the same slot with another vertex
number. An earlier vertex that the lookup skips as a reuse does not use the
slot, so the later vertex is then looked up as usual. A triangle takes all
the overflow entries that it needs at once, and only after the earlier vertex
in the same slot has been resolved and when no overflow entry is waiting for
the same vertex number. Otherwise it waits. These two conditions keep a
vertex from being requested twice while a request for it is outstanding. An
overflow entry is freed when its triangle is gathered. A vertex equal to an
earlier vertex of the same triangle uses the same slot or entry.

The lookup skips a vertex number that the previous triangle of the same draw
also used, and the gather takes that vertex's position from the previous
triangle's registers. Both reuse registers are cleared at every draw boundary.

Triangles leave the lookup in order through a 64-entry queue. The gather takes
the head triangle once each of its vertices is valid, reads its positions
(entries from the banks, overflow entries from flip-flops) and passes it on. A
triangle takes its positions from its own lookup reads, without entering the
queue, when every lookup read is granted in its first cycle and hits, no
vertex needs an overflow entry, no triangle is queued or being gathered, and
the triangle register towards setup is free. Otherwise it goes through the
queue, and so does each following triangle until the lookup pauses long
enough for the queue to drain. On the queue path a lookup that meets a gather
in its bank waits a cycle. For a triangle from the queue, ``tri_stamp`` is the cycle of
its gather read.

A returning position with tag s below 1024 first reads entry s, which must be
pending, then writes the transformed position together with the tag it read,
and the state becomes valid and held. A return to a slot that is not pending
is dropped and sets ``STATUS.protocol_error``. A second return to one slot is
read only after the first has written, so it finds the slot valid and is
dropped. A return with a tag of 1024 to 1027 writes that overflow entry, which
must be waiting. A return to an overflow entry that is not waiting, or with a
tag of 1028 or more, is dropped and sets ``STATUS.protocol_error``.

Per bank and cycle one access is granted, in this order: allocation writes,
returns that have waited 4 cycles, gathers, lookups, other returns.

A new draw's lookups start once every triangle of the previous draw has been
gathered and none of its vertex requests is outstanding. All slot states then
become invalid in one cycle. The next draw's index reads go on meanwhile.

Vertex requests and returns
---------------------------

A vertex request carries the vertex number on ``vreq_index`` and the slot or
overflow entry on ``vreq_tag``. The shader cluster returns exactly one position
for each request, on ``pret_data`` with the same tag, in any order:

.. list-table:: Position return data
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - x, FP32 clip space
   * - 63:32
     - y
   * - 95:64
     - z, ignored
   * - 127:96
     - w

Every request of a draw is returned before any request of the next draw is
sent, so the shader cluster can change vertex state between draws in order.

Reduced transform
-----------------

The transform takes one position every two cycles. Inputs are FP32. A zero or
subnormal input is taken as zero of its sign. Let ``Ex``, ``Ey``, ``Ew`` be the
biased exponent fields and ``Mx = 2^23 + fraction`` the significands.

A vertex is *w not positive* when w is not a NaN and its sign is 1 or ``Ew`` is
0. A vertex is *unsnappable* when it is w not positive, when any of x, y and w
has an exponent field of 255, or when a result below is out of range. An
unsnappable vertex is stored with x = y = 0.

For each of a = x and a = y:

1. Reciprocal: ``R = floor(2^47 / Mw)``. R lies in [2^23, 2^24].
2. Quotient: ``Q = floor(Ma * R / 2^24)``.
3. Scale: ``Z = Q * |S|``, where S is the viewport scale of the axis, a signed
   18-bit number in units of 1/16 pixel.
4. Alignment: ``d = Ea - Ew - 23``. If ``d >= 0`` then ``M = Z * 2^d``.
   Otherwise M is ``Z / 2^-d`` rounded to the nearest integer, ties to even.
5. Sign: the offset O is M with the sign ``sign(a) xor (S < 0)``. O is 0 when
   a is zero or S is 0.
6. Range: if ``M >= 2^18`` the vertex is unsnappable.
7. Bias: ``P = O + B``, where B is the viewport bias of the axis, a signed
   18-bit number in units of 1/16 pixel. If P lies outside -2^17 to 2^17 - 1
   the vertex is unsnappable; otherwise P is the snapped coordinate, signed
   14.4 (-8192 to +8191.9375 pixels).

Rounding applies to the magnitude, so the result is symmetric about zero. The
truncations in steps 1 and 2 are part of the definition. There is one rounding
step, in step 4, and the bias is added exactly.

Assembly and setup
------------------

A triangle has vertices V0, V1, V2 in index order, with coordinates X_i, Y_i in
units of 1/16 pixel (y grows upwards). With ``kx = BIN_W_LOG2`` and
``ky = BIN_H_LOG2`` (4 to 8), bins are ``bw = 2^(kx+4)`` by ``bh = 2^(ky+4)``
units; bin column c covers x from ``c*bw`` to ``c*bw + bw - 1``
and bin row r likewise. Bin ``b = r * GRID_W + c``. The effective grid height is
``min(GRID_H, floor(128 / GRID_W))``.

1. If all three vertices are w not positive, the triangle is culled.
2. Otherwise, if any vertex is unsnappable, the triangle hits every bin of the
   grid (bins 0 to ``GRID_W`` times the effective height, minus 1), in one
   cycle.
3. Otherwise ``area = (X1-X0)(Y2-Y0) - (X2-X0)(Y1-Y0)``. With ``FRONT_CW`` = 0
   the triangle is front-facing when area > 0; with ``FRONT_CW`` = 1 when
   area < 0, and V1 and V2 are then swapped before the edges are formed. A
   back-facing triangle or one with area 0 is culled.
4. Bounding box in bins: ``c0 = floor(min X / bw)``, ``c1 = floor(max X / bw)``,
   ``r0``, ``r1`` likewise (arithmetic shifts). The triangle is culled when
   ``c1 < 0``, ``r1 < 0``, ``c0 >= GRID_W`` or ``r0 >=`` the effective height.
   Otherwise the footprint is c0..c1 and r0..r1 clamped to the grid.
5. Edges: edge i runs from V_i to V_(i+1 mod 3), with ``A_i = Y_i - Y_(i+1)``,
   ``B_i = X_(i+1) - X_i`` and ``E_i(x, y) = A_i (x - X_i) + B_i (y - Y_i)``, exact.
   Inside a front-facing triangle every ``E_i >= 0``.
6. Bin test: for bin (c, r) and edge i take the corner ``x = c*bw + bw - 1`` if
   ``A_i > 0``, else ``c*bw``, and ``y = r*bh + bh - 1`` if ``B_i > 0``, else
   ``r*bh``. The bin is hit when ``E_i`` at that corner is at least 0 for all
   three edges.

The hardware evaluates ``E_i`` at the footprint origin ``(c0*bw, r0*bh)`` and
steps from there by ``A_i*bw`` and ``B_i*bh``; the results are exact and equal
to the definition above.

Windows and the column
----------------------

The bin tester checks one window of ``WINDOW_W`` x ``WINDOW_H`` bins per cycle
(4 x 2). The first window sits at (c0, r0). Windows step by ``WINDOW_W`` in x
up to c1, then by ``WINDOW_H`` in y up to r1. Bins of a window outside the
footprint are not tested. A triangle whose footprint fits one window costs one
cycle; each further window costs one more. Culled and full-grid triangles
cost one cycle.

Each triangle yields a 128-bit column, bit b set when bin b is hit. The
column of triangle t goes to bit ``t mod 64`` of batch ``floor(t / 64)``.

Streams
-------

For batch n of the frame the block writes a mask and the non-zero bin words.
The bin word of bin b is 64 bits; bit j is set when triangle ``64n + j`` hit
bin b. Bits at or above the triangle count of a partial batch are 0. Bit b of
the 128-bit mask is set when bin b's word is non-zero.

* The mask is one 128-bit beat at ``MASK_BASE + 16n`` with all strobes set.
* Then, for each bin with a non-zero word, in increasing b, one beat at
  ``BIN_BASE + b * BIN_STRIDE + 8 * p_b``, where ``p_b`` is the bin's write
  pointer, counted in words from 0 at the start of the frame. The word is on
  data bits 63:0 with strobes 0x00FF when address bit 3 is 0, and on bits
  127:64 with strobes 0xFF00 otherwise. The pointer then advances by one.
* A word whose pointer has reached ``BIN_STRIDE / 8`` is not written, the
  pointer stays, and ``STATUS.overflow`` is set. The mask still shows it.

Batches are written in order. A partial batch with no triangle writes
nothing. Stream addresses wrap modulo 2^40. All write beats use AWID 0 and are single beats. A write response
with BRESP other than OKAY or BID other than 0 sets ``STATUS.axi_error``.

Memory bandwidth
----------------

The memory channel carries one beat a cycle for index reads and stream writes
together. A batch of 64 triangles with 16-bit indices needs 24 beats of index
reads, 1 mask beat and one beat per occupied bin. At 0.5 triangles a cycle a
batch has 128 cycles, so up to 103 occupied bins keep the rate; at one
triangle a cycle, 39. A batch with a full-grid triangle needs 153 beats at a
128-bin grid, so its rate is at most 0.42 triangles a cycle.

Latency
-------

The latency of a triangle is counted from the cycle of its lookup read (cycle
1) to the cycle in which its column bits are written into the column buffer.
A triangle whose three vertices hit, with no older triangle waiting and no
stall ahead of it, reaches the column in cycle 8; the requirement allows 9.
Each window beyond the first adds one cycle. A triangle that waited for a
return, behind an older triangle or for a stall has met contention, and its
latency is not bounded. An assertion in the RTL checks this for every
triangle that did not wait.

.. list-table:: Pipeline of a triangle that does not wait
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - bank read, tag compare, bank select into the vertex registers
   * - 2
     - edge deltas, bounding box
   * - 3
     - area products, footprint in bins
   * - 4
     - cull decision, window origin, offsets to the origin
   * - 5
     - edge-value products at the origin
   * - 6
     - edge values summed, window step increments
   * - 7
     - bin test of the window bins against three edges
   * - 8
     - placement into the column and column-buffer write

Cycles 1 and 8 are single-cycle paths: the cache read, tag compare and bank
select share one cycle, and the window placement and column write share one
cycle because the column pointer advances with every triangle.

Resets
------

Each reset input passes its own synchroniser of four flip-flops on the clock
of its domain. The input clears the first two asynchronously, and the last two
are plain flip-flops, so the reset that the logic sees is asserted and released
on clock edges and is timed at every flip-flop. The logic takes it as a
synchronous reset. It acts at the third rising edge after the input falls, and
the logic runs again from the fifth rising edge after the input rises. A reset
that fell between clock edges and reached the logic directly would be taken by
some flip-flops one edge before others, and one cycle of such a mixed state can
perform a register access or a handshake that no side expects.

A core reset (``rst_n``) alone clears the pipeline, the cache states, the
stream pointers and counters, the registers and the core side of the register
port. While the core is in reset ``draw_ready``, ``pret_ready``, ``vreq_valid``,
``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_bready`` are low, from the third rising edge of ``clk`` after ``rst_n``
falls. In the two cycles before, the block runs on, and its partners, which
share the reset, present no transfer. A core
reset with ``rst_n`` low for at least 2.5 ns takes ``reg_ack`` down at both
grades. The acknowledge level is then low for at least 5.6 ns (six periods of
937.5 ps, seven of 833.3 ps), which leaves 0.6 ns beyond a ``cfg_clk`` period
for the synchroniser's first flip-flop. ``reg_ack`` then falls within four
``cfg_clk`` cycles of the start of the reset and stays low until the core has
left reset. An acknowledge seen in those cycles belongs to an access performed
before the reset. After a shorter reset ``reg_ack`` may stay high. The memory
NoC port and the shader cluster's interface belong to the GPU core's reset
domain: they are reset with ``rst_n`` and abandon their outstanding transfers.
A register request is pending while ``reg_req`` is high. A request that is
pending during a core reset is performed once the core leaves reset, also when
the core had performed it before the reset. A write whose ``reg_req`` falls
while the core is in reset may or may not be performed again.

A configuration reset (``cfg_rst_n``) alone clears only the register port's
front end. An access that the core has already performed then completes
without an acknowledge, and one that the core has not yet seen is dropped.
Register contents and traffic are not affected. The requester raises no
request from the fall of ``cfg_rst_n`` until the third rising edge of
``cfg_clk`` after it. An acknowledge before then belongs to the access that
the reset cut off.

Outside reset every valid is held until its handshake, as AXI requires.

Register port
-------------

The register port runs on ``cfg_clk``. A requester drives ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding all of them until
``reg_ack`` is high. ``reg_rdata`` is valid while ``reg_ack`` is high. The
requester then lowers ``reg_req``, the block lowers ``reg_ack``, and a new
request may be raised once ``reg_ack`` is low after the first rising edge of
``cfg_clk`` that finds ``reg_req`` low. A low ``reg_ack`` before that edge
does not end the handshake, because after a core reset the block can
acknowledge the same request again. Inside, the request level passes
a two-flop synchroniser into the core, which performs the access and returns an
acknowledge level through a two-flop synchroniser. Address, write data and
direction are held in ``cfg_clk`` flip-flops while the request is high, and read
data in core flip-flops while the acknowledge is high.

A register write is performed in one core cycle. A frame that begins in the
same cycle takes the old value.

Test mode
---------

With ``test_mode`` high a clock multiplexer gives the configuration domain
``clk``, and the reset synchronisers pass their reset inputs straight through.
All flip-flops then shift on ``clk`` through 16 scan chains that differ in
length by at most one flip-flop, from ``scan_in[i]`` to ``scan_out[i]`` while
``scan_en`` is high. Clock gates are the kit's ICG cells, with their test enable
on ``scan_en``. The RTL holds ``scan_out`` low; the chains are stitched after
placement.
