Run 005: M7 to M8 vias clear of V7.M8.AUX.2, and hold in the shift mode
=======================================================================

Two faults of run 004 were mended on the synthesis of the RTL at the time
(88,653 cells at the floorplan): every M7 to M8 via of the power grid broke a
rule of the kit's deck, and the shift mode was not timed at all.

M7 to M8 vias
-------------

Rule V7.M8.AUX.2 of the kit's deck keeps only a V7 that lies flush with an M8
edge across the M8 direction, that is, an edge of the strap's end or of an
opening in it. Under a 1.6 um strap no via array meets that, and a small test
layout showed that the rule marks the router's own VIA78 on a 40 nm M8 wire
too. The grid now builds these connections itself. pdngen lays the straps
without an M7 to M8 connection, and at each crossing two slots of 0.2 x 0.48
um are cut into the M8 strap, 0.16 um from its edges and 0.32 um apart, with a
column of six V7 cuts against either side of each slot. The slots are wide
enough that no M8 spacing rule applies across them. The M7 straps moved from
an offset of 5.4 um to 16.2 um, halfway between the M9 straps, so that no
slot lies under an M8 to M9 via array.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run 005
   * - V7 cuts at a crossing
     - 147 (21 x 7)
     - 24
   * - resistance of a crossing's cuts (ohm)
     - 0.06
     - 0.34
   * - crossings, both nets
     - 158
     - 158
   * - V7.M8.AUX.2 markers near a crossing
     - 98 in a 40 x 30 um window
     - 0 in three 8 x 7 um windows

The kit's deck ran on three windows of the final GDS, each around a crossing,
with every shape within 0.6 um of the window and only the markers that touch
the window counted, in 40 to 45 seconds each. The markers left are of rules
that stock blocks break too (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, LIG.S.4-5,
M1.S.2, M4.S.5, M5.S.5), and two ACTIVE.LUP.1 markers from taps outside the
window. A window of 40 x 30 um over the floorplan took 11.5 minutes, so the
whole die was not run. The grid passes check_power_grid on both nets. The
static drop with fewer cuts has not been measured.

Shift mode
----------

The flow timed the functional mode alone, where the crossings between clk and
cfg_clk carry no hold check. In the shift mode the clock mux hands the
configuration registers to clk behind their own tree, about 100 ps after the
other registers, and the reset synchronisers take their reset inputs straight
from the pins. Timed on the run 004 database with the shift constraints:

.. code-block:: text

   timing final shift_slow: setup WNS 6675.9 TNS 0.0, hold WNS -57.3 TNS -114.5 ps
   timing final shift_fast: setup WNS 7055.6 TNS 0.0, hold WNS -33.6 TNS -98.3 ps

   u_cfg_reset.stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  203.01  169.41  -33.60 (VIOLATED)
   u_reg_port.read_data[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  186.85  184.13   -2.71 (VIOLATED)

From the clock tree on, every stage loads the shift mode beside the
functional one at both corners, so that hold repair and the reports cover
both. The registers behind clock gates stay untimed in the shift mode (the
timer passes no edge through an ICG whose test enable is held high), and
their scan inputs are repaired in the functional mode, which times them.

.. list-table::
   :header-rows: 1

   * - hold WNS (ps)
     - run 004
     - run 005
   * - func, fast corner
     - +8.0
     - +1.8
   * - shift, slow corner
     - -57.3
     - +17.8
   * - shift, fast corner
     - -33.6
     - +1.8

Setup at the slow corner ended at +28.0 ps, the global route was free of
overflow, the router ended with no violation, and the clock met its limits:

.. code-block:: text

   clock slow: pass, insertion delay 274.9 ps (limit 350), skew 13.9 ps (limit 80), extracted wires
   clock fast: pass, insertion delay 178.0 ps (limit 350), skew 14.6 ps (limit 80), extracted wires

On the placed database, without a tree, the same report fails as it should:

.. code-block:: text

   clock slow: FAIL, insertion delay 23155.0 ps (limit 350), skew 19478.1 ps (limit 80), estimated wires

The fast corner kept only 1.8 ps of hold after detailed routing, because
detours ate the 10 ps margin of the global route. A repair on extracted wires
after routing took it back to +10.0 ps with 1,646 more buffers and no new
router violation, and follows in the next run.
