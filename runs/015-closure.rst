Run 015: the whole sign-off of the closure
==========================================

This run took commit 639079b from a clean checkout with an empty build
folder through ``make gds`` and then ``make signoff SIGNOFF_ARGS=--record``.
The layout holds the packed slot states of run 012, the placement and ECO
changes that followed that run's slack and electrical failures, and the corner
turn and gather of run 014. The bench holds the ``peak`` run, the ``relock``
and ``grid_sizes`` cases and the one-cycle core reset in test mode.

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 129 s
   PASS  crossings    5 of 5 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  grid         7 of 7 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1156 s
   PASS  placement    4 of 4 items passed, 1391 s
   PASS  lvs          7 of 7 items passed, 1684 s
   PASS  electrical   13 of 13 items passed, 1797 s
   PASS  parasitics   3 of 3 items passed, 1802 s
   PASS  macros       11 of 11 items passed, 1806 s
   PASS  slack        45 of 45 items passed, 1810 s
   PASS  corners      11 of 11 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  power        4 of 4 items passed, 2162 s
   PASS  mutants      2 of 2 items passed, 2162 s
   PASS  ir           2 of 2 items passed, 2874 s
   PASS  rtl          7 of 7 items passed, 3442 s
   PASS  routing      6 of 6 items passed, 3686 s
   PASS  exceptions   3 of 3 items passed, 5301 s
   PASS  constrained  19 of 19 items passed, 5303 s
   PASS  clocks       13 of 13 items passed, 5304 s
   PASS  sdc          21 of 21 items passed, 5305 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_triangles_per_cycle=0.503 bench_cycles=7818
   bench_triangles_per_cycle_32=0.395
   bench_full_grid_triangles_per_cycle=0.355
   bench_peak_port_triangles_per_cycle=1 synth_cells=93436 die_area_um2=42355
   core_area_um2=40560 cell_area_um2=17219 wire_length_um=8.4192e+05
   power_mw=75.13 period_ns=0.9375 setup_slack_ns=0.03583
   hold_slack_ns=0.01355 timed_endpoints=87500 exceptions=10
   excepted_endpoints=638 max_delays_ns=0.9375
   SIGNOFF PASS mangalore_bin: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run passed 27 checks, and the seven not applicable were lock, frozen,
antenna, rebuilt, levels, faults and record (the run wrote the record). Setup
at sign-off is +35.8 ps at SS and hold +13.6 ps at FF, above run 009's
+28.5 ps and +12.7 ps. The whole run took 5,305 s, most of it in the timing
audit of the constraints.

The rtl check passed inside the whole run in 3,442 s, without the raised
patience. It notes that 451 of 65,129 compare points rest on its random
cycles rather than a proof. The lock check (left out of the excerpt above) was not applicable because the
clean checkout stood outside the project's workspace, and CI compares the lock
on every landing.

Layout
------

The ECO stage found setup at +15.4 ps and hold at +9.6 ps on its extraction
and repaired both, with 2,664 buffers added and 104 cells resized::

   eco: 2664 instances added, 104 resized, 0 moved, 0 removed
   eco: 5560 nets rerouted, 232 of them stripped of their wires
   eco: setup at slow +15.4 ps before, +30.8 ps after
   eco: hold at fast +9.6 ps before, +14.0 ps after

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 012
     - run 015
   * - setup at SS, sign-off (ps)
     - +28.5
     - +23.4
     - +35.8
   * - hold at FF, sign-off (ps)
     - +12.7
     - +11.5
     - +13.6
   * - electrical check
     - pass
     - fail (one slew, three port buffers)
     - pass
   * - static drop, VDD and VSS
     - 1.07 %, 1.33 %
     - not run
     - 1.15 %, 1.33 %
   * - power (mW)
     - 75.71
     - not run
     - 75.1
   * - standard cells, final
     - 104,425
     - not recorded
     - 109,189
   * - cells after synthesis
     - 88,786
     - 88,884
     - 93,436
   * - insertion delay and skew at SS (ps)
     - 275.6, 14.7
     - not run
     - 273.9, 15.1
   * - floorplan and final utilization
     - 47.51 %, 51.0 %
     - not recorded
     - 48.58 %, 52.10 %

The second release check of run 014 added about 4,500 cells to synthesis, so
the floorplan starts at 48.58 % in place of 47.51 % in the frozen outline,
which the outline check accepts. The project's own checks (scan shift through
all 16 chains, four-state runs of the RTL and both netlists, targets,
latency, peak and clock) passed on this build, and ``make signoff`` ended with
exit 0 after 1 h 31 min::

   own checks passed: scan-shift four-state targets latency peak clock

An earlier whole run of commit d8584f4, the layout before the peak fix, was
stopped after 42 minutes when the fixed RTL had been laid out. It had passed
every check that had finished by then, among them slack, electrical, drc, lvs,
mutants and power.

Not checked
-----------

The release bars (``signoff run --release``) were not run. Current density in
the grid is not judged. The power and drop figures rest on the typical-only
SRAM views and are estimates.
