Verification
============

The block is signed off by the ``signoff`` command and by a few checks of the
project's own, which cover the targets of the specification that the command
does not measure. ``make own-checks`` runs them all on an existing build and
rebuilds nothing. Each check reads the build named by ``BUILD`` and writes
only below ``CHECKS_OUT`` (by default ``$(BUILD)/checks``), so a build that
belongs to someone else can be checked read-only::

    make own-checks BUILD=/path/to/build CHECKS_OUT=/path/to/own/folder

The block has two speed grades on one layout, the fast grade at 833.3 ps and
the standard grade at 937.5 ps. The simulation checks (``four-state``,
``latency``, ``peak``, ``relock`` and ``macro-clock``) run at each grade's
period, which the grade's design description gives (``design_fast.json`` and
``design.json``), since the SRAM models' read data expires a fixed 1.2 ns
after its edge; ``make own-checks`` lists them as ``latency@fast``,
``latency@standard`` and so on, and writes each below
``$(CHECKS_OUT)/GRADE``. A single one runs at the standard grade with
``make latency CHECK_GRADE=standard``; the fast grade is the default. The
layout checks (``scan-shift``, ``targets`` and ``clock``) don't depend on the
period and run once.

Every check also runs alone as a make target. A check fails when it cannot
run: a missing database, netlist or chain list, a simulator crash, a run that
prints no verdict or a line that cannot be read is a failure, never a pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``scan-shift``
     - the final netlist (``6_final.v``) with ``3_cts_chains.txt``, else
       ``2_place.v`` with ``chains.txt``
     - every chain returns a 64-bit pattern at ``scan_out[i]`` exactly its
       length after ``scan_in[i]``, with the derived polarity and no unknown bit
   * - ``four-state``
     - the RTL, the synthesized netlist and the final netlist
     - the bench's ``registers`` and ``core_reset`` runs print ``BENCH PASS``
       in the four-state simulator
   * - ``targets``
     - ``1_floorplan.odb`` and the final database (``6_final.odb``, else
       ``2_place.odb``)
     - outline, utilization, chain balance and SLVT share are within the
       specification's targets
   * - ``latency``
     - the RTL with ``tests/latency/latency_monitor.sv`` bound into ``cturn``
     - every bench run passes, at least one triangle reaches the latency
       assertion and none exceeds its bound
   * - ``peak``
     - the RTL with ``tests/peak/peak_monitor.sv`` bound into ``cturn``
     - the bench's ``peak`` run passes and places its burst at one triangle
       a cycle or faster (``PEAK_LIMIT``, 1.0)
   * - ``relock``
     - the RTL with ``tests/relock/relock_monitor.sv`` bound into ``ifc``
     - the ``relock_second`` case passes and meets a relock at the second
       release check of a cycle in at least nine draws (``RELOCK_LEAST``)
   * - ``macro-clock``
     - the RTL with ``tests/macro_clock/macro_clock_monitor.sv`` bound into
       both macro models
     - every bench run passes with every macro access on a clock edge that its
       gate let through and no edge without an access, every one of the 12
       macro clock ports is accessed, and accesses equal edges
   * - ``clock``
     - the final database
     - insertion delay and skew of ``clk`` are within the specification's
       limits at the slow and the fast corner

Scan shift
~~~~~~~~~~

``tests/scan/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high and
shifts at 100 MHz (10 ns) through all 16 chains at once. Each chain gets
alternating bits with a marker of three ones at a place of its own, because a
plain alternating pattern shifted by one place looks the same as an inverted
one. Its length comes from the chains file, ``3_cts_chains.txt`` for a
routed database, whose chains are stitched again after the clock tree, and
``chains.txt`` for the placed one. ``scripts/scan_chains.py`` derives
the polarity by walking the netlist from ``scan_in[i]`` to ``scan_out[i]``: a
chain inverts once for every flip-flop, since ``SDFH`` has only ``QN``, and
once for every inverter that timing repair placed on the scan path.

Combinational cells use the kit's Verilog models. The kit has models only for
the RVT flavour, so the make rule copies them under the LVT and SLVT names into
``CHECKS_OUT``. The sequential cells (scan and plain flip-flops, the clock gate
and the reset flip-flop) use ``tests/netlist/sequential_cells.sv`` instead.
The kit's models update their state through primitives in the same region as
the gates of the clock path, so at zero delay a flip-flop behind a clock gate
or the clock multiplexer could capture the new value of its predecessor.

Four-state runs
~~~~~~~~~~~~~~~

``tb/port_checker.sv`` already fails a run when a control output (every valid
and ready, ``reg_ack`` and the AXI valids) is unknown after the reset has
acted. The check runs the bench's ``registers`` and ``core_reset +seed=3``
runs in the four-state simulator, on the RTL and on both netlists with the
cell models above. ``scripts/bench_runs.py`` passes a run only on an exit
code of 0, a ``BENCH PASS`` line and no ``BENCH FAIL`` or error line, because
a failed bench check is printed and does not change the exit code.

Targets
~~~~~~~

``flow/check_placed.tcl`` is reused on both databases: on the floorplan it
gives the aspect ratio and the starting utilization, and on the final
database the aspect ratio and the chain lengths and wiring. All its other
floorplan checks run too and must pass. ``scripts/targets.tcl`` adds the SLVT
share, counted over logic cells (taps, fillers and decaps left out), and the
utilization after placement, which has no limit and is printed only.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - aspect ratio of the core
     - 1.5 : 1, within 0.01
   * - utilization at the floorplan
     - 47 %, within 2 points
   * - chains
     - 16, lengths differing by at most one flip-flop
   * - SLVT share
     - at most 28 % of the cells

Latency
~~~~~~~

The latency requirement is checked by the assertion ``latency_bound`` in
``rtl/cturn.sv``, which fires when a triangle that met no contention reaches
the column later than eight cycles plus one for each window beyond the first.
A fired assertion fails the run in both simulators and in the sign-off
command's bench check. An assertion that is never evaluated proves nothing,
so the check binds a monitor to ``cturn`` that counts, in every bench run, the
triangles that reach the assertion with their fast mark and the worst
latency among them. It fails when no triangle is counted.

Peak rate
~~~~~~~~~

The peak rate is one triangle a cycle, counted where the triangles are placed
into the column. The bench may not look inside the block, so its ``peak`` run
measures the burst at the ports, from mask beat to mask beat, and the check
binds ``tests/peak/peak_monitor.sv`` to ``cturn`` and counts the columns
written over the same burst. The burst is the part of the ``peak`` case that
``burst_first`` and ``burst_triangles`` in its ``info.txt`` name, after the
first pass has loaded the cache. The monitor prints
``FIGURE peak_triangles_per_cycle``, the burst's triangles over the cycles
from its first to its last column write, and ``scripts/bench_runs.py`` fails
the check when that line is missing or below ``PEAK_LIMIT``.

Macro clocks
~~~~~~~~~~~~

Each corner-turn file has a write clock and a read clock, and each cache bank
one clock. Each passes through a clock gate (``clock_gate``) whose enable is
the port's own enable and whose test enable is ``scan_en``. The monitor is
bound into the kit's macro models, ``fakeregfile_64x64`` (write and read
port) and ``fakeram_256x64``, rather than into the RTL wrappers, because the
netlists keep these models and lose the wrappers. It takes ``clk``,
``rst_n`` and ``scan_en`` from the bench.

The monitor judges every cycle after the first reset in which ``rst_n`` is
high and ``scan_en`` is low. It samples the enable at the rising edge of
``clk`` and counts the rising edges of the macro's clock pin from one falling
edge of ``clk`` to the next, so that the order of the two events within a
time step does not matter. A cycle fails when the enable is high and no edge
came, when an edge came with the enable low, when two edges came, or when the
enable is unknown. The first five faults of a port are reported with
``$error``, and each port prints one line at the end::

    MACRO CLOCK mangalore_bin_tb.dut.u_pcache.g_bank[0].u_bank.u_macro.u_clock accesses 2862 edges 2862 faults 0

The ``macro-clock`` check runs every run of the bench in the four-state
simulator with the monitor added, and ``scripts/bench_runs.py --macro-clocks
12`` fails a run that does not print all 12 lines or whose counts differ, and
the check when a port saw no access over all runs. The bench may not reach
inside the design, so the monitor is not in its file list. The sign-off
configuration instead declares a second bench of the same top with the
monitor added (``[[extra_bench]]``), for the runs ``workload``,
``backpressure +seed=2`` and ``core_reset +seed=3``, which reach every port.
The sign-off command's coverage and mutant checks run it beside the bench,
and its bench check runs the bench alone. A mutant that only the monitor
catches does not count at a release.

The monitor takes the macro's enable pin as the access. A change of an enable
that the gate and the macro follow together is therefore not its concern.
Such a change shows at the ports when it loses or corrupts data, and a read
that no output uses is set aside by the sign-off command's mutant check. A
gate that opens or closes apart from its macro's enable is what the monitor
catches. With a write gate held open the bench alone still passed.

``make macro-clock-faults`` applies each sed script of ``tests/macro_clock/``
to a copy of its RTL file in ``CHECKS_OUT`` and runs the ``workload`` case
on it. It passes only when the run fails on an error of the monitor itself.
``gate_open.sed`` holds the write gate of corner-turn file 0 open, and
``access_gated_off.sed`` gates off the writes of cache bank 0. The target is
not one of the own checks, because the scripts match the RTL text and need
renewing when those lines change.

Clock tree
~~~~~~~~~~

The check runs ``flow/clock_report.tcl`` on the final database at both
corners. It reports insertion delay and skew of ``clk`` over every register
and macro clock pin, against the specification's 350 ps and 80 ps.

Reset stages
~~~~~~~~~~~~

Global placement, which CI runs, stops when a flip-flop with an asynchronous
reset drives anything but the data input of a flip-flop, through buffers and
inverters at most (``check_reset_stages`` in ``flow/design_checks.tcl``). In
the synchronisers only the first two stages have such a reset, and each feeds
the next stage alone, so the reset reaches the logic from a plain flip-flop
and static timing bounds its assertion as well as its release.

Seen to fail
------------

Each check was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scan-shift``
     - a copy of ``chains.txt`` with the last flip-flop of chain 3 removed
     - ``SCAN FAIL 3 bits differ or are unknown`` (bit 0 unknown, bits 24 and
       25 of the marker wrong), exit 1
   * - ``four-state``
     - a copy of the bench that forces ``draw_valid`` to x after 12 us
     - ``control outputs unknown: x0101001`` on ``draw_ready``, run failed
   * - ``targets``
     - a copy of the placed database with every third cell swapped to SLVT
     - ``target slvt_share: FAIL, 35636 of 93672 cells, 38.04 %``
   * - ``targets``
     - a build folder without databases
     - ``targets: FAIL, .../1_floorplan.odb is missing``
   * - ``latency``
     - the committed RTL
     - fails: no triangle reaches the assertion (see Results)
   * - ``peak``
     - a copy of the ``peak`` case with ``burst_first`` at 832, so that the
       burst would end past the case's 864 triangles
     - ``PEAK burst of 448 triangles from triangle 832 not placed, 864
       placed``, no figure, run failed
   * - ``relock``
     - a copy of the project whose ``relock_second`` case holds the
       ``relock`` case instead
     - see Results
   * - ``macro-clock``
     - a copy of ``rtl/cturn.sv`` with the write gate of corner-turn file 0
       held open (``make macro-clock-faults``)
     - ``clock edge let through without an access`` at 124.688 ns, 7,753
       edges for 1,568 writes, run failed; the bench itself printed
       ``BENCH PASS``
   * - ``macro-clock``
     - a copy of ``rtl/pcache.sv`` whose bank 0 gate drops the writes
       (``make macro-clock-faults``)
     - ``access with its clock edge gated off`` at 749.062 ns, 76 accesses
       and 40 edges, run failed (the bench's watchdog also fired)
   * - reset stages
     - the global placement database of run 008, from the RTL before the change for
       DR-14
     - ``u_core_reset.stage2`` and ``u_cfg_reset.stage2`` reach
       ``u_bypass/B1``, global placement stops

The latency monitor was also run with its fast-mark condition removed in a
copy, so that it counted every triangle of the ``cases`` run: 2,157 were
counted, 128 of them over the bound, and the run failed.

Results
-------

The checks were last run on the final layout of run 018, the release build
(``6_final``, 109,189 cells), in ``make signoff``, and gave the figures below,
which equal those of run 015 on the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - pass, 16 chains of 1,330 and 1,331 flip-flops, 64 bits compared on
       each, 1,395 cycles at 10 ns
   * - ``four-state``
     - pass, ``registers`` and ``core_reset`` on the RTL, the synthesized and
       the final netlist
   * - ``targets``
     - pass: core 246.67 x 164.43 um (1.500 : 1), 48.58 % at the floorplan,
       52.10 % final, chains of 1,330 and 1,331, SLVT 3.19 % (3,480 of
       109,189 cells)
   * - ``latency``
     - pass: 809 triangles reach the assertion (27 in the ``latency`` run,
       782 in ``review``), none late, the worst 8 cycles beyond its extra
       windows; every bench run passes
   * - ``clock``
     - pass: 258.8 to 273.9 ps with 15.1 ps of skew at the slow corner, 162.8
       to 179.1 ps with 16.3 ps at the fast corner
   * - ``peak``
     - pass: 448 triangles placed in 448 cycles, 1.000 a cycle; it failed
       with 0.941 on the RTL of commit 03646ae (run 013)
   * - ``relock``
     - pass: 9 draws meet a relock at the second release check and 3 at the
       first (runs 017 and 018); with the ``relock`` case in place of
       ``relock_second`` it read 0 and 0 and failed

The ``macro-clock`` check came after run 018 and has run on the RTL of
commit d224cce alone, where it passed. Over the twelve bench runs every
access met a gated edge and every gated edge an access, so the two counts
are equal:

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - accesses and edges
   * - ``u_cturn.g_macro[0]`` and ``[1]``
     - write
     - 15,776 each
   * - ``u_cturn.g_macro[0]`` and ``[1]``
     - read
     - 6,816 each
   * - ``u_cturn.g_macro[2]`` and ``[3]``
     - write
     - 14,919 each
   * - ``u_cturn.g_macro[2]`` and ``[3]``
     - read
     - 6,168 each
   * - ``u_pcache.g_bank[0]``
     - clock
     - 69,846
   * - ``u_pcache.g_bank[1]``
     - clock
     - 70,210
   * - ``u_pcache.g_bank[2]``
     - clock
     - 64,415
   * - ``u_pcache.g_bank[3]``
     - clock
     - 62,829

In the ``workload`` run alone (7,818 cycles) a bank is clocked in 36.6 to
36.9 % of cycles, a corner-turn write port in 18.8 to 20.1 % and a read port
in 3.7 %. The ``workload``, ``registers`` and ``core_reset`` runs on the
synthesized netlist of the same RTL, with the cell models of the
``four-state`` check, gave the same counts as on the RTL.

The ``latency`` run spaces the index beats 320 cycles apart, so that later
triangles of its draw find their vertices valid and the pipeline empty. The
``review`` run, with the cases added for DR-11 to DR-15, brings 782 more
triangles to the assertion with their fast mark, where before those cases it
brought none. In the other runs triangles stream faster than their misses return,
so every triangle meets contention there.

Power by group
--------------

``make power-groups`` divides the power of a whole sign-off run among cell
groups and units. It sets no limit and is not one of the own checks. It reads
these files of the run named by ``POWER_SIGNOFF`` (by default
``$(BUILD)/signoff/full``) and writes its report to
``$(CHECKS_OUT)/power_groups/report.txt``:

.. list-table::
   :header-rows: 1

   * - file
     - used for
   * - ``power/instances.tsv``
     - the power of every instance
   * - ``activity/activity.tcl``
     - the transitions of every pin in the workload run
   * - ``layout/final.v``
     - the netlist that the power was computed on, for the clock paths
   * - ``report.json``
     - ``power_mw`` and ``clock_power_mw``, against which the sums are held

The estimates of the macros are read from ``[power]`` of
``signoff/mangalore_bin.limits.toml``. Sign-off adds them to each macro's
Liberty power, so ``power_mw`` holds both.

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - free-running flop
     - its clock pin is reached from ``clk`` or ``cfg_clk`` through buffers,
       inverters and the configuration clock mux alone
   * - gated flop
     - a clock gate (``ICG``) lies between its clock pin and the port
   * - clock network
     - the buffers, inverters, clock gates and the mux on those paths
   * - unit
     - the first part of the instance name (``u_ifc`` gives ``ifc``). Cells
       that layout added are counted by their name as ``(clock tree)``,
       ``(hold buffers)``, ``(port buffers)`` or ``(repair)``, and the
       synthesized cells of the top level as ``(top)``
   * - clock share
     - a flop's clock-pin transitions over those of its clock port
   * - data toggles
     - a flop's output transitions per cycle of its clock port

The target fails when a file is missing, when a line of the table or of the
activity cannot be read, when the table and the netlist differ by a cell,
when a flop is reached by no clock port or has no activity, when a macro has
no estimate, or when the table with the estimates misses ``power_mw`` by more
than 0.005 mW.

Current per supply pin
----------------------

``make pin-currents`` gives the current that enters the grid through each
M9 pin of ``VDD`` and leaves it through each of ``VSS``. It sets no limit on
any pin and is not one of the own checks. It reads the static drop analysis
of the sign-off run named by ``POWER_SIGNOFF`` and writes its report to
``$(CHECKS_OUT)/pin_currents/report.txt``:

.. list-table::
   :header-rows: 1

   * - file
     - used for
   * - ``ir/NET.tcl``
     - the source rectangles (the 45 pins, in nm) and the supply voltage
   * - ``ir/NET.current.csv``
     - the current of every resistor of the extracted grid
   * - ``ir/NET.log``
     - the number of resistors, against which the rows are counted
   * - ``report.json``
     - ``power_mw``

The analysis holds every M9 node inside a pin at the supply, so almost no
current flows along a strap (0.03 uA in all on ``VDD`` in run 018). A pin's
current is therefore the sum of its M8 to M9 vias. Pins are numbered from
west to east.

The analysis loads the grid with ``power_mw``, and the via sum must agree
with ``power_mw`` over the supply voltage. The target fails when a file is
missing, when a line of the CSV cannot be read or does not end, when the CSV
and the log differ in the number of resistors, when a pin meets no via, or
when a net's sum misses ``power_mw`` over the supply by more than 10 %. In
run 018 both sums agreed to within 0.001 %.

The split between pins is that of an ideal supply on every pin. The
resistance of the top's grid will spread it more evenly, which is not
measured here.

Checks of the sign-off command
------------------------------

``make signoff`` runs the whole sign-off once for each grade, one after the
other (two runs side by side need more than the machine's 47 GB), each with
``-D grade=GRADE -D design=FILE -D period_ps=PERIOD``: the grade names the
run (``mangalore_bin-fast``, ``mangalore_bin-standard``) and its rows in
``runs/signoff.csv``, the design description gives the bench its clock, and
the period reaches the functional constraints. The energy per cycle on the
workload, ``power_mw * period_ns``, is a goal of the project's configuration
at both grades: at most 46.875 pJ, which is release 1.1's 50 mW at 937.5 ps.

A consumer that takes macro read data later than the cycle after its read
must fail the bench: the SRAM models turn read data unknown 1.2 ns after the
edge that produced it, unless another read edge came, and the sign-off
fault ``tests/faults/late_tag_read.patch`` makes the return's tag stage read
the bank in every cycle that it waits (design review, DR-22 and DR-28).
Sign-off's bench is a two-state simulation, in which the expired data takes
a value, and it catches that fault only by the rates of the workload and
peak runs (run 023); the four-state simulator stops it on the watchdog.

The ``signoff`` command makes all other checks, and the project writes no
copy, wrapper or test of them: the bench on the RTL and the netlists,
coverage, mutants, equivalence, clock-domain crossings, setup and hold in
both modes at both corners, clock skew at the port registers, port budgets,
slew, capacitance and fanout, placement, routing, antennas, the power grid,
power, static IR drop, DRC and LVS.

Flat timing across a hierarchy does not apply. ``mangalore_bin`` is one flat
block with no partition, so there is no level below it to time.
