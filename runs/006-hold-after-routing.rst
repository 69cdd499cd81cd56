Run 006: hold repair on extracted wires
=======================================

Run 005 left 1.8 ps of hold at the fast corner after detailed routing, in
both modes, because detours took most of the 10 ps margin that the global
route had been repaired to. The route stage now repairs hold once more on
extracted wires after detailed routing (repair_routed_timing, which reroutes
the changed nets and keeps a round only if it gains), and all three hold
repairs aim at 5 ps instead of 10. Netlist and floorplan are those of run 005.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - hold buffers after the tree
     - 2,904
     - 1,920
   * - hold buffers at the global route
     - 2,060
     - 1,509
   * - hold buffers after detailed routing
     - none
     - 1,608
   * - hold WNS, fast corner, func and shift (ps)
     - +1.8
     - +7.1
   * - hold WNS, slow corner, shift (ps)
     - +17.8
     - +23.1
   * - setup WNS, slow corner (ps)
     - +28.0
     - +17.7
   * - logic cells after routing
     - 99,829
     - 99,814
   * - router violations, wiring faults
     - 0, 0
     - 0, 0

The repair after routing kept its first round::

   [INFO RCX-0911] Round 1 kept: setup slack 17.685, total 0.000, hold slack 7.132, pins at or over limits 0.

The global route left no overflow, but the router counts edges over their
adjusted capacity as free as long as tracks remain, so its success alone is
no check. The route stage now reads the total overflow from the router's
final congestion report and stops on any. With the signal layers cut to M2 to
M4 it stopped as it should::

   Total          4472178       1467423           32.81%             8 / 13 / 869
   Error: overflow.tcl, 9 route: the global route left an overflow of 869 tracks

The clock figures did not move (insertion delay 274.3 ps and skew 13.2 ps at
the slow corner, 178.0 ps and 14.9 ps at the fast one). With four threads
the tree and its repairs took 4 minutes, routing 3.5, the final database half
a minute and the GDS 3. A second run from the floorplan, after edits to comments only, gave the same
figures to the last digit. Sign-off has not run on this layout, so the
correlation of these hold figures with its extraction is not yet known.
