First full synthesis
====================

The RTL of commit ``a7255cf`` was synthesized by ``make synth`` against the
functional constraints, with the slow-corner (SS) Liberty of the RVT and LVT
cells and the window at its default of 4 x 2. Registers keep their RTL names
and polarity, and the units are counted in the flat netlist by the path that
every cell name begins with. Timing is the synthesis estimate of the layout
(wires, clock tree and port buffers) with ideal clocks.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - planned cells
     - planned flops
   * - ``ifc`` (with ``index_fetch``)
     - 42,921
     - 10,454
     - 6,619.5
     - 16,000
     - 8,000
   * - ``pcache`` (with four ``fakeram_256x64``)
     - 2,219
     - 236
     - 3,058.9
     - 3,000
     - 500
   * - ``xform``
     - 9,389
     - 1,392
     - 1,292.7
     - 7,000
     - 700
   * - ``setup``
     - 10,841
     - 1,051
     - 1,478.3
     - 7,000
     - 1,000
   * - ``bintest``
     - 3,599
     - 456
     - 478.6
     - 3,000
     - 400
   * - ``cturn`` (with four ``fakeregfile_64x64``)
     - 6,413
     - 2,359
     - 2,133.0
     - 7,000
     - 2,300
   * - ``packer``
     - 10,385
     - 4,694
     - 2,062.6
     - 6,000
     - 3,500
   * - ``regs`` and ``reg_port``
     - 1,858
     - 558
     - 285.1
     - 3,000
     - 1,200
   * - reset synchronisers and clock mux
     - 14
     - 4
     - 2.3
     -
     -
   * - top level
     - 1,532
     - 0
     - 96.6
     -
     -
   * - total
     - 89,171
     - 21,204
     - 17,507.5
     - 52,000
     - 17,600

The top level holds logic that optimisation moved across unit borders, mostly
from ``ifc``. The macros take 3,669.2 um2, so the standard cells take
13,838.3 um2. The flops count every ``DFFHQN`` and the four ``DFFASRHQNx1`` of
the reset synchronisers. There are 249 clock gates.

.. list-table:: Summary
   :header-rows: 1

   * - figure
     - value
   * - cells, macros included
     - 89,171
   * - flops
     - 21,204
   * - area
     - 17,507.5 um2
   * - worst slack at the slow corner, synthesis estimate
     - +10 ps
   * - threshold voltages
     - RVT 77.6%, LVT 22.4%, SLVT 0%
   * - equivalence with the RTL
     - proved (exit 0)

SLVT was not needed, because the estimate meets the clock with RVT and LVT
alone.

Window size
-----------

The same commit was synthesized with ``WINDOW_W`` and ``WINDOW_H`` overridden
in synthesis only.

.. list-table::
   :header-rows: 1

   * - window
     - cells
     - flops
     - area (um2)
     - ``bintest`` cells
     - ``cturn`` cells
     - LVT share
     - slack (estimate)
   * - 2 x 2
     - 86,985
     - 21,121
     - 17,261.9
     - 2,358
     - 5,937
     - 20.9%
     - +1 ps
   * - 4 x 2
     - 89,171
     - 21,204
     - 17,507.5
     - 3,599
     - 6,413
     - 22.4%
     - +10 ps
   * - 4 x 4
     - 89,805
     - 21,295
     - 17,692.9
     - 5,084
     - 7,165
     - 21.5%
     - -1 ps

The window moves the count by 2,820 cells between its bounds, while the
design is 39,000 cells above the planned 50,000 before layout adds its
buffers. No window brings the placed count near 50,000. The 2 x 2 window
comes nearest, at 86,985 cells before layout. The size estimate of the plan
has to be corrected instead, mostly for ``ifc``. Its index buffer
(4,299 flops in ``index_fetch``), triangle queue (2,368 flops) and 2,048
slot-state flops, with the 1,024-way reads of the slot states, take 42,921
cells against 16,000 planned.

Worst paths
-----------

Synthesis sizes every path until it just meets the clock, so the reported
slacks sit near zero and only show which paths have the least room. These are
the latest paths of the estimate at 4 x 2.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
     - note
   * - ``u_setup/cycle2_x[0][1]``
     - ``u_setup/cycle3_cross[2][29]``
     - +10.3 ps
     - area product of cycle 3, 25 cells deep
   * - ``u_ifc/ahead_number[0][2][4]``
     - ``u_ifc/ahead_ready[0]``
     - +10.7 ps
     - slot-state read for the next gather
   * - ``u_xform/stage_divisor[2][0]``
     - ``u_xform/stage_remainder[2][21]``
     - +12.7 ps
     - divider step of the reciprocal
   * - ``u_xform/post_axis[16]``
     - ``u_xform/m1_high[35]``
     - +13.4 ps
     - viewport scale product
   * - ``m_axi_arready``
     - ``u_ifc/u_index_fetch/reserved[3]``
     - +23.8 ps
     - input used before any flop
   * - ``m_axi_wready``
     - ``u_packer/m_axi_awaddr[24]``
     - +36.9 ps
     - input used before any flop
   * - ``u_ifc/u_index_fetch/m_axi_rready``
     - ``m_axi_rready``
     - +186.6 ps
     - registered output

The two input paths reach the flops through logic, although the interface
description has every input registered at the block edge. They meet the
470 ps budget in synthesis but leave the least room of the port paths.

The timer on the netlist, with ideal clocks and no buffering, reports
-872 ps (synthesis) and -276 ps (the layout tool) on the pointer updates of
``u_packer``. These nets fan out to 128 to 210 flops and are left to
placement to buffer (316 such nets), so neither figure is a slack of the
design.

Commit ``8c2e55b`` then registered the cross products of ``setup`` apart
from their difference. At that commit the design has 88,053 cells, 21,312
flops and 17,436.3 um2, meets the clock by 22 ps in the estimate with 22.6%
LVT, and is again proved equal to the RTL. The latest path now runs from
``u_setup/cycle3_product[0][0]`` to ``u_setup/cycle4_culled`` (+21.8 ps),
followed by the divider step of ``xform`` (+31.4 ps).

Clock mux folded into its loads
-------------------------------

The first full synthesis, on the RTL before commit ``708053f``, missed the
clock by 1,156 ps. Written as an assignment, the clock mux of the
configuration domain was merged with its loads into ``OA222x2`` cells that
take ``clk`` on two pins. Case analysis on ``test_mode`` cannot close such a
pin, so the configuration flops were clocked by ``clk`` and ``cfg_clk``, and
the register inputs, which have 2,000 ps of ``cfg_clk``, were held to the
937.5 ps bound of the crossing. The reset bypass of the synchronisers was
merged the same way. Commit ``708053f`` builds both muxes from an inverter and
an ``AO22x2`` cell in their wrappers, and synthesis keeps every kit cell that
a wrapper instantiates.

.. code-block:: text

   Note: [FLOW-040] 91457 cells, 21679 of them registers, area 17743.5; the clock of 938 ps is missed by 1156 ps, at clk, cfg_clk by 1190 ps
   Note: [FLOW-046] the latest path runs from reg_wdata[0] to u_reg_port/held_wdata[0]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - slack (estimate)
     - latest path
   * - before ``708053f``
     - 91,457
     - -1,156 ps
     - ``reg_wdata[0]`` to ``u_reg_port/held_wdata[0]``
   * - ``a7255cf``
     - 89,171
     - +10 ps
     - ``u_setup/cycle2_x[0][1]`` to ``u_setup/cycle3_cross[2][29]``

Other RTL changes between the two runs account for part of the difference in
cells.

Checks
------

The netlist was proved equal to the RTL by ``make equivalence`` in about a
minute. A copy with one ``AND2x2`` in ``u_xform`` changed to ``OR2x2`` made
the same job end without a proof after its 540 s budget (exit 2), and the
target failed as it should. It did not name the changed gate.

Sign-off's early run on the synthesized netlist passed the checks lock, sdc,
constrained and exceptions in both modes (``SIGNOFF PARTIAL``, 44,704 timed
endpoints, 506 of them under the 10 exceptions). the layout tool's ``check_setup`` is
clean in the shift mode and lists only the two reset inputs, which are bounded
by ``set_max_delay``, in the functional mode.

Not checked here: timing after placement, the shift mode in synthesis (which
builds for the functional constraints alone), and glitches and crossings in
the equivalence check, which runs with ``control_rule: off``.
