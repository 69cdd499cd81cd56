Run 001: first placement of the full netlist
============================================

The first synthesis of the whole RTL (netlist checksum ``dcb29741``, taken
before the cache units were committed) was carried through the floorplan,
scan swap, pins, power grid, global placement, scan stitching and detailed
placement with four threads, in about one minute. The run fixes the outline
from the synthesized area and shows that the netlist is close to twice the
planned size.

Outline
-------

The floorplan derives the core from the netlist, each flop counted at the
size of its scan twin::

   outline: 89915 cells of 15574.3 um2 with 21547 flops at scan size
   outline: macros 3745.3 um2
   outline: core area (15574.3 + 3745.3) / 0.47 = 41105.5 um2
   outline: core 248.292 x 165.510 um, utilization 47.01 %

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 001
   * - netlist cells
     - 52,000
     - 89,915
   * - flops
     - 17,600
     - 21,547
   * - standard-cell area at scan size (um2)
     - 9,855
     - 15,574
   * - core (um)
     - 208 x 139
     - 248.29 x 165.51
   * - utilization with taps at the floorplan
     - 47 %
     - 47.42 %
   * - placed cells, taps and macros left out
     - 50,000
     - 98,116

The macro regions of the architecture plan scale with the core width (1.194),
so the cache banks sit at x = 61.8 to 117.2 um around a 22 um channel and the
corner-turn stack is centred at x = 205.1 um. With 98,116 placed cells before
the clock tree and hold repair, the block will exceed the 100,000 cells of
the sign-off configuration, so the size goes back to the RTL and the window
choice.

Clock mux merged by synthesis
-----------------------------

The first attempt stopped in the global placement stage::

   constraints: Warning: There are 82 register/latch pins with multiple clocks.

Synthesis had merged the configuration clock mux into one ``OA222x2`` gate
(``_19951_``) that takes ``clk`` on two inputs, so case analysis on
``test_mode`` cannot stop ``clk`` from reaching the register port and the
configuration reset synchroniser. The netlist must keep the mux as a cell of
its own. For this run only, a copy of the constraints disabled the two ``clk``
arcs of that gate, and the committed constraints are unchanged. The reset
synchronisers' bypass mux was merged in the same way, so ``rst_n`` is timed
as data into ``u_ifc.slot_state`` under its 937.5 ps bound (met by 121 ps).

Timing
------

Setup at the slow corner with ideal clocks, placement parasitics, the 5 %
derates and the 10 % SRAM derate: WNS -177 ps, TNS -266.8 ns. The worst path
of each unit goes back to its RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - start
     - end
     - slack (ps)
   * - ``pcache``
     - ``u_ifc.gather_pointer[0]``
     - ``u_pcache.probe_row[31]``
     - -177
   * - cache bank address
     - ``u_ifc.gather_pointer[0]``
     - ``g_bank[0]`` ``addr_in[7]``
     - -157
   * - ``ifc``
     - ``g_bank[3]`` read data
     - ``u_ifc.slot_state[807][1]``
     - -153
   * - ``xform``
     - ``u_xform.m2_quotient[15]``
     - ``u_xform.m3_high[32]``
     - -145
   * - ``setup``
     - ``u_setup.cycle2_x[2][1]``
     - ``u_setup.cycle3_cross[1][30]``
     - -144
   * - ``bintest``
     - ``u_bintest.row_offset[1][0][14]``
     - ``u_bintest.win_hits[0]``
     - -115
   * - ``packer``
     - ``u_packer.s1_bin[3]``
     - ``u_packer.s2_offset[27]``
     - -80
   * - ``regs``
     - ``u_regs.grid_w_code[3]``
     - ``u_regs.frame_grid_bins[7]``
     - 12
   * - ``cturn``
     - ``u_regs.frame_grid_bins[5]``
     - ``u_cturn.g_slot[15].stored[81]``
     - 133

The worst path is logic, not wire: about 30 cells from the gather pointer
through the lookup select of ``ifc`` into the probe row of ``pcache``,
1,047 ps against 870 ps required, with little of it in the wires.
Ports meet their budgets (``vreq_index[16]`` by 161 ps,
``m_axi_arready`` by 44 ps). An earlier pass of the same netlist, whose only
difference was the x positions of the scan pins, gave -180 ps and moved the
worst slack of single units by up to 35 ps, so differences of that size
between runs are placement noise.

Congestion and scan
-------------------

The trial global route started with 21,515 tracks of overflow on 2,531 gcell
edges and ended with none after five more rounds. The tightest gcell, at
117 %, lies at (201, 98) um on the pin face of the corner-turn stack. Layer
usage is 11.9 % on M2, 16.0 % on M3, 21.3 % on M4, 10.1 % on M5, 19.7 % on
M6 and 13.9 % on M7.

All 21,547 flops were swapped for scan flops and stitched into 16 chains of
1,346 and 1,347, whose links average 2.73 um (59 mm in all). The four flops
of the reset synchronisers (``DFFASRHQNx1``) stay out of the chains, since no
scan flop of the kit has an asynchronous reset. Placement buffered ``scan_en``, which drives four
buffers after repair.

Checks
------

The placed-design check passed 18 of 18 items on the floorplan database and
20 of 20 on the placed one. On a copy of the placed database with
``m_axi_wdata[5]`` moved to the west edge it failed as it should::

   check pin_sides: FAIL, 817 pins, 1 on a wrong edge or layer {m_axi_wdata[5] on the west edge in M4}
   check summary: 19 passed, 1 failed

The checks of the placement stages were seen to fail in the same way. With
bank 1 left movable and one tap's VDD pin disconnected, and with constraints
that name a missing port and pin, they stop with::

   macros: 8 macros with 1 faults
   supplies: 1 supply pins unconnected
   constraints: 3 commands match nothing in bad.sdc

The kit's rule deck did not finish on the whole die in 15 minutes, so it was
run on a 40 x 30 um window of the floorplan's GDS over the south-west corner
of bank 2, the access channel and an M8 and M9 crossing. The V6 and V8 arrays
with their wider cut pitch are clean. Every V7 under a 1.6 um M8 strap is
marked ``V7.M8.AUX.2`` (98 in the window), a rule that asks for V7 to be as
wide as the M8 wire above it. Sign-off has to show whether it counts this
class against the block. The other 30 marks (``V7.W.1``, ``V1.W.1`` and well
rules) lie on cells and vias cut by the window's edge. The unclipped via
masters hold only 32 x 32 nm V7 cuts.

Not checked in this run: hold (no clock tree yet), routing and its DRC, the
early sign-off run, and equivalence of the scan netlist.
