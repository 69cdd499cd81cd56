Run 019: power and cells of release 1.0
=======================================

Release 1.1 is to recover power and area, and this run sets down where
release 1.0 starts from. Nothing was built or signed off again. The figures
are read from the build of run 018 (commit 09acfd2): the power check of its
whole sign-off run (``make signoff``), its final database and its synthesized
netlist. Power is that of the workload run at the typical corner, with
``clk`` at 1066.7 MHz and ``cfg_clk`` at 200 MHz.

With ``$R`` for run 018's build folder, which was only read, and the reports
written below ``build/checks``:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
     - time
   * - power by group and by unit
     - ``make power-groups POWER_SIGNOFF=$R/signoff/full``
     - exit 0, 75.13 mW against ``power_mw`` 75.13
     - 18 s
   * - cells by kind
     - ``make cells CHECKS_LAYOUT=$R/layout
       CHECKS_SYNTH_NETLIST=$R/synth/mangalore_bin.v``, with the layout tool
       on one thread
     - exit 0, 93,436 and 109,189 standard cells
     - 5 s

The groups, units and terms are those of ``make power-groups`` (Verification,
section Power by group).

Power by group
--------------

::

   power total: 75.13 mW, 62.33 mW from the table and 12.80 mW of macro estimate, power_mw 75.13

.. list-table:: Power by group (run 018)
   :header-rows: 1

   * - group
     - mW
     - cells
   * - the eight SRAM macros, typical Liberty
     - 35.66
     - 8
   * - the same macros, 2.0 mW for each cache bank and 1.2 mW for each
       corner-turn file
     - 12.80
     -
   * - free-running flops
     - 11.36
     - 8,499
   * - gated flops
     - 1.71
     - 12,796
   * - buffers and inverters
     - 9.76
     - 31,843
   * - other logic and clock gates
     - 3.84
     - 56,051
   * - total
     - 75.13
     - 109,197

Sign-off adds the specification's figure for each macro to the power that
its typical Liberty gives, so the total holds both estimates of the SRAMs.
The flops draw 13.07 mW together, which equals sign-off's
``sequential_power_mw``.

The clock network draws 7.24 mW, equal to sign-off's ``clock_power_mw``. Of
it, 7.04 mW is in the 796 buffers of the clock tree and 0.20 mW in the 249
clock gates, which are counted with the other logic. The 84 flops of
``cfg_clk`` (the register port and its reset synchroniser) reach their clock
through the configuration clock mux and no clock gate, so they are counted
as free-running. The six ``CKINVDC`` inverters that placement repair chose are
counted with the buffers and inverters.

.. list-table:: Flops by clock (run 018)
   :header-rows: 1

   * - clock
     - free-running
     - mW
     - data toggles
     - gated
     - mW
     - clock share
   * - ``clk``
     - 8,415
     - 11.336
     - 0.037
     - 12,796
     - 1.709
     - 0.058
   * - ``cfg_clk``
     - 84
     - 0.021
     - 0.009
     - 0
     -
     -

A free-running flop of ``clk`` draws 1.35 uW and a gated one 0.13 uW. The
outputs of the free-running flops change in fewer than four cycles of a
hundred, so most of their power is clocking flops that hold their value.

Power by unit
-------------

Unit power holds the macros at their Liberty power, 23.48 mW in ``cturn`` and
12.19 mW in ``pcache``. The data toggles are those of the free-running flops
and the clock share that of the gated ones.

.. list-table:: Power by unit (run 018)
   :header-rows: 1

   * - unit
     - cells
     - mW
     - free-running flops
     - mW
     - data toggles
     - gated flops
     - mW
     - clock share
   * - ``cturn``
     - 6,597
     - 23.832
     - 183
     - 0.239
     - 0.011
     - 2,176
     - 0.069
     - 0.023
   * - ``pcache``
     - 2,178
     - 12.637
     - 236
     - 0.339
     - 0.077
     - 0
     -
     -
   * - ``ifc``
     - 45,410
     - 8.196
     - 5,131
     - 6.660
     - 0.016
     - 5,336
     - 0.287
     - 0.006
   * - (clock tree)
     - 796
     - 7.037
     - 0
     -
     -
     - 0
     -
     -
   * - ``xform``
     - 9,245
     - 3.661
     - 1,358
     - 2.149
     - 0.142
     - 0
     -
     -
   * - ``setup``
     - 10,889
     - 2.017
     - 4
     - 0.006
     - 0.114
     - 1,155
     - 0.924
     - 0.386
   * - (repair)
     - 8,072
     - 1.814
     - 0
     -
     -
     - 0
     -
     -
   * - ``packer``
     - 10,265
     - 1.553
     - 982
     - 1.266
     - 0.011
     - 3,712
     - 0.099
     - 0.016
   * - ``bintest``
     - 3,548
     - 0.697
     - 39
     - 0.052
     - 0.017
     - 417
     - 0.331
     - 0.386
   * - ``regs``
     - 1,315
     - 0.575
     - 443
     - 0.573
     - 0.002
     - 0
     -
     -
   * - (top)
     - 1,849
     - 0.110
     - 0
     -
     -
     - 0
     -
     -
   * - (hold buffers)
     - 7,857
     - 0.094
     - 0
     -
     -
     - 0
     -
     -
   * - ``reg_port``
     - 399
     - 0.067
     - 115
     - 0.066
     - 0.007
     - 0
     -
     -
   * - (port buffers)
     - 751
     - 0.035
     - 0
     -
     -
     - 0
     -
     -
   * - ``core_reset``
     - 12
     - 0.005
     - 4
     - 0.005
     - 0.000
     - 0
     -
     -
   * - ``cfg_reset``
     - 12
     - 0.001
     - 4
     - 0.001
     - 0.001
     - 0
     -
     -
   * - ``cfg_clock_mux``
     - 2
     - 0.001
     - 0
     -
     -
     - 0
     -
     -
   * - total
     - 109,197
     - 62.330
     - 8,499
     - 11.357
     -
     - 12,796
     - 1.709
     -

Of the 8,415 free-running flops of ``clk``, 5,131 are in ``ifc``, 1,358 in
``xform``, 982 in ``packer``, 443 in ``regs`` (the configuration registers),
236 in ``pcache``, 183 in ``cturn``, 39 in ``bintest``, 35 in ``reg_port``,
4 in ``setup`` and 4 in ``core_reset``. The other 80 of ``reg_port`` and the
4 of ``cfg_reset`` run on ``cfg_clk``.

.. list-table:: SRAM macros (run 018)
   :header-rows: 1

   * - cell
     - instances
     - Liberty, each (mW)
     - Liberty, all (mW)
     - specification, all (mW)
   * - ``fakeregfile_64x64`` (corner turn)
     - 4
     - 5.868 to 5.871
     - 23.478
     - 4.800
   * - ``fakeram_256x64`` (position cache)
     - 4
     - 3.036 to 3.059
     - 12.186
     - 8.000

Cells by kind
-------------

``make cells`` gave the same counts as in run 018:

.. list-table:: Cells by kind (run 018)
   :header-rows: 1

   * - kind
     - after synthesis
     - um2
     - final
     - um2
   * - logic from synthesis
     - 72,141
     - 8,027.0
     - 70,418
     - 7,935.9
   * - flip-flops
     - 21,295
     - 6,211.8
     - 21,295
     - 7,789.6
   * - clock tree buffers
     -
     -
     - 796
     - 178.8
   * - hold buffers
     -
     -
     - 7,857
     - 595.1
   * - port buffers
     -
     -
     - 751
     - 61.0
   * - other repair buffers
     -
     -
     - 7,114
     - 554.7
   * - logic rebuilt by setup repair
     -
     -
     - 958
     - 103.6
   * - standard cells
     - 93,436
     - 14,238.8
     - 109,189
     - 17,218.7
   * - taps and end caps
     -
     -
     - 5,711
     - 166.5
   * - SRAM macros
     - 8
     - 3,745.3
     - 8
     - 3,745.3

The final standard-cell area agrees with sign-off's ``cell_area_um2`` of
17,219. The flip-flops grow by 1,577.8 um2 from synthesis to the final
layout because they are swapped for their scan twins. Fill cells (628,470,
17,782.0 um2) are left out, and 7,076 of the hold buffers end at a scan
input.

Scan hops before hold repair
----------------------------

Hold buffers were counted in run 018's final database by
``scripts/scan_hops.tcl``, which takes the repair's ``hold`` buffers and
counts one on a scan hop when it lies on the buffer path into a scan input and
drives nothing else: 7,857 in all, 7,076 on scan hops, 779 on functional
paths and 2 on both.

To see the hops before repair, the clock tree stage was run again from run
018's placed database up to its hold repair. The tree came out as run 018's.
The slacks are those of shift mode at the fast corner on estimated wires,
over the 21,275 hops from flip-flop to flip-flop (``scripts/scan_hops.py``).
The timer removes the common clock pessimism on these paths, so only the
branches that the two flip-flops don't share cost slack.

.. list-table:: Hop hold slack before repair, run 018's tree (ps)
   :header-rows: 1

   * - hops
     - count
     - skew
     - derate
     - clock to output
     - scan input hold
     - slack
   * - same leaf buffer
     - 7,937
     - 0.3
     - 0.2
     - 43.7
     - 5.9
     - 28.2
   * - different leaf buffers
     - 13,338
     - 4.0
     - 5.3
     - 42.2
     - 6.2
     - 17.3
   * - under the 12 ps margin
     - 3,249
     - 6.4
     - 7.0
     - 39.1
     - 7.0
     - 8.9

The uncertainty is 10 ps on every hop. The chains are stitched by location
after global placement, so 62.7 % of the hops join flip-flops on different
leaves of the tree, and 3,183 of the 3,249 hops under the margin are of that
kind. Their skew and the derate on their unshared branches, 13.4 ps on
average, take the slack under the margin. The worst hop,
``u_setup.cycle2_x[0][2]`` to ``cycle3_product[0][5]``, joins two clock gates
of ``u_setup`` that share only a third-level tree buffer (skew 5.1 ps, derate
8.8 ps, clock to output 24.5 ps of an SLVT flop), for -7.1 ps.

Placement repair buffers
------------------------

Run 018's final layout holds 7,114 repair buffers. Most of them do not come
from the placement stage's own repair: the timing-driven global placement
keeps the buffers of its internal repair, made while the cells are only half
spread (overflow about 0.3). To read their reasons, the same placement was
stopped at that overflow in a scratch script and checked with
``report_check_types -violators``. Neither Liberty nor the constraints set a
fanout limit, and no wire length limit is given, so slew and capacitance are
the only reasons that repair reports. The table splits them by the loads and
spread of the driver's tree (``scripts/buffer_trees.tcl`` and
``scripts/buffer_trees.py``). "No limit" means a buffer that broke no limit:
the placer's own timing buffers, repair's margin for routing and its tie
copies.

.. list-table:: Buffers and inverters added at placement, run 018
   :header-rows: 1

   * - step
     - added
     - removed
     - reason
   * - global placement, its internal repair
     - 7,159
     - 842 of synthesis
     - ``scan_en`` 945; capacitance 1,136 (1,134 on trees of 64 or more
       loads); slew 1,423 (982 on 64 or more loads, 268 on 16 to 63, 154 on
       fewer loads spread 60 um or more, 19 short); no limit 2,897 on 2,136
       drivers
   * - ``buffer_ports``
     - 739
     -
     - ports
   * - ``repair_design``
     - 31
     -
     - slew 8, no limit 23
   * - ``repair_timing -setup``
     - 1,408
     - 1,701
     - setup

.. list-table:: Largest buffer trees, run 018
   :header-rows: 1

   * - driver
     - loads
     - spread (um)
     - after global placement
     - final
   * - ``scan_en`` port
     - 21,540
     - 410
     - 945
     - 1,197
   * - ``u_ifc._51199_`` (an OA21 that setup repair rebuilt)
     - 2,647
     - 181
     - 177
     - 184
   * - ``u_cturn.flush_next``
     - 2,087
     - 167
     - 122
     - 135
   * - ``u_xform.stall``
     - 1,187
     - 110
     - 46
     - 49
   * - ``u_core_reset.u_bypass`` (the core reset)
     - 491
     - 351
     - 44
     - 52
   * - the 20 bits of ``u_ifc.release_slot``
     - about 400 each
     - 133 to 168
     - 427
     - 445

The causes fall into three kinds. Settings: the placer keeps a repair made at
a rough placement, and the ``scan_en`` tree, built by generic repair into a
chain up to 15 levels deep, is buffered again by every setup repair although
case analysis holds it. Drivers: 461 ``SDFHx1`` flops got exactly one buffer
each, 386 of them for repair's routing margin alone. Distance: about 82
buffers sit on nets of fewer than 16 loads spread 60 um or more, 57 of them on
``u_pcache.write_position``, whose six loads lie in the north and south bank
rows that the floorplan fixes. Port nets carry only two or three repair
buffers beyond their port buffers, so the pins are not a cause.

Seen to fail
------------

``make power-groups`` was run on a copy of the sign-off folder with its
instance table changed, and failed each time (exit 2 from make):

.. list-table::
   :header-rows: 1

   * - instance table
     - message
   * - missing
     - ``power groups: FAIL, build/broken_signoff/power/instances.tsv is
       missing``
   * - the total of ``u_ifc._33384_`` replaced by ``nan``
     - ``power groups: FAIL, ... line 663680 cannot be read``
   * - the row of ``u_ifc._33384_`` deleted
     - ``power groups: FAIL, the power table lacks 1 cells of the netlist,
       u_ifc._33384_ first``

Not checked
-----------

The power rests on the SRAMs' typical-only views and is an estimate. The
activity comes from a run without cell delays, so glitches are not counted.
Of sign-off's power figures, only ``power_mw``, ``clock_power_mw`` and
``sequential_power_mw`` were compared with the sums here.
