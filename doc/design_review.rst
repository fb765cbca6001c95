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

5 Review of the ECO
===================

The ECO of the Holt-L2P specification, Section 12, was reviewed before its
RTL in the same way as the plan. A reviewer who had no part in the change
worked concrete cases through it, from the requirements and the change
text alone, and reported faults 26 to 30. Each was then checked against
the specification, the interface and the frozen RTL, whose pipeline the
ECO keeps. Faults 27 and 30 hold against the change text and are fixed in
the specification and the interface. Fault 28 holds in the frozen design
as well and has no fix in the ECO. The cases of faults 26 and 29 do not
arise in the frozen pipeline, but the change text left open the edge they
turn on, and the specification now states it. The severity is given as
found after that check. The reviewer also noted that the change text did
not say that a write-through reaches its owner ahead of the refetch, which
the specification states in its Table 16.

Table 5 gives each fault. Its covering cases belong to the directed run
``+test=eco_merge`` (Holt-L2P verification, Section 9), which fails on the
frozen RTL and passes on the ECO RTL.

.. list-table:: Table 5 Faults found in the review of the ECO
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - Two UPDATEs of entry 13 are held before the last row, the older at
       the head of the list. If a replay took its ``live`` flag when its
       hold list entry was read, the older would be taken as live just
       before the completion clears it, would write its PPA over the
       merged newer one, and the next write-back would carry it. A
       replayed UPDATE reads ``live`` in its resolve cycle, whose edge
       comes four edges after the completion at the earliest, so the case
       does not arise.
     - low
     - No change to the logic. The specification states the edge at which
       a replay reads ``live`` and that it follows the completion.
     - ``+test=eco_merge`` case 1: two UPDATEs each of entries 5 and 13
       held before their rows, with lookups between them
   * - 27
     - An UPDATE of entry 5 is merged into row 1 and a second of entry 5
       is late. A third arrives after the completion while the late one
       still waits. The change text ended holding when the last row was
       written, so the third would be applied to the cached row at once
       and then overwritten by the older late UPDATE's replay, and a
       lookup arriving then could leave ahead of the held ones. The frozen
       RTL holds every lookup and UPDATE of the segment while its miss
       slot is not idle.
     - medium
     - The specification and the interface hold a lookup or UPDATE while
       the segment's miss slot is not idle, which lasts until its list has
       replayed, so the third UPDATE is held as a late UPDATE behind the
       entries still waiting.
     - ``+test=eco_merge`` case 3: UPDATEs after the last beat, with a
       lookup behind a late UPDATE while the list is stalled
   * - 28
     - A segment's held UPDATEs fill the eight-entry buffer, and each
       further UPDATE of it, about one in every fetch round trip, finds no
       hold room while the refetch is queued or outstanding. It is written
       through and drops the refetch again, so the fill does not complete
       while the UPDATEs go on, its held lookups are not answered, and
       every other pending segment of the slice that receives an UPDATE
       has its fill dropped too. The frozen RTL sets no limit on the drops
       of one miss, so the frozen design behaves the same.
     - medium
     - None in the ECO. A limit would make the UPDATE wait in the slice
       for a fill, while the top's map-in buffer stops every later beat,
       FILL beats included, behind an UPDATE that waits for its update
       credit. That is the deadlock of fault 1, and letting FILL beats pass
       needs a change to the top, which the ECO keeps. The specification
       and the interface state that the drops have no limit and that the
       fill completes once a refetch meets no overflow.
     - ``+test=eco_merge`` case 6: three overflows in three fetch round
       trips, then none, with exactly four FETCHes and every lookup
       answered; fixed in release 1.3 by the overflow bank (Section 8),
       ``+test=update_bound``, case 1
   * - 29
     - A flush reaches a way that is dirty after its fill while a late
       UPDATE still waits to replay. If the flush cleared the dirty bit
       after its row reads, a replay decided between the two would be
       missing from the write-back and the way left clean. A flush step
       clears the dirty bit at its decision edge, where it claims the
       write-back engine and before any row read, and the row reads take
       newer rows by forwarding, so a later replay marks the way dirty
       again. The case does not arise.
     - low
     - No change to the logic. The specification states the edge, and the
       interface refers the flush case of the ECO design to the rule of
       its Table 8.
     - ``+test=eco_merge`` case 3: a flush while late UPDATEs wait to
       replay, and a second flush after the replays
   * - 30
     - The row 1 beat of a fill arrives, the fill is then dropped for an
       overflow, and an UPDATE of entry 5 transferred after that beat is
       held and merged into the refetched row 1. The interface's rules,
       counted against the dropped beat, call it late, and the rule for a
       merged UPDATE names an update credit without saying which.
     - low
     - The interface counts its rules against the beat of the row in the
       fill that completes, and its rule for a merged UPDATE names the
       update credit of its Table 10, held by the top when the UPDATE
       reaches the head of the map-in buffer.
     - ``+test=eco_merge`` case 5: overflow, drop and refetch, with an
       UPDATE sent after the dropped row merged into the refetched row

6 Review of release 1.1
=======================

The change of release 1.1 (Holt-L2P specification, Section 14) was
reviewed before its RTL in the same way. A reviewer who had no part in it
worked concrete cases through the change text and the requirements alone
and reported faults 31 to 34. Each was then checked against the ECO
design's slice, which release 1.1 keeps. Faults 31 and 32 hold against the
change text, which left the cycle of the slice's last beat and the counting
at a shared edge open, and the specification now states both. The cases of
faults 33 and 34 do not arise or were already settled in the slice and the
register port, and the specification now states the property and the
outcomes that they turn on. Fault 35 was found when the existing runs were
first made on the 1.1 RTL, and fault 36 by the message model of release
1.1 (Holt-L2P specification, Section 14.6). The severity is given as found
after that check.

Table 6 gives each fault. Its covering cases belong to the runs of the
bench of release 1.1 (Holt-L2P verification, Section 10).

.. list-table:: Table 6 Faults found in the review of release 1.1
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The change text let a slice present its last flush beat in the
       first cycle in which ``flush_busy`` is 0. A flush tracker marked in
       that cycle takes the queue's occupancy without that beat, and the
       flush ends with the beat still in the output buffer.
     - high
     - The slice presents the last beat of a flush at least one cycle
       before ``flush_busy`` is 0, and the last beat of a rewrite in the
       cycle of ``adv_done``, and the top marks from its registered copies,
       so the beat is in the queue at every mark. The specification states
       the cycles (Section 14.2).
     - ``+test=drain``, with ``fab_mo`` released one beat at a time
   * - 32
     - The text did not say whether a pop or a transfer at the mark edge,
       or at the edge of the last counted pop, counts. One reading waits
       for a beat that never comes, the other ends a beat early.
     - medium
     - The specification gives the load of each count at its edge and
       counts from the next cycle (Section 14.2).
     - ``+test=drain``, marks that meet a pop or a transfer
   * - 33
     - A write-back whose address beat is queued before the rewrite and
       whose data beats follow it would be counted only in part.
     - low
     - None in the logic. A slice queues a write-back as one descriptor and
       counts it as left only after its last beat, so a group is whole in
       the top at the mark. The specification states this.
     - ``+test=rebalance``, the rewrite drain rounds, and ``+test=drain``
   * - 34
     - With ``fab_mo`` held, a ``POINTER`` write issued while busy holds the
       register port without limit, and the text gave no outcome for a
       core reset or a register port reset in that time.
     - low
     - Table 20 of the specification gives both outcomes. The write is
       performed after a core reset at most once, and after a register
       port reset the next access waits until the core has finished it.
     - ``+test=drain``, resets while a ``POINTER`` write waits
   * - 35
     - A tracker marked with its lane's queue empty waited for every beat
       in the output buffer, SYNC beats included. After a core reset with
       a controller's SYNC held by the fabric, the ``POINTER`` write of the
       restore started an advance that waited for that SYNC, and the next
       ``POINTER`` write stopped the register port.
     - medium
     - The top keeps for each lane the transfers that the lane's newest
       beat in the buffer still needs, and a tracker waits only for those
       (Section 14.2).
     - ``+test=rebalance``, the kept update across a core reset with the
       SYNC to controller 3 held
   * - 36
     - An UPDATE of the moving bucket that the old owner sent before the
       ``POINTER`` write can still wait in the top's map-in buffer or in
       the slice's update queue, and the slice grants no UPDATE while
       three write-throughs wait for map-out credit. The rewrite can then
       pass it, its WRITE_THROUGH is queued after the drain's mark, and it
       reaches the old owner after the move, in both releases.
     - high
     - Release 1.1 adds a fence to the advance. Before the owner read it
       waits until the slice has taken every UPDATE that was in the block
       once the requests of earlier lookups had left (Section 14.2).
     - message model of release 1.1, and ``+test=drain``, an UPDATE held in
       the slice's update queue at the ``POINTER`` write

7 Review of release 1.2
=======================

Release 1.2 (Holt-L2P specification, Section 15) was reviewed before its
RTL in the same way. A reviewer who had no part in the change worked
concrete cases through the change text, with the requirements, the
specification and the interface beside it, and reported faults 37 to 41.
Each was then checked against the specification and the interface. All
five hold against the first change text, which had no wait for a
replaying slot, no flush wait, a bound counted from the FETCH, and no
statement of the superseded flag or the node layout. Faults 37, 39, 40
and 41 are fixed in the specification. Fault 38 is fixed only in part,
and what remains is listed as a limit of the bound (Section 15.3). The
severity is given as found after that check.

The review also worked cases that came out right, and the specification
now states each of them: a buffered UPDATE followed by a spilled one of
the same entry, a spilled UPDATE followed by a write-through during the
fetch, a flush before a spilled replay at a controller that keeps its
updates, eviction after idle, a core reset, a register port reset, the
fence of release 1.1, a replaying slot with no node free, and ``fab_mo``
held with no UPDATE waiting for a fill.

Faults 42 and 43 were found when the 1.2 RTL was first built and run,
against the specification as fixed after the review. Both change figures
and statements of the specification, not its rules. Fault 44 was found by
the message model of release 1.2 (Holt-L2P specification, Section 15.5).
It holds in releases 1.0 and 1.1 as well, with a late buffered UPDATE in
place of a spilled one, and release 1.2 fixes it in the slice.

Design review fault 28, which no earlier release fixes, is fixed in
release 1.2 within the bound of Section 15.3.

Table 7 gives each fault. Its covering cases belong to the run
``+test=fill_bound`` of the bench of release 1.2 and to the message model
of release 1.2 (Holt-L2P verification, Section 11).

.. list-table:: Table 7 Faults found in the review of release 1.2
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - A pending slot with spilled UPDATEs finds no node free, so an
       UPDATE of entry 5 is written through and kills the entry. The
       refetch completes and the slot replays. A later UPDATE of entry 5
       was then written through as well, since the entry stayed killed. It
       never reached the cache, a lookup held after it returned the older
       entry, and the controller retired it, so a later write-back carried
       the older entry over it.
     - high
     - No UPDATE is written through once the slot has written its last
       fill row. An UPDATE of a killed entry of a replaying slot waits at
       the head of the update queue until the slot is idle (Section 15.1,
       Table 22).
     - ``+test=fill_bound``, the case that uses up the hold list
   * - 38
     - One excursion beyond the bound kills an entry. Round trips return to
       normal, and the entry is updated once in each. Each UPDATE of it is
       written through and drops the refetch again, and the slot is never
       idle, so the mask is never cleared and the segment never completes.
       The kill was also set for entries with no spilled UPDATE.
     - medium
     - In part. A node that records its kill would need a generation count
       for each entry of each slot (256 flops), which the size of the
       change does not allow. The specification states the fallback to
       release 1.1's behaviour after a drop at a full list as a limit of
       the bound (Section 15.3), and the README lists it.
     - none; listed as a limit
   * - 39
     - UPDATE U0 takes the last buffer entry and U1 of another entry is
       spilled. The fill merges U0 and writes U1's row as received. A
       flush that reaches the way before U1 replays writes back the
       received entry, which is older than an UPDATE held before its row
       was written, against the rule of Section 12.1.
     - high
     - A flush step that reaches a valid, dirty way whose slot still owes
       an UPDATE spilled during the fetch waits until it has replayed
       (Section 15.2).
     - ``+test=fill_bound``, the flush case
   * - 40
     - The bound was counted from the FETCH, but UPDATEs are held from the
       miss, so a dirty victim's write-back that delays the FETCH breaks a
       bound given for the round trip alone. The 32 nodes kept back are
       shared with the late and spilled UPDATEs of replaying slots, the
       slot that missed always holds its own lookup, and the replay cost
       was left open.
     - medium
     - The bound counts from the miss to the last fill row, for every
       UPDATE held in the slice, gives 127 and not 128 nodes with no other
       lookup held, and gives a replayed UPDATE's cost of at least four
       cycles (Section 15.3).
     - ``+test=fill_bound``, the rate-A and rate-B cases
   * - 41
     - The superseded flag of Table 15 is set when a newer UPDATE of the
       entry is held. Read so, a spilled UPDATE marks an older buffered one
       superseded, and the lane keeps the received entry. The change text
       also gave no layout of a spilled node, which needs 36 bits against
       27 spare bits of the word.
     - low
     - A spill sets no superseded or merged flag, and the specification
       gives the node layout over the lookup fields (Section 15.1).
     - ``+test=fill_bound``, buffered and spilled UPDATEs of one entry
   * - 42
     - The specification said that a list fed at the sustained rate keeps
       its length and that no map-in beat waits on a spilled UPDATE. A
       replayed UPDATE holds the update row register for four cycles and
       replays are granted first, so while 99 early spills replayed in 409
       cycles the slice took 6 new UPDATEs, ``fab_mi`` stalled for 381
       cycles and lookups for the other three slices waited 383 cycles at
       the hash stage.
     - medium
     - None in the logic: a stall, not a deadlock, since replays need no
       fill. The specification gives the stall and its size (Section
       15.3, Table 23), and the README lists it.
     - ``+test=fill_bound``, the rate-B case (the stall is printed)
   * - 43
     - A flush that waits for a slot's early spilled UPDATEs waits for the
       held lookups ahead of them too, whose requests need ``fab_rq``. With
       ``fab_rq_ready`` held, a flush waited 372 cycles.
     - low
     - None in the logic. Table 23 states that ``flushing`` then stays 1
       while ``fab_rq_ready`` is held.
     - ``+test=fill_bound``, the flush case
   * - 44
     - A fill merges UPDATE 1 and the slot starts to replay. UPDATE 2 of
       the same entry arrives and is held late. The firmware writes
       ``POINTER``, the slice rewrites the segment's owner and busy clears.
       A flush writes the segment back with UPDATE 1's entry to the new
       owner, which keeps it in place of the moved copy, and the move drops
       the old owner's kept UPDATE 2, whose replay has not yet run.
       UPDATE 2 is lost. Releases 1.0 and 1.1 have the fault with a late
       buffered UPDATE.
     - high
     - The owner rewrite of a way waits until its slot is idle, so busy
       clears only after every held UPDATE of the segment has replayed
       (Section 15.2). Release 1.3 carries the wait for every slot of the
       bucket (Holt-L2P specification, Section 16.9). The released 1.0 and
       1.1 designs keep the fault, and the README lists it.
     - message models of releases 1.2 and 1.3, whose variants without the
       wait fail; run ``+test=rewrite_wait`` of the bench of release 1.3


8 Review of release 1.3
=======================

Release 1.1 was found to carry faults 45 and 46, and fault 28 still
stood in it. Each was shown by a directed case on the 1.1 RTL at ``WAYS``
= 8 with every rule of the Holt-L2P interface, Section 4.4, kept. Release
1.3 (Holt-L2P specification, Section 16) mends all three. Its change text
was then reviewed in the same way as the plan: a reviewer who had no part
in the change worked concrete cases through it, with the requirements,
the specification and the interface beside it, and reported faults 47 to
51. The review read the change text after the 1.3 RTL had been written.
Each fault was then checked against the text and the RTL. Fault 48 holds
in both and is fixed in both. Fault 49 holds against the text, and its
throughput part in the RTL, which now holds lookups by the age of the
waiting UPDATE. Faults 47, 50 and 51 do not arise in the RTL, whose
behaviour the text now states. The severity is given as found after that check.

The review also worked cases that came out right: two UPDATEs of one
entry in every pair of outcomes, an UPDATE banked at the edge that loads
its row, the window of an UPDATE tried again, the three-cycle UPDATE
issue with its forwarding, the UPDATE rates, the absence of a deadlock
between the map-in buffer, fills and UPDATEs, a core reset and the fence
of release 1.1. Release 1.3 also carries release 1.2's wait of the owner
rewrite, for every slot of the bucket, and so fixes fault 44.

Table 8 gives each fault. Its covering cases belong to the run
``+test=update_bound`` of the bench of release 1.3 and to the message
model of release 1.3 (Holt-L2P verification, Section 12).

.. list-table:: Table 8 Faults of release 1.1 and of the review of release 1.3
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - A segment's list replays while ``fab_rq_ready`` is 0, and its held
       UPDATEs fill the buffer. The next UPDATE of the segment finds no
       hold room and waits at the head of the slice's update queue for
       replays, which wait for request credit. The slice's update credits
       run out, an UPDATE waits at the head of the top's map-in buffer, and
       the FILL beats of the other slices wait behind it. A fabric that
       holds ``fab_rq_ready`` at 0 while a map-in beat waits, which Section
       4.4 allows, stops the block for good.
     - high
     - An UPDATE of a replaying segment with no hold room is applied at
       once, and no UPDATE waits for a fill, a replay or request credit
       (Section 16.1).
     - ``+test=update_bound``, case 2
   * - 46
     - Eight UPDATEs of one slice back to back, then one in every fourth
       cycle. A slice issues an UPDATE only after the last one's row write,
       at most one in four cycles, so the backlog never drains, the slice's
       update credits stay out and UPDATEs wait in the top's map-in buffer,
       which holds every lookup of every slice. No lookup was accepted in
       6,000 cycles.
     - high
     - UPDATEs follow each other in every third cycle, and the top holds
       only the lookups of the slice whose UPDATE has waited 8 cycles in
       its map-in buffer (Sections 16.3 and 16.4).
     - ``+test=update_bound``, case 3
   * - 47
     - A pending slot's last row is in the fill row register, and an
       UPDATE of a row written long before finds no room with the bank
       free. Read as the text gave it, the slot was still pending in that
       cycle, so the UPDATE was applied early and made the slot the bank's
       owner at the edge of the completion, which releases only an owner it
       already had. The bank would then stay owned by a replaying slot, and
       the way could complete clean with the UPDATE in its row. In the RTL
       the slot replays from the edge that loads its last row, so the
       UPDATE is applied late instead, and its dirty mark wins over the
       completion's dirty value. The case does not arise.
     - low
     - The text states the edge at which a slot starts to replay and what
       an UPDATE resolved in the completion cycle does (Section 16.1). An
       UPDATE applied early marks the way dirty as well.
     - ``+test=bank_turn``, case 1: the UPDATE swept across the completion
       cycle, with a second slot's overflow after it and a flush
   * - 48
     - The turn moved only when the bank was released. A waiting slot
       whose turn it was and whose refetch met no overflow completed
       without the bank, and the next waiting slot counted from the same
       turn was again the one before a third slot, so two slots could take
       the turn in alternation and a third wait for ever. The bound was
       also given in fills of the waiting slot, which an owner with a long
       fetch exceeds.
     - high
     - A slot whose turn it is and that completes without the bank passes
       the turn on. The bound is given in fills of the other slots (Section
       16.5).
     - ``+test=bank_turn``, case 2, which fails with the turn's fix
       removed
   * - 49
     - An UPDATE of slice 1 waits second in the map-in buffer behind an
       UPDATE of slice 0 that has no credit. Read as the text gave it, the
       hold covered slice 1 only for a cycle past the head's pop, so a
       lookup accepted 30 cycles after the UPDATE's transfer could pass it
       and return the old entry. The RTL held the second beat's slice
       whenever the head was an UPDATE. The per-slice hold also leaves a
       held lookup stopping those behind it, and with random UPDATEs into
       one slice ``+test=update_bound`` case 3b then took 5,859 to 5,945
       lookups in 6,000 cycles.
     - medium
     - The hold counts each buffered beat's age, head or second, and holds
       a slice's lookups once its UPDATE has waited 8 cycles, which the
       16-cycle rule of the interface's Table 8 allows and case 3b meets
       at 6,000 (Section 16.4).
     - ``+test=update_bound``, case 3
   * - 50
     - A beat of a dropped fill loaded at the edge of the drop could mark
       its row written, and an UPDATE applied early to it would then be
       lost when the refetch writes the row. The RTL clears the slot's rows
       at the drop edge, that row included, and accepts no beat of the
       dropped fill after it, so the case does not arise.
     - low
     - The text states both (Section 16.1).
     - model of release 1.3
   * - 51
     - An UPDATE tried again could let a lookup of its row be issued and
       held ahead of it. The UPDATE stays in the update queue until it is
       dequeued, so the rule that a lookup of a queued UPDATE's row waits
       still holds, and an UPDATE that is held is never tried again for a
       recent row. The case does not arise.
     - low
     - The text states both (Section 16.1, Table 28).
     - none beyond the bench's checks of lookup order


9 Faults found against the interface
====================================

Faults 52 and 53 were found when the sentences of the Holt-L2P interface
and specification on a stale SYNC_ECHO and on the register port's clock
range were checked against the RTL. Each is shown by a directed run that
is added to a copy of each design's bench (Holt-L2P verification, Section
13). Both hold in the frozen, ECO and 1.1 designs, and fault 53 in
release 1.3 as well. Release 1.3 fixes fault 52 (Holt-L2P specification,
Section 16.9). The other cases are listed misses of ``make
interface-cases``.

Table 9 gives both faults.

.. list-table:: Table 9 Faults found against the interface
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - A core reset cuts a SYNC exchange, so controller 0's echo of the
       earlier SYNC is still to come. After the reset, UPDATEs of one slice
       use up its update credits, and the stale echo is transferred behind
       one that waits at the head of the map-in buffer. The block checks an
       echo only when it reaches the buffer's head, against the SYNCs sent
       by then. This reset's SYNC to controller 0 leaves while the echo
       waits, so the echo is taken as the answer. ``STATUS.synced`` reads
       1 while controller 0 has not echoed, and its fills for FETCHes sent
       before the reset then pass the block's sync filter. The message
       model's finding that a stale echo is harmless (Holt-L2P
       specification, Section 13.4) rests on lookups waiting for every
       echo, which they no longer do.
     - medium
     - Each beat of the map-in buffer is judged in its first cycle there,
       against the SYNCs transferred up to its own edge, and the judgement
       is kept while it waits. Release 1.3 carries the fix.
     - ``make interface-stale-echo``, run ``stale_echo_wait``: on the
       earlier designs it fails with the SYNCs released in the cycle after
       the echo's transfer and passes when they leave one cycle later, and
       on release 1.3 it passes with both. Run ``+test=echo_transfer`` of
       the bench of release 1.3.
   * - 53
     - ``clk`` at 7 ns. A register port reset of one ``reg_clk`` edge cuts
       a read of ``OWNER_VALUE`` one ``reg_clk`` period after the port
       raised it to the core, and the initiator starts a write at once.
       The port samples the core's idle level two ``reg_clk`` periods after
       that raise, before the core lowers it three ``clk`` periods after
       the raise, and takes the write. The core finishes the cut read and
       keeps its acknowledge high while the new request is high, so the
       port acknowledges the write with the read's completion, and the
       write is never performed.
     - low
     - The port waits after a cut request until its copy of the core's
       idle level has shown the cut access, or for enough ``reg_clk``
       periods to cover three periods of the slowest ``clk``. No release
       carries the fix.
     - ``make interface-register-clock``, run ``register_clock``: it
       passes at 0.909 to 6.5 ns and fails at 7 and 10 ns (30 and 32 of
       560 read-backs)
