Position cache protocol models
==============================

The miss protocol of the position cache is checked by two Murphi models in
``model/murphi/``, run by the verifier that rumur generates. The message model
(``cache_messages.m``) takes one protocol step per rule: a lookup of one
vertex, an allocation with its vertex request, a return's read of its entry, a
return's write, an overflow entry taken or filled, a gather and a draw
boundary. A step that finds a state it does not expect fails an assertion.
The pipeline model (``lookup_pipeline.m``) takes one clock per rule and holds
the tables of ``ifc`` and ``pcache`` as the RTL does: slot states, bank lines,
the read data of the previous cycle, allocation registers, overflow entries,
the triangle queue, the gather's entry in flight and its partial reads, the
output register, the release list and the three return stages. It has only
the forwarding, reuse and stalls that the specification states.

Both models run at the smallest size at which requests collide: two slots,
vertex numbers that share a slot within a triangle and across triangles, and
two draws. Each vertex's position is the pair of its vertex number and its
draw, so a position taken from the wrong slot, the wrong entry or an earlier
draw is seen where the triangle leaves.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - a queued triangle's slot is never replaced
     - invariant on the tags
     - invariant on the tags
   * - no vertex is requested twice while a request for it is outstanding
     - assertion at every request
     - assertion at every request
   * - a return finds its slot pending and its own vertex's tag
     - assertions at the read and the write
     - assertions at the tag stage and the write
   * - no entry of an earlier draw hits
     - assertion at every hit and every gathered position
     - assertion at every position placed in the output register
   * - triangles leave in order
     - assertion on the triangle number
     - assertion on the triangle number
   * - nothing deadlocks
     - no state without an enabled rule before every triangle has left
     - not checked (the clock rule is always enabled)

Decisions
---------

* A slot is vertex number modulo 2, the tag is the whole vertex number, and
  vertex numbers run from 0 to 3 in the message model and 0 to 2 in the
  pipeline model.
* One overflow entry stands for four, and the queue holds two triangles.
* The first draw has three triangles in the message model and two in the
  pipeline model, and the second draw has one, so that a draw boundary follows
  a draw with collisions.
* Every triangle is chosen freely from all vertex combinations when it enters
  the lookup.
* The shader cluster returns any outstanding request at any time, and setup
  takes the output register at any time.
* The banks power up with any tag in every line, and an allocation leaves the
  position field undefined.
* A slot is held from the lookup that resolves it until a release finds no
  queued triangle and no resolving lookup using it.
* The pipeline model maps each slot to its own bank, so the lookup and the
  gather read every slot of a triangle in one cycle.
* A return that waits for its bank takes priority after 2 cycles instead of 4.

Findings
--------

Each counterexample is a case of the unit testbench and must pass there.

.. list-table::
   :header-rows: 1

   * - found by
     - index sequence and returns
     - fault
     - rule added
   * - pipeline model
     - draw A: (0, 4, 8). Draw B: (1, 1, 1024), (0, 0, 0), looked up in
       consecutive cycles; vertex 1024 returns first, then vertex 1.
     - the second triangle reads slot 0 before the allocation of vertex 1024
       is written, finds the slot pending with the old tag of vertex 0 and
       waits for vertex 1024's position
     - the allocation write takes its bank in the next cycle ahead of every
       other access, and a lookup read one cycle behind it compares against
       the allocated tag
   * - message model
     - one draw: (0, 0, 0), (1, 1, 1), (1, 1024, 0), with no return before the
       third triangle's lookup
     - vertex 1 of the third triangle is a reuse, vertex 1024 takes slot 0 as
       a later vertex of its triangle, and vertex 0 then takes an overflow
       entry and is requested a second time while slot 0's request for it is
       outstanding
     - an overflow entry is taken only after the earlier vertex in the same
       slot has been resolved and while no overflow entry waits for the same
       vertex
   * - unit testbench, random indices
     - one draw: (7, 8, 9), (20, 21, 22), (1031, 7, 23), with no return of
       vertex 7 before the third triangle's lookup
     - vertex 7 takes an overflow entry behind vertex 1031 and is requested
       again while slot 7's request for it is outstanding
     - the same rule; a reused earlier vertex does not use the slot and gives
       no overflow

The first counterexample in its model's terms is the triangles (1, 1, 2) and
(0, 0, 0) with the tag of vertex 0 left in slot 0, and the second is (0, 0, 0),
(1, 1, 1) and (1, 2, 0). In the testbench the first row's fault makes triangle
2 of draw B come out with vertex 1024's position.

Run
---

``make model`` (the target of ``model/murphi/model.mk``) generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it with two
threads and a limit of five minutes, and fails unless the log reports no
error. A copy of the models with the forwarding removed and with the old
overflow rule fails the target at its first model.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (2 threads)
     - result
   * - ``cache_messages.m``
     - 9,829,613
     - 27,301,528
     - 121 s
     - no error
   * - ``lookup_pipeline.m``
     - 1,682,321
     - 3,400,762
     - 58 s
     - no error
   * - message model with the old overflow rule
     - 138,917
     - 235,413
     - 1 s
     - vertex requested twice while pending
   * - pipeline model without the allocation forwarding
     - 630,547
     - 892,359
     - 13 s
     - queued slot never replaced

Not covered
-----------

* Deadlock of the cycle-level pipeline. A liveness property (every triangle
  leaves) was written for both models, but its proof had not finished after
  five minutes at these sizes, so the pipeline relies on the message model's
  deadlock check and on the testbench's time-out.
* Four overflow entries and a triangle that needs two of them at once.
* Bank conflicts inside a triangle, which split its lookup or gather reads
  over several cycles.
* The 64-entry queue when full, the request list and the ``vreq`` handshake,
  the index fetch and its buffer, and end-of-frame markers.
* The release of a held slot, which the RTL applies one cycle after its check
  and cancels when a lookup holds the slot in the check cycle; the model
  applies it in the check cycle.
