==========================
Holt-L2P specification
==========================

1 Design
========

Holt-L2P is the logical-to-physical shard router and map cache of a
multi-controller enterprise SSD. It takes 64-bit lookups from the NVMe host
front end on the west edge, hashes each segment number to a slice, a set
and one of 4,096 shard buckets, resolves the owning flash controller from
two owner tables, reads the 26-bit PPA from the map cache and sends a
96-bit translated request east to the fabric that serves 16 flash
controllers. A miss fetches the 512-bit map segment from its owner over the
map channels. Requests that meet a missing segment are held and replay in
order after the fill.

The block is built as the top level ``l2p_top`` and one hardened partition,
``l2p_slice``, placed four times (``u_slice0`` southmost to ``u_slice3``
northmost). Ports, registers, beat formats and the outcome wherever
requests meet are specified in the Holt-L2P interface, which this document
does not repeat. The kit is ASAP7 with its fakeram macros.

Table 1 gives the targets that the implementation is held to.

==============================  ===============================================================
Item                            Value
==============================  ===============================================================
Core clock ``clk``              909 ps (1,100 MHz) at SS, 0.63 V, 100 C, 5 % OCV
Clock uncertainty               27 ps setup, 8 ps hold, hold also checked at FF
Register clock ``reg_clk``      10 ns, asynchronous to ``clk``
Modes                           ``func``, and ``shift`` with both clocks at 10 ns
Throughput                      one lookup per cycle and one UPDATE every four cycles
Hit latency                     9 cycles, limit 11
Sizing parameter ``WAYS``       8 planned, 4 to 8 accepted, 64 sets in every case
SLVT share                      at most 28 % of cells, per level and flat
Slice outline                   rectangle at 63 % starting utilization, macros counted
Top channels                    at most 12 um between slices
Routing layers                  slice M1 to M6, top M1 to M7, power M8 and M9
Static IR drop                  3 % per rail, 0.5 % in the slice and 2.5 % at the top
==============================  ===============================================================

The RTL is frozen at the state of commit 6c6c0b6, with the outlines of
Table 6. From here on an RTL change needs a reason from a report, a
review or a failing test. The late change that Section 12 prepares for
will be taken as an ECO on the frozen slice.

2 Function
==========

2.1 Hash and ownership
----------------------

The segment number ``s = lba[39:4]`` passes the invertible XOR hash of the
Holt-L2P interface, Section 2.1. The hash has no multiplier and fits one
cycle. Its bits give the slice, the set, the 28-bit tag and the shard bucket
``h[35:24]``, so every segment of one bucket is cached in one set of one
slice. Each owner SRAM (256x64, table 0 and table 1) is addressed by
``h[35:28]`` and holds the 16 four-bit owners of that row's buckets,
selected by ``h[27:24]``. The slice rebuilds ``s`` with the inverse hash for
fetches and write-backs.

A lookup is resolved once, in the cycle in which its owner row is read,
with the ``EPOCH`` and ``POINTER`` of that cycle. A rebalance moves buckets
one at a time by the firmware sequence of the Holt-L2P interface, Section
2.2. After a ``POINTER`` write, ``STATUS.busy`` stays set until every
request of a lookup resolved before the write has left the block, in
release 1.1 including the map-out beats that wait in the top (Section 14). Only then
is the owner field of the bucket's cached segments rewritten, so a segment
allocated by such a lookup is rewritten too. Lookups of a bucket between
``HANDOVER`` and ``POINTER`` wait at ingress. The cached segments of such
a bucket can still be evicted or flushed, so a write-back can reach the new
owner before the bucket's map does, and the new owner keeps the written-back
segment in place of the moved copy. The epoch flip follows the last handover in one cycle and
changes no owner.

2.2 Slice
---------

A slice caches ``WAYS`` x 64 segments of 16 entries. Way ``w`` is one
256x128 SRAM whose row is ``{set, lba[3:2]}``, so a segment occupies four
rows. The tag SRAM (64x256) holds, for each way, a 28-bit tag and the
4-bit owner used for write-backs. Valid, dirty, pending and held bits and
the pseudo-LRU state are flip-flops. The hold SRAM (128x64) keeps the held
lookups of each miss slot as a linked list. Held UPDATEs are kept in a
flip-flop buffer of eight entries, searched by miss slot and row, and the
list holds a pointer into that buffer. A slice has eight miss slots.

A read slot reads the tag row and all data ways in parallel. The tag
compare also matches the segment against the open miss slots, so a lookup
that follows a miss to the same segment before its tag row is written is
held behind that miss. No SRAM has a write mask, so every tag or data write
is a read-modify-write of the whole row, and forwarding covers whole rows.
A read that meets an older write still in flight to the same row takes the
newest merged row.

Table 2 gives the slot cost of each operation. A slot is one cycle of the
data and tag SRAMs.

==============================  =====================================================
Operation                       Slots
==============================  =====================================================
Lookup or replayed lookup       1 read
UPDATE of a cached segment      1 read of the tag row and every way, then 1 write
                                three or more cycles later
Replayed UPDATE                 1 read of its way, then 1 write three or more
                                cycles later
Miss                            1 tag read to choose the victim, 1 tag write
                                three cycles later, and 4 write-back reads if
                                the victim is dirty
FILL                            4 data writes, one for each beat
==============================  =====================================================

Fill writes take the data port first, in the cycle after the row is
registered (Section 3.2), and a due UPDATE row write takes it next, so a
fill write and an UPDATE write never share a cycle. The remaining slot is
granted in this order: replays, victim choices for waiting miss slots,
UPDATEs that have waited 12 cycles or that the next lookup must not pass,
write-back reads, flush steps, owner rewrites, new lookups, and last any
other UPDATE. A new lookup is issued only when the request queue, the miss
slots and the hold SRAM have room for it and for every lookup ahead of it
in the pipeline, with one hold entry kept back for an UPDATE, so that it
can be placed whatever its compare finds.

An UPDATE takes one read slot, like a lookup, and its merged row waits in
the update row register for a free cycle of the data port. The read and
the write both give way to new lookups, so that a sequential run into the
slice loses no slot to them, but each waits for at most 12 cycles
(``UPDATE_WAIT``) while lookups are ready. After that the UPDATE queue
drains ahead of new lookups, and the row write takes the next cycle that no
fill write holds. The write also goes at once when any operation other than
a new lookup needs the data port or the update row register. A read issued
while the write waits takes the merged row from the update row register.
There is one update row register, so the next UPDATE is issued only after
the last row write.

A lookup whose row (segment and ``lba[3:2]``) a queued UPDATE names is not
issued before that UPDATE. Once an UPDATE has entered the update queue of
its slice, every lookup issued after it therefore returns the new entry,
whatever the wait of its slot or its row write.

An UPDATE can also wait in the top's map-in buffer, when its slice has no
update credit. That happens while ``fab_mo`` is held and write-throughs
fill the slice's map-out queue, since the slice then stops taking UPDATEs.
While an UPDATE waits there, and for one cycle after it leaves, the top
holds every lookup at the hash stage, so that no lookup reaches a slice
ahead of it. The hold is registered twice on its way from the east strip
to the hash stage, and an UPDATE reaches the slice's queue two cycles
after it leaves the buffer, ahead of any lookup released with it.

A miss takes a miss slot and a victim way that is neither pending nor held,
writes back the victim if it is dirty and then fetches. The fill's slot,
way and write slots are reserved when the fetch is sent, so FILL beats are
never refused. After the last fill row is written, the held entries replay
in order. When the lists of several slots are ready, they replay in turn,
one entry of each, starting from the slot after the one served last, so a
long list never holds another back. A lookup or UPDATE of a segment that is pending or still has held
entries is appended to its list.

An UPDATE of a cached segment is applied. An UPDATE of a pending segment
is held. If the hold has no room, the UPDATE is written through, every
older held UPDATE of the same entry is cancelled, and the outstanding fill
is dropped. The refetch is sent once every beat of the dropped fill has
arrived. After the fill has been written, an UPDATE that finds the list
full waits for replays instead. An UPDATE of a segment that is neither
cached nor pending is written through to its sender, behind any write-back
of that segment that has not yet left.

3 Pipeline and latency
======================

Table 3 gives the hit path. Edge 1 is the clock edge that transfers the
lookup on ``host_lk``.

======  ===========================  ==============================================================
Edge    Place                        Stage
======  ===========================  ==============================================================
1       top, west strip              ingress register
2       top, beside each slice       hash register, one copy for each slice; owner SRAMs take the row
3       slice, west edge             slice input register; owner register beside each slice
4       slice                        tag and data SRAMs take the row; the owner enters the slice
5       slice                        tag compare, slot match, entry then way select, forwarding
6       slice                        SEC-DED correction register
7       slice, east edge             request register at the slice output
8       top, east strip              capture register beside the slice
9       top, east edge               arbitration and port output register
======  ===========================  ==============================================================

The hit latency is therefore 9 cycles against the limit of 11. The two
spare cycles are kept for a transport stage in either strip, or a split of
edge 4 to 5, if the first placement shows either short by more than 50 ps.
Edge 4 to 5 is the critical stage, because it holds the SRAM clock-to-output
(218 ps before derate), the 28-bit compare and the way select across the
macro row. The tag SRAM therefore stands in the middle of the data row
with the compare at its pins, and each way selects its 32-bit entry before
the way select, so the hit line drives 256 select inputs rather than 1,024.
The full 128-bit row that a read-modify-write needs is taken a cycle later,
since its write uses a later slot.

3.1 Sustained rate
------------------

Uniform lookups spread over four slices cost each slice 0.25 read slots a
cycle. One UPDATE every four cycles gives each slice one in 16 cycles at two
slots, its read and its row write, which adds 0.125. The load is 0.375
slots a cycle against one.

A sequential run sends the 16 lookups of one segment to one slice in 16
cycles, and about one UPDATE reaches that slice in the same window. The
UPDATE and its row write give way to the run (Section 2.2), so they
normally take idle slots after it. UPDATEs take slots ahead of the run only
once the oldest queued UPDATE has waited 12 cycles with lookups still
ready, or when the next lookup names a queued UPDATE's row, and then two
for each UPDATE. Back-to-back runs into one slice therefore fall behind by
at most two lookups for each UPDATE that reaches the slice while they
last, and the slice catches up once the lookups turn to other slices.

Each slice holds a lookup queue of 16 entries, and the top holds a credit
counter of the same depth for each slice. Four credits cover the credit
loop (the hash register beside the slice, the slice input register, the
slice's credit register and the top's credit capture register), so 12
entries remain for bursts, enough for six UPDATEs that take their slots
ahead of lookups. Order is kept per segment, so a full queue holds up
ingress only while that slice catches up. With eight entries, four of them
for bursts, the ``+test=workload`` bench run measured 2,999 lookups in
3,000 cycles. With 16 the sign-off bench check of commit 20e5457 measures
3,000 in 3,000 (Holt-L2P design review, Section 4).

Lookups that all fall on one segment go to one slice, which serves one of
them in every slot that no UPDATE takes. With UPDATEs uniform over the
slices it serves 14 lookups in 16 cycles (0.875 a cycle), and one lookup in
two cycles when every UPDATE reaches that slice.

Table 4 gives the credit depths and the reason for each.

=============  =====  ===============================================================
Credit         Depth  Reason
=============  =====  ===============================================================
lookup         16     four-cycle credit loop at one a cycle, plus 12 for bursts
update         4      four UPDATEs in flight to one slice, against one in 16 cycles
request        4      four-cycle credit loop at one request a cycle
map-out        8      one five-beat write-back group plus the three-cycle loop
=============  =====  ===============================================================

3.2 Fill latency
----------------

A FILL beat is presented at the slice pins by the top's stage register
beside the slice, which has already checked the beat's slice and the sync
state of its controller. The slice input register captures it at edge F.
The slot and sequence bit are checked in the next cycle, the row is
registered in the fill row register at F+1, and the data SRAM takes
address, data and write enable at edge F+2. The fill latency is therefore
3 cycles from the edge that presents the beat at the slice pins to the SRAM
write, and it is fixed for the ECO of Section 12.

In the frozen design the row goes from the fill row register to the SRAM
unchanged. In the ECO design the fill row register also holds the beat's
miss slot, and in the cycle from F+1 to F+2 the row is merged with the held
UPDATEs of that slot on its way to the SRAM pins (Section 12.1). The merge
adds no register, so the SRAM still takes the row at F+2 and the fill
latency is 3 cycles in both designs. The last row's completion, which
makes the way valid, also takes effect at F+2 in both.

4 Memories
==========

Table 5 lists the macros. The sizes are those of the kit's LEF views.

======================  ================  =========  =====  ===========================
Macro                   Size (um)         Per slice  Top    Use
======================  ================  =========  =====  ===========================
``fakeram_256x128``     16.72 x 84.00     8          0      map data, one way each
``fakeram7_64x256``     33.25 x 46.80     1          0      tags and owners
``fakeram7_128x64``     16.72 x 21.60     1          0      held lookups
``fakeram_256x64``      16.72 x 42.00     0          2      owner tables
======================  ================  =========  =====  ===========================

All are single-port. Their Liberty views give a clock-to-output of 218 ps
and 50 ps setup and hold in a typical view only, so they carry a 10 %
derate, and every figure that rests on them is an estimate. Their pins lie
on one vertical edge on M4 and their supply straps are horizontal M4, so
they are placed R0 or MY only, with the pin edge facing the logic. Each sits
behind a project wrapper. The macro area is 13,153 um2 in each slice and
1,404 um2 at the top.

5 Floorplan
===========

The slice is a band of 244.296 x 135.000 um with a core inset of 2.16 um
on every side (239.976 x 130.680 um, 31,360 um2). The macros take
13,153 um2 and the synthesized cells after the scan swap about 6,570 um2,
so the starting utilization is 62.9 % against the 63 % target. The width
is set by the macro row and its channels. The height was first 130.68 um,
which gave 65.1 % once the lookup queue grew to sixteen entries, and grew
by 16 rows (4.32 um). The eight data macros stand in one row along the
north edge as four facing pairs, each pair sharing a channel
with its entry select and write-data drivers. The tag SRAM stands in the
middle of that row with two pairs on each side, and the tag compare and way
select sit at its pin edge. The logic band runs west to east under the
row: inputs, compare and select in the middle, SEC-DED, request and map
logic at the east end. The hold SRAM sits at the east end near the miss
logic. Lookup pins are on the west edge and request and map pins on the
east edge, on M4 and M6. Supply pins are M6 straps.

The top is a column of the four slices with 10 um channels, so the column
is 4 x 135 + 3 x 10 = 570 um high. A west strip of about 30 um holds
ingress, the hash, the owner SRAMs at mid-height and the register block
with its crossing at the north end. An east strip of about 30 um holds the
map-in fan-out, one capture and credit stage beside each slice, and the
request and map-out arbiters at mid-height. Top signals may use M7 over the
slices. The die is 308.880 x 585.360 um, with the column centred in a
core inset by 2.16 um, which leaves about 5.5 um above and below it.

Table 6 gives the outlines that RTL freeze fixes.

=============  =====================  =====================  ================
Level          Die (um)               Core (um)              Signal layers
=============  =====================  =====================  ================
``l2p_slice``  244.296 x 135.000      239.976 x 130.680      M2 to M6
``l2p_top``    308.880 x 585.360      304.560 x 581.040      M2 to M7
=============  =====================  =====================  ================

6 Clocks
========

Table 7 gives the clocks.

============  ==========  ==========  =============================================
Clock         func        shift       Source
============  ==========  ==========  =============================================
``clk``       909 ps      10 ns       west pin at mid-height
``reg_clk``   10 ns       10 ns       north pin, tree local to the register block
============  ==========  ==========  =============================================

The core tree is built at the top from the west pin. Each slice has its own
tree with an insertion budget of 300 ps at SS. The top delivers ``clk`` to
each slice pin early by the latency that the routed slice's timing view
gives at that corner, so slice and top registers at each boundary agree
within 30 ps at SS and at FF. Flat timing checks this agreement. SRAM clock
pins hang on the register tree. The two clocks are asynchronous, and the
register port crosses by a four-phase handshake with two-flop
synchronizers and qualified address and data.

The register port works with ``clk`` at any period from 909 ps to 6.5 ns.
When a register port reset cuts a request, the port starts the next one
only while the core's idle level, sampled two ``reg_clk`` periods after
the cut request reached the core's synchronizer, shows no access. The core
lowers that level up to three ``clk`` periods after the request, so with a
slower ``clk`` a new write can be acknowledged without being performed
(Holt-L2P design review, fault 53).

7 Reset
=======

Each domain has its own reset, synchronized in its own domain and
synchronous inside, because the ASAP7 scan flops have no asynchronous
reset. The core reset reaches each slice as a registered input.

A core reset alone clears the pipeline, the valid and dirty bits, the miss
slots, the hold lists and held UPDATEs, ``CTRL.enable``, ``EPOCH``,
``POINTER``, ``HANDOVER`` and the restored and synced status. The owner
tables keep their contents. After the reset the block sends SYNC to each
controller and drops that controller's FILL beats until its SYNC_ECHO
returns. Lookups are accepted only once the firmware has restored
``EPOCH``, ``POINTER`` and ``HANDOVER``, set enable, and every controller
has echoed its SYNC. Controllers keep every UPDATE until it returns and
replay the ones they keep into their own maps on SYNC, so map state that
lived only in dirty cached segments is not lost.

A register-port reset alone returns only the port side of the handshake to
idle. It changes no register and no core state. No port accepts a transfer
while the logic behind it is in reset.

8 Test
======

Every flop is a scan flop. Nine chains are stitched: eight core chains that
pass through the top and then the four slices in order, and one ``reg_clk``
chain that stays in the register block. No chain ends on the first stage of
a synchronizer. Clock gates are ICG cells with their test enable on
``scan_en``. In ``shift`` mode both clocks run at 10 ns.

9 Power
=======

The slice grid uses M1 and M2 rails, M5 and M6 straps and M4 to M5 macro
grids. The top adds M7 connections and an M8 and M9 mesh fed from a bump
array at 50 um pitch, VDD and VSS alternating, each bump modelled as source
points on the M9 straps under a 16 um pad. The 3 % static IR budget is
shared as 0.5 % in the slice, whose own drop from its pins is small, and
2.5 % at the top, because the drops of the two levels add.

Table 8 gives the macro power used for the IR analysis. These are
estimates for abstract models.

======================  ==========  ==========  ==========
Macro                   Each (mW)   Per slice   Block (mW)
======================  ==========  ==========  ==========
``fakeram_256x128``     2.5         20.0        80.0
``fakeram7_64x256``     2.5         2.5         10.0
``fakeram7_128x64``     1.5         1.5         6.0
``fakeram_256x64``      1.5         0           3.0
Total                                           99.0
======================  ==========  ==========  ==========

9.1 Current budget at the top
-----------------------------

The sign-off drop analysis runs at the typical corner (0.70 V) and counts
each slice copy at the power of the slice's own sign-off run, 66.63 mW, so
95.2 mA enters the top grid on each rail of each slice. The analysis puts
that current at the middle of each slice supply pin shape, which places all
of it on one column at x = 154.116 um, the slice's centre line: 31 VDD
shapes at about 3.07 mA each and 32 VSS shapes at about 2.98 mA each, one
every 4.32 um up the slice. The four slices draw 381 mA a rail, against
about 18 mA for the top's own cells, which sit in the west and east strips.

From each injection point the current runs along the slice's M6 shape to
the nearest top M7 strap of its net, up that strap to the M8 straps that
cross it, east or west along M8 to the M9 straps near a bump of its net,
and along M9 into the bump. The nearest bumps of a net lie 19 um west
(x = 135.36 um) or 31 um east (x = 185.36 um) of the slice centre line, so
the horizontal M8 run carries most of the drop.

Table 9 gives the drop that each layer takes on the path of largest
current from the worst injection point to its bump, read from the current
and voltage files of the sign-off drop analysis (wire drop as current
times sheet resistance times length over width). The first grid is the
one of the routed top T10, whose analysis read 4.84 % (VDD) and 5.10 %
(VSS) against the 2.5 % top share. The second is the grid of Section 9.2,
analysed on the trial top TA before it was taken into the flow. Via
levels take what the wires leave of the total.

=================  ===================  ===================  ===================  ===================
Layer              T10 VDD (mV)         T10 VSS (mV)         TA VDD (mV)          TA VSS (mV)
=================  ===================  ===================  ===================  ===================
M6 (slice pin)     5.6                  3.3                  0.0                  2.7
M7                 4.0                  3.1                  0.0                  0.0
M8                 23.2                 28.1                 9.9                  9.5
M9                 0.1                  3.6                  0.0                  0.0
Vias V6 to V8      1.0                  \-                   3.1                  2.8
Total              33.9 (4.84 %)        35.7 (5.10 %)        13.0 (1.85 %)        15.0 (2.15 %)
=================  ===================  ===================  ===================  ===================

The path of largest current on T10's VSS rail is not the one that sets
the drop, so its wire drops add up to 38.1 mV, more than the total, and
no via figure is given for it.

9.2 Top grid
------------

The grid is sized for the current of Section 9.1 within 2.2 % a rail,
which leaves room for the ECO's change of slice power under the 2.5 %
share. Table 10 gives the straps.

=======  ==========  ============  ==========  ===============================================
Layer    Width (um)  Spacing (um)  Pitch (um)  Purpose
=======  ==========  ============  ==========  ===============================================
M7       0.544       0.256         10.8        a VDD and VSS pair straddles each slice centre line
M8       2.000       1.125         6.25        horizontal run to the bump columns
M9       2.000       1.125         6.25        vertical run into the bumps
=======  ==========  ============  ==========  ===============================================

The M7 pair sits with its inner edges 0.128 um either side of the slice
centre line, so each injection point reaches a via within a few tenths of
a micron of M6. M8 and M9 take the kit's largest width (2 um) at the
smallest spacing that the kit allows beside it, and their pitch divides
the 50 um bump pitch, so that every bump stands over the same straps. The
bump pitch and the VDD and VSS checkerboard are unchanged, and two or
three straps of each net lie under each 16 um pad.

10 Slice port budgets
=====================

Every slice input is captured by a register inside the slice, and every
slice output is launched by one. On the other side of the boundary the top
places a register beside the slice edge for every port (edges 2, 3, 7 and 8
of Table 3). A boundary path is therefore one register, a short wire on
each side of the pin and one register, and it has the whole core cycle.
The budgets below are the delays that the slice constraints give the top's
side of each path, measured from the mean clock arrival at the slice
registers.

Table 11 gives the window of a boundary path at the slow corner. Cell
figures are those of the kit's SS Liberty for the RVT scan flop (SDFHx1)
and buffer (BUFx4). The skew is the agreement that the clock plan requires
between slice and top registers at each boundary.

=====================================================  ========
Item                                                   ps
=====================================================  ========
Core period                                            909
Setup uncertainty                                      -27
Skew between slice and top registers                   -30
Window for data                                        852
Launch register, clock to output                       -75
Capture register, setup                                -60
Left for wires and buffers on both sides               717
=====================================================  ========

Each side needs far less than half of this. On the top's side the register
stands within the 30 um strip, so the wire is at most about 40 um, one
buffer stage of about 60 ps. On the slice's side a port register may sit up
to half the slice width (120 um) from its pin, about 120 ps with one buffer
and the wire. These are estimates from single buffer stages with lumped
wire loads. Both sides have the same structure and a margin of several
times their need, so the window is split evenly. Each side gets 426 ps, and
the top's side also carries the 30 ps of skew, so every budget is 455 ps,
half the period. The slice keeps 909 - 27 - 455 = 427 ps from a pin to its
register, setup included, and the same from its clock to an output pin.

Table 12 lists the budgets. They hold for every slice port in both modes,
the static ``slice_id`` and the registered core reset ``rst_n`` included.

================  ==========  ==========  ==========  ==========  =======  ========
Mode              Input max   Input min   Output max  Output min  Driver   Load
================  ==========  ==========  ==========  ==========  =======  ========
func (909 ps)     455 ps      0 ps        455 ps      -35 ps      BUFx4    10 fF
shift (10 ns)     4,000 ps    0 ps        4,000 ps    -35 ps      BUFx4    10 fF
================  ==========  ==========  ==========  ==========  =======  ========

The minimum delays cover hold across the boundary. A top register launches
no earlier than its fastest clock to output (30 ps at FF) less the 30 ps of
skew, so the input minimum is 0 ps. A top register needs its hold time
(2 ps at SS, rounded up to 5 ps) plus the 30 ps of skew, so every slice
output must stay stable for 35 ps after the clock edge, and the output
minimum is -35 ps. The load of 10 fF stands for up to 40 um of top wire at
0.17 fF/um and one register pin, rounded up. In shift mode every port has
40 % of the 10 ns shift period, as the top's ports do.

The scan chains pass from the ``scan_out`` pins of one slice to the
``scan_in`` pins of the next without a top register, so the two budgets of
that path add up to 910 ps, more than the 882 ps left after uncertainty.
The path itself is far shorter (about 150 ps inside each slice and about
140 um of wire between them). Flat timing checks it in both modes, and in
shift mode it has the whole 10 ns period.

11 Size
=======

Table 13 gives the cell counts of the first synthesis at full size, at the
slow corner with the flow's synthesis script, before scan insertion and
layout.

============  ===========  ==========  ===========  ==========================
Level         Cells        Registers   Estimate     Share of the estimate
============  ===========  ==========  ===========  ==========================
l2p_slice     34,915       8,378       55,000       64 %
l2p_top       16,318       8,544       40,000       41 %
============  ===========  ==========  ===========  ==========================

``WAYS`` stays at 8, the top of its accepted range, which is the setting
nearest the estimate. Both levels are smaller than estimated. No logic was
added or removed to move the counts, because every cell serves the
function. With four slices the block holds about 156,000 cells before
layout, against the estimate of 260,000.

Table 14 gives the counts of the frozen RTL, synthesized by the same
script, and the cells placed in the routed runs S14 and T10 (Holt-L2P flow
runs), taps and filler cells left out. Layout adds the scan swap's
buffers, the clock trees, port buffers and timing repair. With four slices
the routed block holds 226,808 cells against the estimate of 260,000.

============  ==================  ==========  ===============  ==========
Level         Synthesized cells   Registers   Routed cells     Estimate
============  ==================  ==========  ===============  ==========
l2p_slice     37,506              9,823       48,153           55,000
l2p_top       17,186              8,798       34,196           40,000
============  ==================  ==========  ===============  ==========

12 ECO provision
================

After the frozen design signs off, held UPDATEs must be merged into the fill
rows before the data SRAM write, so that a write-back never carries a stale
entry. The frozen slice prepares for this in two ways. Each fill row is
registered in the fill row register one cycle before its write (Section
3.2), which is the merge point. Held UPDATEs already sit in the flip-flop
buffer searched by miss slot and row, so the ECO adds only the match
against the fill row and an entry merge of four 32-bit lanes. The frozen
layout holds no spare cells, so the ECO places its new cells in the free
sites near the fill path with every frozen cell fixed. The fill latency of 3 cycles, the outline,
the pins and the macro placement stay as they are, and the change must fit
within 4,000 instances.

The ECO changes the slice's logic only. The slice ports, their order and
their budgets (Section 10) are those of the frozen slice, so the top is the
same RTL in both designs. Sections 2.2 and 3 describe the frozen design,
and where this section differs from them it holds for the ECO design. What
the change shows at the ports is given in the Holt-L2P interface, Section 7.

12.1 Merge of held UPDATEs
--------------------------

A write-back carries a stale entry when one of its entries is older than
an UPDATE that the slice held for the segment before that entry's fill row
was written.

In the frozen design every accepted FILL beat is written as received. When
the last row is written the way becomes valid and clean, and the hold list
then replays in arrival order. Each held UPDATE that is still live reads
the row of its way and writes the merged row through the update row
register, which marks the segment dirty. Until the last held UPDATE has
replayed, the cached rows lack some of the UPDATEs that the slice has
taken, and a flush that reaches the segment in that time writes back
stale entries or, while the segment is still clean, nothing.

In the ECO design the held UPDATEs are merged while the row stands in the
fill row register, in the cycle from F+1 to F+2. A buffer entry is a
candidate for lane ``l`` of row ``r`` of miss slot ``k`` when it is used and
live, names slot ``k`` and names entry ``4r + l``. Among the candidates of a
lane exactly one is not superseded, the newest, and its codeword replaces
the 32 received bits of the lane. A lane with no candidate keeps the
received bits. The SRAM writes the merged row at F+2, and every candidate
of the row, superseded or not, is marked merged at that edge.

Each entry of the held-UPDATE buffer holds the miss slot (3 bits), the
entry index (4 bits) and the codeword (32 bits) of one UPDATE. Table 15
gives its flags. The ECO adds two of them.

============  ======  =========================================  ============================================
Flag          Design  Set                                        Cleared
============  ======  =========================================  ============================================
used          both    when the UPDATE is held                    when its hold list entry replays
live          both    when the UPDATE is held                    by an overflow cancel; in the ECO design
                                                                 also at the completion of a fill that
                                                                 merged it
superseded    ECO     when a newer UPDATE of the same slot and   when the UPDATE is held
                      entry is held
merged        ECO     when the entry is a candidate of a row in  when the UPDATE is held
                      the fill row register
============  ======  =========================================  ============================================

An UPDATE is held, and its buffer entry allocated, at the edge that ends
its resolve cycle, two edges after the data SRAMs take its row address (as
edges 4 and 6 of Table 3 stand for a lookup). It is merged into its row
when it is held at or before the edge F+1 that loads that row into the
fill row register. This covers every UPDATE held while
its slot chooses a victim, waits to fetch, or has its fetch outstanding,
and one held while earlier beats of the fill are in flight. An UPDATE held
at the row's write edge F+2 or later is a late UPDATE. It is not merged
into that row, stays live, and replays after the fill from its place in
the list, as every held UPDATE does in the frozen design. An UPDATE held
after edge F+1 of the last row is always late, since no row of the fill is
left to take it. When a fill is dropped, these edges are those of the refetch,
whose rows merge every entry that is still live.

Holding does not end with the fill. As in the frozen design, a lookup or
UPDATE of the segment is appended to the list while its miss slot is not
idle, and the slot becomes idle only once its list is empty and no replay
is in flight (Section 2.2). An UPDATE that arrives after the completion
is therefore held as a late UPDATE behind the entries still waiting, and
is never applied to the cached row ahead of them.

At the edge F+2 that writes the last row of a fill that completes, every
live entry of the slot whose merged flag is set, those of the last row
included, is cleared to dead. The way becomes valid at the same edge. It
is dirty when at least one entry was cleared in this way, whether or not
the merged value differs from the received one, and clean otherwise. A
dead entry stays used until its hold list entry replays. That replay takes
its read slot, as in Table 2, but writes no row, leaves the dirty bit as
it is and releases the entry. A late UPDATE replays as in the frozen
design and marks the segment dirty.

A replayed UPDATE reads its live flag in its resolve cycle, as in the
frozen design, and not when its hold list entry is read. The hold SRAM
takes the first pop of the list at the completion edge at the earliest, so
the first replay's decision edge comes four edges after the completion,
and every replay sees the flags that the completion left. An operation whose resolve
cycle starts at the completion edge sees the way valid with the
completion's dirty value, as it sees the valid bit in the frozen design.

The codeword in a buffer entry is encoded from the UPDATE's PPA when the
UPDATE enters the slice's map-in register, with the code of the Holt-L2P
interface, Section 3.2. A merged entry therefore carries the check bits of
its new PPA, and an error in the received lane that it replaces is gone.
The other lanes are stored as received, errors included. The fill path
contains no encoder or decoder in either design.

The merge path runs from the fill row register and the buffer flags and
codewords through the lane select to the data pins of the eight data
SRAMs, within one cycle. It contains no SRAM output.

12.2 Cases
----------

Table 16 gives, for each case where the change acts, what the frozen
design does and what the ECO design does. Edges F, F+1 and F+2 are those
of the beat that carries the entry's row in the fill that completes.

=============================  ==========================================  ==========================================
Case                           Frozen design                               ECO design
=============================  ==========================================  ==========================================
Row in the fill row register   The row is written as received.             The buffer is matched against the row's
                                                                           slot and row index, and each lane takes
                                                                           its newest candidate.
Several UPDATEs of one entry   Each replays in list order, so the newest   The lane takes the newest candidate, and
held before its row            is written last and wins. A held lookup     every candidate turns dead at the fill's
                               between two of them returns the older.      completion. A held lookup of the entry
                                                                           returns the newest, unless a late UPDATE
                                                                           of the entry is ahead of it in the list.
UPDATE held at or before F+1   Held, and replayed after the fill.          Merged into its row.
of its row, beats in flight
UPDATE held at F+2 of its row  Held, and replayed after the fill.          Late. Written by its replay after the
or later, beats in flight                                                  fill, in list order, which marks the way
                                                                           dirty.
UPDATE after the last beat     Appended to the list, or, with no hold      As in the frozen design. The UPDATE is
                               room, kept at the head of the update queue  late.
                               until replays free room. Replayed in
                               order.
Overflow while the fetch is    Written through. Every older held UPDATE    As in the frozen design. Rows of the
outstanding                    of the same entry is cancelled, the fill    dropped fill written before the drop may
                               is dropped, also in the cycle of its last   hold merged entries. The refetch's rows
                               beat, and the refetch is sent once every    merge again every entry still live, and a
                               beat of the dropped fill has arrived. The   cancelled entry is never merged. The
                               write-through reaches the owner ahead of    refetched row carries the written-through
                               the refetch.                                UPDATE from the owner.
SEC-DED of an updated entry    The replay writes the codeword encoded      The merge writes the same codeword into
                               at map-in. Fill lanes are stored as         the lane, so the entry's check bits are
                               received.                                   those of its new PPA.
Dirty bit at fill completion   Valid and clean. Each replayed live         Valid, and dirty when at least one entry
                               UPDATE marks the way dirty.                 was merged. Late replays mark it dirty.
Hold list                      Lookups and UPDATEs replay in arrival       Same order and read slots. A lookup
                               order. A lookup returns the fill entry as   returns the merged entry as changed by
                               changed by the UPDATEs ahead of it.         the late UPDATEs ahead of it. A merged
                                                                           UPDATE's replay writes nothing.
Core reset in mid-fill         The slice's reset, one cycle after          As in the frozen design. The row written
                               ``rst_n`` at its pin, clears the slots,     at the end of the first reset cycle may or
                               lists, buffer, valid and dirty bits. A row  may not be merged, and no read or
                               already in the fill row register is still   write-back ever sees it.
                               written at the next edge, into a way that
                               is then invalid. FILL beats are dropped
                               until the SYNC echo, and the controllers
                               replay their kept updates on SYNC.
Eviction right after the fill  The way is not a victim until its slot is   As in the frozen design. The write-back
                               idle, which needs the list empty and        carries every merged and every late
                               every held UPDATE replayed, so the          UPDATE.
                               write-back carries all of them.
Flush right after the fill     A flush that reaches the way before the     The way is dirty at completion if any
                               first held UPDATE replays finds it clean    UPDATE was merged, so a flush writes back
                               and writes nothing. One that reaches it     every merged UPDATE and marks the way
                               during the replays writes back only those   clean. Only a late UPDATE not yet
                               replayed and marks it clean.                replayed is missing, and its replay marks
                                                                           the way dirty again.
=============================  ==========================================  ==========================================

A write-back's first row read is issued at least one edge after the flush
probe or victim choice resolves, and that is after the write of the fill's
last row, so a write-back after the fill reads the merged rows from the
SRAM. In the ECO design no write-back carries a stale entry. A late UPDATE
is not held before its row is written, so a write-back that precedes its
replay does not carry a stale entry by this rule. It behaves as an UPDATE
of a cached segment that still waits in the update queue, and the segment
stays dirty for the next write-back.

As an example, a lookup of segment S misses and takes slot 2 and way 5.
While the fetch is outstanding the slice holds, in this order, UPDATE U1 of
entry 5 with PPA A, lookup L1 of entry 5, UPDATE U2 of entry 5 with PPA B
and lookup L2 of entry 5. Row 1 (entries 4 to 7) arrives after all four.
The fill carries PPA P in entry 5.

* In the frozen design row 1 is written with P. The way becomes valid and
  clean, and the list replays U1 (entry 5 becomes A, dirty), L1 (returns
  A), U2 (entry 5 becomes B) and L2 (returns B). A flush that reaches way 5
  before U1 replays writes nothing back, and one that reaches it between
  U1 and U2 writes back A.
* In the ECO design row 1 is written with B in lane 1, and U1 and U2 turn
  dead. The way becomes valid and dirty, L1 and L2 both return B, the
  replays of U1 and U2 write nothing, and a flush at any time after the
  fill writes back B.
* If U2 is instead held at edge F+2 of row 1 or later, it is late. Row 1
  is written with A, the way is valid and dirty, L1 returns A, U2 replays
  and writes B, and L2 returns B. A flush before U2's replay writes back A,
  and U2's replay marks the way dirty again.

In both designs a flush step clears the way's dirty bit at its decision
edge, where it claims the write-back engine, and the write-back's row
reads are issued after that edge. Each of them takes a newer row from the
update row register or from the row written at the last edge (Section
2.2). An UPDATE or replay decided after the flush step therefore marks the
way dirty again, and its entry reaches the owner in that write-back, in the
next one, or in both.

Neither design limits how often the fill of one miss is dropped. Buffer
entries are released only by replays, which follow the completion, so
while a slot's held UPDATEs fill the buffer, every further UPDATE of a
pending segment of the slice is written through, and the fill of that
segment is dropped again whenever its fetch or refetch is queued or
outstanding. A segment that receives an UPDATE in every fetch round trip
completes only once one refetch meets no overflow, and its held lookups
wait until then. A limit would make the overflowing UPDATE wait in
the slice for the fill, and the top's map-in buffer stops every later beat,
FILL beats included, behind an UPDATE that waits for its update credit.
That is the map-in deadlock of the Holt-L2P design review, Section 1, and
letting FILL beats pass needs a change to the top, which the ECO leaves
as it is.

12.3 Size of the change
-----------------------

The change adds the slot number to the fill row register (3 flops), the
superseded and merged flags (16 flops), the candidate match of eight
entries against the slot and row, the four lane selects of 32 bits, the
clearing of merged entries at completion, and the dirty value of the
completing way. By count of cells this was estimated at about 1,100
instances before timing repair, against the limit of 4,000 added, removed
or resized instances on the routed slice.

The estimate left out the dirty value of the completing way, which
changes the next-state logic of all 512 dirty flags. Synthesis of the ECO
RTL adds 2,252 cells to the slice's 37,506, about 1,100 of them in the
held-UPDATE buffer and 570 in the dirty flags. Copying each changed
flag's logic into the routed slice changed 7,655 instances. The ECO
therefore keeps each flag's frozen logic and adds one cell in front of it
for the case that changes, from set and way decodes that all flags share.
With that, and two cells moved to a faster threshold voltage after
routing, the ECO of the routed slice adds 2,663 instances, removes 336 and
resizes 306, 3,305 in all (run E3 of the project's run records).

13 Model-checked protocol
=========================

Two Murphi models check the map protocol and the slice pipeline before the
slice RTL. They are built with Rumur, whose C output is compiled with -O2
-mcx16 and run on one thread, by ``make model``, outside CI. Unused fields
are undefined in every state.

13.1 Message model
------------------

The message model holds one slice with one set of one way and one miss
slot, a hold list of two with one held-UPDATE entry, two controllers, two
segments in one bucket, two outstanding lookups, three UPDATEs in all and
one core reset after power-up. POINTER and HANDOVER run from 0 to 1, with 1
standing for 4096. The fabric is one FIFO in each direction for each
controller. The firmware runs the restore sequence after each reset and
moves the bucket back and forth between the controllers without end. A
controller keeps each update until it returns, even after replaying it on
SYNC. The next owner counts as incoming from the firmware's ``POINTER``
write until the move. It takes write-backs of the bucket in that time, and
the move keeps each segment so written over the moved copy and drops the
old owner's kept updates of that segment.

It checks that a lookup returns a value no older than the newest UPDATE
that the block took before the lookup, that requests of one segment leave
in lookup order, that FETCH and WRITE_THROUGH reach only the controller
that holds the bucket's map and a write-back only that controller or the
incoming one, that no kept update dropped at a move is newer than the
write-back that replaced it, that the newest value of every entry is always
held somewhere (cache, hold, fabric, a controller's map or its kept
updates), and that the traffic can always drain. A FILL that passes the
slot, sequence and sync checks but names another segment, or that no fetch
expects after sync, is an error.

13.2 Pipeline model
-------------------

The pipeline model steps the slice one clock edge at a time with the
stages of Section 3: read at edge t, compare at t+1, tag write at t+2,
data write at t+3, and fill write three edges after the input register. It
holds the tag row, the data rows, the valid, dirty and pending bits, two
miss slots with their lists and one held-UPDATE entry, over one set of two
ways, three segments of one row with two entries, and one controller that
answers each fetch after any delay. It contains only the stalls and
bypasses of Section 2.2: the read slot, whole-row forwarding, tag row
forwarding, miss slot match, the held-UPDATE buffer with cancellation on
overflow, and the write-through held behind a write-back. Lookups read
entry 0, UPDATEs write either entry, two UPDATEs and three lookups arrive
in all. It checks the same data and order properties at the request
output, that no segment stands in two ways, that a pending way belongs to
one slot, and that the pipeline drains.

13.3 Results
------------

Table 17 gives the runs of the models as they stand, from a ``make model``
run that shared the machine with layout and sign-off jobs.

=================  ==========  ========  ========
Model              States      Time      Result
=================  ==========  ========  ========
message            5,368,266   197 s     no error
pipeline           1,785,319   122 s     no error
=================  ==========  ========  ========

The whole of ``make model``, with the builds and the three variants below,
took 6 min 22 s there, and 5 min 32 s on an idle machine with the same
state counts.

Each check was seen to fail on a variant with one rule switched off. Table
18 gives those runs and the variants that showed no failure. The first
three run again in ``make model``, which fails if any of them passes.

============================================  ==========================================================
Rule switched off                             Failure
============================================  ==========================================================
cancel older held UPDATEs (message)           a lookup returns PPA 1 after UPDATE 2 was taken, in 8 s
new owner takes early write-backs (message)   a flush after busy clears writes back to a controller
                                              that does not hold the bucket, in 9 s
whole-row forwarding (pipeline)               the newest value of an entry is lost, in 5 s
tag row forwarding (pipeline)                 the compare reads a tag row that lacks a pending way's tag
miss slot match (pipeline)                    no failure (see below)
write-through behind write-back               the newest value of an entry is lost, in 24 s
early write-back over moved copy (message)    no failure (see below)
drop kept updates at the move (message)       no failure (see below)
============================================  ==========================================================

13.4 Findings and choices
-------------------------

The models gave counterexamples for four faults in the protocol as first
written, each now fixed in this document and the Holt-L2P interface:

* A SYNC_ECHO from before a second core reset was taken as the echo of the
  new SYNC. Lookups are now accepted only once every controller has
  echoed, so no fetch is outstanding across a reset and a stale echo is
  harmless. The frozen, ECO and 1.1 designs still take a stale echo that
  waits behind an UPDATE without credit when the new SYNC leaves (Holt-L2P
  design review, fault 52), which release 1.3 mends (Section 16.9).
* After busy cleared, a flush wrote a segment of the moving bucket back to
  the new owner before the firmware had moved the map to it. The new owner
  now keeps such a segment in place of the moved copy. The model drops the
  old owner's kept updates of that segment at the move, because the
  firmware stops the old owner before the ``POINTER`` write and the
  write-back already holds every update of that segment that the block
  took.
* A bucket moved while the old owner still kept updates that the new owner
  had already passed its SYNC for. The move now carries the kept updates
  applied to the map, and the new owner keeps them.
* A WRITE_THROUGH decided after an eviction left before that eviction's
  write-back and was overwritten by it. A write-through now waits behind a
  write-back of its segment that has not left.

Three further rules were settled while the models were written, not by a
counterexample. A refetch waits for every beat of the dropped fill, because
a one-bit sequence number aliases when two overflows meet one fill. An
UPDATE that finds the hold full after its fill has been written waits for
replays, because dropping the fill then would drop the UPDATEs already
replayed into it, and the pipeline model asserts that this never occurs. A
controller that receives its update back, by WRITE_THROUGH or write-back,
also retires every older kept update of that entry, or a later SYNC would
apply the older value over the newer one.

Switching off the miss slot match alone shows no failure, because at the
timing of Section 13.2 the one lookup that can read a tag row before an
older miss writes it compares in the cycle that the write lands, and the
tag row forwarding already covers it. The slot match is kept for a split of
edge 4 to 5, which would add a second such lookup, and the model does not
prove it necessary at the present timing.

Two other moves also show no failure, each in 7,216,786 states. In one
the moved copy wins over an early write-back, which is safe because the
old owner still keeps every update that the write-back holds and the move
applies them. In the other the new owner also keeps the old owner's kept
updates of a written-back segment, which are never newer than the
write-back. The model thus shows that the new owner must take such a
write-back, but not that it must prefer it to the moved copy or drop those
updates. The preference is needed by a controller that stops keeping its
updates once it has replayed them on SYNC, as the message model first did.
An older write-through that arrives after the replay then leaves the moved
copy older than the write-back, and the newest value is lost after 33 s of
search. The model now keeps replayed updates until they return, as the
Holt-L2P interface, Section 4.4, requires.

The models leave out the four beats of a fill and of a write-back (each is
one message), the SEC-DED code, the register crossing, more than one bucket
and slice, the epoch of a second rebalance on other buckets, pseudo-LRU
order, and timing beyond the order of events. With one bucket, every
lookup waits at ingress while the bucket moves, so only the flush writes
back a moving segment, and an eviction by a lookup of another bucket is
not covered. The message model treats the firmware's stop of the old owner
as complete only when none of that owner's UPDATEs is still in the fabric,
tells the new owner of the move no later than the ``POINTER`` write, and
starts the move only when the old owner has taken every beat sent to it,
all of which the firmware must ensure.

The pipeline model writes every UPDATE row at t+3. It contains neither
the wait of up to 12 cycles of an UPDATE's read and row write (Section 2.2)
nor the rule that a lookup does not pass a queued UPDATE of its row, so it
does not cover a row write that waits while later reads forward from the
update row register.

13.5 Pipeline model of the ECO
------------------------------

The ECO of Section 12 is modelled by ``eco/model.patch``, which make
applies to a copy of the pipeline model (``make model-eco``). Each held
UPDATE entry gets the live, superseded and merged flags of Table 15. A fill
row takes the newest live candidate of each entry, the completion clears
merged live entries to dead and makes the way dirty only when it cleared
one, and a dead entry replays without a write. Overflow still cancels the
older held UPDATEs of the entry and drops the fill. The model adds a flush
step, which probes one way at any time and clears its dirty bit at its
decision, and it leaves one free slot between two replays of a slot, as
the hold SRAM reads the next link of the list. Its invariant is the ECO's
aim: no write-back, by eviction or flush, carries an entry older than an
UPDATE that the slice held before that entry's fill row was written. For
the ECO design the same bound holds for every lookup answered after the
completion. The frozen design answers a lookup held ahead of an UPDATE
with the older entry (Table 16), so that check is not made there.

To stay within five minutes the model holds two segments, two lookups,
two UPDATEs, one flush, a hold list of three and a held-UPDATE buffer of
two, and a fill is one row, so merge and completion fall on one edge. It
therefore leaves out eviction, an UPDATE held between the beats of a fill,
a third UPDATE of one entry (review fault 27), the rows of a dropped fill
written before the drop (fault 30) and a drop in the cycle of the last
beat. These cases are covered by the directed run ``eco_merge`` (Holt-L2P
verification, Section 9). The variable ``MERGE`` set to false gives the
frozen fill path with the same checks.

Table 19 gives the runs of ``make model-eco``, which shared the machine
with a sign-off run of the top. The run took 2 min 29 s in all.

==================================  ==========  ========  ==========================================
Model                               States      Time      Result
==================================  ==========  ========  ==========================================
ECO pipeline                        509,402     58 s      no error
ECO pipeline, row forwarding off                          fails, as required: a lookup returns a value
                                                          older than an UPDATE that reached the slice
                                                          first
ECO pipeline, ``MERGE`` false                             fails, as required: a write-back carries an
                                                          entry older than an UPDATE held before its
                                                          fill row was written
==================================  ==========  ========  ==========================================

On the frozen fill path the model finds the case that the ECO removes. A
lookup misses segment 0, an UPDATE of entry 0 (version 1) is held, the
beat arrives, and a second UPDATE of entry 0 (version 2) is held at F+1
while the row stands in the fill row register. The row is written as
received and the way is valid and clean. The first UPDATE replays and
makes the way dirty, a flush takes the next free slot and writes the
segment back with version 1, although version 2 was held before the row
was written.

The model leaves two points open in the text of Section 12. The rate at
which a list replays after its first pop is not stated, and the stale
flush of the frozen design needs a free slot between two replays. Neither
Section 12.1 nor Table 15 says whether a row of a fill dropped in the
cycle of its last beat marks its candidates merged. The refetch merges
every live entry again, so the outcome does not depend on it.

14 Release 1.1
==============

Release 1.1 moves the end of two completion signals from the slice
boundary to the block's east ports. In release 1.0, ``STATUS.busy`` clears
once the moving bucket's slice reports its owner rewrite done, which it
does once the map-out beats that it queued before the rewrite have left the
slice. A flush likewise ends once the last write-back of each slice has
left the slice. Up to eight map-out beats of each slice can then still wait
in the top's map-out queue beside the slice, and two in the east output
buffer. A WRITE_THROUGH of the moving bucket that waits there reaches the
old owner after firmware may already have moved the bucket, a controller
that no longer holds the bucket then receives map data for it, and a later
move back can apply that stale entry over a newer one.

The 1.1 design is the ECO design of Section 12 with its four slices as
they are and the top changed. The slices need no change, because every
beat that a slice's completion covers has entered the top's queue by the
cycle in which the top acts on that completion (Section 14.2).

14.1 What must leave
--------------------

A beat has left the block when it is transferred on its east port, with
valid and ready both 1 at a clock edge. After a ``POINTER`` write,
``STATUS.busy`` stays set until the following have happened in order:

1. every translated request of a lookup resolved before the write has left
   on ``fab_rq``, as in release 1.0 (such a lookup's FETCH leaves on
   ``fab_mo`` before its fill returns, so it has left too),
2. every UPDATE that was in the block once step 1 completes, in the top's
   map-in buffer, beside the slice or in the slice's update queue, has
   left the map-in buffer, and each one for the bucket's slice has been
   taken by it,
3. the owner of every cached segment of the bucket has been rewritten in
   its slice, and every map-out beat that the slice queued before the
   rewrite has left the slice, as in release 1.0,
4. every map-out beat of that slice that waits in the top when step 3
   completes, in the slice's map-out queue or in the east output buffer,
   has left on ``fab_mo``.

Step 2 is needed because a WRITE_THROUGH returns to the controller that
sent the UPDATE. The old owner sends its last UPDATE of the bucket before
the ``POINTER`` write (Holt-L2P interface, Section 2.2), but the UPDATE can
still wait in the block, behind the update credit or behind write-throughs
that wait for map-out credit. Once the slice has taken it, its
write-through is queued ahead of the rewrite and step 3 covers it.

A flush ends, and ``FLUSH`` and ``STATUS.flushing`` read 0, once for every
slice the scan has passed all sets, the last write-back of the flush has
left the slice, and every map-out beat of that slice that waits in the top
at that moment has left on ``fab_mo``.

The top does not tell which of a slice's beats belong to the moving bucket
or to the flush, so it waits for every beat of the slice that is in the
top at the moment, at most ten. Beats that enter the top later are not
waited for. Write-backs of the bucket decided after its rewrite carry the
new owner, and no UPDATE of the old owner is decided after it.

14.2 Drain of a map-out lane
----------------------------

For each lane the top keeps the number of transfers on ``fab_mo`` that
the lane's newest beat in the output buffer still needs. The port's ready
reaches only the output buffer, so the top registers each transfer and
counts it one cycle late. A pop of the lane loads the number with the
beats ahead of the popped one in the buffer, plus one, each registered
transfer then decrements it, and it stays at zero once the beat has left.
SYNC beats and beats of other lanes that enter the buffer later are
therefore not waited for.

The fence of step 2 counts in the same way. When step 1 completes it
loads a buffer count with the map-in buffer's registered occupancy less
that cycle's pop, and counts the buffer's pops down. The edge at which that
count reaches zero loads a credit count with the update credits of the
bucket's slice that are out after that edge, and each credit that the
slice returns, one for each UPDATE taken from its update queue, counts it
down. The map-in buffer and the path to the slice keep order, so the
UPDATEs of the mark have then been taken.

A drain tracker follows one lane with two counts. At the edge that ends
the mark cycle it loads the queue count with the queue's registered
occupancy in that cycle less that cycle's pop. From the next cycle each
pop of the queue decrements it. The edge at which the queue count reaches
zero, whether by the mark or by a pop, loads the buffer count with the
lane's transfer count after that edge. From the next cycle each registered
transfer decrements the buffer count, and the tracker stops draining at
the edge after it reaches zero. It drains from the edge that ends the
mark cycle.

The queue's occupancy in the mark cycle already holds the last beat of the
slice's completion, and each write-back group of that completion whole. A
slice queues every map-out beat that it decides as one descriptor, in the
cycle in which the decision resolves, and counts a descriptor as left once
it has sent its last beat. It sends a group's beats in
consecutive cycles. It presents the last beat of an owner rewrite in the
cycle in which it raises ``adv_done``, and the last beat of a flush at
least one cycle before the first cycle in which ``flush_busy`` is 0. The
top's queue takes a beat at the end of the cycle in which it is presented.
The advance's tracker is marked one cycle after ``adv_done``, from its
registered copy, and a flush tracker in the first cycle in which
``flush_busy`` is 0 while its registered copy is still 1, so the beat has
entered the queue before either mark cycle.

The top has five trackers and the fence. The advance's tracker follows the moving
bucket's slice (bucket bits [11:10]). It is marked in the cycle in which
the advance sees the rewrite done, the advance then waits in a state of
its own until the tracker has drained, and busy clears at the next edge.
Each slice also has a flush tracker, marked in the cycle in which the
top's registered copy of the slice's ``flush_busy`` is 1 and the port
itself is 0, and ``flushing`` is 1 while any flush tracker drains. A
tracker marked again while it drains starts over from the new moment,
which covers every beat of the earlier mark, because the lane is first in,
first out.

14.3 Bounds
-----------

At a mark the slice's lane holds at most eight beats, its map-out credit,
in at most eight groups, and the output buffer holds at most two beats.
The group arbiter serves the four queues round robin, and a group holds at
most five beats (a write-back), so at most three groups of other slices,
15 beats, leave ahead of each of the lane's groups. The last beat that a
tracker waits for is therefore transferred no later than the 130th beat
transferred on ``fab_mo`` after its mark (8 + 8 x 15 + 2). The tracker
stops draining three edges after that transfer, one for the registered
transfer, one for the count and one for the flag. A flush whose last
tracker stops then ends at that edge, and busy clears at the next, at most
four cycles after the transfer.

The bound holds under continuous traffic, because beats of other slices
that arrive later queue behind the round robin and the lane's own later
beats queue behind the counted ones. While ``fab_mo_ready`` is 0 no beat
leaves and busy and flushing stay 1, and they clear within the same count
of transfers once it returns. Steps 1 and 3 of Section 14.1 are those of
release 1.0. The fence of step 2 waits for at most six UPDATEs, two in the
map-in buffer and the four of the slice's update credit. The slice takes
an UPDATE that has waited 12 cycles ahead of owner rewrites and lookups
(Section 2.2), but none while three of its write-throughs wait for
map-out credit, so with ``fab_mo`` held the fence too waits until it is
released.

14.4 Cases
----------

Table 20 gives the outcome of the change where it meets other requests.

======================================  ===========================================================
Case                                    Outcome in release 1.1
======================================  ===========================================================
``POINTER`` write while busy            Performed and acknowledged when busy clears, as in release
                                        1.0, which can now be up to the bound of Section 14.3
                                        later, and starts the next advance at once. The register
                                        port serves no other access meanwhile, so firmware that
                                        must reach other registers during an advance reads busy as
                                        0 before it writes ``POINTER`` again.
Core reset while a ``POINTER`` write    Busy clears with the reset. The write is performed after the
waits for busy                          reset at most once, as any access that a core reset cuts,
                                        and is acknowledged then.
Register port reset while a             The core keeps the write and performs it when busy clears.
``POINTER`` write waits for busy        The first access after the reset starts only once the core
                                        has finished it, because the port starts a request only
                                        while the core is idle.
Flush and ``POINTER`` write at once     Each has its own tracker and ends by its own bound. A
                                        write-back of the moving bucket queued before the rewrite
                                        holds busy, and one decided after it goes to the new owner.
``FLUSH`` written during a flush's      ``flushing`` stays 1, and the new flush marks the trackers
drain                                   again when each slice's scan ends.
Core reset                              Busy, ``flushing``, the trackers and the top's map-out queues
                                        and the east output buffer are cleared, and beats in them are
                                        lost, as cached segments are (Holt-L2P interface, Section 4.3).
Register port reset                     Busy, ``flushing`` and the trackers are core state and go
                                        on.
``fab_mo`` held                         Busy and ``flushing`` stay 1 while it is held, without a
                                        time-out, and clear within the bound once it is released.
======================================  ===========================================================

14.5 Size and layout
--------------------

The change adds the five trackers, each a four-bit queue count, a two-bit
buffer count and a drain flag (35 flops), a two-bit transfer count for
each lane and the registered transfer (9 flops), the queue occupancies of
the map-out queues, which the 1.0 top did not need and synthesis left out
(16 flops), the fence (6 flops), the lane select of the advance's tracker
and fence, two states of the advance and the drain terms of
``flushing``. It reads the
pops and output buffer state that the 1.0 top already holds, and is
estimated at about 400 cells before timing repair.

The 1.1 top is made by a functional ECO on the routed 1.0 top, as Section
12 did for the slice. The outline, the pins and their order, the places of
the slices and owner tables, the power grid and bumps, and the slices'
clock delay cells stay as they are, and at most 1,000 instances are added,
removed or resized.

14.6 Model of release 1.1
--------------------------

The message model of Section 13.1 checks release 1.1 with three parts
added: the top's map-out stage, the path of an UPDATE through the block,
and the fence of Section 14.1, step 2. It is the ECO's copy of the models
with ``eco/v1.1/model.patch`` applied. The ECO's own patch leaves the
message model as Section 13.1 describes it.

The slice's map-out queue in the top and the east output buffer are
modelled as one first-in, first-out stage of two beats between the slice
and the fabric, in place of the ten beats of the design. Every FETCH,
write-back and WRITE_THROUGH of the slice enters the stage, and the slice's
map-out credit is its depth. A beat is transferred on ``fab_mo`` when it
leaves the stage for its controller's fabric queue. SYNC enters the fabric
queue directly, because it leaves ahead of every slice beat after a core
reset and no tracker waits for it.

An UPDATE transferred on ``fab_mi`` enters a first-in, first-out queue of
two UPDATEs, which stands for the top's map-in buffer, the stage beside
the slice and the slice's update queue (six UPDATEs in the design). The
slice takes the UPDATE at the head of the queue and decides it in the same
step, so a WRITE_THROUGH enters the map-out stage in the step in which its
UPDATE is taken. The slice takes no UPDATE while the map-out stage is
full, and it can leave an UPDATE in the queue while any other step runs,
an owner rewrite included. This covers both the slice's priority of an
owner rewrite over an UPDATE that has waited less than 12 cycles and the
hold on UPDATEs while three write-throughs wait for map-out credit. FILL
and SYNC_ECHO beats pass the queued UPDATEs, which allows more orders than
the design's shared map-in buffer does. A core reset empties the queue, the
stage and the counts, and the UPDATEs and beats in them are lost.

Two constants select the release. With ``TOP_DRAIN`` true, the owner
rewrite and the flush's last step each take the stage's occupancy at that
step and count transfers down. Busy clears, or the flush ends, at the
transfer of the last counted beat, or at once when the stage is empty.
With ``UPDATE_FENCE`` true, the advance takes the update queue's occupancy
once the requests of lookups resolved before the ``POINTER`` write have
left, counts the slice's takes down, and rewrites the owner only when the
count is zero. Release 1.1 has both constants true, and release 1.0 has
both false.

The firmware starts the move (step 3 of the rebalance, Holt-L2P interface,
Section 2.2) once the old owner has taken every beat that stood in its
fabric queue when busy cleared. This is the rule of the interface. The
model of Section 13.1 waited instead for that queue to be empty, which is
stricter.

The added queues enlarge the search, so the 1.1 model sends two UPDATEs in
all in place of three, and each fabric queue to a controller holds one
beat in place of two. With three UPDATEs and the map-out stage alone, the
search took 27,722,834 states and 814 s on four threads, most of it in the
liveness check, which runs on one thread. With the update queue and two
beats in each fabric queue, a run by hand found no error in 11,982,428
states and 260 s, too close to the limit of five minutes for ``make
model``. The 1.1 model's own run uses four threads and the variants one.

Table 21 gives the runs of the message model's part of the run script on
the 1.1 copy. The whole script, with both models and their builds, took
6 min 44 s on a machine with little other load. ``make model-v11`` at
commit 8ebb343 gave the same states and results, the 1.1 model in 227 s
beside a sign-off run.

.. list-table:: Table 21 Runs of the message model of release 1.1
   :header-rows: 1
   :widths: 34 8 12 8 38

   * - Model
     - Threads
     - States
     - Time
     - Result
   * - release 1.1
     - 4
     - 8,512,240
     - 199 s
     - no error
   * - release 1.1 without the fence (``UPDATE_FENCE`` false)
     - 1
     - 464,545
     - 5 s
     - fails, as required: a WRITE_THROUGH reaches a controller that no
       longer holds the bucket
   * - release 1.0 (``TOP_DRAIN`` and ``UPDATE_FENCE`` false)
     - 1
     - 455,691
     - 6 s
     - fails, as required: a WRITE_THROUGH reaches a controller that no
       longer holds the bucket
   * - cancel older held UPDATEs off
     - 1
     - 1,308,497
     - 22 s
     - fails, as required: a lookup returns a value older than an UPDATE
       taken before it
   * - new owner takes early write-backs off
     - 1
     - 1,164,836
     - 16 s
     - fails, as required: a write-back reaches a controller that does not
       hold the bucket

Without the fence, controller 0 holds the bucket and sends UPDATE 1 of
segment 0, which is neither cached nor pending. The UPDATE is transferred
on ``fab_mi`` and waits in the update queue. The firmware counts
controller 0 as stopped, because none of its UPDATEs is left on the
fabric, and writes ``POINTER``. No lookup is in flight and the map-out
stage is empty, so the rewrite runs at once and busy clears. The slice then
takes UPDATE 1 and returns it to its sender, controller 0, as a
WRITE_THROUGH. The beat is transferred, the firmware moves the bucket to
controller 1, since no beat to controller 0 stood on the fabric when busy
cleared, and controller 0 takes the WRITE_THROUGH after the move. With the
fence, the advance waits until the slice has taken UPDATE 1, its
WRITE_THROUGH is in the map-out stage at the rewrite, and busy stays set
until it is transferred.

In the release 1.0 counterexample the slice takes UPDATE 1 before the
``POINTER`` write, and its WRITE_THROUGH still waits in the map-out stage
when the rewrite clears busy. The fence alone does not cover this case. A
run by hand with ``UPDATE_FENCE`` true and ``TOP_DRAIN`` false fails in the
same way in 454,493 states.

The value of UPDATE 1 survives in both traces, because controller 0 still
keeps the update and the move carries it to controller 1 (Holt-L2P
interface, Section 4.4). The fault is the late beat. If it waits in the
fabric until the bucket has moved back to controller 0, it overwrites a
newer PPA there, as Section 14 states. A run by hand of the release 1.0
variant of the model without the update queue, in which a controller that
does not hold the bucket drops such a beat instead of failing the check,
shows this in 561,752 states. UPDATE 2 from controller 1 is lost when the
WRITE_THROUGH of UPDATE 1 reaches controller 0 after the bucket has
returned to it.

No firmware action in the model depends on the end of a flush. The model
contains the flush's drain but does not show it to be needed. A run by
hand of the model without the update queue, in which the flush ends at the
slice and busy drains as in release 1.1, found no error in 4,550,514
states.

The model leaves out the following:

* other slices, so no UPDATE for another slice passes through the map-in
  buffer, and neither the fence's count of buffer pops, the round robin of
  the lanes nor the bounds of Section 14.3 are checked,
* the cycles of Section 14.2 (the marks, the registered transfer and the
  load of each count at its edge), because every step is atomic, so faults
  31 and 32 of the Holt-L2P design review, Section 6, are not covered here,
* the gap between the slice's take of an UPDATE and the queueing of its
  WRITE_THROUGH, which are one step, so the model assumes that the slice
  queues the WRITE_THROUGH of every UPDATE that it took before a rewrite
  ahead of that rewrite (Section 14.1),
* the ten map-out beats and six UPDATEs of the design, the second beat of
  each fabric queue and the five beats of a write-back, which is one
  message as in Section 13.1,
* a third UPDATE, so findings of Section 13.4 that need one rest on the
  model of Section 13.1.

15 Release 1.2
==============

Release 1.2 bounds the drops of a fill under UPDATE traffic (Holt-L2P
design review, fault 28). In releases 1.0 and 1.1 an UPDATE of a pending
segment that finds the eight-entry held-UPDATE buffer full is written
through and drops the fill, so a segment that is updated in every fetch
round trip never completes its fill while the buffer stays full. In
release 1.2 such an UPDATE is kept in its hold list node instead, and it
replays after the fill. The hold list has 128 nodes against the buffer's
eight, so a fill is dropped only once the slice's whole hold list is in
use.

The 1.2 design is the 1.1 design with its four slices changed and its top
as released. No UPDATE waits for a fill in release 1.2, as in the earlier
releases, so the top's map-in buffer needs no change and no map-in beat
has to pass a waiting UPDATE (Section 15.4). The slice's pins, their order,
its port budgets, its credits and the fill latency of 3 cycles are those of
release 1.1.

15.1 Held UPDATEs
-----------------

A slot is pending from its miss to the write of its last fill row, and
replaying from then until its list is empty and no replay is in flight.
An UPDATE of a segment that has an open slot is held, written through or
made to wait, decided in its resolve cycle. Table 22 gives the four
outcomes in the order in which they are tried.

.. list-table:: Table 22 Outcomes of an UPDATE of a segment with an open slot
   :header-rows: 1
   :widths: 14 46 40

   * - Outcome
     - Condition
     - Action
   * - Buffered
     - A buffer entry and a node are free, and the slot has no spilled
       UPDATE.
     - As in release 1.1. The UPDATE is merged into its fill row when it
       is held in time (Section 12.1), and is late otherwise.
   * - Spilled
     - No buffer entry is free or the slot has a spilled UPDATE, a node is
       free, and the UPDATE's entry is not killed in the slot.
     - The entry index and the codeword are stored in the node. The
       UPDATE is never merged, and replays after the fill in list order,
       as a late UPDATE does. The slot's spilled flag is set.
   * - Written through
     - The slot is pending, and no node is free or the entry is killed.
     - As in release 1.1: the UPDATE is written through, older buffered
       UPDATEs of the entry are cancelled and the fill is dropped. If the
       slot's spilled flag is set, the entry is also killed.
   * - Wait
     - The slot is replaying, and no node is free or the entry is killed.
     - The UPDATE stays at the head of the update queue and is tried
       again, as in release 1.1.

Only the node is needed to spill an UPDATE. The node room rule is that of
a buffered UPDATE, which leaves a node for a lookup issued behind it. A
spilled node holds the entry index in the lookup's entry field and the
32-bit codeword in the other 29 lookup bits and the 3-bit buffer index.
Two of the word's spare bits mark the node as spilled and as early, which
means spilled while its slot was pending. A spilled UPDATE takes no buffer
entry and sets no superseded or merged flag of any buffer entry. Its
codeword is encoded at map-in, as that of a buffered UPDATE is. Its replay
reads the row of its way and writes the row with its lane replaced, which
marks the way dirty.

While a slot's spilled flag is set, no UPDATE of the slot is buffered.
Every buffered UPDATE of the slot is then older than every spilled one,
and a merged entry is never newer than a spilled UPDATE of the same entry.
The flag and the slot's kill mask are cleared when the slot becomes idle,
and by a core reset.

An UPDATE that is written through while its slot has spilled UPDATEs kills
its entry in the slot's 16-bit kill mask. A spilled UPDATE of a killed
entry replays as dead: it takes its read slot and writes nothing, and the
dirty bit stays as it is. The refetch carries the written-through value,
since the WRITE_THROUGH leaves ahead of the refetch's FETCH to the same
owner. A killed entry is not spilled again until the slot is idle, because
a later spilled node of that entry would replay as dead too. An UPDATE of a
killed entry is therefore written through while the slot is pending and
waits while it replays. No UPDATE is written through once its slot has
written its last fill row.

Lookups keep 32 nodes for UPDATEs. A new lookup is issued only while the
free nodes cover the lookups ahead of it in the pipeline, itself and 32
more (one in release 1.1). A slice therefore holds at most 96 lookups at
once, against 127 in release 1.1.

15.2 Flush and owner rewrite
----------------------------

A flush step that reaches a valid, dirty way whose slot still owes an
early spilled UPDATE waits until every such UPDATE of the slot has been
resolved by its replay, and then writes back as before. A write-back
therefore never carries an entry older than an UPDATE held, buffered or
spilled, before that entry's fill row was written, which is the rule of
Section 12.1. Eviction already waits for the slot to be idle. UPDATEs held
after the last row is written are late, as in release 1.1, and a flush
that writes back before their replay leaves the way dirty again.

The owner rewrite of a way (Section 14.1, step 3) waits until the way's
slot is idle, so it follows the replay of every UPDATE that the slice holds
for the segment. A late UPDATE, buffered or spilled, whose replay is still
to come when the rewrite runs would otherwise be missing from a flush that
writes the segment back to the new owner before the move, and the move
drops the old owner's kept copy of it (Section 13.4). Releases 1.0 and
1.1 have this fault with a late buffered UPDATE. It was found by the
message model of release 1.2 (Section 15.5). The wait ends, because the
old owner has stopped sending UPDATEs of the bucket before the ``POINTER``
write, the fence of release 1.1 has seen every one of them taken, and new
lookups of the bucket wait for ``HANDOVER``, so no request joins the list
while it replays.

15.3 Bounds
-----------

The slice holds at least 32 UPDATEs at once, buffered and spilled, over all
its slots and whatever lookups it holds. With no held lookup but the one
that missed, it holds 127. A fill is dropped only when an UPDATE of its
segment arrives while the slot is pending and every node is in use, or for
an UPDATE of an entry that such a drop killed.

An UPDATE of a pending segment is held from the miss to the write of the
last fill row, which includes a victim's write-back and the fetch round
trip. With UPDATEs at the sustained rate of one every four cycles, all
aimed at one pending segment and no other UPDATE held in the slice, no
fill is dropped while that time is at most 128 cycles (32 UPDATEs),
whatever the lookups, or at most 508 cycles (127) with no other held
lookup. The fill is then written in its first fetch round trip.

A held lookup of that segment waits for that time and then for the
replays of the entries ahead of it in its list. Lists of several slots
replay in turn. A replayed UPDATE holds the update row register for four
cycles (Section 2.2), and replays are granted ahead of new UPDATEs, so
while spilled UPDATEs replay back to back the slice takes no new UPDATE.
Its update queue then fills, the next UPDATE for it waits for its credit
in the top's map-in buffer, and the map-in buffer stops every beat behind
it and holds lookups at the hash stage, as Section 2.2 describes, for up
to about four cycles for each spilled UPDATE, about 500 cycles for a list
of 127. This is a stall, not a deadlock, since replays need no fill, and
it arises only when one list holds many spilled UPDATEs. The waits
measured by the bench are given in the Holt-L2P verification, Section 11.

Beyond these figures the bound does not hold. A slot that is pending for
more than 128 cycles while 96 lookups are held, or for more than 508 cycles
at the sustained rate (while ``fab_mo`` is held for long with the FETCH not
yet sent, for example), can again have its fill dropped, and each drop
needs a map-out credit for its WRITE_THROUGH. After such a drop the killed
entry behaves as in release 1.1 until the slot is idle, so a killed entry
that is updated in every fetch round trip keeps the fill from completing.

15.4 Cases
----------

Table 23 gives the outcome of the change where it meets other requests.

.. list-table:: Table 23 Outcomes of release 1.2 where held UPDATEs meet other requests
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome in release 1.2
   * - Two UPDATEs of one entry
     - The later one wins. A buffered UPDATE older than a spilled one is
       merged into the fill, and the spilled one replays later. A held
       lookup returns the newest of the UPDATEs ahead of it in its list, or
       a newer merged one, as in Section 12.2.
   * - ``POINTER`` write and the fence of release 1.1
     - A spilled UPDATE leaves the slice's update queue when it is spilled,
       so its credit returns and the fence counts it as taken. Its replay
       changes data only, never the owner. The owner rewrite of the way
       waits until the slot is idle (Section 15.2), so busy clears only
       after every held UPDATE of the segment has replayed, and a flush
       between busy and the move carries them all. Busy can therefore stay
       1 for the replays of the list, at most about four cycles for each
       held UPDATE.
   * - Flush
     - As Section 15.2. ``flushing`` stays 1 while a flush step waits,
       until the slot's early spilled UPDATEs have replayed. Those replay
       in list order behind held lookups, whose requests need ``fab_rq``,
       so the wait also lasts while ``fab_rq_ready`` is held at 0.
   * - Core reset
     - Spilled flags, kill masks and the flush's wait are cleared with the
       slots, lists and buffer. Spilled UPDATEs are lost, as held ones are,
       and the controllers apply their kept updates on SYNC.
   * - Register port reset
     - No effect.
   * - FILL traffic to other slices
     - FILL beats never wait for a spilled UPDATE to be held. While a long
       list of spilled UPDATEs replays, the slice takes no new UPDATE, and
       an UPDATE for it that waits for its credit in the top's map-in
       buffer stops the FILL beats behind it for every slice until the
       replays end (Section 15.3).
   * - ``fab_mo`` held
     - A spill needs no map-out credit. A write-through at a full list
       needs one, and the slice takes no UPDATE while three write-throughs
       wait, as in release 1.1, so UPDATEs then wait in the top and the
       map-in channel stops until ``fab_mo`` is released. ``fab_mo_ready``
       never waits on ``fab_mi``, so this is no deadlock.
   * - UPDATE waiting for a fill
     - Never. A pending slot writes an UPDATE through when it cannot hold
       it, and a replaying slot frees nodes without a fill.

15.5 Model of release 1.2
-------------------------

The message model of Section 14.6 checks release 1.2 with
``eco/v1.2/model.patch`` applied to the 1.1 copy of the models (``make
model-v12``). The pipeline model is not changed. The slot's hold list has
three nodes, the held-UPDATE buffer one entry, and lookups keep one node
back for UPDATEs, in place of the 128 nodes, eight entries and 32 nodes of
the design. The buffer and the nodes are shared with the slice's other miss
slots. The model sees these only when it decides an UPDATE, as holding
either nothing or one buffered UPDATE, which takes a node and the buffer
entry. A segment is one entry, so the kill mask is one bit.

A fill merges the live buffered UPDATEs and makes the way valid, and the
list then replays one node at a time. A flush, an owner rewrite, a lookup
or an UPDATE can therefore meet the way between two replays. The 1.1 model
replayed the whole list in the step of the fill and could not show this. A
cancelled or merged buffered UPDATE keeps its node and its buffer entry
until its replay, which writes nothing.

Five constants select the rules. ``SPILL`` set to false gives the decision
of release 1.1, which writes an UPDATE through whenever the buffer is full.
``SPILLED_NO_BUFFER``, ``KILL``, ``FLUSH_WAIT`` and ``REWRITE_AFTER_REPLAY``
are the rules of Sections 15.1 and 15.2, the last the wait of the owner
rewrite for an idle slot.

The model adds three checks to those of Sections 13.1 and 14.6:

* a fill is dropped only while every node is in use, the other slots'
  UPDATE included, or for an UPDATE of a killed entry,
* no write-back carries an entry older than an UPDATE that was held,
  buffered or spilled, before the fill row was written,
* when an UPDATE is merged, replayed or applied to a cached segment, every
  later UPDATE of the entry that the slice has taken is still held live
  behind it, so the later one wins.

The last check does not compare with the cached entry, because a fill can
carry an entry that a controller applied on SYNC while the UPDATE still
waited in the block.

The model sends two UPDATEs in all, as the 1.1 model does. With one buffer
entry the second overflows the buffer while the fetch is outstanding, and
the other slots' UPDATE can fill it before the first. After a kill no
UPDATE is left to reach the killed entry again, so a second run sends three
UPDATEs. It fits in time only without the core reset.

Without the wait of the owner rewrite the model fails. The slot of
segment 0 merges UPDATE 1 into its fill and starts to replay. UPDATE 2 of
the same entry arrives while the dead node of UPDATE 1 still holds the
buffer entry, so it is spilled late. The firmware stops the old owner and
writes ``POINTER``, the advance rewrites the owner and busy clears. A flush
then writes the segment back with PPA 1 to the new owner, which keeps it in
place of the moved copy, and the move drops the old owner's kept UPDATE 2,
whose replay has not yet run. A late buffered
UPDATE gives the same trace under the rules of release 1.1, so releases 1.0
and 1.1 have the fault as well. The premise of Section 13.4, that such a
write-back holds every update of the segment that the block took, does not
hold for an UPDATE whose replay is still to come. If the new owner instead
keeps the old owner's updates as its own and the written-back segment in its
map, as the Holt-L2P interface, Section 2.2, reads, a lookup returns PPA 1
after a core reset. The new owner answered its SYNC before the move and
never applies the moved updates to that segment.

With the wait the owner rewrite follows the list's replays, so a flush
after the rewrite carries every UPDATE of the old owner. Release 1.2 then
passes, and so does the decision of release 1.1 with the wait added and
only the drop bound removed. A new owner that applies the moved updates
that a write-back does not retire would be another fix. It was not
modelled.

Table 24 gives the runs of the message model's part of the run script on
the 1.2 copy. They ran beside a sign-off run, at a load average of 16 to 20
on the 15 cores. The release 1.2 run spent 76 s in the search on four
threads and the rest in the liveness check on one thread, and two other
runs took 309 s and 347 s. The whole script, with both models and their
builds, took 13 min 47 s.

.. list-table:: Table 24 Runs of the message model of release 1.2
   :header-rows: 1
   :widths: 34 8 12 8 38

   * - Model
     - Threads
     - States
     - Time
     - Result
   * - release 1.2
     - 4
     - 12,423,248
     - 327 s
     - no error
   * - release 1.2, three UPDATEs and no core reset
     - 4
     - 4,402,271
     - 120 s
     - no error
   * - release 1.1 (``SPILL`` and ``REWRITE_AFTER_REPLAY`` false)
     - 1
     - 218,979
     - 3 s
     - fails, as required: a fill is dropped while a node is free
   * - spilled slot buffers UPDATEs (``SPILLED_NO_BUFFER`` false)
     - 1
     - 685,113
     - 9 s
     - fails, as required: an older UPDATE is written over a later one
   * - no kill (``KILL`` false)
     - 1
     - 1,664,393
     - 26 s
     - fails, as required: an older UPDATE is written over a later one
   * - no flush wait (``FLUSH_WAIT`` false)
     - 1
     - 685,044
     - 9 s
     - fails, as required: a write-back carries an entry older than an
       UPDATE held before its fill row was written
   * - no rewrite wait (``REWRITE_AFTER_REPLAY`` false)
     - 1
     - 2,680,014
     - 46 s
     - fails: a moved update is newer than a write-back taken before the
       move
   * - release 1.2 without the fence (``UPDATE_FENCE`` false)
     - 1
     - 469,057
     - 7 s
     - fails, as required: a WRITE_THROUGH reaches a controller that no
       longer holds the bucket
   * - release 1.0 top (``TOP_DRAIN`` and ``UPDATE_FENCE`` false)
     - 1
     - 459,947
     - 7 s
     - fails, as required: a WRITE_THROUGH reaches a controller that no
       longer holds the bucket
   * - cancel older held UPDATEs off
     - 1
     - 1,456,542
     - 23 s
     - fails, as required: an older UPDATE is written over a later one
   * - new owner takes early write-backs off
     - 1
     - 1,462,328
     - 23 s
     - fails, as required: a write-back reaches a controller that does not
       hold the bucket

Without the cancel, the refetch merges UPDATE 1 over the written-through
UPDATE 2. The new check catches this in the merge, before the lookup check
of Table 21 does.

Table 25 gives the runs made by hand on four threads, with the model text
edited as the first column says. Four threads explore in no fixed order, so
the states of a failing run vary from run to run.

.. list-table:: Table 25 Runs by hand of the message model of release 1.2
   :header-rows: 1
   :widths: 50 12 8 30

   * - Model
     - States
     - Time
     - Result
   * - release 1.1 decision and no rewrite wait, drop bound removed
     - 592,993
     - 2 s
     - a moved update is newer than a write-back taken before the move
   * - no rewrite wait, move as in the interface
     - 3,444,060
     - 17 s
     - a lookup returns a value older than an UPDATE taken before it
   * - release 1.1 decision and no rewrite wait, drop bound removed, move
       as in the interface
     - 7,342,968
     - 39 s
     - a lookup returns a value older than an UPDATE taken before it
   * - release 1.1 decision with the rewrite wait, drop bound removed
     - 13,356,476
     - 410 s
     - no error

The model leaves out the following:

* the entries of a segment, so neither a kill of one entry while spilled
  UPDATEs of other entries replay nor the rule that a spilled slot buffers
  no UPDATE of another entry is covered,
* the other slots' lookups, spilled UPDATEs and lists, and the turn of
  replays between slots, and the lookups' keep-back does not see the other
  slots' UPDATE,
* the sizes and timing of Section 15.3 (the 32 and 96 nodes, the windows of
  128 and 508 cycles, the four cycles of a replayed UPDATE and the stall of
  the map-in buffer), the resolve cycle, the node room rule for a lookup
  issued behind an UPDATE and the node layout of Section 15.1,
* a check that the slice holds 32 UPDATEs whatever its lookups, since the
  model keeps one node back and checks only the drop bound,
* a third UPDATE together with the core reset.

16 Release 1.3
==============

Release 1.3 mends three faults of release 1.1 (Holt-L2P design review,
Section 8). A pending segment that keeps receiving UPDATEs while the
slice's held-UPDATE buffer is full has its fill dropped again and again,
and its held lookups are never answered (fault 28). An UPDATE of a
replaying segment that finds no hold room waits at the head of the
slice's update queue for replays, and the replayed lookups wait for
request credit, so the map-in channel waits for ``fab_rq`` (fault 45).
A slice takes at most one UPDATE in four cycles, so a backlog of UPDATEs
aimed at one slice never drains at the sustained rate, and while one of
them waits for its credit in the top every lookup of every slice is held
(fault 46).

The 1.3 design is the 1.1 design with both levels changed and laid out
again by the flow of Sections 5 to 11, from the same floorplan, pins,
power grid and constraints. The slice's pins and their order, its port
budgets, the credits of Table 4, the fill latency of 3 cycles and the beat
formats are those of release 1.1. Release 1.2 (Section 15) is not carried
forward, and its change is not part of release 1.3.

16.1 UPDATE of an open slot
---------------------------

A slot is open from its miss until it is idle again. It is pending until
the edge that loads its last fill row into the fill row register, and
replaying from that edge, one edge before the row is written. An UPDATE whose
segment has an open slot is decided in its resolve cycle. Table 28 gives
the outcomes in the order in which they are tried. An UPDATE that is not
dequeued stays at the head of the update queue and is issued again.

.. list-table:: Table 28 Outcomes of an UPDATE of a segment with an open slot
   :header-rows: 1
   :widths: 16 44 40

   * - Outcome
     - Condition
     - Action
   * - Tried again
     - The last UPDATE's row is still in the update row register and is
       not written in this cycle (Section 16.3). Or the UPDATE would be
       banked or applied, and its fill row was loaded into the fill row
       register at one of the two edges before this resolve cycle.
     - Not dequeued. The write that it waits for is at most two edges
       away. It stays in the update queue, so a lookup of its row is still
       not issued before it (Section 2.2).
   * - Banked
     - The slot is pending, and it owns the bank, or the buffer or the
       hold list has no room and the bank is allowed to it. The UPDATE's
       fill row has not been loaded into the fill row register.
     - The codeword is written into the bank lane of its entry, and the
       slot owns the bank. No node and no buffer entry is used.
   * - Applied early
     - As for banked, but the UPDATE's fill row was written before the
       UPDATE's read.
     - The row is read, merged and written through the update row
       register, as for a cached segment. Older held UPDATEs of the entry
       are cancelled, and the slot owns the bank.
   * - Held
     - The buffer and the hold list have room.
     - As in release 1.1: merged into its fill row when held in time,
       and replayed after the fill otherwise.
   * - Written through
     - The slot is pending, there is no room, and the bank is not allowed
       to it.
     - As in release 1.1: older held UPDATEs of the entry are cancelled,
       the fill is dropped, and the slot waits for the bank.
   * - Applied late
     - The slot is replaying and there is no room.
     - Applied as for a cached segment, with older held UPDATEs of the
       entry cancelled and the way marked dirty.

No UPDATE waits for a fill, a replay, a node or request credit. One that
is tried again waits for a row write that is already under way, so the
update queue of a slice drains without progress on ``fab_rq``.

The rows of each slot's fill are tracked by the slot. A row is loaded at
the edge that takes it into the fill row register and written at the
next. A drop clears the slot's rows at its edge, a row loaded at that edge
included, and no beat of the dropped fill is accepted after it, so only
the refetch's rows count as written. The completion of a fill releases
the bank at the edge that writes the last row. The slot is replaying in
that cycle already, so no UPDATE of it is banked or applied early then,
and one applied late marks the way dirty at that edge, which the
completion's dirty value does not undo.
An UPDATE of a pending or replaying segment that misses the tag compare
takes the slot's way for its read, so a row written early is read from
that way. An UPDATE applied early marks the way dirty and sets the bank's
dirty bit, so the way is dirty at the completion of its fill, also when the
two fall in one cycle. The dirty bit of a way that is not valid is never
read.

A held lookup may return the newest UPDATE of its entry taken before its
replay, as in Section 12.2 and the Holt-L2P interface, Section 4.2. Two
UPDATEs of one entry keep their order in every outcome: a banked UPDATE is
newer than every buffer entry of its entry, an UPDATE applied early or late
cancels every older held one, and a written-through UPDATE reaches the
owner ahead of the refetch.

16.2 Overflow bank
------------------

Each slice has one overflow bank, owned by at most one pending slot at a
time. It holds a codeword and a valid bit for each of the 16 entries of
the owner's segment, and a dirty bit. A banked UPDATE overwrites its
entry's lane, so the bank keeps the newest codeword of each entry and
never runs out of room. Once a slot owns the bank, every later UPDATE of
its segment takes the bank or is applied early, and none is held or
written through, so the owner's fill is never dropped.

The merge of Section 12.1 takes a bank lane ahead of every buffer
candidate when the row in the fill row register is the owner's and the
lane is valid. At the edge that writes the owner's last fill row, the way
is dirty when the bank's dirty bit is set, which a banked or early-applied
UPDATE sets, and the bank is released with its valid bits cleared.

A pending slot that is refused the bank marks itself waiting. While the
bank is free and no slot waits, it is allowed to every slot. While slots
wait, it is allowed only to the first waiting slot in turn, counted from
the turn. The release of the bank sets the turn to the slot after the
owner, and a slot whose turn it is and whose fill completes without the
bank sets it to the slot after itself. A waiting slot stops waiting when
it takes the bank or when its fill completes. A core reset clears the
bank, the waiting marks and the turn.

16.3 UPDATE issue
-----------------

In release 1.1 the next UPDATE is issued only after the last UPDATE's row
write, at most one in four cycles. In release 1.3 an UPDATE can be issued
while the last row still waits in the update row register. That row is
then written in the next cycle that no fill row takes, at the latest in
the new UPDATE's resolve cycle, and the new UPDATE's read takes the data
port ahead of it whenever the UPDATE would win the slot. UPDATEs can so
follow each other in every third cycle: read, row write of the one before,
and one slot for a lookup. If fill rows take both cycles, the new UPDATE is
tried again (Table 28). A replayed UPDATE still waits for the last row
write, since it cannot be tried again.

A read issued while an older row write waits takes the newest merged row,
from the update row register or from the row written at the last edge, as
in Section 2.2. Two row writes never both follow one read.

16.4 Map-in hold
----------------

In release 1.1 the top holds every lookup of every slice while an UPDATE
waits at the head of the map-in buffer for its credit, so that no lookup
reaches a slice ahead of it (Section 2.2). The interface asks less: a
lookup accepted 16 cycles or more after an UPDATE's transfer on
``fab_mi`` returns the new entry. In release 1.3 the top counts the age of
each beat in the two-entry map-in buffer from its transfer, and holds the
lookups of one slice at the hash stage while an UPDATE of that slice has
waited there for 8 cycles or more. The hold is registered twice on its way
to the hash stage, so it stops lookups from the tenth cycle after the
transfer, and it lasts until a cycle past the UPDATE's pop. The UPDATE
reaches the slice's update queue two cycles after its pop, ahead of any
lookup released with it. A lookup that passed the hash stage earlier was
accepted less than 16 cycles after the transfer, and may return either
entry. A lookup of another slice is not held. The hash stage takes lookups
in order, so a held lookup stops those behind it, and the throughput of
Section 16.5 rests on UPDATEs rarely waiting 8 cycles in the top.

16.5 Bounds
-----------

A fill is a slot's fetch from its miss or its last drop until the write of
its last row. Its time ``F`` is the victim's write-back, if any, the
FETCH's wait in the slice's map-out queue, and the fetch round trip from
the FETCH's transfer on ``fab_mo`` to the transfer of the fill's last beat
on ``fab_mi``. After a drop, ``F`` also holds the wait for the last beat of
the dropped fill, since the refetch leaves only once it has arrived, so
``F`` can be two round trips. A slot that owns the bank or is allowed it is never dropped,
so its current fill completes within ``F``. The bank passes on at each
completion of its owner's fill, and the turn at each completion of the
fill of the slot whose turn it is, so a slot refused the bank is allowed it
once at most seven other slots have each completed one fill.

A held lookup is therefore answered within one fill of its own slot when
the bank is free or its own at the first UPDATE that finds no room, and
otherwise within the time that at most seven other slots take to complete
one fill each and one more fill of its own, plus in each case the replays
ahead of it. Every UPDATE of the sustained rate aimed at one pending
segment, with the bank free, gives one fill, whatever the rate and however
long the fetch: the first UPDATE that finds no room takes the bank. The replays take one slot each.
A replayed UPDATE holds the update row register for three cycles or more,
and a replayed lookup needs request credit, so the replays of ``H``
entries take at least ``H`` and about ``3H`` cycles while ``fab_rq`` is
ready, and wait while it is not.

An UPDATE waits at the head of the slice's update queue for at most
``UPDATE_WAIT`` (12) cycles while lookups are ready, for the replays and
victim choices that Section 2.2 grants ahead of it, and for at most two
edges each time it is tried again. Replays of lookups stop while request
credit is out, and then grant nothing. Write-throughs need map-out credit,
so the wait also lasts while ``fab_mo`` is held. No map-in beat waits for
``fab_rq``.

A slice takes UPDATEs at up to one in three cycles once its queue is
urgent, against the sustained one in four, so a backlog in one slice
drains at about one UPDATE in 12 cycles while the rate goes on. Lookups
that all fall on one segment, with every UPDATE reaching that slice,
are served at one in two cycles, as Section 3.1 gives.

16.6 Cases
----------

Table 29 gives the outcome of the change where it meets other requests.

.. list-table:: Table 29 Outcomes of release 1.3 where UPDATEs of open slots meet other requests
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome in release 1.3
   * - Two UPDATEs of one entry
     - The later one wins. A banked UPDATE is newer than every buffered
       one of its entry and wins the merge. An UPDATE applied early or
       late cancels every older held one.
   * - ``POINTER`` write and the fence of release 1.1
     - A banked or applied UPDATE leaves the update queue at once, so its
       credit returns and the fence counts it as taken. It changes data
       only, never an owner.
   * - Flush
     - A flush never reaches a pending way. An UPDATE applied late marks
       the way dirty, as an UPDATE of a cached segment does.
   * - Eviction
     - As in release 1.1: a way is not a victim until its slot is idle.
   * - Core reset
     - The bank, the waiting marks and the slots' rows are cleared with the
       slots, lists and buffer. Banked UPDATEs are lost, as held ones are,
       and the controllers apply their kept updates on SYNC.
   * - Register port reset
     - No effect.
   * - FILL traffic to other slices
     - No UPDATE waits for a fill or a replay, so an UPDATE that waits for
       its credit in the top's map-in buffer waits only for row writes and
       for map-out credit.
   * - ``fab_mo`` held
     - A write-through needs map-out credit, and the slice takes no UPDATE
       while three write-throughs wait, as in release 1.1. UPDATEs then
       wait in the top until ``fab_mo`` moves. ``fab_mo_ready`` never waits
       on ``fab_mi``, so this is no deadlock.
   * - ``fab_rq_ready`` held
     - Replays of lookups stop. UPDATEs are still taken: one of a
       replaying segment with no room is applied late.

16.7 Invariant checks
---------------------

The RTL of release 1.3 carries simulation-only assertions of the credit
counters, queues, buffers and the advance of the top, and of the slice's
lookup queue, map-in, map-out, request output, issue and resolve. Each
is checked only once the design's reset has been asserted for four
cycles, so a run that starts from random or unknown values, as a netlist
does, checks from its first full reset and not from a shorter pulse that
the reset synchronizer can pass from its own starting values. A failed
assertion prints a ``BENCH FAIL assertion:`` line that names the broken
invariant and fails the run. They are not synthesized.

16.8 Size and layout
--------------------

The bank adds 16 codewords of 32 bits and 16 valid bits, the waiting
marks and the turn, and the slots' row bits add 32 flops and the last two
loads. Both levels are synthesized from the 1.3 RTL and laid out by the
project's flow, not changed by an ECO, so release 1.3 has no change count.
The run records give the figures.

16.9 Owner rewrite and sync filter
----------------------------------

The owner rewrite of step 3 of Section 14.1 is offered to the slice's
issue stage only while no miss slot of the rewritten set and bucket is
open. A slot is idle once its fill has been written and its hold list has
replayed, held UPDATEs included, so every UPDATE of the bucket that the
slice has taken is applied before the rewrite, and a write-back after busy
clears carries it. This is the wait of Section 15.2, kept for a pending
slot as well as for a replaying one. It ends for the reasons given there.
Step 3 therefore also waits for the fill of each open slot of the bucket,
within the bound of Section 16.5, and for its replays. Held lookups replay
only with request credit, and a replayed UPDATE can wait behind the held
lookups of other slots, so busy stays 1 while ``fab_rq_ready`` is 0, as it
does in step 1 for the requests resolved before the write.

The top's sync filter judges each beat of the two-entry map-in buffer in
its first cycle there, against the SYNCs transferred up to the edge that
transferred the beat, and keeps that judgement while the beat waits. A
SYNC_ECHO that waits behind an UPDATE without credit while this reset's
SYNC leaves is therefore dropped, as the Holt-L2P interface, Section 4.3,
requires. The 1.1 design judges an echo when it reaches the head of the
buffer (Holt-L2P design review, fault 52).

16.10 Model of release 1.3
--------------------------

The message model of Section 14.6 checks release 1.3 with
``eco/v1.3/model.patch`` applied to the 1.1 copy of the models (``make
model-v13``). The pipeline model is not changed. The slot keeps the hold
list of two nodes and the held-UPDATE buffer of one entry of Section 13.1,
and the bank has one lane, since a segment is one entry. A fill is two
rows, the entry's row first and a row with no entry last, so that an
UPDATE can find its row written while the fill is still pending. The list
replays one node at a time after the last row, as in Section 15.5.

The slice's other miss slots are seen only through the buffer and the
bank. When an UPDATE is decided they may hold the buffer entry. One other
slot stands for the seven of the design. It can own the bank, be refused
it and wait, take it in its turn and complete its fill at any time, and it
passes a waiting slot at most once, as the turn counted from the slot
after the last owner allows. A row is loaded and written in one step, so
no UPDATE is tried again.

Five constants select the rules. ``BANK`` set to false gives release
1.1's decision, which writes an UPDATE of a pending slot through whenever
it finds no room. ``EARLY_APPLY``, ``BANK_FIRST`` and ``LATE_APPLY`` are
the early apply, the bank lane's place ahead of the buffer in the merge
and the late apply of Sections 16.1 and 16.2. With ``LATE_APPLY`` false an
UPDATE of a replaying slot with no room waits, as in release 1.1.
``REWRITE_AFTER_REPLAY`` is the owner rewrite's wait of Section 16.9, in
the model a wait while the slot replays.

The model adds these checks to those of Sections 13.1 and 14.6:

* a fill is dropped only while the bank is owned by another slot or
  allowed only to another slot, and never while its own slot owns it,
* a slot whose fill was dropped (a count of drops for each miss) keeps its
  waiting mark until it owns the bank or its fill completes, and only a
  pending slot owns the bank,
* no UPDATE stays at the head of the update queue for a fill or a replay,
  since it waits only for map-out credit,
* no write-back carries an entry older than an UPDATE held or banked
  before the entry's row was written,
* when an UPDATE is merged, applied or replayed, every later UPDATE of the
  entry that the slice has taken is still held live behind it, so the
  later one wins.

With two UPDATEs in all the model cannot show a drop that repeats without
limit. The bound of Section 16.5 follows from the first two checks and the
turn, and the count of other fills that a waiting slot lets pass is a
premise of the model, not a result.

Without the owner rewrite's wait the model finds fault 44 of the Holt-L2P
design review. The segment's UPDATE 1 is banked, the fill merges it and
the slot replays its lookup. UPDATE 2 of the same entry finds room and is
held late. The firmware writes ``POINTER``, the owner is rewritten and
busy clears, and a flush writes the segment back with PPA 1 to the new
owner, which keeps it in place of the moved copy. The move then drops the
old owner's kept UPDATE 2, whose replay is still to come.

The core reset fits in time only with one UPDATE and with no other slot
waiting, so it is a run of its own. The model with the reset and two
UPDATEs passed 13 million states in 280 s on one thread without ending,
and with one UPDATE and the other slot waiting it found no error in
7,460,792 states and 207 s on four threads.

Table 30 gives the runs of the message model's part of the run script on
the 1.3 copy, at commit e0d8aca with four threads for the first two and one
for the others.

.. list-table:: Table 30 Runs of the message model of release 1.3
   :header-rows: 1
   :widths: 50 14 8 28

   * - Model
     - States
     - Time
     - Result
   * - release 1.3
     - 5,597,316
     - 162 s
     - no error
   * - the same with the core reset, one UPDATE and no other slot waiting
     - 3,020,836
     - 68 s
     - no error
   * - release 1.1's decision (no bank, no late apply)
     - 39,890
     - 1 s
     - a fill dropped while the bank was allowed to its slot
   * - no bank
     - 39,890
     - 0 s
     - the same
   * - no late apply
     - 78,455
     - 1 s
     - an UPDATE waits at the head of the update queue for a replay
   * - no early apply
     - 62,531
     - 1 s
     - a fill dropped while the bank was allowed to its slot
   * - buffer ahead of the bank in the merge
     - 135,083
     - 1 s
     - an older UPDATE written over a later one
   * - no rewrite wait
     - 2,417,382
     - 49 s
     - a moved update newer than a write-back taken before the move
       (fault 44)

The model leaves out the following:

* the other entries of a segment and the bank's other 15 lanes, so an
  UPDATE of another entry of a banked segment and the cancel of one entry
  among several are not covered,
* fills whose entry row is not first, and the load of a row one edge
  before its write, so the UPDATE that is tried again is not covered,
* the other slots' own UPDATEs, lists and bank lanes, and more than one
  other slot, so the seven fills of Section 16.5 are not counted,
* the request channel, so replayed lookups leave at once, and fault 45
  shows as an UPDATE left at the head of the update queue, not as a stop
  of ``fab_mi``,
* the issue of Section 16.3 and the map-in hold of Section 16.4, so fault
  46 is not covered,
* a third UPDATE, and the core reset with two UPDATEs,
* the rewrite's wait for a pending slot, since the model's rewrite waits
  only while the slot replays, and the sync filter of Section 16.9, so
  fault 52 is not covered.
