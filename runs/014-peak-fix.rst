Run 014: peak rate at one triangle a cycle
==========================================

Run 013 measured 0.941 triangles a cycle over the burst of case ``peak``
against the requirement of one. This run changed ``cturn`` and ``ifc`` and
measured the block again with the same testbench, cases and checks.

Cause and fix
-------------

The corner turn held its flush for the cycle in which a finished batch was
offered to the packer, so ``win_ready`` fell once a batch. The flush was held
because its words went to the fill half, which in that cycle still holds the
offered batch, and because the take cleared the batch mask. The packer takes a
batch only once it has read the previous one, so in the cycle of the take the
other half is free. The flush now goes on when the packer takes the batch in
that cycle. Its words go to the half that the take frees (``write_half``), and
its bins start the next batch's mask in place of a cleared one. A batch that is
offered and not taken still holds the flush, as before.

The gather dropped a triangle whose output register was busy and replayed it
from the queue head, three cycles more. It now holds the triangle in flight.
The positions of that cycle go to ``partial``, the reads issued meanwhile for
the next triangle are discarded, and the triangle is loaded in the first cycle
with room. A stall of one cycle costs one cycle. The lookup waits during the
hold as it did after a drop (``gather_held``).

With both changes the burst ran at 0.945. The release queue had become the
limit. It takes the slots of every gathered triangle and checked one a cycle,
while the burst brings 474 slots in 448 triangles (1.06 a triangle). A full
queue holds the gather for two cycles every 38. The queue now checks its first
two entries in every cycle, each against every queue entry and the compare
stage. The second check has its own lock cancellation and its own apply
register (``release_second_do``, ``release_second_slot``), and the lookup's
forwarding of the slot state takes both.

Results
-------

The peak and latency figures are from the four-state simulator through
``make peak`` and ``make latency``. The columns before the fix and with the
first two changes alone are runs of the same scripts with the changed files
replaced by their older copies (``--replace``). The workload figures are
Verilator runs of the sign-off bench's build, ``+test=workload +seed=N``, with
the rate computed from the cycle count of ``COUNT memory``; the figures before
the fix are those of run 013.

.. list-table::
   :header-rows: 1

   * - figure
     - before (RTL of commit 0c2dc54)
     - corner turn and gather hold
     - this run
   * - ``peak_triangles_per_cycle`` (``make peak``)
     - 0.941
     - 0.945
     - 1.000
   * - ``peak_port_triangles_per_cycle`` (run ``peak``)
     - 0.941
     - 0.945
     - 1.000
   * - latency, worst of the triangles checked (``make latency``)
     - 8 (564 of 28,972 checked)
     -
     - 8 (809 of 28,972 checked)

::

   run test=peak: pass, peak_triangles_per_cycle 1.000
   PEAK triangles 384 to 831 placed in cycles 1496 to 1943
   latency: 809 of 28972 triangles checked, 0 late, worst 8 cycles beyond the extra windows

.. list-table::
   :header-rows: 1

   * - seed
     - ``workload`` before (run 013)
     - ``workload`` after
   * - 1
     - 0.5038
     - 0.5026 (6,049 cycles)
   * - 2
     - 0.5013
     - 0.5013
   * - 3
     - 0.5019
     - 0.5019
   * - 4
     - 0.5056
     - 0.5056
   * - 5
     - 0.5007
     - 0.5017
   * - 6
     - 0.5071
     - 0.5071
   * - 7
     - 0.4996
     - 0.5002
   * - 8
     - 0.5053
     - 0.5053

The eight seeds take 48,332 cycles together against 48,336 before. Seed 1
prints 0.503 in place of 0.504. Its first frame ends in the same cycle as
before and its vertex requests run up to five cycles earlier, but the second
frame's last mask beat comes 15 cycles later, because the shader model draws
its random return order against the changed timing. The same seed with every
return after 60 cycles gives 4,880 cycles before and after, and with returns
after 24 to 48 cycles 5,228 before and 5,225 after.

The sign-off command's function group ran on this RTL (``make bench``, about
20 minutes)::

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 759 s

The mutant check caught 26 of 30 mutants over all modules (the bar) and 17 of
20 in control logic, against 29 and 19 in run 013. The changes moved the draw. That function group
ran before the tests of commit dbe8c6d (case ``grid_sizes`` and the
one-cycle core reset in test mode) were merged, and the whole sign-off run
that follows judges both together.
Two survivors sit in the new second release check, ``release_second_do``
stuck at 1 where it releases a slot (mutant 0) and its lock cancellation
``!release_relocked[1]`` stuck at 1 (mutant 105). A third is the end mark of
queue entry 56 stuck at 0 in the holder search that both checks now use
(mutant 19). Case ``relock`` reaches the
first check only, and no case makes the second check meet a relock or a held
slot whose loss shows at the ports. The others are bit 4 of the reset value of
``frame_scale_x`` (mutant 4) and ``m3_valid`` held at 0 in a stall (mutant 93),
as before, and two new draws, the core reset of ``xform``'s ``stage_valid``
stuck inactive (mutant 28) and ``frame_start`` stuck at 1 in the frame copy of
``frame_grid_bins`` (mutant 108). All twelve bench runs also passed in the
four-state simulator.

Not checked
-----------

The netlists were not rebuilt or simulated, so the gate-level part of the
four-state check and the timing of the second release check are open. The
survivors of the second release check need a directed case, which this run
did not add. The
second check doubles the comparison of a slot against the 64 queue entries,
which ends in a register like the first. The rates in the testbench's notes
were brought to this run.
