Run 021: release 1.1
====================

Release 1.1 is commit fca6177. It holds the power and area changes of run
020: the macro clocks gated, flip-flop clock gates inferred by synthesis and
placed in the RTL, the scan chains stitched again after the clock tree, hold
repair without padding and the ECO stage's margins of 31 ps for setup and
15 ps for hold. The outline, the ports and the constraints are release 1.0's.
The reason for the RTL changes is release 1.0's power report (run 019).

The run took a clean checkout of commit fca6177 in the workspace, beside the
lock, with an empty build folder, and ran ``make release SIGNOFF_ARGS="-j 8"``:

.. list-table::
   :header-rows: 1

   * - step
     - command within ``make release``
     - result
     - time
   * - layout
     - ``make gds``
     - exit 0
     - 989 s
   * - whole sign-off
     - ``signoff run signoff/mangalore_bin.toml --record -j 8``
     - exit 0, SIGNOFF PASS, ``runs/signoff.csv`` renewed
     - 4,828 s
   * - own checks
     - ``make own-checks``
     - exit 0
     - 164 s
   * - release bars
     - ``signoff run signoff/mangalore_bin.toml --release -j 8``
     - exit 0, SIGNOFF PASS with the release bars, record 20 of 20
     - 4,471 s
   * - hand-off files
     - ``make handoff``
     - exit 0, 4 of 4 constraint sets agree
     - 132 s

The final DEF has the same checksum as that of the release candidate built
during run 020 (``ccacda3d62b05ceb73a1599f171dcac3``). CI's measurement of
commit fca6177 ran beside the first minutes of the whole sign-off
(``runs/README.rst``).

Verdicts
--------

::

   SIGNOFF PASS mangalore_bin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed: scan-shift four-state targets latency peak relock macro-clock clock
   SIGNOFF PASS mangalore_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run writes the record, so its record check is not applicable, and
the release bars compared their figures with the record just written (20 of
20). ``make release`` took 2 h 56 min in all. A first attempt at commit
4dd191b ran one sign-off run with both ``--release`` and ``--record``, which
the sign-off command refused ("CI and releases compare figures with the
record; write it in a run of your own"), so commit fca6177 runs the whole
sign-off before the release bars. The
goals check passed with ``power_mw`` at 40.35 mW against the goal of at most
50. The RTL check proved 64,686 of 65,141 compare points, and 455 (the skid
buffer of ``u_bintest`` and others) rest on 20,000 random cycles, as the check
allows. The mutant draw caught 28 of 30 and 20 of 20 in control logic, with
survivors 4 and 19, and coverage reached 99.9 % of lines and 98.9 % of
branches by the design's own bench.

Before and after
----------------

Power is that of sign-off's power check on the workload at the typical
corner, split by ``make power-groups``. The current per pin is from ``make
pin-currents``, and the cells from ``make cells``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (09acfd2, run 018)
     - release 1.1 (fca6177, run 021)
   * - power on the workload
     - 75.13 mW
     - 40.35 mW
   * - macros, typical Liberty
     - 35.66 mW
     - 7.93 mW
   * - macros, the specification's 2.0 and 1.2 mW each
     - 12.80 mW
     - 12.80 mW
   * - free-running flip-flops
     - 11.36 mW, 8,499
     - 3.49 mW, 2,790
   * - gated flip-flops
     - 1.71 mW, 12,796
     - 3.71 mW, 18,505
   * - buffers and inverters
     - 9.76 mW, 31,843
     - 8.10 mW, 23,753
   * - other logic and clock gates
     - 3.84 mW, 56,051
     - 4.32 mW, 51,484
   * - clock network (of the above)
     - 7.24 mW, 249 clock gates
     - 7.54 mW, 1,177 clock gates
   * - workload energy
     - 555.4 nJ
     - 298.3 nJ
   * - cells after synthesis
     - 93,436
     - 88,200
   * - standard cells, final
     - 109,189
     - 96,532
   * - logic from synthesis, flip-flops
     - 70,418, 21,295
     - 65,188, 21,295
   * - clock tree buffers
     - 796
     - 921
   * - hold buffers (on scan hops)
     - 7,857 (7,076)
     - 1,289 (319)
   * - port buffers
     - 751
     - 752
   * - repair buffers, rebuilt logic
     - 7,114, 958
     - 6,105, 982
   * - standard-cell area
     - 17,219 um2
     - 16,236 um2
   * - utilization, final
     - 52.10 %
     - 49.67 %
   * - SLVT share
     - 3.19 %
     - 2.80 %
   * - setup at SS (sign-off)
     - +35.8 ps
     - +38.0 ps
   * - hold at FF (sign-off)
     - +13.6 ps
     - +12.1 ps
   * - static drop, VDD and VSS
     - 1.146 % and 1.330 %
     - 0.69 % and 0.77 %
   * - current per M9 pin, mean and largest
     - 2.385 mA, 20.06 mA (VDD) and 20.12 mA (VSS)
     - 1.281 mA, 5.65 mA (VDD) and 5.66 mA (VSS)
   * - clock insertion delay and skew at SS
     - 273.9 ps, 15.1 ps
     - 284.6 ps, 19.0 ps
   * - clock insertion delay and skew at FF
     - 179.1 ps, 16.3 ps
     - 184.0 ps, 20.0 ps
   * - rates (workload, 32-bit indices, full grid, peak)
     - 0.503, 0.395, 0.355, 1.000
     - 0.503, 0.395, 0.355, 1.000
   * - latency without contention
     - 8 cycles, 809 triangles, none late
     - 8 cycles, 809 triangles, none late
   * - wire length
     - 841,923 um
     - 775,440 um

Each pin carries 57.64 mA over 45 pins on both nets, which equals the power
over 0.7 V. The largest pin currents of release 1.0 lay over the column of
the four corner-turn files (x = 199.6 to 207.9 um, pins 36 to 38), and they
fell with the macros' clock power.

Margins
-------

Setup gained 2.2 ps. Hold at FF lost 1.5 ps against release 1.0 and is the
one margin not kept. The worst hold path runs from
``u_ifc.look_kind[0][1]`` to ``u_ifc.eval_kind[0][1]``, two flip-flops behind
two inferred clock gates on branches that part at the second level of the
tree: the capture clock arrives 31.4 ps after the launch clock at FF, of which
9.4 ps is common pessimism. The flow's final report read +14.0 ps for the
same layout, so the estimate of these gated branches differs from sign-off's
by about 2 ps. The 1,165 new clock gates raised the skew at the registers from
15.1 to 19.0 ps at SS. The loss is accepted for this release: the margin stays
positive at every corner and above the 4 to 6 ps that flat timing in a top is
known to take, and closing it needs a new layout and sign-off, as the ECO
stage's hold margin would have to allow for the gap.

Hand-off files
--------------

``make handoff`` wrote these into ``build/handoff``. None is committed. Each
stand-alone constraint set timed alone agreed with the block's own timing::

   func_ss: setup +32.149 against +32.149 ps, hold +33.645 against +33.645 ps, largest port difference 0.000 ps (reg_rdata[18] slack_max_fall)
   func_ff: setup +235.882 against +235.882 ps, hold +14.918 against +14.918 ps, largest port difference 0.000 ps (reg_rdata[23] slack_max_fall)
   shift_ss: setup +6531.985 against +6531.985 ps, hold +33.645 against +33.645 ps, largest port difference 0.001 ps (m_axi_awaddr[12] slack_max_fall)
   shift_ff: setup +6998.980 against +6998.980 ps, hold +14.918 against +14.918 ps, largest port difference 0.000 ps (reg_ack slack_max_rise)
   handoff constraints: 4 passed, 0 failed (tolerance 1 ps)

The ``README.txt`` that ``make handoff`` wrote named release 1.0 and "commit
fca6177 with uncommitted changes": the release name was a constant of
``scripts/handoff_readme.py`` left from release 1.0, and the only change in
the checkout was ``runs/signoff.csv``, which the whole run had just renewed.
The script was corrected after the run, and its corrected copy rewrote
``README.txt`` in the same folder from the same checkout. The table gives
the rewritten file, and the first had 5,037 bytes and MD5
a20a70b267ed3590aef6d00a9942f28a. No other file changed.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - MD5
   * - ``README.txt``
     - 5,012
     - d11f38e16a6fdf0303f9d77538583c3a
   * - ``mangalore_bin.gds``
     - 197,014,262
     - 55068a4fc7d2e87f9e4ee9e0746d780e
   * - ``mangalore_bin.lef``
     - 133,272
     - 2a2abd0eede8d2407992f4ba7789910b
   * - ``mangalore_bin_ss.lib``
     - 2,032,846
     - c721d97a11fa89c81b1d0393db2d8b8d
   * - ``mangalore_bin_ff.lib``
     - 2,027,056
     - 5abca08a160e654049069ad63e955ae0
   * - ``mangalore_bin.v``
     - 17,894,845
     - 05a87ef3dc6ec5e9906360752f92a104
   * - ``mangalore_bin_pg.v``
     - 20,928,151
     - 460a6cc5caaa355b6e57ba754a5c251b
   * - ``mangalore_bin.spef``
     - 136,786,905
     - c0dfb362231ca754b512ca4092828a3c
   * - ``mangalore_bin_func_ss.sdc``
     - 274,528
     - f63546ead9c11ec97e5b090f35582806
   * - ``mangalore_bin_func_ff.sdc``
     - 274,477
     - d4f99da6fc6810a529316d6dac3a7c5d
   * - ``mangalore_bin_shift_ss.sdc``
     - 274,464
     - 8fb96b8a83c93e7347407c5210ed82f9
   * - ``mangalore_bin_shift_ff.sdc``
     - 274,465
     - 580f0d1bd7ea6551e92002203bae87dd

``make views-check`` on these files afterwards (exit 0) joined every M9
supply strap through the top's Pad straps::

   supply VDD: 45 of 45 pin shapes joined by the top grid, 15 to 15 V9 arrays on each
   supply VDD: check_power_grid passes, one piece, top ports 1
   supply VSS: 45 of 45 pin shapes joined by the top grid, 15 to 15 V9 arrays on each
   supply VSS: check_power_grid passes, one piece, top ports 1

Open
----

- Hold at FF is 1.5 ps below release 1.0's (above).
- ifc's slot states (2,048 flip-flops, about 2.5 mW) stay free-running, because
  gates in the RTL slowed the RTL simulation five- to ninefold (run 020).
- The placement repair trial of run 020 (2,986 repair buffers against 7,114
  on release 1.0's netlist) is not in this release.
- Mutants 4 and 19 survive, as in release 1.0 (``tb/README.rst``).
- Power and drop rest on the SRAMs' typical-only views, and current density
  in the grid is not judged.
- With the macro clocks gated, the models hold read data where they used to
  turn it unknown, so the bench sees less of a consumer that reads late
  (design review, DR-22).
