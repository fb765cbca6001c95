=========================
Holt-L2P interface
=========================

Holt-L2P translates host logical block addresses (LBA) into physical page
addresses (PPA). Lookups enter from the NVMe host front end on the west
edge, and translated requests leave east to the fabric that serves the 16
flash controllers. The map itself is cached in four slices and is kept up
to date over two map channels to and from the controllers. A register port
on the north edge configures ownership, rebalancing and flush.

Everything on this page is seen at the ports of ``l2p_top`` unless a
section names the slice. Bit fields are written ``[msb:lsb]``. All ports
except the register port are synchronous to ``clk``; the register port is
synchronous to ``reg_clk``.

1 Ports
=======

1.1 Top-level ports
-------------------

Table 1 lists the ports of ``l2p_top``.

============================  ====  ====  ====  ==================================================
Port                          Dir   Bits  Edge  Use
============================  ====  ====  ====  ==================================================
``clk``                       in    1     W     core clock, 909 ps
``rst_n``                     in    1     W     core reset, active low, asynchronous to ``clk``
``host_lk_valid``             in    1     W     lookup valid
``host_lk_ready``             out   1     W     lookup ready
``host_lk_data``              in    64    W     lookup (Table 2)
``fab_rq_valid``              out   1     E     translated request valid
``fab_rq_ready``              in    1     E     translated request ready
``fab_rq_data``               out   96    E     translated request (Table 3)
``fab_mi_valid``              in    1     E     map-in beat valid
``fab_mi_ready``              out   1     E     map-in beat ready
``fab_mi_data``               in    144   E     map-in beat (Section 3)
``fab_mo_valid``              out   1     E     map-out beat valid
``fab_mo_ready``              in    1     E     map-out beat ready
``fab_mo_data``               out   144   E     map-out beat (Section 3)
``reg_clk``                   in    1     N     register port clock, 10 ns
``reg_rst_n``                 in    1     N     register port reset, active low, asynchronous to ``reg_clk``
``reg_req``                   in    1     N     register request
``reg_wr``                    in    1     N     1 for a write, 0 for a read
``reg_addr``                  in    16    N     register byte address
``reg_wdata``                 in    32    N     write data
``reg_ack``                   out   1     N     register acknowledge
``reg_rdata``                 out   32    N     read data, valid while ``reg_ack`` is high
``scan_en``                   in    1     S     scan shift enable
``scan_in``                   in    9     S     scan chain inputs (8 core chains, chain 8 on ``reg_clk``)
``scan_out``                  out   9     S     scan chain outputs
============================  ====  ====  ====  ==================================================

Every valid/ready channel transfers one word on each rising edge of
``clk`` at which both valid and ready are high. A valid, once raised, is
held with its data unchanged until the transfer. A ready may rise and fall
freely.

1.2 Lookup and translated request
---------------------------------

Table 2 gives the lookup word on ``host_lk_data``.

==========  =======  ===================================
Bits        Field    Meaning
==========  =======  ===================================
[63:56]     opcode   passed to the request unchanged
[55:40]     tag      host command tag
[39:0]      lba      logical block address
==========  =======  ===================================

Table 3 gives the translated request on ``fab_rq_data``.

==========  =======  ===========================================================
Bits        Field    Meaning
==========  =======  ===========================================================
[95:92]     dest     owning controller of the lookup's bucket (Section 2.2)
[91:84]     opcode   from the lookup
[83:68]     tag      from the lookup
[67:28]     lba      from the lookup
[27:26]     status   0 clean, 1 single-bit error corrected, 2 uncorrectable
[25:0]      ppa      the mapped entry (the stored bits as read when status is 2)
==========  =======  ===========================================================

Every accepted lookup produces exactly one request. Requests for lookups of
one segment leave in the order of their lookups. Requests of different
segments may leave in any order.

2 Address hash and ownership
============================

2.1 Hash
--------

The segment number is ``s = lba[39:4]`` (16 LBAs for each segment), and the
entry index within the segment is ``lba[3:0]``. The hash ``h = H(s)`` is a
36-bit invertible XOR network, computed modulo 2^36 in three steps:

.. code-block:: text

   x1 = s  ^ (s  << 28)
   x2 = x1 ^ (x1 >> 11)
   h  = x2 ^ (x2 << 6)

Its inverse, used to rebuild ``s`` from ``h``, is:

.. code-block:: text

   x2 = h  ^ (h  << 6) ^ (h << 12) ^ (h << 18) ^ (h << 24) ^ (h << 30)
   x1 = x2 ^ (x2 >> 11) ^ (x2 >> 22) ^ (x2 >> 33)
   s  = x1 ^ (x1 << 28)

Table 4 gives the fields of ``h``.

==========  ===========  =========================================================
Bits        Field        Use
==========  ===========  =========================================================
[35:34]     slice        the slice that caches the segment
[33:28]     set          the set within the slice
[27:0]      seg_tag      the tag stored in the tag SRAM
[35:24]     bucket       the shard bucket (4,096), the unit of ownership
==========  ===========  =========================================================

2.2 Owner tables and rebalance
------------------------------

Two owner tables, table 0 and table 1, each hold a 4-bit controller number
for every bucket. ``EPOCH`` names the current table, and the other one is
the next table. A lookup of bucket ``b`` is owned as in the next table when
``b < POINTER``, and as in the current table otherwise. The owner is
resolved once for each lookup, in the cycle in which its table row is read,
with the ``POINTER`` and ``EPOCH`` of that cycle.

A rebalance moves buckets one at a time, in increasing order. For each
bucket ``b`` the firmware:

1. stops the old owner from sending updates for ``b``,
2. writes ``POINTER = b + 1`` and waits until ``STATUS.busy`` is 0,
3. moves the bucket's map from the old owner to the new one,
4. writes ``HANDOVER = b + 1``.

After the ``POINTER`` write, ``STATUS.busy`` is 1 until every request of a
lookup that was resolved before the write has left on ``fab_rq``, and the
owner field of every cached segment of ``b`` has then been rewritten to the
next table's owner. Write-backs of those segments then go to the new owner.
In release 1.1 busy also stays 1 until the bucket's slice has taken the
UPDATEs already in the block and the map-out beats that it sent before the
rewrite have been transferred on ``fab_mo`` (Section 8).

Lookups of a bucket ``b`` with ``HANDOVER <= b < POINTER`` are held at
ingress until ``HANDOVER`` passes ``b``. They are not resolved, so they
never fetch from a new owner that does not hold the bucket yet. Because
ingress keeps lookup order, every later lookup waits behind such a lookup.
Cached segments of such a bucket stay in the cache and can be evicted or
flushed, so a write-back can reach the new owner before the bucket's map
does. The new owner keeps every segment that it receives by write-back in
place of the moved copy, and drops the moved updates of that segment
(Section 4.4).

In step 1 the old owner has stopped only when every UPDATE that it sent
for ``b`` has been transferred on ``fab_mi``. Step 3 starts only when the
old owner has taken every map-out beat that the block sent it before
``STATUS.busy`` cleared. The moved map includes every update that the old
owner still keeps for ``b`` (Section 4.4), and the new owner keeps those
updates as its own, but for those of a segment that it keeps by
write-back.

When ``HANDOVER`` and ``POINTER`` are both 4096, the block flips the epoch
in the next cycle: ``EPOCH`` is inverted and ``POINTER`` and ``HANDOVER``
return to 0. The flip changes no lookup's owner, so no lookup straddles it.

2.3 Register map
----------------

The register port is a four-phase handshake synchronous to ``reg_clk``.
The initiator raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and
``reg_wdata`` stable, the block performs the access and raises ``reg_ack``
(with ``reg_rdata`` for a read), the initiator lowers ``reg_req``, and the
block lowers ``reg_ack``. The address, write flag and data must stay stable
from the rise of ``reg_req`` until ``reg_ack`` rises. ``reg_clk`` may stop
while no access is in progress. Every register sits in the core domain.

Table 5 lists the registers. Addresses not listed read 0 and ignore writes.
Every write names a value, never an increment, and no register changes on a
read, so a write that is repeated has no further effect.

=======  ============  ====  ================================================================================================
Addr     Name          Type  Fields
=======  ============  ====  ================================================================================================
0x0000   ID            RO    [31:0] 0x4C325001
0x0004   CTRL          RW    [0] enable: lookups are accepted while 1 and synced (see below)
0x0008   STATUS        RO    [0] enabled (``CTRL.enable``), [1] busy, [2] flushing, [3] restored, [4] synced
0x000C   EPOCH         RW    [0] current owner table
0x0010   POINTER       RW    [12:0] rebalance progress pointer, 0 to 4096
0x0014   HANDOVER      RW    [12:0] first bucket not yet handed over, 0 to 4096
0x0018   FLUSH         RW    [0] writing 1 starts a flush of every dirty segment, writing 0 has no effect; reads ``flushing``
0x001C   OWNER_INDEX   RW    [12] table, [11:0] bucket
0x0020   OWNER_VALUE   RW    [3:0] owner of the bucket that ``OWNER_INDEX`` names
=======  ============  ====  ================================================================================================

``STATUS.restored`` is 1 once ``EPOCH``, ``POINTER`` and ``HANDOVER`` have
each been written since the last core reset. A write of ``CTRL.enable = 1``
takes effect only while ``restored`` is 1; otherwise it is acknowledged and
ignored. ``STATUS.synced`` is 1 once every controller has echoed its sync
beat after the last core reset (Section 4.3). Lookups are accepted only
while both ``enable`` and ``synced`` are 1, so no fetch is outstanding
across a core reset and an echo of a SYNC sent before an earlier reset
does no harm.

A ``POINTER`` write while ``busy`` is 1 is performed when ``busy`` clears,
and acknowledged then. A write of ``POINTER`` with its own value does
nothing. Firmware advances by one bucket per write.

A flush ends, and ``FLUSH`` and ``STATUS.flushing`` read 0, once every
slice has passed all its sets and the last write-back of the flush has left
its slice. In release 1.0 the map-out beats of a slice can then still wait
in the top (up to the eight of its map-out credit, Table 10, and two in the
east port's output buffer), so firmware that needs the write-backs at their
owners must also wait for ``fab_mo`` to drain. In release 1.1 the flush
ends only once those beats have been transferred (Section 8).

A read of ``OWNER_VALUE`` returns the table entry, and a write updates that
one entry. Both take the owner table's port for a cycle, which can delay a
lookup at ingress by one cycle.

3 Map channels
==============

3.1 Beat format
---------------

Every beat on ``fab_mi_data`` and ``fab_mo_data`` is a 16-bit header and a
128-bit payload. Table 6 gives the header.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
[143:140]   type        Table 7
[139:136]   ctrl        map-in: the sending controller; map-out: the destination
[135:134]   slice       fills and fetches: the slice
[133:131]   slot        fills and fetches: the miss slot within the slice
[130]       seq         fills and fetches: the slot's fetch sequence bit
[129:128]   beat        fills and write-back data: the row of the segment, 0 to 3
==========  ==========  =====================================================

Header fields and payload bits that a type does not use are 0 on map-out
and ignored on map-in. Table 7 lists the beat types.

======  ==============  =====  ======================================================================
Type    Name            Dir    Payload
======  ==============  =====  ======================================================================
0x1     FILL            in     one row: entries ``4*beat`` to ``4*beat+3``, entry k in [32k+31:32k]
0x2     UPDATE          in     [35:0] s, [39:36] entry index, [65:40] new PPA
0x3     SYNC_ECHO       in     none
0x8     FETCH           out    [35:0] s
0x9     WB_ADDR         out    [35:0] s; followed at once by four WB_DATA beats, rows 0 to 3 in order
0xA     WB_DATA         out    one row, as in FILL
0xB     WRITE_THROUGH   out    as in UPDATE
0xC     SYNC            out    none
======  ==============  =====  ======================================================================

A map-in beat of any other type is taken and dropped. The five beats of one
write-back leave on ``fab_mo`` back to back, with ``fab_mo_valid`` held at
1 from the first to the last and no other beat between them.

3.2 Map entries
---------------

Each map entry is a 32-bit SEC-DED codeword. Bits [25:0] hold the PPA
``d``, bits [30:26] hold the Hamming check bits ``p``, and bit 31 is the
parity of bits [30:0]. Data bit ``d[j]`` stands at Hamming position
``pos(j)``, the (j+1)-th integer from 3 upward that is not a power of two
(3, 5, 6, 7, 9, 10, ..., 31). Check bit ``p[i]`` is the XOR of every
``d[j]`` whose ``pos(j)`` has bit ``i`` set.

On a read, the syndrome is the recomputed check bits XOR ``p``. With the
syndrome 0 and even parity the entry is clean. With odd parity the entry
has a single-bit error: a syndrome of 0 or a power of two names a check or
parity bit, and any other syndrome names the data bit at that position,
which is inverted. A non-zero syndrome with even parity is an uncorrectable
error. The block returns the corrected PPA with status 1, or the stored
bits [25:0] with status 2.

The block encodes the PPA of an UPDATE. Fill rows are stored as received,
and write-backs carry the rows as stored, so an entry with an error is
returned unchanged to its owner. In the ECO design an entry that a held
UPDATE replaces in its fill row is stored with the block's encoding of the
new PPA instead (Section 7).

4 Behaviour at shared resources
===============================

4.1 Cache operation
-------------------

A lookup of a cached segment (a hit) returns the entry. A lookup of a
segment that is not cached (a miss) takes a miss slot, chooses a victim
way in its set, writes back the victim if it is dirty, and sends FETCH to
the lookup's owner. The FILL beats are written as they arrive. The lookup,
and every later lookup of that segment, is held and leaves after the fill
in arrival order.

An UPDATE of a cached segment is applied and marks the segment dirty. An
UPDATE of a segment whose fetch is outstanding is held and applied after
the fill, in arrival order with the held lookups of that segment. In the
ECO design it is applied to its fill row before that row is written
instead, when it reaches the slice in time (Section 7). An UPDATE of any
other segment is returned to its sender as WRITE_THROUGH and is not
cached.

4.2 Outcomes where requests meet
--------------------------------

Table 8 gives the outcome wherever two requests meet on one address or
resource.

=====================================  ===========================================================================
Case                                   Outcome
=====================================  ===========================================================================
Lookups of one segment                 Requests leave in lookup order.
Lookups of different segments          The order between them is free.
Lookup and UPDATE of one entry         A lookup accepted on ``host_lk`` 16 cycles or more after the UPDATE's
                                       transfer on ``fab_mi`` returns the new PPA; one accepted earlier may return
                                       either.
                                       For a pending segment the order of arrival at the slice decides, and in the
                                       ECO design a held lookup may also return a newer UPDATE (Section 7).
Two UPDATEs of one entry               The later one wins, in every case, including written-through ones.
FILL against UPDATE                    An UPDATE that meets a pending segment is applied after the fill. If no hold
                                       space is left while the fill is outstanding, it is written through, every
                                       older held UPDATE of the same entry is cancelled, and the fill is dropped.
                                       The refetch is sent once every beat of the dropped fill has arrived, and one
                                       refetch serves any further overflow before it is sent. Once the fill has
                                       been written, an UPDATE that finds no hold space waits until replays free
                                       it. The ECO design writes held UPDATEs into the fill rows (Section 7).
UPDATE against write-back              A WRITE_THROUGH of a segment whose write-back has not yet left follows
                                       that write-back on ``fab_mo``.
Unexpected FILL                        A beat for an idle slot, with a stale sequence bit, for the wrong slice, or
                                       from a controller not yet synced after a core reset is dropped.
POINTER advance against lookups        Lookups resolved before the write go to the old owner and hold
                                       ``busy`` up; those of the moving bucket after it wait for ``HANDOVER``.
Flush against traffic                  Every segment that is dirty when the flush reaches its set and way is written
                                       back and stays cached and clean. A segment updated after that stays dirty.
                                       Lookups and updates go on during a flush.
OWNER_VALUE write against lookups      A lookup resolved in a later cycle sees the new owner.
Register access against core reset     An access is not acknowledged while the core is in reset. One in progress
                                       when the reset begins is performed, at most once more, after it ends.
=====================================  ===========================================================================

4.3 Resets
----------

Each domain has its own reset. Either can be asserted alone at any time.
Each reset pin passes a two-flop synchronizer in its own domain, and the
domain is in reset while the synchronizer's output is low, from the second
or third rising edge after the pin falls to the second or third after it
rises. The clock must run during a reset. A lookup or UPDATE taken before
the core domain enters reset and not yet answered is lost.

A core reset (``rst_n`` low) clears the pipeline, every valid and dirty
bit, the miss slots, the hold lists, ``CTRL.enable``, ``EPOCH``,
``POINTER``, ``HANDOVER``, ``STATUS.restored`` and ``STATUS.synced``. The
owner tables keep their contents, and cached segments are lost.
``OWNER_INDEX`` keeps its value through a core reset and is undefined at
power-up. While it is asserted, and until ``enable`` is set again,
``host_lk_ready`` is 0. While it is asserted, ``fab_mi_ready``,
``fab_rq_valid`` and ``fab_mo_valid`` are 0 and the register port does not
acknowledge. After it ends, the block sends SYNC to each of the 16
controllers, lowest first, before any other map-out beat, and drops FILL
beats from each controller until that controller's SYNC_ECHO arrives. A
SYNC_ECHO transferred before the edge that transfers this reset's SYNC to
that controller is stale and is dropped. The frozen, ECO and 1.1 designs
take such an echo as the controller's answer, however, when an UPDATE
ahead of it on ``fab_mi`` still waits for its slice's update credit at
that edge (Holt-L2P design review, fault 52).

A register port reset (``reg_rst_n`` low) returns only the port side of
the handshake to idle: ``reg_ack`` is 0 while it is asserted and until a new
request starts. It changes no register and no core state. An access in
progress is performed at most once. A request held high across a register
port reset is neither performed again nor acknowledged. The initiator
lowers ``reg_req`` and starts a new request.

4.4 What the fabric and controllers must do
-------------------------------------------

The block relies on these rules of the fabric and the controllers:

* The fabric keeps order between one controller and the block, in each
  direction.
* ``fab_mo_ready`` never waits for progress on ``fab_mi``, and each
  controller reserves room for 32 fills from the block, the most that can
  be outstanding (8 miss slots in each of 4 slices).
* A controller answers a FETCH with four FILL beats, rows 0 to 3 in order,
  echoing slice, slot and seq, and answers SYNC with SYNC_ECHO after every
  beat it sent before the SYNC. Fills of different FETCHes may come in any
  order, and their beats may interleave. A controller sends no FILL beat
  for a FETCH received before a SYNC after its SYNC_ECHO.
* A controller discards a write-back whose five beats do not all arrive
  before the next SYNC.
* A controller keeps each UPDATE that it sends until it receives a
  WRITE_THROUGH of it or a write-back of its segment whose entry holds the
  update's PPA. Either also retires every older update of the same entry
  that it keeps. On a SYNC, it applies every update it still keeps to its
  own map, in the order sent, before it answers a later FETCH. An update
  applied on a SYNC stays kept until it returns.
* A controller sends updates only for buckets that it owns.
* A new owner keeps every segment of a moving bucket that it receives by
  write-back before the bucket's map arrives, in place of the moved copy.
  The firmware names the new owner to it no later than the ``POINTER``
  write.

5 Latency and throughput
========================

The hit latency is the number of ``clk`` cycles from the edge that
transfers a lookup on ``host_lk`` to the first edge at which its request is
valid on ``fab_rq``. Without contention it is 9 cycles; the limit is 11.

The block accepts one lookup per cycle and one UPDATE every four cycles,
sustained, when lookups are uniform over cached segments. Sequential runs
of whole segments mixed in cost a few lookups. In runs of 6,000 cycles
with one lookup in 32 starting a run of 16, at least 5,994 lookups were
accepted (0.999 a cycle), and with every lookup in such a run at least
5,943 (0.990). Holt-L2P verification, Section 13 gives the runs. Lookups
that all fall on one segment are served at one per cycle as long as no
UPDATE reaches that slice.

6 Slice partition
=================

``l2p_slice`` is placed four times (``u_slice0`` southmost to
``u_slice3`` northmost). Every slice input is registered inside the slice,
and every output comes from a register. Traffic in both directions is
paced by credits, so no ready signal crosses the slice boundary.

Table 9 lists the slice ports.

================  ====  ====  ====  ==================================================================
Port              Dir   Bits  Edge  Use
================  ====  ====  ====  ==================================================================
``clk``           in    1     W     core clock
``rst_n``         in    1     W     core reset, synchronous, active low, from a top register
``slice_id``      in    2     W     the slice's number, static
``lk_valid``      in    1     W     lookup valid
``lk_data``       in    63    W     [62] phase, [61:54] opcode, [53:38] tag, [37:34] entry, [33:0] h[33:0]
``lk_owner``      in    4     W     owner of the lookup presented one cycle earlier
``lk_credit``     out   1     W     one pulse for each lookup that leaves the slice's lookup queue
``adv_valid``     in    1     W     owner rewrite: one pulse
``adv_data``      in    14    W     [13:10] new owner, [9:6] bucket[3:0], [5:0] set
``adv_done``      out   1     W     one pulse after the rewrite, once earlier map-out beats have left
``flush_start``   in    1     W     one pulse starts a flush
``flush_busy``    out   1     W     1 while a flush runs, until its last write-back has left
``rq_valid``      out   1     E     request valid
``rq_data``       out   96    E     request (Table 3)
``rq_phase``      out   1     E     the lookup's phase bit
``rq_credit``     in    1     E     one pulse returns one request credit
``mi_valid``      in    1     E     map-in beat valid: FILL for this slice, or UPDATE
``mi_data``       in    144   E     the beat as received
``mi_hash``       in    34    E     h[33:0] of an UPDATE's segment
``mi_credit``     out   1     E     one pulse for each UPDATE taken from the slice's update queue
``mo_valid``      out   1     E     map-out beat valid
``mo_data``       out   144   E     map-out beat (Section 3)
``mo_last``       out   1     E     last beat of a group (single beats, and the fourth WB_DATA)
``mo_credit``     in    1     E     one pulse returns one map-out credit
``scan_en``       in    1     S     scan shift enable
``scan_in``       in    8     S     scan chain inputs
``scan_out``      out   8     S     scan chain outputs
================  ====  ====  ====  ==================================================================

Table 10 gives the credits. Each counter starts at its depth after a core
reset.

============  ===================  =====  ==============================================
Credit        Held by              Depth  Returned when
============  ===================  =====  ==============================================
lookup        top, for each slice  16     a lookup leaves the slice's lookup queue
update        top, for each slice  4      an UPDATE leaves the slice's update queue
request       slice                4      a request leaves the top's capture queue
map-out       slice                8      a beat leaves the top's map-out queue
============  ===================  =====  ==============================================

FILL beats need no credit. The slice accepts one in every cycle.

At the slice ports the rule of Table 8 for a lookup and an UPDATE of one
entry holds with ``mi_valid`` and ``lk_valid`` in place of ``fab_mi`` and
``host_lk``.

7 ECO design
============

The ECO design has the ports, pin order, beat formats, registers, credits
and latencies of the frozen design, and everything above holds for it
except where this section says otherwise. It differs only for an UPDATE
that is held because its segment has an open miss slot. In both designs
the slot is open from the miss until the fill has been written and every
lookup and UPDATE held for the segment has been applied or answered, and
every lookup or UPDATE of the segment that arrives in that time is held.

In the frozen design such an UPDATE is applied after the fill, in arrival
order with the held lookups. In the ECO design it is written into its
segment's fill row before the row is written into the cache, and a later
UPDATE of the same entry wins over an earlier one. The segment is then
dirty as soon as the fill has been written. An UPDATE that reaches the
slice after its row has been written (a late UPDATE) is applied after the
fill in arrival order, as in the frozen design. This includes an UPDATE
that arrives after the fill while held entries of its segment still wait,
which is applied after them and never ahead of them.

Whether a given UPDATE is merged or late depends on the waits inside the
slice (Holt-L2P specification, Section 12.1). Seen at the ports, each rule
counts against the FILL beat that carries the entry's row in the fill that
completes. A beat of a fill that was dropped for an overflow does not
count, and its refetch merges every UPDATE still held.

* An UPDATE transferred on ``fab_mi`` after that FILL beat is always late.
* An UPDATE that is not written through and is transferred on ``fab_mi``
  16 or more cycles before that FILL beat is always merged when, in the
  meantime, its slice serves no lookup, replay, other UPDATE, other FILL
  beat, write-back or flush, ``fab_mo_ready`` is 1, and the top holds an
  update credit for the slice (Table 10) when the UPDATE reaches the head
  of its map-in buffer.
* Either outcome is allowed for any other UPDATE transferred before that
  beat.

Table 11 gives the outcomes that differ between the two designs. Outcomes
that Table 8 gives and this table does not name are the same in both.

=====================================  ======================================  ======================================
Case                                   Frozen design                           ECO design
=====================================  ======================================  ======================================
Lookup held for a pending segment      Returns its entry as changed by every   Returns the value of the frozen design
                                       UPDATE of that entry that reached the   or of a newer UPDATE of that entry
                                       slice before it.                        transferred on ``fab_mi`` before the
                                                                               FILL beat of the entry's row in the
                                                                               fill that completes.
Lookups of one entry, held together    Return the UPDATEs in their order.      Return the UPDATEs in their order, and
                                                                               never an older value after a newer
                                                                               one. Requests still leave in lookup
                                                                               order.
Flush after a fill with held UPDATEs   A flush that reaches the segment        The segment is dirty once the fill has
                                       before its first held UPDATE has been   been written if any UPDATE was merged.
                                       applied writes nothing back. One that   A flush then writes it back with every
                                       reaches it between two applied          merged UPDATE. A late UPDATE applied
                                       UPDATEs writes back only the earlier.   after the flush reaches the segment
                                                                               leaves it dirty, as in Table 8.
Eviction after a fill                  The write-back carries every held       As in the frozen design.
                                       UPDATE, because the segment is not
                                       evicted before all are applied.
Entry received with an error and       A held lookup ahead of the UPDATE       The merged entry is stored with the
replaced by a merged UPDATE            returns the received entry with status  UPDATE's codeword, so every lookup
                                       1 or 2, and the UPDATE's codeword is    returns it with status 0, and a
                                       stored when the UPDATE is applied.      write-back carries that codeword.
Overflow while the fetch is            As in Table 8. An overflow for the      As in the frozen design. A cancelled
outstanding                            segment after its refetch has been      UPDATE is never merged, and the
                                       queued for sending drops that refetch   refetched fill merges every UPDATE
                                       too, with no limit, so the held         still held.
                                       lookups are answered only after a
                                       refetch that meets no overflow.
Core reset during a fill               As in Section 4.3.                      As in Section 4.3.
=====================================  ======================================  ======================================

8 Release 1.1
=============

The 1.1 design has the ports, pin order, beat formats, registers, credits
and latencies of the ECO design, and everything above holds for it except
where this section says otherwise. It differs in when ``STATUS.busy``
clears after a ``POINTER`` write and when a flush ends. A beat has been
transferred when ``fab_mo_valid`` and ``fab_mo_ready`` are both 1 at a
clock edge.

After a ``POINTER`` write, ``STATUS.busy`` is 1 until the following have
happened in order:

1. every request of a lookup resolved before the write has left on
   ``fab_rq``,
2. every UPDATE transferred on ``fab_mi`` before step 1 completed has left
   the top's map-in buffer, and each one for the bucket's slice has been
   taken by it,
3. the owner field of every cached segment of the bucket has been
   rewritten, and every map-out beat that the bucket's slice queued before
   the rewrite has left the slice,
4. every map-out beat of that slice that waits in the block when step 3
   completes has been transferred on ``fab_mo``.

Every FETCH and write-back of the bucket decided with the old owner, and
every WRITE_THROUGH of an UPDATE that the old owner sent before the
``POINTER`` write, has therefore been transferred when busy reads 0, and
step 3 of the rebalance can start once the old owner has taken them. Step
4 of busy ends at most four cycles after the 130th beat transferred on
``fab_mo`` after step 3 completed, whatever other traffic the block
carries.

A flush ends, and ``FLUSH`` and ``STATUS.flushing`` read 0, once every
slice has passed all its sets, the last write-back of the flush has left
the slice, and every map-out beat of the slice that waited in the block at
that moment has been transferred on ``fab_mo``, with the same bound for
each slice. Every write-back of the flush has then been transferred, and
is at its owner once the owner has taken it.

While ``fab_mo_ready`` is 0, busy and ``flushing`` stay 1 without a
time-out. A ``POINTER`` write issued while busy is 1 is acknowledged only
when busy clears, and the register port serves no other access meanwhile,
so firmware reads busy as 0 before it writes ``POINTER`` again.

Table 12 gives the outcomes that differ from the ECO design. Outcomes that
Tables 8 and 11 give and this table does not name are the same.

=====================================  ======================================  ======================================
Case                                   ECO design (release 1.0)                1.1 design
=====================================  ======================================  ======================================
WRITE_THROUGH of the moving bucket     Busy can read 0 before the beat is      Busy reads 1 until the beat is
waiting in the block when the slice    transferred, and the beat can reach     transferred.
reports its rewrite done               the old owner after the move.
Write-back of a flush waiting in the   ``FLUSH`` can read 0 before the beat    ``FLUSH`` reads 1 until the beat is
block when the slice's scan ends       is transferred.                         transferred.
``fab_mo`` held during an advance or   Busy and ``flushing`` can clear with    Busy and ``flushing`` stay 1 until
a flush                                up to ten beats of the slice held in    those beats are transferred.
                                       the block.
Core reset during an advance or a      Busy and ``flushing`` clear, and the    The same.
flush                                  beats in the block are lost.
=====================================  ======================================  ======================================

9 Release 1.2
=============

The 1.2 design is the 1.1 design with its slices changed (Holt-L2P
specification, Section 15). Its ports, beat formats, registers and
credits are those of release 1.1, and so are the rules that the fabric
and the controllers must follow (Section 4.4).

An UPDATE of a pending segment that finds no room in the slice's
eight-entry held-UPDATE buffer is held in the slice's hold list instead of
being written through, and it is applied after the fill in arrival order.
The block writes such an UPDATE through, and drops and refetches the fill,
only once the slice holds UPDATEs and lookups in all of its 128 hold list
nodes. Lookups leave 32 of those nodes to UPDATEs, so a slice holds at most
96 lookups for pending segments at once, and ``host_lk_ready`` can fall
earlier than in release 1.1 when more are waiting.

The controller rule of Section 4.4 covers the held UPDATE: its sender keeps
it until a write-back of its segment carries it. After a ``POINTER`` write,
``STATUS.busy`` also waits until every UPDATE that the slice holds for a
cached segment of the moving bucket has been applied, since the owner of
that segment is rewritten only then. A flush that reaches the
segment before such an UPDATE held during the fetch has been applied waits
for it, so ``FLUSH`` and ``flushing`` can stay 1 for that time longer.

Table 13 gives the outcomes that differ from the 1.1 design. Outcomes that
Tables 8, 11 and 12 give and this table does not name are the same.

=====================================  ======================================  ======================================
Case                                   1.1 design                              1.2 design
=====================================  ======================================  ======================================
UPDATE of a pending segment with the   Written through, older held UPDATEs of  Held and applied after the fill in
held-UPDATE buffer full                its entry cancelled, the fill dropped   arrival order, as a late UPDATE is.
                                       and refetched, with no limit.           No WRITE_THROUGH and no refetch.
UPDATE of a pending segment with all   As above.                               As in the 1.1 design. Later UPDATEs of
128 hold list nodes in use                                                     that entry are written through while
                                                                               the fill is outstanding, until the
                                                                               segment's held requests have all
                                                                               been applied.
Segment updated in every fetch         Its fill can be dropped in every round  Its fill is written in its first round
round trip while its fill is           trip, and its held lookups wait as      trip while the slice holds 32 or fewer
outstanding                            long.                                   UPDATEs, and its held lookups then
                                                                               wait for the replays ahead of them.
Flush after a fill whose UPDATEs       The UPDATEs beyond the buffer were      Waits until the UPDATEs held beyond
overflowed the buffer                  written through, and the refetched      the buffer during the fetch have been
                                       fill carries them.                      applied, then writes them back.
Lookups of pending segments in a       Up to 127 are held.                     Up to 96 are held, and the others wait
slice                                                                          at ingress.
``POINTER`` write while UPDATEs of a   The owner is rewritten before a late    Busy stays 1 until those UPDATEs have
segment of the moving bucket are       UPDATE's replay, and a flush before     been applied and the owner has been
held                                   the move can write the segment back     rewritten after them, so a flush
                                       without it, which the move then loses.  before the move carries them.
=====================================  ======================================  ======================================

10 Release 1.3
==============

The 1.3 design is the 1.1 design with both levels changed (Holt-L2P
specification, Section 16). Its ports, beat formats, registers and credits
are those of release 1.1, and so are the rules that the fabric and the
controllers must follow (Section 4.4). Release 1.2 (Section 9) is not part
of it.

An UPDATE of a pending segment that finds no room in the slice's
held-UPDATE buffer is kept in the slice's overflow bank, which holds the
newest value of each entry of one pending segment at a time, and is
written into its fill row. Its fill is then never dropped. While another
segment of the slice owns the bank, the UPDATE is written through and the
fill is dropped and refetched as in release 1.1, and the segment takes the
bank in turn. An UPDATE of a segment whose fill has been written is
applied to the cached row at once when no hold room is left, instead of
waiting for the held lookups to replay. The block therefore keeps taking
map-in beats while ``fab_rq_ready`` is 0: a map-in beat waits only for
row writes already under way, for the 12-cycle wait of UPDATEs behind
lookups, and for map-out credit.

A held lookup is answered after the write of the last row of its
segment's fill and the replays of the entries held ahead of it. A fill
takes the victim's write-back, if any, the FETCH's wait for map-out
credit, and the round trip from the FETCH's transfer on ``fab_mo`` to the
transfer of the fill's last beat on ``fab_mi``. With no other segment of
the slice waiting for the bank, which includes every UPDATE of the
sustained rate aimed at one pending segment, that is one fill. In the
worst case, with every miss slot of the slice overflowing at once, it is
eight fills, each of which can first wait for every beat of the fill that
it replaces, since a refetch leaves only once the dropped fill's last beat
has arrived. That is up to sixteen round trips. The replays take one cycle or more each, a replayed UPDATE
three or more, and a replayed lookup waits while ``fab_rq_ready`` is 0.

An UPDATE applied at once, early or after the fill, is applied ahead of
the held entries of its segment that still wait, so the rule of Section 7
that a late UPDATE is never applied ahead of them does not hold for it. A
lookup held before such an UPDATE may return it, also when the UPDATE was
transferred after the FILL beat of the entry's row, and Table 11's limit
for a held lookup is then the newest UPDATE of its entry transferred
before the lookup's replay. Lookups of one entry held together never
return an older value after a newer one.

A slice takes UPDATEs at up to one in three cycles. While an UPDATE has
waited 8 cycles or more in the top's map-in buffer, the top holds only the
lookups of its slice, and no lookup while UPDATEs pass within 8 cycles.
Lookups leave ingress in order, so a held lookup stops those behind it.
The rule of Table 8 for a lookup and an UPDATE of one entry holds as
written.

After a ``POINTER`` write, ``STATUS.busy`` also stays 1 until no miss slot
of a segment of the bucket is open, that is until each such fill has been
written and every lookup and UPDATE held for the segment has replayed.
Held lookups replay only with request credit, so busy can wait for
``fab_rq_ready``, as it does for the requests of lookups resolved before
the write. Every UPDATE of the bucket that the block has taken is
then in the cache, and a write-back after busy clears carries it.

Table 14 gives the outcomes that differ from the 1.1 design. Outcomes that
Tables 8, 11 and 12 give and this table does not name are the same.

=====================================  ======================================  ======================================
Case                                   1.1 design                              1.3 design
=====================================  ======================================  ======================================
UPDATE of a pending segment with the   Written through, older held UPDATEs of  Kept in the bank and written into its
held-UPDATE buffer full                its entry cancelled, the fill dropped   fill row, or, when its row has been
                                       and refetched, with no limit.           written, applied to it at once. While
                                                                               another segment owns the bank, as in
                                                                               the 1.1 design.
UPDATE of a segment whose fill has     Waits at the head of the slice's        Applied at once, older held UPDATEs of
been written, with no hold room        update queue until replays free room.   its entry cancelled.
Lookup held before an UPDATE of its    Returns the UPDATE only if the UPDATE   May return the UPDATE, as a held
entry that is applied at once or kept  is ahead of it in the list or merged.   lookup may return a merged one
in the bank                                                                    (Section 4.2).
UPDATEs of one slice waiting in the    Every lookup is held at ingress while   Only the lookups of that slice are
top for their slice's credit           one waits.                              held, once one has waited 8 cycles.
UPDATEs into one slice                 At most one in four cycles.             Up to one in three cycles.
``POINTER`` write while a segment of   ``STATUS.busy`` can clear while an      ``STATUS.busy`` stays 1 until no miss
the bucket is pending or holds         UPDATE held late still waits for its    slot of the bucket is open, so every
UPDATEs                                replay, so a flush can write the        UPDATE that the block has taken is in
                                       segment back without it.                a later write-back.
SYNC_ECHO that waits behind an UPDATE  Taken as the controller's echo.         Dropped as stale (Section 4.3).
without credit while this reset's
SYNC leaves
=====================================  ======================================  ======================================
