===========================
Holt-L2P design review
===========================

1 Review of the plan
====================

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Table 1
gives each fault with its failing case, its severity, the fix taken into
the Holt-L2P specification and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table:: Table 1 Faults found in the plan
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With every miss slot busy, an UPDATE of an uncached segment at the
       head of map-in waits for a slot that only the fills behind it can
       free, and the block stops.
     - high
     - Fills are never refused. An UPDATE never waits for a fill: it is
       written through, or held, or written through with a refetch when
       the hold is full.
     - ``+test=full``, message model (drain check)
   * - 2
     - A sequential run of 16 lookups and one UPDATE costs one slice 18
       slots, so a top with one register for each slice reaches only 0.89
       lookups a cycle.
     - high
     - Slot costs are stated, each slice has an eight-lookup queue with
       credits, and order is kept per segment only.
     - ``+test=workload`` (``lookups_per_cycle``)
   * - 25
     - While ``fab_mo`` is held, write-throughs stop the slice's UPDATE
       queue and the next UPDATE waits for a credit in the top's map-in
       buffer, where the slice's row check cannot see it. The row check
       also missed an UPDATE in entry 0 of the queue once the read pointer
       had passed entry 0. A lookup accepted 16 cycles after such an
       UPDATE's transfer returned the old PPA.
     - high
     - The row check counts queue entries modulo the queue depth, and the
       top holds all lookups at the hash stage while an UPDATE waits in
       the map-in buffer and for one cycle after.
     - ``+test=update`` (UPDATEs behind write-throughs with ``fab_mo``
       held)
   * - 3
     - Two back-to-back misses to one segment both allocate, and the
       second's whole-row tag write restores the first victim's tag over
       the new one.
     - high
     - The compare matches open miss slots, and tag writes are forwarded
       as whole rows.
     - ``+test=miss``, pipeline model
   * - 4
     - Two UPDATEs of one row in adjacent slots, where the second reads
       before the first writes and forwards only its own entry, lose the
       first UPDATE.
     - high
     - Forwarding covers whole rows from the newest merged row in flight.
     - ``+test=update``, pipeline model
   * - 5
     - After a core reset, a late FILL for a fetch sent before the reset
       matches a reused slot and sequence bit and is written into another
       segment.
     - high
     - The block sends SYNC to each controller after a reset and drops its
       fills until the echo.
     - ``+test=reset_core``, message model
   * - 6
     - A lookup resolved just before an advance allocates its segment after
       the owner rewrite, and a later write-back goes to the old owner.
     - high
     - The owner rewrite waits until every request resolved under the old
       pointer has left.
     - ``+test=rebalance``, message model
   * - 7
     - A core reset leaves the epoch and pointer at zero or unknown while
       lookups are accepted, and moved buckets go to their old owners.
     - high
     - A core reset clears enable, epoch and pointer, and lookups wait for
       the firmware to restore them and set enable.
     - ``+test=reset_core``, ``+test=reset_reg``, four-state reset
       simulation
   * - 8
     - An old owner sends an UPDATE for a bucket it no longer owns, and the
       block writes it through to it as though it were the owner.
     - medium
     - The firmware stops the old owner's updates before the advance, and
       controllers send updates only for buckets they own.
     - ``+test=rebalance``, message model
   * - 9
     - A core reset between a register write and its acknowledge repeats
       the write after the reset.
     - medium
     - Every write names a value and no register clears on read, so a
       repeat has no further effect.
     - ``+test=reset_core``
   * - 10
     - Edge 4 to 5 needs about 900 ps in LVT and fails by about 176 ps in
       RVT.
     - medium
     - Tag SRAM in the middle of the row with the compare at its pins,
       entry select before way select, and a spare cycle kept for this
       stage.
     - placed slice timing at SS before RTL freeze
   * - 11
     - Slice insertion of about 300 ps against a 250 ps budget leaves the
       boundary registers 50 ps apart and hold at FF short.
     - medium
     - 300 ps budget, with the offset taken from the routed slice's view at
       each corner.
     - flat timing at SS and FF, with the boundary skew reported
   * - 12
     - The top's M9 mesh with point bump sources reads about 2.2 % against
       a 2.0 % share.
     - low
     - The 3 % is shared as 0.5 % slice and 2.5 % top, with the bump array
       fixed.
     - sign-off IR check at slice and top

2 Second review of the plan
===========================

A second reading of the plan found six further cases. Table 2 gives each
with the decision taken into the specification and the interface.

.. list-table:: Table 2 Cases from the second review
   :header-rows: 1
   :widths: 4 34 36 26

   * - No.
     - Failing case
     - Decision
     - Covered by
   * - 13
     - An UPDATE held for a pending segment replays after a newer UPDATE of
       the same entry was written through for lack of hold space, and
       leaves the older PPA in the cache and, by write-back, at the owner.
     - An UPDATE written through for lack of hold space cancels every older
       held UPDATE of the same entry.
     - ``+test=full``, message model
   * - 14
     - During an advance, a lookup of the moving bucket resolves to the new
       owner and fetches from it before it holds the map.
     - Lookups of a bucket between ``HANDOVER`` and ``POINTER`` wait at
       ingress until ``HANDOVER`` passes it.
     - ``+test=rebalance``, message model
   * - 15
     - A write-through waits for map-out, map-out waits for a controller
       whose fill queue is full, and those fills wait behind the
       write-through on map-in.
     - The fabric accepts map-out independently of map-in, and controllers
       reserve room for 32 fills.
     - ``+test=backpressure``, message model (drain check)
   * - 16
     - A core reset loses UPDATEs that lived only in dirty cached segments
       or in the hold, and the next fetch returns the old PPA.
     - Controllers keep each UPDATE until a write-through or write-back
       returns it, and apply the ones they keep on SYNC.
     - ``+test=reset_core``, message model
   * - 17
     - Held UPDATEs in the single-port hold SRAM list cannot all be merged
       into a fill row in the one cycle before its write, so the ECO could
       not keep the fill latency.
     - Held UPDATEs are kept in a flip-flop buffer searched by miss slot
       and row, and the list keeps lookups and a pointer into it.
     - ``+test=update``, ``+test=full``, pipeline model
   * - 18
     - A CTRL.enable write repeated after a core reset sets enable while
       the epoch and pointer are still zero.
     - Enable takes effect only once ``EPOCH``, ``POINTER`` and
       ``HANDOVER`` have each been written since the last core reset.
     - ``+test=reset_core``, message model

3 Faults found while modelling
==============================

The Murphi models of the Holt-L2P specification, Section 13, gave
counterexamples for faults 19 to 22. Fault 23 was found while the message
model was written. Each is fixed in the specification and the interface.

.. list-table:: Table 3 Faults found while modelling
   :header-rows: 1
   :widths: 4 40 30 26

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 19
     - Two core resets inside one SYNC round trip let the first SYNC's echo
       end the second reset's fill filter early.
     - Lookups wait until every controller has echoed.
     - ``+test=reset_core``, message model
   * - 20
     - A flush after busy clears writes a segment of the moving bucket back
       to the new owner before the map has moved to it.
     - The new owner keeps every segment of the moving bucket that it
       receives by write-back before the move, in place of the moved copy.
     - ``+test=rebalance``, message model
   * - 21
     - A bucket moves after the new owner has answered its SYNC, and the
       old owner's kept updates are never applied.
     - The move carries the kept updates applied to the map.
     - ``+test=rebalance``, message model
   * - 22
     - A write-through decided after an eviction leaves before that
       eviction's write-back, which then overwrites it at the owner.
     - A write-through follows a write-back of its segment that has not
       left.
     - ``+test=update``, pipeline model
   * - 23
     - Two hold overflows meet one outstanding fill, and the one-bit
       sequence number lets the first fill answer the second refetch.
     - The refetch waits for every beat of the dropped fill.
     - ``+test=full``, message model

4 Later architecture change
===========================

A later change gave each UPDATE one read slot that gives way to new
lookups for up to 12 cycles, with a row write that waits for a free cycle
of the data port (Holt-L2P specification, Section 2.2). The sustained
workload run of that change showed fault 24, and a directed case with
``fab_mo`` held showed fault 25. Table 4 gives both.

.. list-table:: Table 4 Faults found after the later architecture change
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The plan's lookup queue of eight for each slice leaves four entries
       for bursts after the four-cycle credit loop. Under the sustained
       workload with sequential runs of whole segments it fills, and
       ingress stalls. The ``+test=workload`` run measured 2,999 lookups
       in 3,000 cycles.
     - high
     - The lookup credit and the slice lookup queue are sixteen deep,
       which leaves twelve entries for bursts. The sign-off bench check of
       commit 20e5457 measures 3,000 lookups in 3,000 cycles.
     - ``+test=workload`` (``lookups_per_cycle``)
   * - 25
     - While ``fab_mo`` is held, write-throughs stop the slice's UPDATE
       queue and the next UPDATE waits for a credit in the top's map-in
       buffer, where the slice's row check cannot see it. The row check
       also missed an UPDATE in entry 0 of the queue once the read pointer
       had passed entry 0. A lookup accepted 16 cycles after such an
       UPDATE's transfer returned the old PPA.
     - high
     - The row check counts queue entries modulo the queue depth, and the
       top holds all lookups at the hash stage while an UPDATE waits in
       the map-in buffer and for one cycle after.
     - ``+test=update`` (UPDATEs behind write-throughs with ``fab_mo``
       held)
