Run 011: the hand-off views in a small top
==========================================

This run took the final database of the layout of commit 03646ae (its RTL,
constraints and flow scripts checked against that commit by their checksums
in the synthesis record and the stage stamps) through ``make handoff`` and
``make views-check``. No layout stage ran again.

Constraints read back
---------------------

``make handoff`` writes the GDS, the abstract, the Liberty models at SS and
FF, the netlist with and without supply pins, the parasitics and one SDC for
each mode and corner into ``build/handoff``. Each SDC is then read into a
fresh session with the netlist and the parasitics alone and timed against the
block's timing under its own constraints. All four agree to within 0.001 ps,
in the worst slack and at every port.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, own constraints (ps)
     - setup, SDC read back (ps)
     - hold, own constraints (ps)
     - hold, SDC read back (ps)
   * - func, SS
     - +20.371
     - +20.371
     - +34.735
     - +34.735
   * - func, FF
     - +230.299
     - +230.299
     - +13.257
     - +13.257
   * - shift, SS
     - +6515.305
     - +6515.305
     - +34.735
     - +34.735
   * - shift, FF
     - +6982.205
     - +6982.205
     - +13.257
     - +13.257

The port budgets count from a reference register's clock arrival, which is
247.0 ps early and 287.6 ps late for ``clk`` at SS and 157.4 and 183.7 ps at
FF, so the numbers differ by corner. In the functional mode, output delays
take a further 14.3 to 24.1 ps at SS (7.4 to 13.7 at FF) of credit for the
clock path that the launching register shares with the reference register.
The block's timing removes that pessimism itself, and without it in the
numbers the outputs read up to 24 ps worse. The setup slack at FF is 230.3 ps with one corner
loaded, against 233.8 in the final stage's report with both corners in one
session.

The check failed as it should on two hand-edited copies of
``mangalore_bin_func_ss.sdc``. With 5 ps added to the output delay of
``vreq_valid``, the worst slack stayed the same and the port comparison
caught it::

   func_ss: setup +20.371 against +20.371 ps, hold +34.735 against +34.735 ps, largest port difference 5.000 ps (vreq_valid slack_max_rise)
   func_ss: FAIL, a port slack differs by 5.000 ps
   handoff constraints: 3 passed, 1 failed (tolerance 1 ps)

With the blanket derates deleted, setup differed by 43.9 ps and hold by
3.0 ps. A missing read-back file fails the comparison as well. The edited
file was then deleted and written again, identical to the first.

OpenSTA's ``sta`` read the same netlist, parasitics and
``mangalore_bin_func_ss.sdc`` with no error and gave +20.518 ps of setup and
+34.728 ps of hold, within 0.15 ps of the flow's timer, and slacks within
0.3 ps at the four ports compared.

The views in a top
------------------

``make views-check`` builds a die of 337.392 x 255.150 um with the block at
(43.2, 43.2) um, a BUFx4 between every block pin and a top port on the die
edge opposite it, and a BUFx12f on each clock, so that ``clk`` enters at the
block's south-west corner. The top reads the abstract and one Liberty model
at a time, with the kit's cells at the same corner, and is timed on placement
estimates with the block's periods, uncertainty and case analysis and the 5 %
derates on every cell, the block included. Setup and hold required at the
inputs and clock to output are counted from the clock's arrival at the
block's pin (23.9 ps early and 27.7 ps late at SS). The block's own figures
come from its timing under its own constraints, from the ideal clock edge at
its port. Each entry is the worst of the group, and the last column of each
corner gives the range of the difference over the group's ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 8 12 8 8 12

   * - ports
     - figure (ps)
     - block SS
     - top SS
     - top - block SS
     - block FF
     - top FF
     - top - block FF
   * - ``m_axi_*`` (146)
     - setup required
     - 806.1
     - 803.5
     - -5.5 to -0.0
     - 884.0
     - 882.8
     - -1.2 to +0.4
   * - ``m_axi_*`` (146)
     - hold required
     - 182.7
     - 172.2
     - -11.8 to -6.6
     - 139.4
     - 136.4
     - -3.8 to -2.7
   * - ``m_axi_*`` (229)
     - clock to output, late
     - 610.3
     - 557.3
     - -53.3 to -48.3
     - 334.3
     - 312.3
     - -22.2 to -20.4
   * - ``m_axi_*`` (229)
     - clock to output, early
     - 389.7
     - 345.7
     - -47.8 to -41.2
     - 226.1
     - 206.8
     - -20.0 to -18.5
   * - ``vreq_*, pret_*`` (109)
     - setup required
     - 758.2
     - 756.7
     - -3.8 to +14.1
     - 851.1
     - 857.3
     - -0.5 to +6.2
   * - ``vreq_*, pret_*`` (109)
     - hold required
     - 171.0
     - 169.3
     - -10.2 to +6.0
     - 136.3
     - 133.1
     - -3.2 to +2.9
   * - ``vreq_*, pret_*`` (45)
     - clock to output, late
     - 702.6
     - 653.7
     - -53.4 to -48.7
     - 378.9
     - 357.8
     - -22.2 to -20.5
   * - ``vreq_*, pret_*`` (45)
     - clock to output, early
     - 408.1
     - 364.1
     - -44.6 to -41.1
     - 233.6
     - 214.3
     - -19.8 to -18.6
   * - ``draw_*`` (99)
     - setup required
     - 772.6
     - 772.4
     - -3.8 to -0.2
     - 876.3
     - 876.2
     - -0.6 to +0.5
   * - ``draw_*`` (99)
     - hold required
     - 173.2
     - 163.1
     - -10.2 to -9.4
     - 139.5
     - 136.5
     - -3.2 to -2.9
   * - ``draw_*`` (1)
     - clock to output, late
     - 490.1
     - 437.1
     - -53.0 to -53.0
     - 277.2
     - 255.0
     - -22.1 to -22.1
   * - ``draw_*`` (1)
     - clock to output, early
     - 411.5
     - 367.5
     - -44.0 to -44.0
     - 237.9
     - 218.6
     - -19.3 to -19.3
   * - ``reg_*`` (44)
     - setup required
     - 4899.9
     - 4896.8
     - -3.8 to +0.0
     - 4948.9
     - 4949.2
     - -0.2 to +0.4
   * - ``reg_*`` (44)
     - hold required
     - 42.3
     - 32.3
     - -10.2 to -9.4
     - 37.6
     - 34.4
     - -3.3 to -2.9
   * - ``reg_*`` (33)
     - clock to output, late
     - 345.4
     - 292.6
     - -53.4 to -52.6
     - 169.6
     - 147.5
     - -22.3 to -22.0
   * - ``reg_*`` (33)
     - clock to output, early
     - 265.2
     - 221.1
     - -44.2 to -43.6
     - 137.0
     - 117.6
     - -19.4 to -19.2
   * - ``scan_in, scan_out`` (16)
     - setup required
     - 826.9
     - 827.3
     - -3.6 to +0.9
     - 917.6
     - 917.6
     - -0.6 to +0.0
   * - ``scan_in, scan_out`` (16)
     - hold required
     - 180.3
     - 170.1
     - -10.4 to -5.9
     - 138.2
     - 135.0
     - -3.2 to -3.0
   * - ``scan_in, scan_out`` (16)
     - clock to output, late
     - 719.6
     - 670.8
     - -53.4 to -45.9
     - 387.6
     - 366.2
     - -22.1 to -20.5
   * - ``scan_in, scan_out`` (16)
     - clock to output, early
     - 437.2
     - 390.2
     - -48.3 to -44.0
     - 249.7
     - 230.3
     - -20.4 to -19.2

The top reads clock to output 41 to 53 ps earlier at SS and 18 to 22 ps
earlier at FF. The block's constraints put a BUFx4 with 10 fF of load on the
``clk`` port, which the models leave out because they were written without
driving cells. That driver alone accounts for 37.4 ps of the late figure at
SS and 15.7 ps at FF. The rest is the load: the block's constraints put 10 fF
on every output, and the top's BUFx4 and its wire come to 4.4 to 4.5 fF at
``vreq_valid``. The drivers on the data inputs offset the one on the clock,
so the required times at the inputs differ by -11.8 to +14.1 ps at SS and
-3.8 to +6.2 ps at FF, port by port. Against the block timed without
drivers, as the models were written, the top's input figures are up to
7.6 ps earlier at SS and 3.0 ps at FF, because the top's buffer gives the
pin a slew and the models' setup tables grow and hold tables shrink with it.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure (ps)
     - no drivers - block, SS
     - top - no drivers, SS
     - no drivers - block, FF
     - top - no drivers, FF
   * - setup required
     - -2.3 to +19.8
     - -7.6 to -2.1
     - -0.7 to +7.9
     - -3.0 to -0.4
   * - hold required
     - -10.2 to +10.0
     - -5.3 to -0.7
     - -3.9 to +3.8
     - -2.1 to +0.2
   * - clock to output, late
     - -37.4 to -37.3
     - -16.1 to -8.5
     - -15.7 to -15.7
     - -6.6 to -4.7
   * - clock to output, early
     - -32.7 to -32.6
     - -15.5 to -8.4
     - -13.8 to -13.7
     - -6.6 to -4.8

The models carry the block's derates in their setup and hold arcs only. Their
clock-to-output arcs are nominal: at ``vreq_valid`` the late table gives
607.6 ps at 10 fF, where the block's late arrival without drivers is
637.96 ps, 5 % more. A top that leaves the block's cell underated
reads clock to output 12.8 to 31.9 ps early at SS and 6.5 to 17.4 ps at FF.
The hand-off note says so.

Supply pins
-----------

The abstract has one pin for each supply net, with 45 straps of 1.6 um on M9
for each, and obstructs M1 to M9 over the whole die, the pins included. There
are no pins on M8. With the block at (43.2, 43.2) um, the strap centres lie 4
and 44 nm off the kit's 80 nm M9 tracks in turn. The straps repeat every
5.4 um, 67.5 tracks, so at most half of a net's straps can be centred on a
track wherever the block is placed.

A top mesh of 1.6 um straps at 5.4 um on M8 and M9, which lines up with the
block's straps, was built with pdngen::

   supply VDD: 0 of 45 pin shapes reached by a top strap, M9 straps end 1.04 um short of the block edge
   supply VSS: 0 of 45 pin shapes reached by a top strap, M9 straps end 1.04 um short of the block edge

The grid analysis reports both nets cut off at the block. The top must join
all 90 straps, 45 of each net, and a grid on M8 and M9 cannot, since pdngen
joins a macro's pins only from a layer above, and M9 is the top layer of the
mesh. In trial sessions on edited copies of the abstract, outside
``views-check``, the straps still stopped 2.0 um short of the pins with the
M9 obstruction removed, and 2.0 um short of the block with the pins drawn to
the die edge. OpenROAD's pdngen stopped at the same place as the flow's. A
grid on the kit's Pad layer with V9 onto the straps was tried once and left
the block cut off as well. This stays open. Either the top draws M9 shapes
of its own onto the straps, or the block offers its supply where the top's
grid can reach it.

Not checked
-----------

The top was timed on placement estimates, with no routing, and with one
buffer in each clock. The models describe the functional mode only, so scan
shift was not timed in the top. Ports that the comparison leaves out are the
clocks, the resets (bounded by ``set_max_delay``), ``test_mode`` and
``scan_en`` (case analysis), and the nine constant outputs, which have no arc
in the models. The kit's extraction rules hold one model, so the SS and FF
timing above use the same parasitics, as sign-off does for this kit.

Run times
---------

``make handoff`` took 80 to 84 s from a new netlist on (nine sessions,
1.1 GB at most), and 39 s to write and check one SDC again. ``make
views-check`` took 20 to 22 s (0.8 GB). OpenSTA's reading took 159 s
(1.7 GB).
