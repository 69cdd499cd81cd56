Mangalore-BIN units
===================

The block is one flat level, ``mangalore_bin``, built from the units below.
Each unit is one module in ``rtl/``. Every unit on the core clock has the
inputs ``clk``, ``rst`` (the synchronised core reset, active high, used as a
synchronous reset) and, where it holds clock gates, ``scan_en``.

.. list-table:: Units
   :header-rows: 1

   * - module
     - function
   * - ``ifc``
     - draw intake, index reads on AR and R into a 24-beat buffer, unpacking,
       lookup, slot states, allocation, vertex requests, overflow entries,
       triangle queue, slot locking, draw boundaries, gather
   * - ``pcache``
     - four ``sram_sp_256x64`` banks, the per-bank arbiter, read, tag compare
       and bank select
   * - ``xform``
     - position return port and the reduced transform
   * - ``setup``
     - edge coefficients, area and cull, footprint, edge values at the origin
   * - ``bintest``
     - window stepping and the bin test of ``WINDOW_W`` x ``WINDOW_H`` bins
   * - ``cturn``
     - placement into the column, two column buffers, batch mask, flush into
       four ``sram_2p_64x64``
   * - ``packer``
     - bin-major read of the full half, zero-word drop, write pointers, AW, W
       and B
   * - ``regs``
     - register file and frame configuration
   * - ``reg_port``
     - register port front end on ``cfg_clk`` and its handshake into the core
   * - ``sram_sp_256x64``, ``sram_2p_64x64``, ``clock_gate``, ``clock_mux``,
       ``sync_2ff``, ``reset_sync``
     - wrappers, the only modules that instantiate kit cells or macros

Frame configuration
-------------------

``regs`` copies the registers into these outputs in the cycle that ``frame_start``
is high. Units read them for the whole frame.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``frame_front_cw``
     - 1
     - clockwise triangles are front-facing
   * - ``frame_grid_w``
     - 5
     - columns, 1 to 16
   * - ``frame_grid_h``
     - 5
     - effective rows, 1 to 16, at most 128 / columns
   * - ``frame_grid_bins``
     - 8
     - columns times effective rows
   * - ``frame_bin_w_log2``, ``frame_bin_h_log2``
     - 4
     - bin size in pixels, log 2, 4 to 8
   * - ``frame_scale_x``, ``frame_scale_y``
     - 18
     - viewport scale, signed, 1/16 pixel
   * - ``frame_bias_x``, ``frame_bias_y``
     - 18
     - viewport bias, signed, 1/16 pixel
   * - ``frame_mask_base``
     - 36
     - mask stream address bits 39:4
   * - ``frame_bin_base``
     - 37
     - bin stream address bits 39:3
   * - ``frame_bin_stride``
     - 21
     - bin stride bits 23:3

Unit interfaces
---------------

Every interface between units is a valid and ready handshake; a transfer
happens in a cycle with both high, and valid with its data is held until then.

.. list-table:: ``xform`` to ``pcache`` (returns)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``xf_valid``, ``xf_ready``
     - 1
     - handshake
   * - ``xf_tag``
     - 11
     - slot or overflow entry
   * - ``xf_x``, ``xf_y``
     - 18
     - snapped position, 0 when unsnappable
   * - ``xf_unsnappable``, ``xf_w_not_positive``
     - 1
     - vertex flags

.. list-table:: ``ifc`` and ``pcache`` to ``setup`` (triangles)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``tri_valid``, ``tri_ready``
     - 1
     - handshake
   * - ``tri_end_frame``
     - 1
     - marker with no triangle: the frame's END_FRAME, in order
   * - ``tri_x0``, ``tri_y0``, ``tri_x1``, ``tri_y1``, ``tri_x2``, ``tri_y2``
     - 18
     - vertex positions
   * - ``tri_unsnappable``, ``tri_w_not_positive``
     - 3
     - vertex flags, bit i for vertex i
   * - ``tri_fast``
     - 1
     - positions came from the lookup read and nothing waited
   * - ``tri_stamp``
     - 8
     - ``cycle_stamp`` in the cycle of the lookup read

``ifc`` and ``pcache`` together form the position cache, and their interface is
not a handshake. ``ifc`` raises its bank requests and ``pcache`` grants them in
the same cycle. Signals marked "per bank" are arrays of four, and "per corner"
arrays of three.

.. list-table:: ``ifc`` to ``pcache``
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``allocation_valid``, ``allocation_row``, ``allocation_tag``
     - 1, 8, 22 per bank
     - to ``pcache``
     - allocation write of this cycle
   * - ``gather_request``, ``gather_row``
     - 1, 8 per bank
     - to ``pcache``
     - gather read
   * - ``gather_grant``
     - 1 per bank
     - to ``ifc``
     - gather read granted
   * - ``lookup_request``, ``lookup_row``
     - 1, 8 per bank
     - to ``pcache``
     - lookup read
   * - ``lookup_grant``
     - 1 per bank
     - to ``ifc``
     - lookup read granted
   * - ``compare_tag``
     - 22 per bank
     - to ``pcache``
     - tag expected by the lookup read of the previous cycle
   * - ``tag_match``
     - 1 per bank
     - to ``ifc``
     - that read found the tag, or the allocation written this cycle carries it
   * - ``select_bank``
     - 2 per corner
     - to ``pcache``
     - bank whose read data gives the corner's position
   * - ``select_position``
     - 38 per corner
     - to ``ifc``
     - x, y, unsnappable, w not positive from bit 0 up
   * - ``return_slot``
     - 10
     - to ``ifc``
     - slot of the return that has just read its entry
   * - ``return_state``
     - 2
     - to ``pcache``
     - state of that slot (0 invalid, 1 pending, 2 valid, 3 valid and held)
   * - ``return_lock``, ``return_lock_slot``
     - 1, 10
     - to ``ifc``
     - a return writes its entry; the slot becomes valid and held
   * - ``overflow_waiting``
     - 4
     - to ``pcache``
     - overflow entries waiting for their return
   * - ``overflow_fill``, ``overflow_fill_entry``, ``overflow_fill_position``
     - 1, 2, 38
     - to ``ifc``
     - a return for an overflow entry
   * - ``return_completions``
     - 2
     - to ``ifc``
     - requests completed in the cycle, by a slot write or an overflow fill
   * - ``returns_busy``
     - 1
     - to ``ifc``
     - a return is between its acceptance and its write

.. list-table:: ``setup`` to ``bintest`` (edges)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``edges_valid``, ``edges_ready``
     - 1
     - handshake
   * - ``edges_end_frame``
     - 1
     - marker with no triangle
   * - ``edges_culled``, ``edges_full``
     - 1
     - the triangle is culled, or hits every bin of the grid
   * - ``edges_value``
     - 38 per edge
     - E_i at the tested corner of the first bin (c0, r0), in units of 1/16
       pixel squared
   * - ``edges_column_step``, ``edges_row_step``
     - 23 per edge
     - A_i * bw and B_i * bh in units of 256, the step of E_i from one bin
       to the next
   * - ``edges_first_column``, ``edges_last_column``
     - 4
     - footprint columns c0 and c1, clamped to the grid
   * - ``edges_first_row``, ``edges_last_row``
     - 4
     - footprint rows r0 and r1, clamped to the grid
   * - ``edges_fast``, ``edges_stamp``
     - 1, 8
     - passed on from the triangle

.. list-table:: ``bintest`` to ``cturn`` (windows)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``win_valid``, ``win_ready``
     - 1
     - handshake
   * - ``win_end_frame``
     - 1
     - marker with no triangle
   * - ``win_hits``
     - ``WINDOW_W * WINDOW_H``
     - bit ``i + j * WINDOW_W`` for window column i and row j
   * - ``win_origin_bin``
     - 7
     - bin number of the window's lower-left bin
   * - ``win_full``
     - 1
     - the triangle hits every bin of the grid
   * - ``win_last``
     - 1
     - last window of the triangle
   * - ``win_number``
     - 8
     - window count before this one, saturating
   * - ``win_fast``, ``win_stamp``
     - 1, 8
     - passed on from the triangle

``cycle_stamp`` is a free-running 8-bit cycle count in the top. It and the
``fast`` and ``stamp`` fields serve only the latency assertion in ``cturn``,
which checks, at the column write of the last window of every fast triangle,
that ``cycle_stamp - stamp + 1`` (modulo 256) is at most ``8 + win_number``.
Synthesis removes them.

.. list-table:: Status and frame control
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``frame_start``
     - ``ifc``
     - pulse when a DRAW or END_FRAME begins a frame
   * - ``frame_pending``
     - ``ifc``
     - an accepted DRAW or END_FRAME whose frame has not begun
   * - ``frame_done``
     - ``packer``
     - pulse when an END_FRAME's writes have all been acknowledged
   * - ``frame_active``
     - ``regs``
     - from ``frame_start`` to ``frame_done``
   * - ``triangle_placed``
     - ``cturn``
     - pulse for each triangle's column
   * - ``set_overflow``
     - ``packer``
     - a word was dropped at a full stream
   * - ``set_axi_error``
     - ``ifc``, ``packer``
     - a read or write response was not as expected
   * - ``set_bad_descriptor``
     - ``ifc``
     - a reserved op was accepted
   * - ``set_protocol_error``
     - ``pcache``
     - a return found its slot not pending

``STATUS.busy`` is ``frame_pending``, ``frame_start`` or ``frame_active``, so
it stays high from the acceptance of a descriptor until its frame is done.
After accepting an END_FRAME, ``ifc`` keeps ``draw_ready`` low until
``frame_done``, because the next descriptor begins a new frame. It takes that
descriptor in the cycle after ``frame_done``.

.. list-table:: ``reg_port`` to ``regs``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``access``
     - 1
     - pulse: perform one access in this cycle
   * - ``access_we``
     - 1
     - write
   * - ``access_addr``
     - 10
     - word address, ``reg_addr[11:2]``
   * - ``access_wdata``
     - 32
     - write data
   * - ``access_rdata``
     - 32
     - read data in the cycle of ``access``; ``reg_port`` holds it

Gather
------

The gather takes the triangles that did not leave the lookup on the fast path
from the queue head, in order. It reads each corner's slot from its bank, up
to one read per bank a cycle, and the positions arrive in the next cycle. A
triangle whose corners share a bank takes more than one cycle, and the corners
read earlier wait in ``partial``. The triangle is loaded into the output
register in the cycle of its last reads when that register is free and the
release queue has room for its slots.

Otherwise the triangle stays in flight. Its positions of that cycle go to
``partial``, and it is loaded in the first cycle in which the output is free
and the releases fit. Reads issued in the meantime for the next triangle are
discarded and issued again, so a stall of n cycles costs the gather n cycles.
While the triangle is held, a resolved triangle that finds the queue full
keeps the lookup from reading, as it does at any other time.

The release queue holds up to eight slots of gathered triangles. Its first two
entries are checked in every cycle against the queue and the compare stage,
and a slot that no triangle there holds, and that no lookup takes in that
cycle, becomes valid in the next cycle. A triangle of a mesh brings slightly
more than one new slot on average, so one check a cycle would fill the queue
and hold the gather below one triangle a cycle.

Corner turn
-----------

``cturn`` stores the columns of eight triangles in each of its two buffers. A
full buffer, or the partial one at END_FRAME, is flushed into the fill half of
the corner-turn macros in eight cycles, two words a cycle, and its bins are
ORed into the batch mask in the first of them. The flush of the eighth buffer
of a batch offers the batch to the packer (``batch_valid``). The packer takes
it once it has read the previous batch, and the halves then swap.

The flush goes on in the cycle of the take. Its words go to the half that the
take frees, and its bins start the next batch's mask. A flush waits only while
a batch is offered and not taken, so the corner turn places one triangle a
cycle across batch boundaries. ``win_ready`` is low while the buffer of the
next triangle is still pending and from END_FRAME until its batch is offered.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``sram_sp_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]`` (valid the cycle after a read)
   * - ``sram_2p_64x64``
     - ``write_clk``, ``write_enable``, ``write_address[5:0]``,
       ``write_data[63:0]``, ``write_mask[63:0]``, ``read_clk``,
       ``read_enable``, ``read_address[5:0]``, ``read_data[63:0]``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``clock_mux``
     - ``clk_functional``, ``clk_test``, ``select_test``, ``clk_out``
   * - ``sync_2ff``
     - ``clk``, ``rst``, ``d``, ``q``
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
