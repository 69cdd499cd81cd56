Run 024: two port defects mended, the layout rebuilt and signed off at both grades
=================================================================================

Two defects of the RTL were found at the ports of the release 1.2 candidate
(run 023, layout of 6fdc660, documents at 52f42de). Both are mended in the
RTL (8f34243), each has a bench test that fails on the RTL before the mend
and passes after it, and the layout was rebuilt from the new RTL with
``make gds`` and signed off again at both grades. No ECO was used: the
mends change a counter's input in the position cache and three enables in
the register port's front end, and the flow rebuilds the layout in about
fifteen minutes.

Dropped position returns
------------------------

A return with a tag of 1028 or more, a second return to one slot, a return to
a slot that is not pending and a return to an overflow entry that is not
waiting are dropped and set ``STATUS.protocol_error``. The cache counted every
return that it took from the transform as a completed request, dropped ones
included, and the lookup subtracted that count from its outstanding requests.
The draw boundary waits for zero outstanding requests, so after one dropped
return the next draw's DRAW was accepted and its index beats read, but no
vertex request was sent and the frame never completed.

Requests now count as completed only at a slot write or an overflow fill.
The first trial counted the two with one bit, and ``backpressure`` and
``review`` stopped on the watchdog in dr4, where an overflow fill and a slot
write fall in one cycle; the count is two bits wide
(``return_completions``).

The test is the last part of run ``errors`` (``+test=dropped_returns`` alone):
eight passes, each with one return that must be dropped, four while the
block is idle and four inside draw 5 of dr3 while an earlier request is
still outstanding, each followed by draws whose streams must match the
model's. With the RTL of 52f42de:

::

   errors, 937.5 ps:  BENCH FAIL watchdog: no handshake on the draw, memory or shader ports for 50000 cycles
   errors, 833.3 ps:  BENCH FAIL watchdog: no handshake on the draw, memory or shader ports for 50000 cycles

Each of the eight passes alone fails the same way there.

Register handshake across a core reset
--------------------------------------

The front end loaded the held address, data and direction only at an edge
where both the sampled request and the request level were low, which needs
``reg_req`` low for two cycles. A core reset lowers ``reg_ack`` while the
sampled request is still high, so a requester could raise its next request B
after one low cycle, and the core was handed the previous access A again. Its
acknowledge then completed B, and B was never performed. ``reg_ack`` was also
set from the request as sampled one edge late, so an acknowledge that came
back after a short core reset rose in the cycle after ``reg_req`` fell.

The held access now loads at every edge where the request level is low,
``reg_ack`` rises only while ``reg_req`` is high, and ``reg_rdata`` loads only
with such a rise.

The test is the last part of run ``core_reset`` (``+test=register_reset``
alone), 396 points without traffic: a write A of ``SCALE_Y``, a core reset of
1 to 60 cycles starting 13 to 17.5 ns after A is raised, and B (a write of
``BIAS_Y`` read back, or a read of ``ID``) raised after one low cycle; and A
held past its acknowledge with a reset of 1 to 12 cycles, then a read of
``ID`` or nothing. The port checker now judges every rise of ``reg_ack``, also
in the cycles after a reset. With ``rtl/reg_port.sv`` of 52f42de:

::

   core_reset, 937.5 ps:  BENCH FAIL more than 20 checks failed, first at: reg_ack rose without a request
   core_reset, 833.3 ps:  BENCH FAIL more than 20 checks failed, first at: reg_ack rose without a request

With the failure limit lifted, 275 of the 396 points failed at 937.5 ps and
256 at 833.3 ps, 33 and 32 of them in the group with nothing queued, where
only the port checker fails them. On the current RTL none fails.

A requester that lowers ``reg_req`` on seeing a reset's low of ``reg_ack`` and
raises B one edge later, without waiting for ``reg_ack`` low again, still read
``ID`` as 0 at 48 of 102 points at 937.5 ps and 55 of 102 at 833.3 ps in a
probe outside the committed bench, because the block acknowledges the held
request again when the core leaves reset. The specification's register port
now says that only a low after the first ``cfg_clk`` edge that finds
``reg_req`` low ends the handshake, and the bench's requester waits for it.

Two failures on the way
-----------------------

The first whole run of the fast grade on the rebuilt layout was stopped after
two checks had failed:

::

   FAIL  design       13 of 14 items passed, 37 s
           fail bench/runs: 14 runs (at most 12)
   FAIL  crossings    4 of 5 items passed, 208 s
           fail qualified/u_reg_port.held_we: scan_out[15] takes u_reg_port.held_wdata with no select, enable or clock gate that follows from a listed synchroniser out of cfg_clk (data that is only flagged valid is of the scheme other)

The two tests had been added as runs of their own, and sign-off takes at most
twelve. They now run at the end of ``core_reset`` and ``errors`` (46e4856),
which fail on the old RTL as above.

The restitch after the clock tree walks the tree from the north-west corner,
and the configuration flops behind the clock multiplexer came last, so chain
15 ended on ``u_reg_port.held_wdata[15]``. The functional constraints time
``scan_out`` against ``clk``, and the crossing check takes a listed
configuration flop at that port for an unqualified crossing. The candidate's
chains had ended on flops of ``clk`` by chance. Both stitches now end every
chain on a flop of ``clk`` that is no synchroniser's first stage (183a762):
chain 4 ends on ``u_regs.frame_count[0]`` and chain 15 on a flop of the index
buffer. The design and crossing checks then passed alone (14 of 14 and 5 of
5 items), and the layout was rebuilt from the stitch on.

Layout
------

``make gds`` at 8f34243 and again at 183a762 (from the stitch on), four
threads. Synthesis gives 86,938 standard cells (87,589 for the candidate).
``make gds`` run again after the bench changes rebuilt the same netlist and
left the layout unchanged. The final DEF's MD5 sum is
``3aac2c4621e78a943633ef2df86f6aa5``.

.. list-table:: Stages at 833.3 ps, the flow's own timing (ps)
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
   * - clock tree, estimated wires
     - +4.2
     - +11.7
   * - global route, before and after its repair
     - -16.8, +6.2
     - -7.5, +7.8
   * - detailed route, extracted
     - +14.7
     - +9.8
   * - ECO stage (228 cells added, 136 resized, 908 nets rerouted)
     - +24.1
     - +15.0

Global routing ended without overflow, and the detailed route and the ECO
stage without DRC markers.

Sign-off at both grades
-----------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` at 183a762 on that layout: the
whole run of each grade, one after the other, and then the project's own
checks. The hand-off, the layout checks and the candidate's rebuild and drop
check (below) ran beside it at lower priority.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - fast grade, ``-D grade=fast -D design=design_fast.json -D period_ps=833.3``
     - exit 0, SIGNOFF PASS, 19 figures written under ``mangalore_bin-fast``
     - 47 min
   * - standard grade, ``-D grade=standard -D design=design.json -D period_ps=937.5``
     - exit 0, SIGNOFF PASS, 19 figures written under ``mangalore_bin-standard``
     - 51 min
   * - own checks at both periods, ``make own-checks``
     - exit 0
     - 4 min

::

   SIGNOFF PASS mangalore_bin-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS mangalore_bin-standard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks passed: scan-shift targets clock four-state@fast latency@fast peak@fast relock@fast macro-clock@fast four-state@standard latency@standard peak@standard relock@standard macro-clock@standard

The record check is not applicable in a run that writes the record. Both
grades' rows of ``runs/signoff.csv`` now hold this run's figures.

From the fast grade's report: setup +28.6 ps at SS (``u_pcache`` bank 2's
read data to ``u_ifc.outstanding[7]``, the counter whose input changed),
+126.1 at TT and +169.2 at FF; hold +34.2 ps at SS and +12.5 ps at FF, from
``scan_in[15]`` to the first flop of chain 15, where the flow's own
extraction read +15.0 ps; port skew 11.7 ps against 41.7 ps; clock slew
35.1 ps. The bench passed its 12 runs, coverage reached 99.9 % of lines and
98.9 % of branches, and the mutants 28 of 30 and 20 of 20 in control logic,
with survivors 4 and 19 as before (``tb/README.rst``). The RTL check proved
317 of 317 outputs and 20,934 of 21,324 registers' next states, and 390 of
65,141 compare points rest on its random cycles. The standard grade's setup
is +132.8 ps at SS, with the same hold.

The static drop rose from the candidate's 0.70 % and 0.78 % to 1.04 % and
0.92 % at the fast grade. The worst points are at two clock buffers: the
root buffer ``clkbuf_0_clk`` in the first row at the south-west corner
(0.92 % on ``VDD``) and ``clkbuf_3_3__f_clk`` at the east end of its row at
x = 196.8 um, y = 75.9 um (1.04 %). The candidate's layout, rebuilt from
6fdc660 (the same DEF checksum as run 023) and measured again with
``--only power,ir``, read 0.702 % and 0.777 % at 43.35 mW, so the rise
comes from where this tree's buffers were placed, not from the sign-off
command. The limit is 2 %, and the integration notes give the new budget for
the top's grid.

Before and after
----------------

Power is sign-off's, on the workload at the typical corner, and the energy
per cycle is ``power_mw * period_ns``. Current per pin is from ``make
pin-currents`` on the fast grade's run, cells from ``make cells`` and
``make targets``, and the clock from ``make clock``, which times the tree
alone and serves both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - candidate (6fdc660, run 023), fast; standard
     - this run (183a762, run 024), fast; standard
   * - setup WNS at SS, TNS
     - +20.2 ps; +124.4 ps, TNS 0
     - +28.6 ps; +132.8 ps, TNS 0
   * - hold at FF (worst of SS and FF)
     - +13.2 ps; +13.2 ps
     - +12.5 ps; +12.5 ps
   * - power on the workload
     - 43.35 mW; 40.56 mW
     - 43.54 mW; 40.72 mW
   * - energy per cycle (goal at most 46.875 pJ)
     - 36.13 pJ; 38.02 pJ
     - 36.28 pJ; 38.17 pJ
   * - static drop, VDD and VSS
     - 0.70 % and 0.78 %; 0.68 % and 0.75 %
     - 1.04 % and 0.92 %; 0.92 % and 0.82 %
   * - current per M9 pin, mean and largest
     - 1.376 mA, 5.84 mA
     - 1.382 mA, 5.84 mA
   * - clock insertion delay and skew, SS and FF
     - 274.3 and 23.8 ps, 179.5 and 20.7 ps
     - 288.8 and 23.7 ps, 188.6 and 19.0 ps
   * - SLVT share
     - 5.62 % (5,301 cells)
     - 6.23 % (5,839 cells)
   * - cells after synthesis, final standard cells
     - 87,589, 94,257
     - 86,938, 93,783
   * - clock tree, hold (on scan hops), port, repair buffers
     - 1,003, 1,391 (446), 753, 3,412
     - 954, 1,655 (483), 754, 3,797
   * - standard-cell area, final utilization
     - 16,286 um2, 49.80 %
     - 16,169 um2, 49.51 %
   * - wire length
     - 745,555 um
     - 765,581 um
   * - rates (workload, 32-bit, full grid, peak)
     - 0.501, 0.393, 0.355, 1.000; 0.503, 0.395, 0.355, 1.000
     - the same
   * - latency, mutants
     - 8 cycles; 28 of 30, 20 of 20
     - the same

Hand-off and views
------------------

``make handoff`` on this layout read back all six constraint cases within
1 ps (``handoff constraints: 6 passed, 0 failed``), and ``make views-check``
joined 45 of 45 supply pins of each net. Without the top's derates the
block's clock to output reads 15.3 to 29.9 ps early at SS and 7.9 to 16.8 ps
early at FF. The hand-off files were not archived, since this is no release
run.

Open
----

- The release run of release 1.2 from a clean checkout, the release bars of
  both grades against this record, was not run.
- Hold at FF is +12.5 ps, 0.7 ps below the candidate's, on a scan input
  path that the ECO stage's own extraction read at +15.0 ps.
- The drop rose to 1.04 % at two clock buffers (above); no change to the
  tree or the grid was tried.
- The workload seeds 1 to 8 were not run again. The mends leave the
  workload's traffic unchanged and seed 1 reads the same rates and cycles
  as run 023, so run 023's miss at seed 4 of the fast grade (0.4995) stands.

Both new bench parts ran in the four-state simulator as runs of their own
before the fold, and inside ``errors`` and ``core_reset`` through the own
macro-clock check at both periods, and passed.
