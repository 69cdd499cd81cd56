Run 003: placement of the RTL with the higher rate
==================================================

The RTL of commit 3834a51 changes the lookup, the return path, the draw port
and the transform's last stage to raise the workload's rate from 0.441 to
0.504 triangles a cycle. Its synthesis meets the clock by 13 ps at
synthesis's own estimate, and the changed ifc logic was not shown to keep
60 ps of margin in a unit synthesis, so the whole design was placed again
with the flow of run 002.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - worst setup slack (ps)
     - +41.0
     - +36.6
   * - total negative slack (ps)
     - 0
     - 0
   * - placed cells
     - 93,672
     - 94,052
   * - standard-cell area (um2)
     - 15,784
     - 15,769
   * - SLVT cells
     - 7.07 %
     - 6.61 %

All 20 checks of the placed design pass, and the scan chains are 1,331 and
1,332 flip-flops long. The bench passes all eleven runs on this RTL with
99.6 % of lines and 98.5 % of branches covered. Hold, the clock tree and
routing are not part of this run.
