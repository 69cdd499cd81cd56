Run 010: timing repair after routing as a stage of its own
==========================================================

The repair of hold on extracted wires that run 006 added at the end of the
route stage used a command of the router alone. It is now the stage
``5_eco`` between routing and the final stage, written in OpenROAD's
commands, with its own database (``5_eco.odb`` and ``.def``). The final stage
reads ``5_eco.odb``. The run took the synthesis and the stages up to the
clock tree of a baseline build of commit 03646ae, and ran the new route
stage, ``5_eco``, the final stage and the GDS on them with four threads. The
scripts were those of commit 54f2aaf, except that the route stage still
extracted with an option of the router's own and checked its wiring with a
command of the router's own, both of which that commit replaced.

The stage extracts the routed wires with the kit's rules, reads them into
every scene and repairs hold with the 12 ps margin of the earlier stages,
then setup. Cells that repair left alone are locked while the new and
resized ones are legalised, so no other cell moves. Every net whose pins
changed, or whose cells moved or were resized, loses its wires. The
incremental global route is then closed and the detailed router wires those
nets. The stage extracts again and prints what it changed and the slack
before and after, in lines that begin with ``eco:``. The make rule keeps
these lines in ``5_eco_summary.log``, and ``5_eco_changes.rpt`` lists every
added and resized cell and every rerouted net::

   eco: 1706 instances added, 75 resized, 0 moved, 0 removed
   eco: 3561 nets rerouted, 150 of them stripped of their wires
   eco: incremental global route without overflow
   eco: no DRC markers
   eco: setup at slow +20.4 ps before, +20.4 ps after
   eco: hold at fast +10.6 ps before, +13.3 ps after

All 45 hold endpoints under the margin before the repair were scan hops, from
``u_ifc.u_index_fetch.g_buffer[20].beat[49]`` (SI, +10.6 ps) up. The worst
after it is the hop into ``u_setup.cycle3_product[0][1]`` at +13.3 ps, which
is also sign-off's worst hold path. Setup was met before the stage, so its
repair found nothing to do.

The repair of hold also pads endpoints that already meet the margin. Run on
the baseline's routed database, which had been repaired in the old route
stage to +13.3 ps, it added 1,555 buffers and resized 346 cells, and the
worst endpoint stayed at +13.3 ps. The stage therefore repairs hold only
where the worst hold slack of some scene is under 12 ps, and setup only
where it fails. On that database it now changes nothing and keeps the
routing::

   eco: 0 instances added, 0 resized, 0 moved, 0 removed
   eco: 0 nets rerouted, 0 of them stripped of their wires
   eco: nothing changed, the routing is kept

The stage stops on DRC markers after routing, on overflow in the incremental
global route, and when the report of either cannot be read. Each check was
seen to fail on a copy of the script:

* with the detailed route cut to one second, 119 markers were left and the
  stage stopped (``eco: 119 DRC markers``);
* with routing obstructions on M2 to M7 over the die, the global router
  stopped the stage itself (GRT-0232). With congestion allowed, the stage's
  own check stopped it (``left an overflow of 13246 tracks``);
* without the verbose option the global route prints no congestion table,
  and the stage stopped (``printed no congestion report``).

.. list-table::
   :header-rows: 1

   * - figure
     - baseline, repair in the route stage
     - run 010, stage ``5_eco``
   * - hold at FF on extracted wires before the repair (ps)
     - +10.6
     - +10.6
   * - buffers added after detailed routing
     - 1,705
     - 1,706
   * - cells resized after detailed routing
     - 76
     - 75
   * - setup at SS, final stage (ps)
     - +20.4
     - +20.4
   * - hold at FF, final stage (ps)
     - +13.3
     - +13.3
   * - logic cells, final
     - 104,143
     - 104,144
   * - logic cell area, final (um2)
     - 16,760.6
     - 16,760.7
   * - wire length after routing (um)
     - 790,362
     - 790,361
   * - setup at SS, sign-off slack check (ps)
     - +28.5 (run 009)
     - +28.5
   * - hold at FF, sign-off slack check (ps)
     - +12.7 (run 009)
     - +12.7
   * - router DRC markers
     - 0
     - 0

The sign-off figures of run 010 come from a run of the slack and electrical
checks alone (``signoff run signoff/mangalore_bin.toml --only
slack,electrical``), which passed 45 of 45 and 13 of 13 items::

   figures: period_ns=0.9375 setup_slack_ns=0.028529 hold_slack_ns=0.012722

The worst paths are those of run 009, ``u_xform.post_reciprocal[14]`` to
``u_xform.m1_high[30]`` for setup and the scan hop into
``u_setup.cycle3_product[0][1]`` for hold. The check run took 30 minutes
beside a whole sign-off run on the same machine. The stage took 2.5 minutes
in its first run and 77 s and 92 s in two later ones, which wrote the same
database, all beside that sign-off run. In the second, repair took 19 s,
extraction 13 s and detailed routing 8 s. The step taken out of the route stage had taken
79 s in the baseline build.

Not checked: the whole sign-off and the project's own checks on this layout,
the setup repair of the stage (setup never failed), and cells that repair
moves, of which there were none.
