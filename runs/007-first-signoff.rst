Run 007: first whole sign-off
=============================

The RTL frozen at commit 3834a51 was taken through the committed flow of
commit 175a010 to GDS (the layout of run 006, rebuilt in the project's build
folder with identical figures), and the sign-off command was run on it whole.
The verdict is not a pass: three checks failed and one could not complete.
The run took 77 minutes.

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed or not completed
   * - function
     - design, bench (11 runs), coverage (99.6 % of lines, 98.5 % of branches),
       mutants (28 of 30, 18 of 20), gatesim (22 of 22)
     -
   * - logic
     - size, structure, equiv, crossings
     - rtl: not completed, see below
   * - timing
     - slack (45 items), corners, parasitics, clocks, sdc, constrained,
       exceptions
     - electrical: ``port_buffers``
   * - layout
     - placement, macros, grid, power, routing
     - ir
   * - decks
     - drc, lvs
     -
   * - project
     - lock, goals
     - record: no ``runs/signoff.csv`` yet

Timing on extracted wires at the sign-off corners:

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (ps)
     - path
   * - setup, func, SS
     - +25.8
     - ``u_setup.cycle3_opposite[1][1]`` to ``u_setup.cycle4_culled``
   * - setup, func, SS, second
     - +27.4
     - ``u_xform.m2_magnitude[2]`` to ``u_xform.m3_low[27]``
   * - hold, func, FF
     - +7.0
     - ``u_setup.cycle2_x[0][9]`` to ``u_setup.cycle2_x[0][10]`` (a scan hop)
   * - hold, shift, FF
     - +7.0
     - the same scan hop
   * - setup, shift, SS
     - +6,565
     - 10 ns shift clock

The clock report of the flow gives an insertion delay of 261.2 to 274.3 ps
with 13.2 ps of skew at the slow corner, and 163.1 to 178.0 ps with 14.9 ps at
the fast corner, over every register and the twelve macro clock pins.

Failures
--------

``electrical`` failed on one item::

   fail port_buffers: 372 ports meet logic with no buffer or pad between:
   cfg_rst_n, draw_data[100], draw_data[101], draw_data[102], draw_data[103]
   and 367 more

The placement stage had no port buffers, so the port registers and the reset
synchronisers sat directly on the pins. Placement now puts a buffer on every
input and output that switches (run 008).

``ir`` failed on both rails at 75.7 mW (typical corner, workload run)::

   fail drop/VDD: 7.2747 % (at most 2), 50.9 mV at u_cturn.g_macro[1].u_turn.u_macro (203.764, 65.04)
   fail drop/VSS: 7.1336 % (at most 2), 49.9 mV at u_cturn.g_macro[1].u_turn.u_macro (203.764, 65.04)

.. image:: drop_vdd.png

The map (``drop_vdd.png``, drawn by ``scripts/drop_map.py`` from the run's
VDD voltage table, 1 um a pixel, blue at no drop and red at 7.5 %) shows a
broad drop of 2.5 to 4 % over the core, with the peaks at the macros. The
four corner-turn macros read 0.649 to 0.662 V against 0.7 V, and the
standard cells east of x = 200 um about 0.672 V, while cells at the west edge
read 0.689 V. The east region draws the most current, and each M7-to-M8
crossing holds 24 cuts since the slots that satisfy V7.M8.AUX.2 (run 005),
against 147 before. The grid above M6 is to be strengthened there, with the
drop measured at placement before the next whole run.

``rtl`` could not complete. Its reader of the RTL was killed by the memory
limit (exit -9) while the whole run shared the machine with other jobs, and a
second attempt alone had taken 29 GB of the 47 GB when it was stopped to let
the whole run finish. It must run alone.

Remaining checks
----------------

The routing check (6 items), the timing audits (sdc 21, constrained 19,
exceptions 3, clocks 13 items) and the goal on the workload's rate passed.
The verdict line of the run::

   SIGNOFF FAIL mangalore_bin (not signed off): 25 passed; failed: rtl, ir,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed because no ``runs/signoff.csv`` exists yet; the next
whole run is to be made with ``--record`` and its file committed. Its figures
were: die 42,355 um2, core 40,560 um2, cell area 16,434 um2, wire length
749,960 um, power 75.67 mW, setup slack +25.8 ps, hold slack +7.0 ps.
