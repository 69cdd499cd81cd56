Run 020: power and area recovery before release 1.1
====================================================

Release 1.0 drew 75.13 mW on the workload (run 019). Of that, 35.66 mW came
from the eight macros' clock pins, which toggled in every cycle, and 11.36 mW
from 8,499 flip-flops on a clock that never stops. Hold repair had added
7,857 buffers, 7,076 of them on scan hops. This run record covers the
changes made for release 1.1 and the layouts that judged them, each built
with the project's flow to GDS in a build folder of its own, with four
threads. Power comes from sign-off's power check run alone
(``signoff run ... --only power``) on the layout named. Setup and hold are
the flow's final report, not sign-off's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - d224cce
     - each corner-turn file's read and write clock, and each cache bank's
       clock, through a clock gate open only in the cycles that access it
   * - 87f6282, 433c6fc, 1411772
     - flip-flop clock gates: inferred by synthesis (914 gates of four bits
       or more), and in the RTL where the core reset is a term of the enable
       (``regs``); xform's and the packer's pipeline data load only with a
       valid beat; the scan swap joins the inferred gates' test enables to
       ``scan_en``
   * - 5f81362
     - ifc's slot states back on the free-running clock (see below)
   * - 8e387a4
     - the chains stitched again after the clock tree, leaf by leaf, and hold
       repair without padding at endpoints that meet the margin
   * - 0d3de54, 4dd191b
     - the ECO stage repairs setup to 31 ps and hold to 15 ps

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - power (mW)
     - setup at SS (ps)
     - hold at FF (ps)
     - standard cells
     - hold buffers (on scan hops)
   * - release 1.0 (run 018, sign-off)
     - 09acfd2
     - 75.13
     - +35.8
     - +13.6
     - 109,189
     - 7,857 (7,076)
   * - macro clocks gated
     - d224cce
     - 46.98
     - +34.2
     - +14.0
     - not counted
     - not counted
   * - and flip-flop gates
     - 1411772
     - 36.93
     - +30.0
     - +14.0
     - 108,890
     - 9,711 (8,322)
   * - and chains restitched, ECO setup margin 31 ps
     - 0d3de54 with the 256 slot-row gates
     - not run
     - +34.2
     - +14.0
     - not counted
     - 1,303 (365)
   * - release candidate
     - 4dd191b
     - not run here (release run)
     - +32.1
     - +14.0
     - 96,532
     - 1,289 (319)

Gating the macro clocks took the macros' Liberty power from 35.66 to
7.94 mW. The flip-flop gates took the free-running flops from 8,499 to 742
and their power from 11.36 to 0.93 mW, while the gated flops rose from 1.71
to 3.73 mW and the 1,433 clock gates drew 1.45 mW against 0.20 mW
(``make power-groups`` on the power check of 1411772).

The slot states of ifc (2,048 flops) had one RTL gate for each row of four
slots in 87f6282. With them the RTL simulation of the workload run took
2.66 s against 0.30 s without them, and with one gate for each group of 64
slots 1.65 s. Sign-off's mutant and gate-level runs repeat the bench many
times, and the bench took 119 s in all against 21 s for release 1.0, so the
slot states went back to the free-running clock in 5f81362. By release 1.0's
power table they draw about 2.5 mW. Synthesis infers no gate for them,
because the core reset is a term of their enable.

Flip-flops left on the free-running clock
-----------------------------------------

Each group of flip-flops that holds its value in most workload cycles is
behind a gate, except those below. The reasons were read from the RTL and
from the enables' open time in a gate-level run of the workload on the
synthesized netlist of 1411772.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - reason
   * - ifc slot states (``slot_state``)
     - 2,048
     - the core reset is a term of their enable, so synthesis infers no gate,
       and gates in the RTL slowed the RTL simulation (above)
   * - register port (``cfg_clk``)
     - 115
     - its holding registers load in 63 % of workload cycles, and the domain
       draws 0.03 mW in all
   * - cturn ``batch_mask`` and its control
     - 183
     - ``batch_mask`` has no enable and changes whenever a flush step runs
   * - pcache ``probe_row`` and control
     - 47
     - ``probe_row`` loads in every cycle, and the control bits are single
   * - ifc ``queue_live``
     - 64
     - one bit for each queue entry, each with its own enable
   * - bintest window outputs
     - 19
     - their enable is high in every workload cycle
   * - packer ``reader_groups``, ``slot_flags``
     - 32
     - each bit has its own set or clear
   * - ifc probe and release slots
     - 45
     - loaded in every cycle, groups of ten bits or fewer
   * - valid bits, counters and pointers of 11 bits or fewer
     - about 230
     - under the four bits that share an enable, or changing in most cycles
       (xform ``phase`` in 0.92 of cycles)
   * - reset synchronisers
     - 8
     - asynchronous clear, no scan twin, must see every edge

Scan hops
---------

After the clock tree the chains are stitched again in the order of the tree:
the leaves depth first, the flops of a leaf by nearest neighbour, cut into 16
chains of 1,330 and 1,331 flops with no chain ending on a synchroniser's first
stage. On the release candidate, 7.7 % of the hops join flops on different
leaves (run 019: 62.7 %), no hop is under the 12 ps margin before repair, and
the worst hop on the final database has 13.6 ps at FF in functional mode.
Hold buffers fell from 7,857 to 1,289, and those on scan hops from 7,076 to
319 (``scripts/scan_hops.tcl``). The flip-flop gates alone, with the chains
still stitched by location, had raised them to 9,711 and 8,322, because the
1,165 new gates split the tree into more leaves. The remaining hop buffers are mostly on
hops launched by fast flops whose clock to output is under the scan input's
hold time plus the uncertainty. The functional hold buffers rose from 779 to
969.

Placement repair
----------------

The release candidate has 6,105 repair buffers against run 018's 7,114,
with no change to the placement settings. Its netlist differs by the clock
gates and the new enables, and the drop was not traced tree by tree. A trial on
run 018's netlist removed the causes found in run 019: synthesis's buffers
taken out before global placement, the placer's own repair switched off
(``-keep_resize_below_overflow 0``), ``scan_en`` split by place into 337
groups of at most 64 pins behind a ``BUFx8`` each and its tree kept from
later repair, and 710 ``SDFHx1`` flops whose loads saw 220 to 600 ps made
``SDFHx2``. That trial is not in release 1.1, because it was judged on run
018's netlist alone, after the candidate's layout had been chosen.

.. list-table:: Trial on run 018's netlist
   :header-rows: 1

   * - figure
     - run 018
     - trial
   * - repair buffers after placement
     - 6,992
     - 2,208
   * - repair buffers, final
     - 7,114
     - 2,986
   * - ``scan_en`` tree, final
     - 1,197
     - 364
   * - standard cells, final
     - 109,189
     - 105,488
   * - setup at placement (flow)
     - +37.45 ps
     - +37.15 ps
   * - setup and hold (sign-off's slack check only)
     - +35.8 ps, +13.6 ps
     - +35.2 ps, +12.7 ps

The trial's ``scan_en`` slew at a scan enable pin was 0.245 ns at SS against
the limit of 0.32 ns. Its hold at FF fell 0.9 ps below run 018's, and a
trial without the ``SDFHx2`` step read +34.7 ps and +13.4 ps, so the spread
between layouts is of the same size. Its power was not measured by the
power check.

Verification of the RTL
-----------------------

On the RTL of 5f81362, sign-off's function checks
(``--only lock,design,bench,coverage,mutants``) passed: bench 16 of 16,
lines 99.9 % and branches 98.9 % by the design's own bench, mutants 28 of 30
and 20 of 20 in control logic. The survivors are 4 (a reset value of
``frame_scale_x``) and 19 (``g_queue[56].end_frame``), as in release 1.0;
mutant 93 is caught now. ``make macro-clock`` counted as many gated edges as
accesses on all twelve macro clocks (6,168 to 70,210 over the twelve runs),
and ``make macro-clock-faults`` caught both planted faults.

``make equivalence-units`` proved index_fetch, setup, bintest and the
register port, synthesized alone with the new settings, equal to their RTL in
release 1.0. The changed units (ifc, xform, packer, regs, cturn and pcache)
are covered by the testbench alone: the macro clocks are not equivalent to
release 1.0 by construction, and the new enables change what idle registers
hold.

Not checked
-----------

The layouts above were not signed off; the release run judges the candidate.
The placement repair buffers were not changed here (6,105 in the candidate
against 7,114). Power is the typical corner's on the workload, with the
SRAMs' typical-only views.
