Run 004: first routed database
==============================

The stages after placement were run for the first time on the synthesis of
the RTL at the time (88,045 cells at the floorplan): clock tree with setup
and hold repair, global and detailed routing, filler, the final database and
the GDS. The run reached a routed and filled database with no router
violation and no global-route overflow, and set the structure of the clock
tree that later runs keep.

Clock tree
----------

A trunk of our own, a root buffer at the registers' centre of mass fed from
the clock pin by three repeaters and a tree built under it with only the root
net named, was tried first. The tree builder then leaves the 249 clock gates'
outputs as they are, so about 12,500 registers behind them saw slews up to 785 ps,
and naming the gates' nets as well gave 251 trees that are not balanced
against each other (234 ps between the registers). The tree is therefore
built from the clock pin by the tree builder, which puts its own trunk from
the south-west corner to a root south-west of the registers' centre. The
levels above the leaf nets are routed on M6 and M7 with twice the spacing.

.. list-table::
   :header-rows: 1

   * - clock buffers
     - insertion delay at the slow corner (ps)
     - skew (ps)
   * - LVT
     - 288 to 319
     - 31
   * - SLVT
     - 256 to 272
     - 16

These are the tree builder's own figures on estimated wires. The SLVT buffers
are freed for the tree alone and barred again before repair. The
configuration registers sit behind the clock mux, which the tree takes as a
leaf, so they had no tree (cfg_clk skew 112 ps, derates included). A second
call of the tree builder on the mux output gives them one of their own (27 ps).

Double width is not legal on M6 and M7: the technology LEF allows only the
widths 0.032, 0.16, 0.288, 0.416 and 0.544 um, and the kit's rules M6.W.3 and
M7.W.3 mark every even multiple of the minimum width. The trunk rule is
double spacing at the minimum width.

Faults met
----------

* Once the port delays take a reference pin after the tree, the timer lists
  the 64 inputs that no logic reads (reserved descriptor bits, the z of a
  position, ``reg_addr[1:0]``) as unconstrained endpoints. The checks of the
  later stages leave out exactly these ports.
* ``filler_placement`` with RVT fillers alone stopped with
  ``DPL-0050 No fillers found for SLVTN``, since the SLVT clock buffers need
  fillers of their own implant. Fillers of all three flavours are placed.
* The first clock report read the extraction without handing it to the timer
  and showed 174 to 209 ps. The report now extracts for timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
   * - setup WNS at the slow corner, extracted (ps)
     - +36.5
   * - hold WNS at the fast corner, extracted (ps)
     - +8.0
   * - global-route overflow
     - 0
   * - router violations after detailed routing
     - 0
   * - logic cells, taps, fillers
     - 99,264, 5,711, 653,695
   * - standard-cell area, utilization
     - 20,346 um2, 50 %
   * - GDS
     - 6_final.gds, 192 MB, fakeram_256x64 and fakeregfile_64x64 empty

The stages took 2.5 minutes for the tree and repair, 1.5 minutes for routing
and 1 minute for the final database with four threads. The shift mode was
not timed in this run, and no window of the GDS was checked.
