Run 022: trial of the fast grade at 833.3 ps
============================================

The fast grade clocks the block at 1200 MHz (833.3 ps) and keeps every other
figure of the specification, the external port delays among them, so every
port budget of the core clock loses 104.2 ps (``doc/plan.rst``, Port
budgets). This run times release 1.1's final layout at that period, and then
builds release 1.1's flow again with the core clock at 833.3 ps, from
synthesis through the clock tree and a global route, and on to the final
database. Setup is at the slow corner with the specification's uncertainty
and derates. Nothing here was signed off.

The classes come from ``flow/path_classes.tcl`` (``make path-classes``): each
endpoint falls in one class by its startpoint and endpoint (a port group, a
macro of a unit, a clock gate's enable, or the units of two registers), and a
class gets its worst slack, the sum of its negative slacks and its number of
endpoints. "cells" counts the cells on the class's worst path and "added"
those that layout added to it (repair, port and tree buffers, resized logic
renamed by repair).

Release 1.1's final layout at 833.3 ps
--------------------------------------

The final database and parasitics of run 021 (commit fca6177), timed with
``CORE_PERIOD_PS=833.3``: 1,077 endpoints fail, WNS -72.1 ps, TNS -20,786 ps.

.. list-table:: Failing classes, release 1.1 at 833.3 ps
   :header-rows: 1

   * - class
     - WNS
     - TNS
     - endpoints
     - cells, added
   * - setup's multipliers (``u_setup`` to ``u_setup``)
     - -72.1
     - -6,535.5
     - 205
     - 23, 5
   * - transform's divider (``u_xform`` to ``u_xform``)
     - -62.6
     - -5,908.1
     - 175
     - 27, 3
   * - bin test (``u_bintest`` to ``u_bintest``)
     - -61.6
     - -406.1
     - 17
     - 24, 3
   * - cache read with tag compare and bank select (bank read data to
       ``u_ifc``)
     - -59.6
     - -3,967.0
     - 439
     - 19, 1
   * - packer
     - -59.0
     - -418.5
     - 14
     - 23, 2
   * - AXI inputs (``m_axi_arready`` to the fetch unit's reservation count)
     - -53.9
     - -804.6
     - 54
     - 10, 1
   * - clock gate enables in ``u_ifc`` (from bank read data)
     - -48.5
     - -1,583.5
     - 86
     - 18, 2
   * - fetch unit control (``u_ifc.u_index_fetch``)
     - -38.3
     - -236.4
     - 16
     - 32, 7
   * - ``u_ifc`` to ``u_setup``
     - -37.7
     - -447.6
     - 40
     - 16, 0
   * - ``u_pcache`` registers to ``u_ifc``
     - -35.4
     - -49.9
     - 2
     - 22, 1
   * - ``u_ifc`` to ``u_ifc``
     - -34.3
     - -322.4
     - 16
     - 18, 2
   * - ``u_regs`` to ``u_regs``
     - -29.7
     - -45.6
     - 2
     - 21, 3
   * - cache control (``u_pcache`` to ``u_pcache``)
     - -11.4
     - -17.5
     - 2
     - 18, 1
   * - clock gate enables in ``u_pcache``
     - -8.9
     - -38.9
     - 6
     - 17, 3
   * - ``u_regs`` to ``u_setup``
     - -1.8
     - -2.9
     - 2
     - 16, 0
   * - cache bank address from ``u_ifc``
     - -1.7
     - -1.7
     - 1
     - 17, 1

No output fails, and no draw, west, scan or register port input. The AXI
ready input's worst path passes the input buffer, an ``OA21`` into the
fetch unit's reservation count and its adder (255 ps of logic), and its
capturing register sits 51 ps ahead of the mean arrival that the budget
counts from. The internal classes miss by 35 to 72 ps, the 104 ps less the
38 ps that release 1.1 kept, so the layout's paths were simply built for
937.5 ps.

Release 1.1's flow at 833.3 ps
------------------------------

The worktree of commit 902a799's flow (release 1.1's flow with the core
period as a variable, and the restitch's tail buffer named apart, which the
first attempt needed: setup repair had put a buffer between a chain's last
flop and its ``scan_out`` buffer, and the new buffer's name clashed), in a
fresh build folder, ``make gds`` at four threads.

.. list-table:: Stages at 833.3 ps, the flow's own timing
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
     - cells
   * - synthesis (medium effort)
     - missed by 36 ps by synthesis's estimate (FLOW-040)
     -
     - 89,603, 21,295 registers
   * - placement, estimated wires
     - +34.8 (0 failing)
     -
     - 96,356, of which 8,795 SLVT (9.13 %)
   * - clock tree, estimated wires
     - +1.5
     - +10.0
     -
   * - global route (``make path-classes``)
     - +7.0 (0 failing)
     -
     -
   * - detailed route, extracted
     - +14.9
     - +6.7
     -
   * - ECO stage
     - +22.5
     - +14.2
     -
   * - final
     - +22.5
     - +14.2
     - 98,861 standard cells, 16,485.1 um2

A sign-off run of the trial's final layout at the fast grade
(``--only slack,clocks,electrical,power,goals -j 4``) passed slack, 45 of 45
items, and electrical, 13 of 13, in 24 minutes beside other jobs: setup
+26.3 ps at SS and hold +13.4 ps at FF in the functional mode, read from its
reports. It was stopped before its clocks and power checks ended, to leave
the machine to run 023.

.. list-table:: Classes at global route (worst slack, endpoints), release 1.1's flow at 833.3 ps
   :header-rows: 1

   * - class
     - worst
     - endpoints
     - cells, added
   * - ``u_ifc`` to ``u_ifc``
     - +7.0
     - 9,316
     - 20, 3
   * - AXI inputs
     - +7.2
     - 236
     - 9, 3
   * - transform
     - +8.8
     - 2,577
     - 21, 2
   * - setup
     - +9.3
     - 1,878
     - 23, 3
   * - clock gate enables in ``u_ifc``, from bank read data
     - +14.5
     - 320
     - 18, 3
   * - packer
     - +17.0
     - 8,195
     - 20, 1
   * - clock gate enables in ``u_pcache``
     - +24.1
     - 37
     - 18, 5
   * - cache control
     - +25.9
     - 355
     - 19, 3
   * - cache read with tag compare and bank select
     - +26.0
     - 2,669
     - 20, 4
   * - bin test
     - +28.5
     - 662
     - 25, 0
   * - fetch unit control
     - +30.4
     - 8,319
     - 14, 2
   * - AXI outputs
     - +53.4
     - 229
     - 3, 1
   * - window placement with the column write (corner-turn macro writes)
     - +58.2
     - 286
     - 11, 4
   * - draw inputs
     - +61.7
     - 118
     - 7, 2
   * - clock gate enables in ``u_cturn`` (the write gates of DR-20)
     - +94.1
     - 24
     - 9, 1
   * - west outputs, west inputs
     - +126.6, +139.2
     - 45, 127
     - 3, 5
   * - scan outputs, scan inputs
     - +183.5, +183.9
     - 16, 16
     - 4, 4

The bank read path's macro clock passes its gate and one buffer and reaches
the bank at 294.9 ps, against 291.7 ps at the register that the AXI input
class counts from, so the macro clock gates cost that path nothing once the
tree balances them (DR-21). The clock gates' enables carry the gate cell's
setup of up to 118 ps (``ICGx6p67DC``) and have 14.5 ps left.

.. image:: 022-trial-place.png

.. image:: 022-trial-route.png

The pictures are the trial's placement and routed layout (``make place``
and ``make final`` pictures of its build).

Levers
------

Every class meets at global route once the whole flow aims at 833.3 ps, so
no path calls for an RTL change, and the AXI ready inputs, the tightest port
class, keep 7.2 ps with the same logic. What the paths call for:

- synthesis against 833.3 ps at high effort, since medium missed the clock
  by 36 ps by its own estimate (high met it with 87,597 cells against
  89,603);
- run 020's placement repair changes, since the trial's placement added the
  same kinds of buffers on long nets that run 019 traced;
- SLVT only where repair puts it: 9.13 % of the cells after placement here,
  against the limit of 28 %, with the leakage judged by the energy per cycle;
- the port registers and the logic beside the banks stay where they are, as
  the AXI and draw inputs meet with the current placement.

Run 023 takes the first two.
