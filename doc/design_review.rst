Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. Each finding
below was shown with a failing case. The plan and this specification carry
every fix. The last column names the test or run that covers the finding; a
run name refers to the testbench run of that name (``tb/README.rst``), and a
case to its folder under ``tests/cases``.

Findings DR-11 to DR-15 came from a second reading of the plan against the
requirements, after the RTL freeze. The specification already handled DR-11,
DR-12, DR-13 and DR-15, which gained directed tests. DR-14 changed the reset
synchronisers. DR-16 came from the peak-rate measurement of run 013 and
changed the corner turn and the gather.

Findings DR-17 to DR-23 come from a reading of commit d224cce, which gates
the clocks of the eight macros, against the requirements and the plan. Each
row works one concrete case through the RTL, and a row of severity none
records a case that was found safe, with the reason. On that commit every
testbench run passed in both simulators. Short directed simulations, which
are not kept, compared each gate's edges with its enable in every testbench
run and made macro read data unknown one cycle after its read. The timing
figures come from a layout of d224cce built with the project's flow through
the clock tree stage, with estimated wires, and are set beside the same stage
of run 018. That layout was not routed, it is not a recorded run, and its
figures are not sign-off figures.

Findings DR-24 to DR-28 come from a reading of the plan for the two speed
grades (the fast grade at 833.3 ps and the standard grade at 937.5 ps, one
layout signed off at both) against the requirements and the plan. No RTL
changed for the grades, so the findings concern the constraints, the sign-off
runs and the simulation models.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Index 1064 misses and slot 40 is allocated with tag 1, but the request
       carries only the slot. The bank has no write mask, so the return's
       write has no tag to store, and index 40 later hits vertex 1064.
     - high
     - A return reads its entry (which must be pending) and then writes the
       position with the tag it read. A miss costs three bank accesses, and
       the bank budget counts them.
     - message model (return as read, then write); case ``dr1`` in run
       ``review``
   * - DR-2
     - A wrapping draw epoch lets a slot that is valid from draw 0 hit in
       draw 4 with a new vertex buffer.
     - high
     - No epochs. Slot states are 2,048 flip-flops, and all of them clear in
       one cycle once the previous draw has drained.
     - both protocol models with two draws; case ``dr2`` in run ``review``
   * - DR-3
     - Two draws use one index list on different vertex buffers. The first
       triangle of the second draw reuses two vertices of the last triangle
       of the first, so stale positions are binned.
     - high
     - The lookup and gather reuse registers clear at every draw boundary.
     - lookup pipeline model with a draw change; case ``dr3`` in run
       ``review``
   * - DR-4
     - Triangle (5, 1029, 6) needs slot 5 twice. Waiting deadlocks, and
       reallocating gives one position twice.
     - high
     - Four overflow entries in flip-flops (tags 1024 to 1027), taken all at
       once. A slot held by a queued triangle is never reallocated.
     - both protocol models; case ``dr4`` with (5, 1029, 6),
       (X, X+1024, X+2048) and a mesh 1,024 vertices wide, in run ``review``
   * - DR-5
     - With a toggle handshake, a core reset alone after a completed write
       repeats the write, and a read started in the first cycle after the
       reset is lost. A configuration reset alone is the mirror case.
     - high
     - A four-phase level handshake. Each side returns to idle in its own
       reset, and a new request is raised only while the synchronised
       acknowledge is low. A request pending at a core reset is performed
       after the reset.
     - runs ``core_reset`` and ``cfg_reset``, each with a reset during an
       access and an access in the first cycle after the reset
   * - DR-6
     - A core reset with requests in flight lets a late return of the old
       draw match a new request for the same slot, and a late write address
       pairs with the next write's data.
     - high
     - The memory NoC port and the shader cluster's interface are in the GPU
       core's reset domain and abandon transfers at ``rst_n``. Every valid
       and ready is low in reset, and every valid is held until its
       handshake outside reset.
     - run ``core_reset``, which resets the memory and shader models with
       the core and then checks case ``reset_after``
   * - DR-7
     - Counted from the gather read, the latency is 10 cycles, and a
       16-window footprint or a window-stepped unsnappable triangle places
       its last bits 15 cycles later.
     - high
     - A triangle that hits with nothing older waiting takes its positions
       from the lookup read (8 cycles). Extra windows add one cycle each. An
       unsnappable triangle writes a full column in one cycle. The halves
       never swap with a triangle partly placed.
     - the latency assertion in ``cturn``, which the run ``latency`` reaches
       with 27 triangles that met no contention (case ``latency``)
   * - DR-8
     - The memory budget counted stream writes alone, though index reads
       share the channel. A batch with a full-grid triangle needs 153 beats.
     - medium
     - The testbench's memory model serves one beat a cycle for reads and
       writes together, and the specification states the per-batch limits.
     - run ``workload`` under that memory model; run ``rates`` reports the
       rate of case ``full_grid``
   * - DR-9
     - A 16-beat index buffer covers only 0.25 beats a cycle at 64 cycles of
       read latency, so 0.33 triangles a cycle with 32-bit indices.
     - medium
     - A 24-beat index buffer.
     - runs ``workload`` and ``rates`` (case ``workload32``), which report
       their rates
   * - DR-10
     - The standard-cell area was too small for the planned counts, so the
       first outline would start at 49 to 52% and its east region was 62%
       full.
     - medium
     - The outline is sized from 0.3645 um2 a flip-flop and 0.10 um2 for
       every other cell, and recomputed from the first synthesis.
     - the synthesis count record and the floorplan's measured utilization
       (``runs/``)
   * - DR-11
     - A draw of 100 triangles is accepted and the frame is closed while 90
       of them wait for positions. Closing the batch when the command
       arrives gives batch 0 ten triangles, so triangle 10 becomes bit 0 of
       batch 1 and every later bit names the wrong triangle.
     - high
     - There is no flush command. END_FRAME follows the frame's triangles
       through index fetch and lookup, so its partial batch is written after
       the last of them is placed, and numbering restarts with the next
       frame.
     - case ``frame_end`` in run ``frame_end``, with positions returned 300
       to 600 cycles late, so that each END_FRAME is taken while its frame
       still waits for positions or has not yet requested one
   * - DR-12
     - Draw 1 still has 30 positions outstanding when the viewport for
       draw 2 is written and draw 2 is offered. With live registers the
       rest of draw 1 is transformed with draw 2's viewport.
     - high
     - Viewport, cull mode, grid and stream addresses are frame settings,
       copied when the frame's first descriptor is taken. A write applies
       from the next frame, and the interface states the rule.
     - case ``frame_settings`` in run ``frame_end``, which rewrites every
       frame register right after the first draw is accepted, while that
       draw is still in flight
   * - DR-13
     - A triangle near the eye has w > 0 at every vertex and snaps to
       (-10000, -10000), (30000, -10000) and (-10000, 30000) pixels. With one
       unsnappable flag, setup cannot tell it from a triangle behind the eye,
       so it either culls visible geometry or bins hidden geometry
       everywhere.
     - high
     - The cache entry carries a w-not-positive flag (bit 59) beside the
       unsnappable flag, and so do the overflow entries and the reuse
       registers.
     - case ``near_eye``, which brings such vertices to setup by a miss, a
       hit, an overflow entry and a reuse
   * - DR-14
     - ``cfg_rst_n`` falls just before the ``cfg_clk`` edge that launches a
       register write. The synchroniser's output falls between edges and
       reaches synchronous-reset flops directly, so some take the reset at
       that edge and others one edge later, and the core performs an access
       that was never requested. Simulation resets every flop on one edge,
       and timing cannot bound the falling edge.
     - high
     - Two plain flip-flops follow each synchroniser, so the reset is
       asserted and released on clock edges and timed at every flop. The
       block enters reset at the third edge.
     - the reset-stage check of global placement, which fails on the
       earlier RTL; runs ``core_reset`` and ``cfg_reset``
   * - DR-15
     - Slot 5 holds vertex 5. Triangle A misses on vertex 1029 and allocates
       slot 5, and triangle B, one cycle behind, reads slot 5 before the
       allocation write, matches the old tag and gathers 1029's position as
       vertex 5.
     - high
     - The compare takes the tag of an allocation written in the same cycle
       to the same row in place of the bank's read data.
     - case ``reallocation`` in run ``review``, with the second lookup one
       to three cycles behind the allocation on every bank
   * - DR-16
     - In the burst of case ``peak`` the corner turn stops its flush in the
       cycle in which a finished batch is offered to the packer, so
       ``win_ready`` falls once a batch. The stall reaches the gather while a
       gathered triangle waits for the output register, and the gather drops
       it and replays from the queue head. Every batch of 64 triangles loses
       4 cycles, and the block places 0.941 triangles a cycle against the
       required 1.0.
     - medium
     - The flush goes on in the cycle of the take and writes to the half that
       the take frees, and its bins start the next batch's mask. A gathered
       triangle that meets a stall stays in flight with its positions held
       and is loaded once the output is free, so a stall of one cycle costs
       one cycle. The release queue checks two slots a cycle in place of
       one, because the burst brings 1.06 slots a triangle and a full queue
       would hold the gather.
     - run ``peak`` and the project's ``peak`` check, which counts the burst
       at the corner turn against one triangle a cycle
   * - DR-17
     - Case examined: bank 2 has been idle, and a lookup asks for it in
       cycle n. ``bank_enable`` rises in cycle n, the gate's latch is open in
       the low phase of that cycle, and the gate passes the edge that ends
       it, which is the edge at which the bank samples ``ce_in`` and the row.
       No fault.
     - none
     - None needed. The gate passes exactly the edge at which its enable is
       sampled, as the ungated clock did, and the same signal drives the
       macro's own enable pin.
     - ``make macro-clock``, and every run of the testbench
   * - DR-18
     - Case examined: back-to-back accesses. The packer reads a bin group in
       four consecutive cycles, a flush writes in eight, and a bank can serve
       a gather, a lookup and a return in successive cycles. The enable stays
       high and every edge passes. A corner-turn file's read and write clocks
       come from separate gates and can differ by a few picoseconds, but the
       packer never reads the half that a flush writes, because the flush
       moves to the half being read only in the cycle of a batch take, and
       ``batch_ready`` is high only while the packer's reader is idle. No
       fault.
     - none
     - None needed, because an enable that stays high keeps the gate open.
     - ``make macro-clock``, runs ``peak`` and ``workload``
   * - DR-19
     - Case examined: an access in the first cycle after a core reset, after
       a configuration reset and after the one-cycle core reset in test mode,
       and a core reset in mid-traffic. Every enable of the twelve gates is
       formed from registers that the core reset clears (``allocation_valid``,
       the return stages' valid bits, ``ahead_valid``, ``eval_valid``,
       ``look_valid``, the corner-turn's ``pending`` and the packer's
       ``reading``), so no macro is accessed in that cycle, and the first
       access follows the first index beat. An access in the cycle in which
       the reset reaches the logic takes its edge as before the change, and
       its result is dropped with the reset. No macro enable depends on the
       configuration domain or on ``cfg_clk``. No fault.
     - none
     - None needed. The gates are closed in the first cycle after a reset and
       open on the first access like any other.
     - runs ``core_reset`` and ``cfg_reset``, ``make macro-clock``
   * - DR-20
     - Case examined: an enable that settles late. The gate's clock pin lies
       upstream of the macro's clock pin, so the enable must settle earlier
       than the macro's enable pin required before the change, and an enable
       that misses the gate drops the access, since the macro then sees no
       edge at all. The enables are shallow (``flush_active``, ``half_read``
       and the bank arbiter's request terms, all from registers). After the
       clock tree stage of d224cce the new gates' enable setup slack at SS is
       73 ps (the write gate of corner-turn file 3) to 548 ps, and 136 to
       273 ps on the banks. The same stage of run 018 gave 236 to 557 ps at
       the macros' enable pins. No fault.
     - none
     - None needed. The enable setup is a timing arc of the kit's ICG, so
       sign-off times it like any other setup check.
     - sign-off timing of the layout (setup at SS in both modes)
   * - DR-21
     - Case examined: the gate's own delay, 28 to 40 ps at SS, on the twelve
       macro clock pins. Left unbalanced, it would come off the cache read
       with tag compare and bank select, which is the single-cycle path of
       the requirements and was within 1.1 ps of the worst path in the final
       database of run 018 (31.9 ps at SS into ``u_ifc.request_vertex``,
       timed again for this review), and it would eat into hold at the macro
       inputs (19.8 ps at FF there). After the clock tree stage of
       d224cce the tree balances the macro pins with the registers (mean
       arrival 291.1 and 285.4 ps at SS, against 275.9 and 273.7 ps in run
       018), insertion delay rises from 281.8 to 296.3 ps and skew from 14.6
       to 18.9 ps. The worst bank read path falls from 44.2 to 28.0 ps and
       becomes the block's worst path at that stage, and the worst hold at a
       macro input falls from 15.6 to 12.9 ps. No fault, but the single-cycle
       path has less margin.
     - low
     - None needed while the routed layout meets it. If it misses, the bank
       gates are the ones to drop, because the banks are enabled in 36 % of
       cycles and carry the single-cycle path, while the corner-turn files
       are read in 3.7 % and written in 19.9 % of cycles and keep over 340 ps
       of slack on their read paths.
     - sign-off timing of the layout, ``make clock``
   * - DR-22
     - A later stage takes read data from a macro whose clock has stopped.
       The models drive X at an edge with the enable low, so before the change
       read data taken later than the cycle after its read was unknown. Now
       the model gets no such edge and keeps the last read data, which is
       often still right. Every consumer in the RTL takes read data only in
       the cycle after its read (tag compare on ``probe_read``, bank select on
       the fast path and in the gather, the return's tag stage through
       ``tag_value``, and the packer's capture), so the RTL has no fault. The
       testbench has lost the check, though. A mutant whose return tag stage
       takes the tag from the bank in every cycle that it waits fails 8 of
       the 12 testbench runs at 889b8d1 but only 5 at d224cce, where runs
       ``cases``, ``core_reset`` and ``errors`` pass it.
     - low
     - The simulation models of both macros set their read data to X one core
       period after the edge that produced it, unless another read edge
       came. With such models d224cce passes all 12 runs, and the mutant
       fails 8 again.
     - every run of the testbench and the four-state runs on the netlists,
       with the models of commit 63bc44f, which expire read data 1.2 ns
       after its edge (DR-28), and the fault
       ``tests/faults/late_tag_read.patch``
   * - DR-23
     - Case examined: scan shift, and the change between shift and functional
       mode. With ``scan_en`` high every gate passes every edge, so the macros
       take each shift edge with enables, rows and data from whatever the scan
       flip-flops hold and write garbage, as the ungated macros did. Nothing
       reads it after the functional reset, because the slot states are
       flip-flops that the reset clears and the packer masks every triangle
       slot at or above a batch's count. A change of ``scan_en`` in either
       clock phase gives no short pulse, because the gate's latch is closed
       while ``clk`` is high and its output is low while ``clk`` is low. The
       flow's shift-mode timing carries ``clk`` through the gates to the
       macro pins, so they stay timed in shift. No fault.
     - none
     - None needed. Holding the macro gates shut in shift would avoid the
       garbage writes, but no requirement asks for it, and it would need a
       test enable other than ``scan_en``.
     - sign-off timing in the shift mode, ``make scan-shift``
   * - DR-24
     - Both grades are signed off on the same layout. Run side by side, two
       whole sign-off runs need more than the machine's 47 GB: run 018's
       attempt to run the release bars beside ``make signoff`` was stopped by
       the out-of-memory killer twice.
     - medium
     - ``make signoff`` and ``make release`` run the grades one after the
       other, each with an output folder of its own.
     - the candidate's whole runs at both grades (run 023), one after the
       other
   * - DR-25
     - The fast grade takes 104.2 ps from every port budget of the core
       clock. Timed on release 1.1's final layout at 833.3 ps, ``m_axi_arready``
       into the fetch unit's reservation count misses by 53.9 ps, with the
       capturing register 51 ps ahead of the mean arrival, and 1,077
       endpoints miss in all (run 022).
     - high
     - The layout is built for 833.3 ps from synthesis on. The same flow
       then left the AXI ready inputs 7.2 ps at global route and met every
       port path after routing (run 022); no RTL change was needed.
     - sign-off's slack check of the fast grade on the final layout (run 023)
   * - DR-26
     - Two variants of one configuration share ``runs/signoff.csv``. If
       the record held one set of figures, the release bars of one grade
       would compare with the other grade's record and fail.
     - medium
     - None needed: the record keeps each variant's figures under its own
       name (``mangalore_bin-fast``, ``mangalore_bin-standard``), as runs with
       ``--only design,bench --record`` at both grades showed (commit
       63bc44f: 0.501 and 0.503 triangles a cycle, each under its name).
     - the release bars of both grades (release run of 1.2)
   * - DR-27
     - The scan ports have no functional budget in the specification's
       limits. Scaled with the period they would get 208 ps at the fast
       grade, and a tester-side constraint written for 234 ps would no
       longer match the block's.
     - low
     - The project's port entry holds ``scan_*`` to 234 ps in the functional
       mode at both grades, which leaves 483 ps inside the block at the fast
       grade (``doc/plan.rst``, Port budgets).
     - sign-off's sdc and slack checks at both grades (run 023)
   * - DR-28
     - The macro models expire read data a fixed time after the edge that
       produced it. One core period of the fast grade, 833.3 ps, would turn
       the data unknown before the standard grade's next edge at 937.5 ps,
       and the bench would fail a correct design at the standard grade; two
       periods of the standard grade, 1,875 ps, would let a fast-grade
       consumer read two edges late unseen.
     - medium
     - 1.2 ns, between 937.5 ps and 1,666.7 ps: data read at an edge is
       known at the next edge at both grades and unknown at the one after.
     - the bench at both grades, and the fault
       ``tests/faults/late_tag_read.patch`` (the return's tag stage reads
       the bank in every cycle that it waits). In the four-state simulator
       the workload and ``cases`` runs stop on the watchdog at both grades.
       Sign-off's fault check, a two-state run, catches it only by rates
       (run 023): the workload at 0.496 against 0.5 and the peak run at
       0.827 against 0.93 at the fast grade, with every data check passing

One finding was not taken: that the kit has no two-port 64 x 64 memory.
``fakeregfile_64x64`` has separate read and write ports, so the plan keeps
it. Its shipped simulation model has the wrong ports, and the project writes
its own from the macro's LEF and Liberty pins.
