Run 012: the rtl check's reader and the packed slot states
===========================================================

In run 009 the rtl check did not complete. Its SystemVerilog reader turned the
RTL into an 11.7 GB netlist in about 35 minutes, while synthesis maps the same
RTL to about 89,000 cells, and the check was still reading that netlist at
27 GB when it was stopped.

Diagnosis
---------

The check's read (Yosys with its SystemVerilog front end, the same passes up
to flattening) was repeated on each unit as the top, one at a time, single
threaded and under a 12 GB limit. Cells are word-level cells after
flattening.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, unpacked
     - s
     - cells, packed
     - s
   * - index_fetch, pcache, xform, setup, bintest, regs, reg_port
     - 46 to 767
     - 0.2 or less
     - the same
     -
   * - cturn
     - 3,435
     - 1.0
     - the same
     -
   * - packer
     - 1,929
     - 0.7
     - the same
     -
   * - ifc
     - 32,823
     - 16.7
     - 23,227
     - 8.8
   * - mangalore_bin
     - 40,683
     - 16.4
     - 31,087
     - 12.6

The cell counts after flattening are modest. The growth comes in the check's
next passes, which map memories to gates. The reader takes an unpacked array
that is written only in clocked processes for a memory, and every unrolled
write for a write port. ``slot_state [1024]`` of ``ifc`` became a memory with
4,096 write ports (1,024 from the clear, and 1,024 each from the lookup, the
return and the release) and 1,035 read ports, and ``queue_live [64]`` one with
66 write ports and 192 read ports. Mapping builds logic for every word and
every port, so the size grows with the square of the slot count. On a scratch
module of N slots it was 5.7k gates at 16 slots, 82k at 64 and 1.26 M at 256
(69 s, 2.4 GB), against 0.9k, 4.3k and 20k with a packed vector. A generate
block per slot that writes the array element is taken for the same memory.
The 1,024-way reads are not the cause: as a packed vector each costs about
2k gates. ``ifc`` alone ran out of memory at 9.6 GB after 219 s in the
mapping.

Fix
---

Both arrays are declared as packed vectors (``logic [1023:0][1:0]
slot_state`` and ``logic [QUEUE_DEPTH-1:0] queue_live``). Every read, write
and loop is as before. After the change ``ifc`` maps to 200,607 gates in 24 s
and 0.44 GB, and the whole RTL to 726,581 gates in 62 s and 1.46 GB.
Synthesis gives the same 21,283 flip-flops and 88,884 cells (88,794 before).
The slot states are named ``u_ifc.slot_state[k]`` with k = 2s + b in the
netlist, the names that the check's reader gives them too.

The synthesized netlist of the packed RTL was proved equal to the RTL of
commit c91409e, the last RTL before the change, with ``make
equivalence-frozen`` (exit 0, 1 min 43 s). The same target fails on the RTL of
commit 3834a51, whose reset synchronisers lack the two plain stages (exit 2),
and on a copy in which a release sets PENDING (exit 2). The bench figures are
unchanged: 0.504, 0.393 and 0.356 triangles a cycle and 7,818 cycles for the
workload.

The rtl check alone
-------------------

The layout was rebuilt from the packed RTL (commit 0c2dc54), and the rtl check
was run alone on it without the raised patience (``signoff run
signoff/mangalore_bin.toml --only rtl``). Its reader finished in about two
minutes, and the whole check took 2,074 s at about 4 GB. Every item passed, and
the only failure was the pending row that no longer had anything under it::

   FAIL  rtl          7 of 8 items passed, 2074 s
           fail pending/*: nothing fails under the pending row mangalore_bin:rtl: remove the row
           note: compared only with scan_en = 0, test_mode = 0

The row was removed, and ``patience = 3`` left the configuration. The check
lists 551 points that it did not prove and that rest on its random runs
(``rtl/points.txt``), among them bits of the packer's stream offsets, the
bin test's skid registers and two macro data pins.

The same layout's slack and electrical checks failed on two faults that the
new placement showed and that have nothing to do with the RTL change. A hold
buffer that the route stage put on a read address shared by the four
corner-turn files drove 0.361 ns of slew (the limit is 0.32), and three
inputs (``reg_wdata[0]``, ``[12]`` and ``[13]``) met logic directly, because
setup repair at placement had removed the only buffer behind them. Setup was
+23.4 ps and hold +11.5 ps, under run 009's +28.5 and +12.7::

   fail slew/func/SS: 1 pins over; worst hold10569/Y 0.361 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: reg_wdata[0], reg_wdata[12], reg_wdata[13]
   figures: period_ns=0.9375 setup_slack_ns=0.023389 hold_slack_ns=0.01151

Placement now buffers the inputs again after its setup repair, where one has
lost its buffer. The ECO stage repairs slews, and keeps 25 ps of setup and
14 ps of hold on its extraction, since sign-off read setup 8 ps above it and
hold 0.6 ps below it. The rebuilt layout is judged in the whole run that
follows.
