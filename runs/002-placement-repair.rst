Run 002: setup repair at placement
==================================

The netlist of commit 8c2e55b, with setup's cross products registered apart
from their difference, was placed with the flow of run 001. Without repair
the slow corner missed by 78 ps, spread over five units, and the paths moved
by up to 35 ps from one placement to the next:

.. list-table::
   :header-rows: 1

   * - unit, endpoint
     - failing endpoints
     - worst slack (ps)
   * - ``xform``, divider remainder
     - 66
     - -77.8
   * - ``setup``, cull decision
     - 1
     - -71.2
   * - ``setup``, edge values
     - 16
     - -55.0
   * - ``bintest``, window hits
     - 3
     - -42.4
   * - ``ifc``, slot state probe
     - 6
     - -41.8
   * - ``setup``, cross products
     - 79
     - -41.8

The paths are full of arithmetic that synthesis had sized for area at its own
estimate. The placement stage now repairs setup at the slow corner with a
20 ps margin after repair_design, and it is the only step that may use SLVT
cells, whose share the specification limits to 28 %. The repair swapped
25,269 cells to a faster threshold, resized 5,595, inserted 1,022 buffers and
removed 1,563.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - run 002
   * - worst setup slack (ps)
     - -77.8
     - +41.0
   * - total negative slack (ps)
     - -4,408
     - 0
   * - placed cells
     - 94,213
     - 93,672
   * - SLVT cells
     - 0
     - 6,618 (7.07 %)
   * - core (um)
     - 246.7 x 164.4
     - 246.7 x 164.4

The repair buffers scan inputs like any other load, partly with inverter
pairs, so the placed-design check now follows inverters as well as buffers
when it traces a chain. All 20 checks pass. Two identical runs gave the same
figures. Clocks are ideal here; hold, the clock tree and routing are not yet
run.
