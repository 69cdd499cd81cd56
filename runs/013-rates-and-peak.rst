Run 013: peak rate and the workload's seed spread
=================================================

This run measured the triangle rate of the RTL of commit 03646ae
with the testbench, cases and checks that came with this record. The RTL was
not changed. The bench ran in Verilator 5.046 and in the four-state
simulator, which gave the same figures at every seed that both ran.

Peak rate
---------

The new bench run ``peak`` draws the ``peak`` case, a mesh of 171 vertices
drawn three times in one draw (864 triangles of one window each), with index
reads returning after 32 cycles so that the memory cannot limit it. Over the
burst of triangles 384 to 831 the ports give 0.941 triangles a cycle (448
triangles between mask beats 476 cycles apart), and the ``peak`` check counts
448 columns written in 476 cycles at the corner turn, also 0.941. The
requirement is one triangle a cycle. The bench run passes its bar of 0.93,
and the ``peak`` check fails against its limit of 1.0.

The block loses 4 cycles in every batch of 64 triangles, 0.0625 cycles a
triangle. A cycle trace of the RTL (a monitor bound into ``cturn`` and
``ifc`` in a scratch build) shows where, at the batch that ends with
triangle 447:

.. list-table::
   :header-rows: 1

   * - cycle
     - corner turn
     - gather
   * - 1576
     - ``batch_valid`` high for one cycle, no flush; the buffer of triangles
       448 to 455 waits
     - one triangle a cycle, queue 59
   * - 1577 to 1584
     - that buffer flushes, while the other fills with triangles 456 to 463
     -
   * - 1584
     - both buffers pending, ``win_ready`` low
     -
   * - 1585
     -
     - ``tri_ready`` low with a gathered triangle in flight, which is dropped
   * - 1586 to 1588
     -
     - no triangle, the gather refetches from the queue head
   * - 1593 to 1595
     - no window arrives
     -

The limiting stage is the placement into the column. Its two buffers of
eight triangles flush in eight cycles each, with no cycle to spare at one
triangle a cycle, and the flush stops for the cycle in which a finished batch
is offered to the packer (``rtl/cturn.sv`` line 152, ``flush_active`` needs
``!batch_valid``), so ``win_ready`` (line 42) falls for one cycle per batch.
The packer takes the batch at once (``batch_ready``, ``rtl/packer.sv`` line
56), so the offer itself costs only that cycle. The stall reaches the gather
through setup's ``tri_ready`` (``rtl/setup.sv`` lines 52 to 56) while a
gathered triangle waits for the output register. The gather then drops it
and replays from the queue head (``gather_load`` and ``gather_drop``,
``rtl/ifc.sv`` lines 640 and 641, with the refetch in lines 724 to 741 and
768 to 772), which costs three more cycles. Every triangle goes through the
gather here, because the queue stays near full from the first pass on (58 to
62 entries) while the lookup delivers one triangle a cycle. A burst that stalls
only at the corner turn would still lose one cycle a batch (0.985).

Workload seeds
--------------

The workload (case ``workload16``) and the two cases of run ``rates`` ran
alone at seeds 1 to 8, with ``+test=workload``, ``+test=workload32`` and
``+test=full_grid``. Each rate is the case's triangles over the cycles from
the first index read to the last stream write.

.. list-table::
   :header-rows: 1

   * - seed
     - ``workload``
     - ``workload32``
     - ``full_grid``
   * - 1
     - 0.5038
     - 0.3932
     - 0.3562
   * - 2
     - 0.5013
     - 0.3972
     - 0.3549
   * - 3
     - 0.5019
     - 0.3937
     - 0.3565
   * - 4
     - 0.5056
     - 0.3918
     - 0.3562
   * - 5
     - 0.5007
     - 0.3932
     - 0.3547
   * - 6
     - 0.5071
     - 0.3940
     - 0.3572
   * - 7
     - 0.4996
     - 0.3929
     - 0.3556
   * - 8
     - 0.5053
     - 0.3921
     - 0.3552
   * - minimum
     - 0.4996
     - 0.3918
     - 0.3547
   * - median
     - 0.5029
     - 0.3932
     - 0.3559

At seed 7 the workload reads 0.4996 (3,040 triangles in 6,085 cycles) and the
run fails its bar of 0.5 with ``workload16: 0.500 triangles a cycle, below
0.5``. The bench's rate counters of that run::

   COUNT memory: 1140 read and 985 write beats in 6086 cycles, 0.349 of the channel
   COUNT index reads: none in flight while a draw had beats to read in 0 cycles
   COUNT positions: 1638 requests, round trip 63.1 cycles on average and 143 at most, 17.0 outstanding on average and 56 at most
   COUNT draws: first index reads at cycles 724 3917
   COUNT frames: mask beats at cycles 1057 to 3906, 4250 to 6800
   COUNT inner batches: 44, lookup ahead of the written batches by 72.8 triangles on average and 80 at most, 0.540 triangles a cycle between their mask beats

The memory channel is a third busy and the index reads never run dry, so
neither limits the rate. The 1,638 requests are exactly the distinct vertices
of the two frames, so no position was fetched twice through a cache conflict.
The limit is the triangle queue against the position round trip. The lookup
runs 73 triangles ahead of the written batches, which is the 64-entry queue
full and about nine triangles in setup, the bin test and the corner turn.
Triangles leave the queue in order, so each one waits for the slowest return
ahead of it, and a triangle spends about 135 cycles from its lookup to its
column. Inside a frame that gives 0.539 to 0.549 triangles a cycle over the
eight seeds (0.540 at seed 7). Each frame then spends about 330 cycles from
its first index read to its first mask beat while the first positions
return, and the two frames together lose 414 to 479 cycles to their start
and end. These take the whole run to between 0.4996 and 0.5071.

The same run at seed 7 with other model settings (plusargs of the bench, in
the four-state simulator) confirms the cause:

.. list-table::
   :header-rows: 1

   * - setting
     - lookup ahead (triangles)
     - inside frames
     - workload
   * - returns after 24 to 96 cycles, random order (the bench)
     - 72.8
     - 0.540
     - 0.500
   * - returns after 60 cycles, in order
     - 75.0
     - 0.705
     - 0.623
   * - returns after 24 to 48 cycles, random order
     - 74.5
     - 0.645
     - 0.590
   * - returns after 96 cycles, in order
     - 72.4
     - 0.516
     - 0.470
   * - index reads after 32 cycles in place of 64
     - 73.0
     - 0.544
     - 0.508

In-order returns with the same mean latency raise the rate by a quarter, and
halving the memory's read latency gains less than one hundredth. The
workload clears 0.5 by 0.003 at the median and misses it at one seed in
eight.

``workload32`` is limited by its index reads instead (4 indices a beat and 24
beats over the 64-cycle read latency, design review DR-9), with the lookup 58
to 61 triangles ahead and 0.46 inside the frame. ``full_grid`` is limited by
the memory channel (0.85 of it busy, 0.41 inside the frame against the 0.42
that the specification derives under Memory bandwidth).

Function checks
---------------

The sign-off command's function group ran once on this state (``signoff run
signoff/mangalore_bin.toml --only lock,design,bench,coverage,mutants``, 28
minutes)::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 1662 s

The mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, against 29 and 18 in run 009. The case ``relock`` in run
``review`` caught ``release_relocked`` stuck at 0 (mutant 93), and ``peak``
was the first run to fail on mutant 1. Two survive, bit 4 of the reset value
of ``frame_scale_x`` (mutant 4) and ``m3_valid`` held at 0 in a stall
(mutant 95), which no port can show (testbench, Mutants). The check's
analysis that sets aside survivors whose change no output uses did not run:
one of its two Yosys processes was killed at the machine's memory limit,
beside the other at 25 GB. The twelve runs took 12.4 s together in the
bench check.

Notes
-----

In the bench run ``rates`` the models' random sources run on from
``workload32``, so ``full_grid`` reads 0.355 there at seed 1. The trace
monitor and the model settings above were not committed. The figures are of
the RTL only; the netlists were not simulated for this record.
