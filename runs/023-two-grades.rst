Run 023: the release 1.2 candidate, signed off at both grades
=============================================================

Commit 1e3e836 builds the layout for the fast grade (833.3 ps), and commit
6fdc660, whose layout inputs are the same, signs it off at both grades. Against run 022's trial it takes the two levers that the
trial's paths called for: synthesis at high effort against 833.3 ps, and run
020's placement repair changes. No RTL changed: every class met at global
route in the trial, so no path called for one (run 022).

Changes
-------

- Synthesis at high effort (``SYNTH_EFFORT``, now the default): 87,597 cells
  against medium's 89,603, and the clock met by synthesis's estimate where
  medium missed it by 36 ps. It took 229 s against 58 s.
- Global placement takes out synthesis's buffers first (468), keeps those
  that drive a port, and runs with the placer's own repair off
  (``-keep_resize_below_overflow 0``).
- After placement, ``scan_en`` is split by place into 352 leaves of at most
  64 pins behind a ``BUFx8`` each, and its tree (378 buffers) is kept from
  later repair; 199 ``SDFHx1`` flip-flops whose loads saw 220 to 600 ps
  became ``SDFHx2``.
- The restitch after the tree names a new tail buffer apart where the old
  one still stands, and passes over a net it has already removed.

The first build of these changes removed the buffers behind the ports too.
The 16 tied-low scan outputs and the tied-low AXI IDs then shared one net,
and the scan stitch drove ``m_axi_arid`` and ``m_axi_awid`` from the last
chain. The whole sign-off run of that build failed its structure check
("2 [[allow]] names that match no finding: constant_output m_axi_arid,
constant_output m_axi_awid") and was stopped. Placement now keeps a buffer
that drives a port, and a new check in global placement stops the stage when
a net joins two ports; it failed on that build's database, naming the 24
ports on one net, and passed on run 022's.

Layout
------

``make gds`` in a worktree of 1e3e836 at four threads, stages rerun from
global placement after the fix above. The sign-off runs below took a layout
built again by ``make gds`` in a worktree of 6fdc660 with an empty build
folder, in 25 min 40 s; its final DEF has the same checksum as the first
build's (``b7bd3f9c89d628ccc664fbbe90dc715c``).

.. list-table:: Stages at 833.3 ps, the flow's own timing
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
     - cells
   * - synthesis (high effort)
     - met by the estimate, 0 ps to spare
     -
     - 87,597
   * - placement, estimated wires
     -
     -
     - 91,246, of which 8,175 SLVT (8.96 %)
   * - clock tree, estimated wires
     - +7.4
     - +9.7
     -
   * - global route, before and after its repair
     - +2.3, +14.1
     - +1.5, +8.7
     -
   * - detailed route, extracted
     - +20.3
     - +8.2
     -
   * - ECO stage (244 cells added, 176 resized)
     - +21.5
     - +14.9
     -
   * - final
     - +21.5
     - +14.9
     - 94,257 standard cells, 16,273.0 um2

On the final layout with its parasitics, ``make path-classes`` finds no
failing endpoint at 833.3 ps and 272 endpoints under 40 ps: clock gate
enables in ``u_ifc`` from bank read data (+21.5 ps, 70 endpoints), setup's
multipliers (+27.3, 32), the cache read with tag compare and bank select
(+30.1, 143), the transform's divider (+30.5, 18), the AXI ready inputs
(+30.8, 7), and single endpoints in the packer (+38.4) and the bin test
(+39.5).

Sign-off at both grades
-----------------------

The whole sign-off run of each grade, one after the other in the worktree
of 6fdc660, on that layout, each with ``--record -j 8``, and then the
project's own checks (``make own-checks``), as ``make signoff
SIGNOFF_ARGS="--record -j 8"`` runs them:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
     - time
   * - fast grade
     - ``signoff run signoff/mangalore_bin.toml -D grade=fast
       -D design=design_fast.json -D period_ps=833.3 --record -j 8``
     - exit 0, SIGNOFF PASS, 19 figures written under
       ``mangalore_bin-fast``
     - 98 min
   * - standard grade
     - ``signoff run signoff/mangalore_bin.toml -D grade=standard
       -D design=design.json -D period_ps=937.5 --record -j 8``
     - exit 0, SIGNOFF PASS, 19 figures written under
       ``mangalore_bin-standard``
     - 84 min
   * - own checks at both periods
     - ``make own-checks``
     - exit 0
     - 4 min 39 s

::

   SIGNOFF PASS mangalore_bin-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS mangalore_bin-standard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks passed: scan-shift targets clock four-state@fast latency@fast peak@fast relock@fast macro-clock@fast four-state@standard latency@standard peak@standard relock@standard macro-clock@standard

The record check is not applicable in a run that writes the record. Both
variants' rows stand in ``runs/signoff.csv`` afterwards, each under its
own name, so the record holds two variants, as the short runs with
``--only design,bench --record`` had shown before the layout work (commit
63bc44f). The rows of release 1.1 under the name ``mangalore_bin`` were
taken out of the committed file.

Fast grade, from the run's report: setup +20.2 ps at SS (clock gate enable
in ``u_ifc`` from ``u_pcache`` bank 2's read data), +122.5 at TT and
+168.2 at FF; hold +30.8 ps at SS, +21.5 at TT and +13.2 at FF (a scan hop
in ``u_ifc``); output setup +105.4 ps at SS; port skew 9.8 ps at SS against
the limit of 41.7 ps, of 661 port registers; clock slew 27.1 ps. The RTL
check proved 317 of 317 outputs and 20,841 of 21,324 registers' next states,
and 483 of 65,141 compare points (the skid buffer of ``u_bintest`` and
others) rest on 64 random runs of 20,000 cycles, as the check allows. The
mutant draw caught 28 of 30 and 20 of 20 in control logic, with survivors 4
and 19, and coverage reached 99.9 % of lines and 98.9 % of branches.

The fault ``tests/faults/late_tag_read.patch`` was caught at the fast grade
by two runs, and in both only by a rate: the workload at 0.496 triangles a
cycle against the bar of 0.5, with 1,756 position requests where the good
design makes 1,638, and the peak run at 0.827 triangles a cycle at the ports
against its bar of 0.93. Each failed one check, the rate, and the other ten
runs passed. At the standard grade the same two runs failed, the workload
at 0.494 with 1,787 position requests and the peak run at 0.878. The
sign-off bench is a two-state simulation, so expired read data takes a
value rather than unknown; the late tag then misses, and the position is
fetched again, which costs only rate. No check of the data catches the
fault in that bench, which is listed below. In the four-state simulator,
where the expired data is unknown, the workload and ``cases`` runs with the
fault stop on the watchdog at both periods (``scripts/bench_runs.py
--replace`` with the patched ``rtl/pcache.sv``, run for this record).

Before and after
----------------

Release 1.1's figures at 937.5 ps are run 021's sign-off figures. At
833.3 ps release 1.1 was timed only by the flow (run 022, its final layout
and parasitics with ``CORE_PERIOD_PS=833.3``); its other figures at that
period were not measured. Power is that of sign-off's power check on the
workload at the typical corner, energy per cycle is ``power_mw *
period_ns``, the current per pin is from ``make pin-currents``, cells from
``make cells``, the clock from ``make clock`` (which times the tree alone,
so one layout gives the same figures at both grades), and rates from the
bench runs of each grade's design description.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 937.5 ps (fca6177, run 021)
     - release 1.1 at 833.3 ps (run 022)
     - release 1.2 candidate at 833.3 ps, fast grade (6fdc660, run 023)
     - release 1.2 candidate at 937.5 ps, standard grade (6fdc660, run 023)
   * - setup WNS at SS
     - +38.0 ps
     - -72.1 ps (flow)
     - +20.2 ps
     - +124.4 ps
   * - setup TNS at SS, failing endpoints
     - 0, 0
     - -20,786 ps, 1,077 (flow)
     - 0, 0
     - 0, 0
   * - hold at FF (worst of SS and FF)
     - +12.1 ps
     - not measured
     - +13.2 ps
     - +13.2 ps
   * - power on the workload
     - 40.35 mW
     - not measured
     - 43.35 mW
     - 40.56 mW
   * - energy per cycle, ``power_mw * period_ns`` (goal at most 46.875 pJ)
     - 37.83 pJ (computed)
     - not measured
     - 36.13 pJ
     - 38.02 pJ
   * - macros, typical Liberty and the specification's estimate
     - 7.93 and 12.80 mW
     - not measured
     - 8.69 and 12.80 mW
     - 8.03 and 12.80 mW
   * - clock network
     - 7.54 mW
     - not measured
     - 8.21 mW
     - 7.34 mW
   * - static drop, VDD and VSS
     - 0.69 % and 0.77 %
     - not measured
     - 0.70 % and 0.78 %
     - 0.68 % and 0.75 %
   * - current per M9 pin, mean and largest
     - 1.281 mA, 5.66 mA
     - not measured
     - 1.376 mA, 5.84 mA
     - not read
   * - clock insertion delay and skew at SS (``make clock``)
     - 284.6 ps, 19.0 ps
     - the same layout
     - 274.3 ps, 23.8 ps
     - the same layout
   * - clock insertion delay and skew at FF
     - 184.0 ps, 20.0 ps
     - the same layout
     - 179.5 ps, 20.7 ps
     - the same layout
   * - SLVT share
     - 2.80 %
     - the same layout
     - 5.62 % (5,301 cells)
     - the same layout
   * - cells after synthesis
     - 88,200
     - the same layout
     - 87,589
     - the same layout
   * - standard cells, final
     - 96,532
     -
     - 94,257
     -
   * - logic from synthesis, flip-flops
     - 65,188, 21,295
     -
     - 64,813, 21,295
     -
   * - clock tree buffers
     - 921
     -
     - 1,003
     -
   * - hold buffers (on scan hops)
     - 1,289 (319)
     -
     - 1,391 (446)
     -
   * - port buffers
     - 752
     -
     - 753
     -
   * - repair buffers, rebuilt logic
     - 6,105, 982
     -
     - 3,412, 1,590
     -
   * - standard-cell area (sign-off)
     - 16,236 um2
     -
     - 16,286 um2
     -
   * - utilization, final
     - 49.67 %
     -
     - 49.80 %
     -
   * - wire length
     - 775,440 um
     -
     - 745,555 um
     -
   * - rates: workload, 32-bit indices, full grid, peak
     - 0.503, 0.395, 0.355, 1.000
     - not run
     - 0.501, 0.393, 0.355, 1.000
     - 0.503, 0.395, 0.355, 1.000
   * - latency without contention (``make latency``)
     - 8 cycles, 809 triangles checked, none late
     - not run
     - 8 cycles, 625 triangles checked, none late
     - 8 cycles, 809 triangles checked, none late

Empty cells repeat the cell to their left: the layout is one at both
periods. The energy per cycle is 1.89 pJ lower at the fast grade. Sign-off
adds the specification's macro figures (2.0 mW for each cache bank and
1.2 mW for each corner-turn file, given for the drop analysis) as a fixed
12.80 mW at both grades, which is 1.33 pJ less a cycle at 833.3 ps, and the
leakage of 1.17 mW another 0.12 pJ. The workload's window is 8,110 cycles
(6,757.8 ns) at the fast grade and 7,886 (7,392.8 ns) at the standard grade;
that its extra cycles, being mostly idle, make the rest is reasoned, not
split. Were the macro figures scaled with the clock, the fast grade would
draw 14.40 mW for them, 44.95 mW and 37.46 pJ a cycle in all, within the
goal. The current per pin was read at
the fast grade's power, the higher of the two, as the targets ask. The
latency monitor checks only triangles that meet no contention; at the fast
grade the ``review`` run gives 598 of them against 782 at the standard
grade, and the worst is 8 cycles at both. Setup at the standard grade is
+124.4 ps, 86.4 ps above release 1.1's +38.0 ps; hold at FF does not depend
on the period and is 1.1 ps above release 1.1's.

Workload seeds
--------------

Sign-off runs the workload at seed 1 only. After the whole runs, the bench
binary that each grade's sign-off run had built was run with ``+test=workload
+seed=N`` for seeds 1 to 8 at its own period:

.. list-table:: Workload rate by seed, triangles a cycle (3,040 triangles over the cycles from the first index read to the last write)
   :header-rows: 1

   * - seed
     - fast grade, 833.3 ps
     - standard grade, 937.5 ps
   * - 1
     - 0.5009 (6,069 cycles)
     - 0.5026 (6,049 cycles)
   * - 2
     - 0.5012 (6,065 cycles)
     - 0.5013 (6,064 cycles)
   * - 3
     - 0.5031 (6,043 cycles)
     - 0.5019 (6,057 cycles)
   * - 4
     - 0.4995 (6,086 cycles), fails the bar
     - 0.5056 (6,013 cycles)
   * - 5
     - 0.5031 (6,042 cycles)
     - 0.5017 (6,060 cycles)
   * - 6
     - 0.5014 (6,063 cycles)
     - 0.5071 (5,995 cycles)
   * - 7
     - 0.5069 (5,997 cycles)
     - 0.5002 (6,078 cycles)
   * - 8
     - 0.5046 (6,025 cycles)
     - 0.5053 (6,016 cycles)

At the fast grade seed 4 fails the bench's rate check (0.4995, printed as
0.500, below 0.5); every other run passes. At the standard grade all eight
pass, the lowest 0.5002 at seed 7, the range of run 014 (0.5002 to 0.5071).
The means over the eight seeds are 0.5026 at the fast grade and 0.5032 at
the standard grade, so the fast grade is not slower in core cycles by more
than the spread between seeds. The bench's memory and shader latencies are
drawn in core cycles, while its register port and resets run on the 200 MHz
clock; the same seed therefore lines its draws up differently at the two
periods, which would explain why the worst seed differs (reasoned, not
traced). Either way the design's margin on the sustained rate is about zero
at both grades: the fast grade meets the specification's 0.5 at the
sign-off seed but not at every seed, and is listed as a miss below.

Hand-off on the candidate
-------------------------

``make handoff`` and ``make views-check`` on the same build, after the
sign-off runs, both exit 0. The stand-alone constraints of the six cases
read back within the tolerance of 1 ps against the block's own timing:

::

   func_fast_ss: setup +21.481 against +21.481 ps, hold +31.849 against +31.849 ps, largest port difference 0.000 ps (m_axi_awaddr[32] slack_min_rise)
   func_fast_ff: setup +169.503 against +169.503 ps, hold +15.065 against +15.065 ps, largest port difference 0.000 ps (reg_rdata[26] slack_max_rise)
   func_standard_ss: setup +125.681 against +125.681 ps, hold +31.849 against +31.849 ps, largest port difference 0.000 ps (m_axi_awaddr[32] slack_min_rise)
   func_standard_ff: setup +273.703 against +273.703 ps, hold +15.065 against +15.065 ps, largest port difference 0.000 ps (reg_rdata[26] slack_max_rise)
   shift_ss: setup +6623.303 against +6623.303 ps, hold +31.849 against +31.849 ps, largest port difference 0.000 ps (reg_rdata[12] slack_max_rise)
   shift_ff: setup +7029.808 against +7029.808 ps, hold +15.065 against +15.065 ps, largest port difference 0.000 ps (draw_ready slack_max_rise)
   handoff constraints: 6 passed, 0 failed (tolerance 1 ps)

The flow's own timing of the hand-off reads hold 1.9 ps better at FF than
sign-off (+15.1 against +13.2 ps). In the small top of ``make
views-check`` all 45 pin shapes of each supply net are joined, and the
Liberty models' nominal clock-to-output arcs read 15.8 to 30.7 ps early at
SS and 8.3 to 17.2 ps early at FF without the top's derates. The hand-off
files of release 1.2 come from the release run's build and are not listed
here.

Open items
----------

- The release run from a clean checkout of the release commit, the release
  bars of both grades against this record and the hand-off from that build,
  is not run yet.
- The fast grade's workload rate is 0.501 at the sign-off seed, 0.001
  above the bar, and 0.4995 at seed 4, below it (above): a miss at the fast
  grade that sign-off, running seed 1, does not see.
- Sign-off's bench catches the late tag reader only by rates (above).
- Hold at FF is +13.2 ps at both grades; flat timing in a top was 4 to 6 ps
  worse than a block alone on this kit, which leaves about 7 ps.
- Power, drop and the paths through the macros rest on their typical-only
  views, and the macro figures that sign-off adds are not scaled with the
  clock (above).
- Mutants 4 and 19 survive at both grades, as in release 1.1.
- CI time is measured in ``runs/README.rst``.

.. image:: 023-place.png

.. image:: 023-route.png

The pictures are the candidate's placement and routed layout (``make place``
and ``make final`` pictures of the first build of these inputs, whose final
DEF has the checksum above).
