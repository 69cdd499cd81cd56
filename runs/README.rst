Layout and sign-off runs
========================

Each row is one run of the flow. A run that decided something has a record of
its own in this folder. WNS and TNS are setup slack at the slow corner with
derates and uncertainty in, in ps; hold is the worst hold slack at the fast
corner; overflow is the global router's; area is the standard-cell area in
um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 001
     - uncommitted RTL
     - placement
     - -177
     - -266,813
     - not timed
     - 0
     - not routed
     - 16,157
     - ``001-first-placement.rst``
   * - 002
     - 6bc7414
     - placement
     - +41
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - 15,784
     - ``002-placement-repair.rst``
   * - 003
     - 3834a51
     - placement
     - +37
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - 15,769
     - ``003-placement-rate-rtl.rst``
   * - 004
     - uncommitted flow
     - GDS
     - +36.5
     - 0
     - +8.0 (func only)
     - 0
     - 0
     - 16,421
     - ``004-first-route.rst``
   * - 005
     - uncommitted flow
     - GDS
     - +28.0
     - 0
     - +1.8
     - 0
     - 0
     - 16,423
     - ``005-slotted-v7-and-shift-hold.rst``
   * - 006
     - 7b1f119
     - GDS
     - +17.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,422
     - ``006-hold-after-routing.rst``
   * - 007
     - 175a010
     - sign-off
     - +25.8
     - 0
     - +7.0
     - 0
     - 0
     - 16,422
     - ``007-first-signoff.rst``
   * - 008
     - place stage of the next commit
     - GDS, partial sign-off
     - +33.5
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 16,498
     - ``008-port-buffers.rst``
   * - 009
     - a269fbe
     - sign-off
     - +28.5
     - 0
     - +12.7
     - 0
     - 0
     - 16,773
     - ``009-review-fixes-and-grid.rst``
   * - 010
     - 54f2aaf
     - GDS, slack and electrical checks
     - +28.5
     - 0
     - +12.7
     - 0
     - 0
     - 16,761
     - ``010-eco-stage.rst``
   * - 011
     - 03646ae
     - hand-off views in a small top
     - +20.4 (final stage)
     - 0
     - +13.3 (final stage)
     - 0
     - 0
     - 16,761
     - ``011-views-in-a-top.rst``
   * - 012
     - 0c2dc54
     - GDS, rtl check alone, slack and electrical checks
     - +23.4
     - 0
     - +11.5
     - 0
     - 0
     - not recorded
     - ``012-rtl-reader.rst``
   * - 013
     - 03646ae
     - bench on the RTL (rates and peak)
     - not laid out
     -
     -
     -
     -
     -
     - ``013-rates-and-peak.rst``
   * - 014
     - 639079b
     - bench and function checks on the RTL (peak fix)
     - not laid out
     -
     -
     -
     -
     -
     - ``014-peak-fix.rst``
   * - 015
     - 639079b
     - whole sign-off from a clean checkout
     - +35.8
     - 0
     - +13.6
     - 0
     - 0
     - 17,219
     - ``015-closure.rst``
   * - 016
     - 06d89cb
     - release attempt from a clean checkout, timing audit timed out
     - +35.8
     - 0
     - +13.6
     - 0
     - 0
     - 17,219
     - ``016-release-attempt.rst``
   * - 017
     - b377849
     - bench, coverage and mutants (no layout)
     -
     -
     -
     -
     -
     -
     - ``017-second-release-check.rst``
   * - 018
     - 09acfd2
     - release 1.0 from a clean checkout
     - +35.8
     - 0
     - +13.6
     - 0
     - 0
     - 17,219
     - ``018-release.rst``
   * - 019
     - 09acfd2
     - power and cells of run 018 read again, no new run
     -
     -
     -
     -
     -
     -
     - ``019-baseline.rst``
   * - 020
     - d224cce to 4dd191b
     - layouts to GDS of the power and area changes (flow's final report)
     - +32.1
     - 0
     - +14.0
     - 0
     - 0
     - 16,236
     - ``020-power-recovery.rst``
   * - 021
     - fca6177
     - release 1.1 from a clean checkout
     - +38.0
     - 0
     - +12.1
     - 0
     - 0
     - 16,236
     - ``021-release.rst``
   * - 022
     - 902a799
     - release 1.1's flow at 833.3 ps to the final layout (flow's final
       report); sign-off's slack and electrical checks at the fast grade
       gave +26.3 ps and +13.4 ps
     - +22.5
     - 0
     - +14.2
     - 0
     - not run
     - 16,485
     - ``022-fast-grade-trial.rst``
   * - 023
     - 6fdc660
     - release 1.2 candidate, whole sign-off at the fast grade (figures
       here) and the standard grade on one layout
     - +20.2
     - 0
     - +13.2
     - 0
     - 0
     - 16,286
     - ``023-two-grades.rst``
   * - 024
     - 183a762
     - RTL mends of two port defects, layout rebuilt, whole sign-off at the
       fast grade (figures here) and the standard grade
     - +28.6
     - 0
     - +12.5
     - 0
     - 0
     - 16,169
     - ``024-port-defects.rst``

``signoff.csv`` holds the main figures of run 024, the release 1.2
candidate, under the names of its two variants, ``mangalore_bin-fast`` and
``mangalore_bin-standard``, written by the whole sign-off run of each grade
with the sign-off command's ``--record`` option; the release bars of
release 1.2, not run yet, compare with them. Commit 183a762 still
holds run 023's rows. Release 1.1's
rows (run 021, name ``mangalore_bin``) were taken out with them, since no
run of this configuration bears that name; commit fca6177 holds them. The
pictures ``place.png`` and ``route.png`` are of run 024's layout, drawn by
``flow/picture.tcl`` as ``make build/layout/place.png
build/layout/route.png`` does, and
``drop_vdd.png`` (``scripts/drop_map.py``) is of run 009.

CI time
-------

``make ci`` ran in a fresh clone of commit 6f3744e with an empty HOME,
through ``.ci/run``, in 10 min 37 s (637 s), of which the steps took
631 s, with nothing else running on the machine. The function checks run
beside the flow, so the time is that of the slower lane. The bench lane runs
the function checks at the fast grade and the design and bench checks at
the standard grade, and the early checks run at the fast grade.

.. list-table::
   :header-rows: 1

   * - lane
     - step
     - seconds
   * - function checks
     - model tests
     - 2
   * -
     - cases up to date
     - 6
   * -
     - bench, coverage and mutants at the fast grade, design and bench at
       the standard grade
     - 623
   * - flow
     - synthesis (high effort)
     - 65
   * -
     - placement with its checks
     - 76
   * -
     - equivalence of the placed netlist
     - 43
   * -
     - early sign-off checks at the fast grade
     - 259

The bench lane (631 s) sets the time, and the flow lane took 443 s. Every
step took less than in the measurement of 8855730 below, the flow steps two
to three times less with inputs that changed little. The two were measured
on different machines of the same kind, so they compare only roughly.

Commit 8855730 took 17 min 56 s (steps 1,065 s) in a fresh clone with
nothing else running: bench lane 1,065 s (bench, coverage and mutants
1,048 s), flow lane 980 s (synthesis 215 s, placement 170 s, equivalence
81 s, early checks 514 s).

Earlier measurements: commit fca6177 took 18 min 21 s (steps 1,095 s)
beside the release run's whole sign-off (run 021), with the machine's load
between 12 and 27 on 15 cores; commit d8584f4 took 15 min 22 s
(steps 914 s, the early checks the slowest at 674 s), and commit 83976c4
14 min 15 s (steps 844 s, the bench with coverage and mutants the slowest at
757 s).
