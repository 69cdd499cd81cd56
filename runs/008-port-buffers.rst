Run 008: a buffer on every port
===============================

Run 007 failed the electrical check on one item::

   fail port_buffers: 372 ports meet logic with no buffer or pad between:
   cfg_rst_n, draw_data[100], draw_data[101], draw_data[102], draw_data[103]
   and 367 more

The placement stage had repaired slews and loads but put no cell between a
pin and its port register or reset synchroniser. It now runs buffer_ports
on the inputs and outputs before repair_design. Constant outputs, the clock
inputs and the inputs under case analysis (``test_mode``, ``scan_en``, which
has its own buffer tree) get none. The rest of the flow is unchanged; the
layout was rebuilt from the synthesis of the frozen RTL to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - port buffers inserted
     - 0
     - 415 inputs, 324 outputs
   * - setup after placement, SS (ps)
     - +36.6
     - +36.4
   * - setup, final, SS (ps)
     - +17.7 (flow), +25.8 (sign-off)
     - +25.6 (flow), +33.5 (sign-off)
   * - hold, final, FF (ps)
     - +7.1 (flow), +7.0 (sign-off)
     - +6.7 (flow), +6.6 (sign-off)
   * - SLVT cells after placement
     - 6.61 %
     - 5.72 %

The sign-off figures of run 008 come from the timing reports of a run of the
electrical, slack and clocks checks alone on its layout, which passed the
electrical check (13 of 13 items, port buffers among them) and the slack
check (45 of 45). The placed netlist is proved equal to the RTL, and all 20
checks of the placed design pass. The worst setup path is now
``u_setup.cycle2_x[1][2]`` to ``u_setup.cycle3_product[1][26]``, and the worst
hold path ``u_xform.post_reciprocal[18]`` to ``u_xform.post_reciprocal[19]``, a
scan hop. A whole sign-off of this layout, with the IR drop still open, is
the next run.
