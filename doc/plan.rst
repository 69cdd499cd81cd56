Mangalore-BIN implementation plan
=================================

Mangalore-BIN is hardened as one flat ASAP7 macro, ``mangalore_bin``, with four
256 x 64 single-port SRAMs for the position cache and four 64 x 64 two-port
register files for the corner-turn. This document derives the outline, the
floorplan, the clock and power structure and the port budgets from the data
flow and the specification's targets. The function is in the specification
(``doc/specification.rst``).

The block is not partitioned. The two single-cycle paths of the specification
(the cache read with tag compare and bank select, and the window placement with
the column write) would cross any partition boundary, so flat timing across a
hierarchy does not apply here.

Size
----

The first estimate, 50,000 cells with about 17,600 flip-flops, came from the
unit estimates of this plan. In the first full synthesis, of commit a7255cf,
the cache control (``ifc`` and ``pcache``, 45,140 cells with 10,690
flip-flops) and the corner-turn with the packer (16,798 cells with 7,053
flip-flops) came out well above the 19,000 and 13,000 cells planned for them,
because the slot states, the triangle queue with its lock comparators, the 128
write pointers and the 128-bit staging of the packer were estimated at the
size of their storage alone (First full synthesis, section Cells by unit). No
logic is added or removed to reach a size. The window, the sizing parameter,
stays at 4 x 2. In the same synthesis a 2 x 2 window saved 2,186 cells and a
4 x 4 window added 634 (section Window size), which does not bring the count
near the first estimate either way.

``make cells`` counts the cells of the synthesized netlist and of a layout
database by kind. The figures below are of run 021, the release build of
commit fca6177 (release 1.1). Release 1.0 (run 018) had 93,436 cells after
synthesis and 109,189 in the final layout, 7,857 of them hold buffers. Fill
cells (659,528 in the final layout) are left out.

.. list-table:: Cells of run 021
   :header-rows: 1

   * - kind
     - after synthesis
     - after placement
     - final
   * - logic from synthesis, clock gates included
     - 66,905
     - 65,734
     - 65,188
   * - flip-flops
     - 21,295
     - 21,295
     - 21,295
   * - port buffers
     -
     - 748
     - 752
   * - other repair buffers
     -
     - 5,849
     - 6,105
   * - logic rebuilt by setup repair
     -
     - 529
     - 982
   * - clock tree buffers
     -
     -
     - 921
   * - hold buffers
     -
     -
     - 1,289
   * - standard cells
     - 88,200
     - 94,155
     - 96,532
   * - taps and end caps
     -
     - 5,711
     - 5,711
   * - macros
     - 8
     - 8
     - 8

The logic from synthesis holds the clock gates and the tie cells, of which
placement repair copies some so that no tie drives too many pins. Repair
removes or rebuilds about 1,700 of the synthesized cells by the final layout.
Global placement, which repairs slews and loads as it places, adds most of the
other repair buffers, and setup repair the rest. Hold repair adds 1,289
buffers, 319 of them on scan hops, where a flip-flop's output reaches the
next scan input with no logic between. The chains are stitched again leaf by
leaf once the clock tree is built, and hold repair pads no endpoint that
meets its margin (run 020). Release 1.0 had 7,857 hold buffers, 7,076 of them
on scan hops.

The standard cells take 13,768.5 um2 after synthesis, before the scan swap,
and 16,236.0 um2 in the final layout, beside 166.5 um2 of taps and
3,745.3 um2 of macros.

The estimate is corrected to about 96,500 standard cells in the final layout.
It starts from the synthesized count and adds, for this design, 0.06 hold
buffers and 0.04 clock tree buffers for every flip-flop, one buffer for every
switching port, and about 6,100 repair buffers and 1,000 rebuilt cells, less
about 1,700 synthesized cells that repair removes or rebuilds. About 94,200
of these cells are placed before the clock tree.

Outline
-------

The outline is a rectangle of 1.5:1 at 47 % starting utilization. The
floorplan stage computes it from the synthesized netlist, counting every
flip-flop at the size of its scan twin, and adds the macros:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells at scan size
     - 15,342
   * - four ``fakeram_256x64`` (16.72 x 42 um)
     - 2,809
   * - four ``fakeregfile_64x64`` (8.36 x 28 um)
     - 936
   * - core at 47 %
     - 40,610
   * - core, 1.5 : 1, on the row and site grid
     - 246.672 x 164.430 um

The RTL was frozen at commit 3834a51, and the outline derived from its
synthesis (88,653 cells, 15,341.6 um2 at scan size, with 3,745.3 um2 of
macros) is fixed: a core of 246.672 x 164.430 um (1.500 : 1, 47.06 %) inside
a die of 250.992 x 168.750 um (42,354.9 um2), with a margin of 2.16 um, a
whole number of rows, sites and M4 and M5 tracks. The floorplan stage still
prints the outline that its netlist alone would give, as a check.

Floorplan
---------

Data flows from west to east. Position returns and vertex requests enter on
the west edge, the cache banks sit west of the middle, setup and the bin
tester follow, and the corner-turn, the packer and the AXI registers sit at
the east edge beside the memory port. The regions of the plan are scaled with
the core width.

.. list-table::
   :header-rows: 1

   * - region (share of the core width)
     - contents
   * - 0 to 24 %
     - position return and vertex request registers, ``xform``
   * - 24 to 51 %
     - cache banks 0 and 2 on the north edge, 1 and 3 on the south edge,
       pins facing a 22 um access channel that holds ``pcache``'s select and
       compare; the gap between the rows carries east-west wiring
   * - 51 to 70 %
     - ``ifc`` slot states and triangle queue, ``setup``, ``bintest``
   * - 70 to 100 %
     - ``cturn`` column buffers, the four corner-turn macros stacked with
       their pins facing west, ``packer``, index buffer and AXI registers

Macros obstruct M1 to M4, so M5 to M7 cross them. Every macro has a halo of
2.16 um, and the rows are cut around it.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - ``m_axi_*``
     - east
   * - ``vreq_*``, ``pret_*``
     - west
   * - ``draw_*``
     - south
   * - ``reg_*``
     - south, next to the clock corner
   * - ``clk``
     - south-west corner
   * - ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode``, ``scan_en``
     - south
   * - ``scan_in``, ``scan_out``
     - north

Port budgets
------------

Every port is registered at the block edge. The budgets count from the mean
clock arrival at the registers, and the external delays are the
specification's at both speed grades: 470 ps on the AXI port, 375 ps on the
west edge, 420 ps on the draw port and 2.0 ns on the register port's 5.0 ns
clock. The scan ports take 234 ps in the functional mode at both grades,
from the project's own port entry. Of the rest of the period, 28 ps go to
setup uncertainty, up to 30 ps to the spread of the port registers about the
mean arrival and, at an input, about 35 ps to the setup time of the capturing
scan flip-flop at SS; the path inside the block then takes 5 % of derate.

.. list-table:: Internal budget of a port path in ps
   :header-rows: 1

   * - port
     - outside
     - 937.5 ps (standard grade)
     - 833.3 ps (fast grade)
   * - AXI inputs
     - 470
     - (937.5 - 470 - 28 - 30 - 35) / 1.05 = 357
     - (833.3 - 470 - 28 - 30 - 35) / 1.05 = 257
   * - AXI outputs
     - 470
     - (937.5 - 470 - 28 - 30) / 1.05 = 390
     - (833.3 - 470 - 28 - 30) / 1.05 = 291
   * - draw inputs, outputs
     - 420
     - 404, 438
     - 305, 339
   * - vertex request and position return inputs, outputs
     - 375
     - 447, 480
     - 348, 382
   * - scan inputs, outputs (functional mode)
     - 234
     - 582, 616
     - 483, 517
   * - register port
     - 2,000 of 5,000
     - 2,798, 2,832
     - the same

An output budget holds the register's clock-to-output as well. The fast
grade takes 104.2 ps from every budget of the core clock. The AXI ready
inputs are the tightest: each passes a gate or two into a load enable or the
reservation count of the fetch unit. Timed on release 1.1's final layout at
833.3 ps, the worst of them missed by 53.9 ps (``m_axi_arready`` into the
fetch unit's reservation count, with the capturing register 51 ps ahead of
the mean arrival), and no output missed. Built for 833.3 ps from synthesis on,
the same flow left that input 7.2 ps of slack at global route (run 022).

Clocks
------

``clk`` enters at the south-west corner, where the GPU clock spine ends. Most
flip-flops and all twelve macro clock pins lie east of the cache channel, so
a trunk with double width and spacing runs on the upper layers from the pin to
a root near the flip-flops' centre of mass, and a balanced tree fans out from
there to the clock gates, flip-flops and macro clock pins. The target is at
most 350 ps of insertion delay and 80 ps of skew at every corner.

``cfg_clk`` clocks only the register port's front end. In test mode a clock
multiplexer built of kit cells hands that domain ``clk``, so that every
scanned flip-flop shifts on one clock. The first two flip-flops of each reset
synchroniser have an asynchronous reset and no scan twin in the kit, so they
are not on a chain. Their two plain flip-flops are, and test mode bypasses the
whole synchroniser.

The block has two speed grades and one layout: the fast grade at 833.3 ps
(1200 MHz, one 128-bit AXI beat a cycle for an LPDDR5X-9600 x16 channel) and
the standard grade at 937.5 ps (1066.7 MHz, for LPDDR5X-8533). Synthesis,
placement, the tree and every repair work at 833.3 ps, and sign-off times
the same final layout at each grade in a run of its own. The tree's limits,
350 ps of insertion delay and 80 ps of skew, don't depend on the period, so
one tree serves both. The register port's crossings and the asynchronous
resets are bounded by one core period, 833.3 ps at the fast grade and
937.5 ps at the standard grade, and the configuration clock keeps its
5.0 ns at both.

Clock gates are the kit's ICG cells with the test enable on ``scan_en``. The
RTL places them behind the ``clock_gate`` wrapper for each wide register bank
with one enable (index buffer beats, queue entries, overflow entries, column
buffers, write pointers, the pipeline stages of setup and the configuration
registers) and for each macro clock. A corner-turn file's read and write
clocks and a cache bank's clock pass only in the cycles that access the
macro. Synthesis gates every other set of four or more register bits that
share an enable. The slot states of the position cache stay on the
free-running clock, because their enable holds the core reset and gates in
the RTL slowed its simulation ninefold (run 020).

Scan
----

Every flip-flop but the four asynchronously cleared ones of the reset
synchronisers is swapped for its scan twin after the floorplan. The
flip-flops are stitched by location after the first global placement into 16
chains whose lengths differ by at most one, and stitched again once the clock
tree is built: leaf by leaf in the order of the tree, and by nearest neighbour
within a leaf. A hop whose two flip-flops hang on one leaf buffer sees neither
skew nor derate on branches that they don't share, so its hold check needs no
buffer (run 020). No chain ends on the first stage of a synchroniser. Shift
runs at 100 MHz with ``test_mode`` and ``scan_en`` high.

Power grid
----------

Rails run on M1 and M2, and straps on M5, M6 and M7 (5.4 um pitch on M5,
10.8 um on M6, 21.6 um on M7) tap down from a mesh of 1.6 um straps on M8 and
M9 at a 5.4 um pitch. The supply pins of the block are the 45 M9 straps of
each net, where the GPU top's grid connects. No signal is routed above M7.
M7 power runs under M9 ground and M7 ground under M9 power, so that the
slotted M7-to-M8 vias, which the rule deck wants flush with an M8 edge, stay
clear of the M8-to-M9 via arrays of their own net.

The macros connect from their M4 pins to M5 straps at a 2.16 um pitch over
them, and M7 straps over each macro column carry their current straight up to
the mesh, at 5.4 um over the corner-turn register files and 10.8 um over the
cache banks. A corner-turn register file draws about four times the current
of a cache bank per area, so it also has M6 straps of its own at 4.32 um.

The static drop target is 2 % of the supply on each rail, measured from the
M9 pins. The M8 and M9 mesh shortens the M7 runs between crossings to 5.4 um,
which were the main share of the drop at the standard cells, and the straps
over the macros take their current off the M6 straps, which carried it
sideways from M7 straps up to 13 um away.
