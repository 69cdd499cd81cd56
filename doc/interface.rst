Mangalore-BIN interface
=======================

``mangalore_bin`` has five interfaces on the core clock, a register port on the
configuration clock, and test ports. Every input and output of an interface
is registered at the block edge, with one exception: the ready of an output
channel (``m_axi_arready``, ``m_axi_awready``, ``m_axi_wready``, ``vreq_ready``)
enables that channel's output register through one gate in the same cycle,
because a ready held over to the next cycle would let one transfer be taken
twice. Behaviour behind the ports is defined in the specification
(``doc/specification.rst``).

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 937.5 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``cfg_clk``
     - in
     - 1
     - configuration clock, 5.0 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

.. list-table:: Draw descriptor (south edge, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``draw_valid``
     - in
     - 1
     - descriptor valid
   * - ``draw_ready``
     - out
     - 1
     - descriptor accepted when both are high
   * - ``draw_data``
     - in
     - 128
     - descriptor

.. list-table:: Vertex request and position return (west edge, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``vreq_valid``
     - out
     - 1
     - request valid
   * - ``vreq_ready``
     - in
     - 1
     - request taken when both are high
   * - ``vreq_index``
     - out
     - 32
     - vertex number
   * - ``vreq_tag``
     - out
     - 11
     - slot 0 to 1023 or overflow entry 1024 to 1027
   * - ``pret_valid``
     - in
     - 1
     - return valid
   * - ``pret_ready``
     - out
     - 1
     - return taken when both are high
   * - ``pret_data``
     - in
     - 128
     - FP32 x, y, z, w from bit 0 up
   * - ``pret_tag``
     - in
     - 11
     - tag of the request

.. list-table:: AXI4 master (east edge, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - 16-byte aligned
   * - ``m_axi_arid``
     - out
     - 4
     - always 0
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 128
     - index beat
   * - ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 4, 2, 1
     - checked, see ``STATUS.axi_error``
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``m_axi_awaddr``
     - out
     - 40
     - 8-byte aligned
   * - ``m_axi_awid``
     - out
     - 4
     - always 0
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``m_axi_wdata``
     - out
     - 128
     - mask or bin word
   * - ``m_axi_wstrb``
     - out
     - 16
     - all ones, 0x00FF or 0xFF00
   * - ``m_axi_wlast``
     - out
     - 1
     - always 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 4, 2
     - checked, see ``STATUS.axi_error``

The other AXI4 signals are not ports. The interconnect ties them to AXI's
defaults: one beat a burst (AxLEN 0), 16 bytes a beat (AxSIZE 4), incrementing
bursts, normal access, and zero cache, protection, QoS and region fields.

.. list-table:: Register port (south edge, ``cfg_clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request level
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

Registers
---------

Reads of unlisted addresses return 0, and writes to them or to read-only
registers are ignored. Fields not listed read as 0. Every register resets to 0
except ``ID``.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D420001
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``FRONT_CW``: clockwise triangles are front-facing
   * - 0x008
     - ``GRID``
     - RW
     - 3:0 ``GRID_W`` - 1; 7:4 ``GRID_H`` - 1; 10:8 ``BIN_W_LOG2`` - 4; 14:12 ``BIN_H_LOG2`` - 4 (codes above 4 act as 4)
   * - 0x010
     - ``SCALE_X``
     - RW
     - 17:0 viewport scale x, signed, 1/16 pixel
   * - 0x014
     - ``SCALE_Y``
     - RW
     - 17:0 viewport scale y, signed, 1/16 pixel
   * - 0x018
     - ``BIAS_X``
     - RW
     - 17:0 viewport bias x, signed, 1/16 pixel
   * - 0x01C
     - ``BIAS_Y``
     - RW
     - 17:0 viewport bias y, signed, 1/16 pixel
   * - 0x020
     - ``MASK_BASE_LO``
     - RW
     - 31:4 mask stream address bits 31:4
   * - 0x024
     - ``MASK_BASE_HI``
     - RW
     - 7:0 mask stream address bits 39:32
   * - 0x028
     - ``BIN_BASE_LO``
     - RW
     - 31:3 bin stream address bits 31:3
   * - 0x02C
     - ``BIN_BASE_HI``
     - RW
     - 7:0 bin stream address bits 39:32
   * - 0x030
     - ``BIN_STRIDE``
     - RW
     - 23:3 bytes between bin streams
   * - 0x040
     - ``STATUS``
     - RO
     - 0 ``busy``; 1 ``overflow``; 2 ``axi_error``; 3 ``bad_descriptor``; 4 ``protocol_error``
   * - 0x044
     - ``FRAME_COUNT``
     - RO
     - frames completed since reset, wrapping
   * - 0x048
     - ``TRIANGLE_COUNT``
     - RO
     - triangles placed in the current frame, or the last one when idle

``busy`` is high from the acceptance of a DRAW or END_FRAME until its frame has
completed. ``FRAME_COUNT`` increments, and ``busy`` falls unless another frame
is waiting, no earlier than the third rising edge of ``clk`` after the edge
that takes the frame's last write response. The delay beyond that is free,
because the packer still reads the words of the frame that are not written,
and it is longest where the frame's last words are dropped at the pointer
limit. ``axi_error`` is set at the second rising edge of ``clk`` after the
edge that takes the faulty R beat or B response. The time from a reserved
descriptor's handshake to ``bad_descriptor``, from a dropped return's
handshake to ``protocol_error``, and from a batch's last triangle to
``overflow`` is free, because each waits behind the descriptors, returns or
batches ahead of it.

``overflow``, ``axi_error``, ``bad_descriptor`` and
``protocol_error`` are sticky and are cleared when a frame begins.
``TRIANGLE_COUNT`` restarts at 0 when a frame begins.

The registers from ``CONTROL`` to ``BIN_STRIDE`` are frame settings. A frame
copies them when its first descriptor is taken, one cycle after that
descriptor's handshake on the draw port, and keeps the copy to its end. A
write whose request is raised after that handshake therefore applies from the
next frame, and a write acknowledged before the descriptor is offered applies
to the frame that it begins. Settings never change under a running draw, even
while its positions are outstanding and the next draw is already fetching
indices. Draws that need different viewports or cull modes go in different
frames.
