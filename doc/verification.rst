=========================
Holt-L2P verification
=========================

The block is verified at the ports of ``l2p_top`` by one self-checking
testbench, ``l2p_tb``, written from the interface page and not from the
RTL. The design stands once, as ``dut``, with its own parameters. The bench
drives every port, models the fabric and the 16 flash controllers, and
judges every output against a reference model of the interface. It reaches
into no part of the design and writes no files.

1 Testbench
===========

1.1 Structure
-------------

Table 1 lists the files of the bench.

============================  ==================================================================
File                          Contents
============================  ==================================================================
``tb/l2p_tb.sv``              bench top: clocks, resets, port drivers, port checks, register
                              firmware, the eleven runs, watchdog and verdict
``tb/l2p_ref_model.sv``       package ``l2p_ref_pkg``: hash and inverse, SEC-DED encode and
                              decode, owner resolution, map contents with their update
                              history, and the scoreboard of outstanding lookups
``tb/l2p_fabric_model.sv``    package ``l2p_fabric_pkg``: the fabric and 16 controllers, each
                              with its own map, its kept updates and its own outbound queue
``tb/l2p_dut.svh``            the instance of ``l2p_top`` with its port connections, included by
                              the bench top and the four-state reset bench
``tb/l2p_tb.f``               file list for the simulator, run from the repository root
``tests/reset_x_tb.sv``       four-state reset bench (Section 4)
``tests/reset_x_tb.f``        its file list
``scripts/check_reset_x.sh``  runs the four-state reset bench and gives the verdict
============================  ==================================================================

The core clock period is taken from the plusarg ``+period_ns`` (0.909 ns
when it is absent). ``reg_clk`` runs at 10 ns with a 3.3 ns offset, so the
two clocks keep a non-integer ratio. Both resets are active low and are
driven away from either clock edge. All core-side checks and models run in
one ``always`` block on the rising edge of ``clk``, which reads the outputs
as they stood before the edge. The inputs change a quarter period after the
edge (1 ns after the edge of ``reg_clk`` on the register port), so no
gated clock inside the design can see them move at its edge. The run
sequences wait on falling edges, so they never race the checks. Random
choices come from a generator of the bench's own, so a seed gives the same
stimulus in every simulator.

1.2 Reference model
-------------------

The model keeps the truth of every map entry that a run touches: the
controllers' starting value (a fixed function of segment and entry, or a
value with injected errors) followed by every UPDATE in the cycle of its
transfer on ``fab_mi``. It judges each request as follows.

* The request must match the oldest outstanding lookup of its segment in
  tag, opcode and LBA, so a request without a lookup, a lost lookup and a
  change of order within a segment are all caught.
* ``dest`` must be the owner under some register state that was live
  between the lookup's acceptance and its request, leaving out every state
  in which the bucket lies between ``HANDOVER`` and ``POINTER``. A register
  write is taken as live from its request to its acknowledge.
* Status and PPA must be the SEC-DED decode of the value the entry held 16
  cycles before the lookup was accepted, or of any later update transferred
  before the request (Table 8 of the interface).

The controllers' maps start empty and take only write-throughs, complete
write-backs and replayed kept updates, so the final audit compares what the
block has returned with the reference.

1.3 Fabric and controllers
--------------------------

Each controller serves a FETCH with four FILL beats, rows 0 to 3, after a
latency set by the run, and answers SYNC with SYNC_ECHO. Its beats leave in
the order in which it makes them, and nothing made after a SYNC passes the
echo. The fabric offers one beat at a time on ``fab_mi`` from the
controllers in turn, holds it until it is taken, and may leave gaps. It
drives ``fab_mo_ready`` and ``fab_rq_ready`` at random and never from the
state of ``fab_mi``, as Section 4.4 of the interface requires. A
controller keeps every UPDATE it sends, releases it on its write-through
or on a write-back that holds its PPA, and on a SYNC applies every kept
update to its own map before any later fetch.

The firmware moves a bucket as Section 2.2 of the interface says. The
fabric knows which controller holds each bucket at each step, so a fetch
or a write-back that reaches the wrong one is caught even when the data
would agree. From the ``POINTER`` write until ``STATUS.busy`` is read as 0
a write-back of the bucket may reach either owner, and after that only the
new one, even before the map has moved. The move copies the old owner's map
with its kept updates applied, leaves in place every segment that the new
owner has already received by write-back, and hands the kept updates to the
new owner, which retires those that such a write-back returned. The fabric
can hold ``fab_mo_ready`` low once the SYNC beats after a core reset reach
a chosen controller.

2 Checks
========

Table 2 lists the checks made in every run.

===================================  ==================================================================
Port or item                         Check
===================================  ==================================================================
every valid and ready                never unknown once the first core reset has acted
``fab_rq``, ``fab_mo``               valid held with unchanged data until the transfer
``host_lk_ready``                    0 while the core is in reset, until ``CTRL.enable`` can be set, and
                                     until every controller has echoed this reset's SYNC
east outputs                         ``fab_mi_ready``, ``fab_rq_valid`` and ``fab_mo_valid`` 0 while the
                                     core is in reset
``fab_rq_data``                      Section 1.2 above, for every request
map-out after a core reset           SYNC to controllers 0 to 15 in order before any other beat
FETCH                                slice field equals the hash slice, a lookup of the segment is
                                     outstanding, destination allowed for the lookup and holding the
                                     bucket, no second fetch on a slice, slot and seq bit whose fill is
                                     still owed, beat field 0
write-back                           WB_ADDR followed by four WB_DATA beats, rows 0 to 3, to the same
                                     controller with no other beat between, unused fields 0, segment
                                     fetched before, destination as in Section 1.3 above, every entry
                                     a value that the entry has held
WRITE_THROUGH                        unused fields 0, returns an UPDATE that its destination sent
``reg_ack``                          rises only for an open request, 0 while the port is in reset and
                                     until a new request, never for a request held high across a port
                                     reset, never rises while the core is in reset, read data stable
                                     while high, every access answered
``STATUS.busy``                      never read as 0 while a lookup whose FETCH left before the
                                     ``POINTER`` write still has no request
registers                            ID, unlisted addresses, read-only registers, reset values, read-back
                                     of written values, ``STATUS`` fields where the run knows them
final audit                          after a flush, every touched entry at its holder equals the
                                     reference, and no controller still keeps an update
===================================  ==================================================================

The core is taken to be in reset from the fourth rising edge of ``clk``
after ``rst_n`` falls to the third after it rises, the window that the
entry and exit of Section 4.3 of the interface leave certain. The register
port is judged the same way on ``reg_clk``, and a register port reset held
over two edges is taken to have acted by the fourth edge after the pin
falls. The interface gives no time for an acknowledge that crosses as a
core reset begins, so the bench allows none. A register write cut by a core
reset and acknowledged after the reset ends must be in effect.

3 Runs
======

Each run is chosen by ``+test=NAME``, prints ``BENCH PASS`` as its last
line when every check has held, and otherwise prints one ``BENCH FAIL``
line for each miss (the first 40) and ends with ``$error``. A watchdog
stops every run at 60 us of simulated time. The plusarg ``+seed=N`` changes
the stimulus, and ``+trace_fabric`` prints a line for each fetch, first
fill beat and core reset. Table 3 lists the runs.

================  ===================================================================================
Run               Stimulus and what it adds to the checks of Table 2
================  ===================================================================================
``workload``      64 resident segments in 16 buckets on all four slices. After warming, a lookup is
                  offered in every cycle for 3,000 cycles, uniform over the resident segments with
                  runs of 16 lookups of one segment mixed in (a run starts at 6 % of the choices, so
                  about half of the lookups fall in runs), and an UPDATE of a resident segment is
                  offered every fourth cycle. Prints ``FIGURE lookups_per_cycle`` and
                  ``FIGURE updates_per_cycle`` over exactly that window. Flush and audit.
``latency``       Register map checks, a disable and re-enable, then 64 lookups of resident segments
                  one at a time. Prints ``FIGURE hit_latency_cycles`` (the worst) and fails above 11.
                  A lookup that misses fails the run.
``miss``          Back-to-back lookups of one missing segment and of two missing segments of one set.
                  Then eight rounds in slice 0 in which seven misses of set 20 hold the other miss
                  slots, a miss of set 40 or 41 with a 300-cycle fill takes the last free slot, the
                  last of the seven is looked up 48 times while its fill arrives (with gaps of 0 to 3
                  lookups), and a second miss of the same set with a 20-cycle fill follows. Every
                  entry of both segments of the set is then looked up. Then 2,500 cycles over 48
                  segments in four sets (12 to a set of 8 ways) with updates, so victims are dirty.
                  Fails without a write-back. Every fetch is also answered by a spurious fill with
                  the other seq bit before the real one and a repeated fill after it, both with
                  inverted words, which must be dropped. Flush and audit.
``update``        Four UPDATEs back to back on one row and two on one entry of a cached segment, the
                  same on a pending segment, pairs of UPDATEs of one entry on uncached segments
                  (written through), held-update overflow on eight pending segments with a first and
                  a last UPDATE of entry 5 of each, and six rounds of lookups of one entry around an
                  UPDATE of it. Then a segment made dirty is evicted by misses to its set while
                  ``fab_mo`` is held, and an UPDATE of it is sent while its WB_ADDR waits on the port.
                  The WRITE_THROUGH must follow the four WB_DATA beats. The run fails if that state is
                  not reached. Last, with ``fab_mo`` held, 18 UPDATEs of uncached segments of one bucket
                  and then one of a cached entry of that bucket must all be taken, and the entry is
                  looked up every third cycle for 60 cycles. Two more rounds send 16 ahead of it.
                  Flush and audit.
``reset_core``    Core reset in mid-traffic with dirty, held and in-flight UPDATEs. The first misses
                  after a reset are cut by a second reset while their fills are owed, and the block
                  is enabled before the old fills and the echoes arrive. A reset with one echo held
                  back behind an old fill (``STATUS`` and ``host_lk_ready`` must show it unsynced), a
                  restore that leaves out each of ``EPOCH``, ``POINTER`` and ``HANDOVER`` in turn, a
                  core reset during a ``POINTER`` write, a core reset at five phases of a
                  ``CTRL.enable`` write, and a 150-cycle reset with a lookup, an UPDATE and a register
                  read waiting in its first cycle. A second reset comes while the echo of controller 0
                  is held, with fetches owed from before the first, the old echo is released while the
                  new SYNC waits on ``fab_mo``, and no lookup may be accepted until the new echo of
                  controller 0 arrives. A ``POINTER`` write raised during a 300-cycle reset must be
                  acknowledged only after it and read back. Flush and audit.
``reset_reg``     Three register port resets under traffic, during a read and a write at three phases,
                  and four resets of two ``reg_clk`` edges at four phases of a read, each followed by a
                  read of another register in the first cycle after it ends. Two requests are held
                  high across a reset and must get no acknowledge. Registers and traffic are checked
                  to be unchanged. Flush and audit.
``rebalance``     Restored at ``POINTER`` = ``HANDOVER`` = 4092 with three buckets already in the next
                  table. Buckets 4092 to 4095 (slice 3, set 63) move under traffic. For even buckets
                  a slow miss is fetched before the ``POINTER`` write and busy must outlast its
                  request. A segment is then made dirty with lookups paused, the bucket is flushed
                  after busy clears and before the move, and at least one bucket must reach its new
                  owner by write-back. For odd buckets a miss is accepted behind eight slow misses that
                  hold every miss slot of the slice. If its request goes to the old owner, busy must
                  not have been read clear before it, and the bucket is flushed after the move. A miss
                  is held between the move and ``HANDOVER`` in every bucket, then the flip. After the
                  flip, with no register access, 400 lookups of cached segments must be accepted in
                  400 cycles. Buckets 0 to 3 then advance to the owner they already have, each with
                  ``fab_rq`` held from 40 cycles before the ``POINTER`` write, 10 to 13 requests of
                  slice 3 waiting and new lookups behind them at 25 % ready, and busy must clear
                  within 100 reads. Last, an UPDATE of a cached segment of bucket 37 is followed by a
                  core reset with ``fab_mo`` held after the SYNC to the new owner, the restore, the
                  advance and the move, and the lookup after ``HANDOVER`` must return the update.
                  Flush and audit.
``flush``         A flush after the fills alone must write nothing back. Then a flush under lookups
                  and updates, a second flush when quiet, then every flushed segment must hit and a
                  last flush must write nothing back. Then the eight segments of sets 12 and 25 of
                  slice 1 are made dirty and flushed with ``fab_mo`` held, and each is updated again
                  100 cycles into the flush. The flush must write each of them back exactly once.
                  Audit.
``ecc``           Starting maps with single errors at every bit position (data, check and parity
                  bits) and double errors, all entries looked up, then UPDATEs that make the rows
                  dirty and replace two entries. The flush must return the erroneous words
                  unchanged. Audit.
``backpressure``  Random ready on ``fab_rq`` (60 %) and ``fab_mo`` (50 %), gaps on ``fab_mi`` (30 %)
                  and on ``host_lk``, then 150 cycles without ``fab_rq_ready``, 200 without
                  ``fab_mo_ready`` and 100 without ``fab_mi_valid``, over 80 segments with misses.
                  Flush and audit.
``full``          Ten missing segments in slice 0 with fills 350 to 400 cycles late, 160 lookups of
                  them and 50 UPDATEs, so every miss slot, the hold SRAM and the held-update buffer are
                  full. Every lookup must be answered. Then 127 lookups of four missing segments of
                  slice 1, which leave one hold entry, and two UPDATEs of one of them. The first must
                  be held and the second written through. Flush and audit.
================  ===================================================================================

Table 4 gives the design review fault and the second review case that each
run covers.

================  =========================================  ============================================
Run               Design review fault                        Second review case
================  =========================================  ============================================
``workload``      2 (sustained rate)
``latency``       7 (registers after reset)
``miss``          3 (tag write seen by the next lookup)
``update``        4 (whole-row forwarding),                  1 (held update against written-through one)
                  25 (UPDATE behind held write-throughs)
``reset_core``    5 (stale fill), 7, 9 (repeated write)      4 (kept updates), 6 (enable rule)
``reset_reg``     7
``rebalance``     6 (stale owner), 8 (updates by owner)      2 (lookups held until ``HANDOVER``)
``flush``
``ecc``
``backpressure``  1 (map-in deadlock under back-pressure)    3 (map-out independent of map-in)
``full``          1 (map-in deadlock)                        5 (held-update buffer full)
================  =========================================  ============================================

Faults 10 to 12 concern timing, the clock tree and the power grid and are
covered by sign-off, not by the bench. Case 3 concerns a fabric that
breaks the rules of Section 4.4 of the interface. The bench models only a
fabric that keeps them, so it shows that the block makes progress under
those rules and not what happens when they are broken.

Table 5 gives the directed case for each fault that the Murphi models of
the Holt-L2P specification, Section 13, found.

===========================================  ======================  ==========================================
Counterexample                               Run                     Case
===========================================  ======================  ==========================================
stale SYNC_ECHO after a second core reset    ``reset_core``          second reset before controller 0 echoes
write-back to the new owner before the move  ``rebalance``           flush between busy and the move
kept updates across a move                   ``rebalance``           update, core reset, advance and move
write-through behind a write-back            ``update``              UPDATE while the WB_ADDR waits
two hold overflows on one fill               ``update``, ``full``    held-update overflow
===========================================  ======================  ==========================================

4 Four-state reset check
========================

``scripts/check_reset_x.sh`` runs ``tests/reset_x_tb.sv`` once in the
simulator in four states, so every register and memory of the design
starts unknown. Both resets are low from time 0 for 45 ns and then rise.
The bench answers the SYNC beats, reads ``ID`` and restores and enables the
block, so the outputs also leave their reset values. At every rising edge
of ``clk`` from the fourth on it requires ``host_lk_ready``,
``fab_rq_valid``, ``fab_mi_ready``, ``fab_mo_valid`` and ``scan_out[7:0]``
to be 0 or 1, and at every rising edge of ``reg_clk`` from the fourth on
``reg_ack`` and ``scan_out[8]``. The pins fall before the first edge, the
synchronizer of Section 4.3 of the interface has acted by the third edge
at the latest, and the domain's registers therefore hold their reset values
from then on. The script passes only on a clean exit of the simulator with
the bench's pass line and no failure line.

On the RTL as it stands every output is known from the fourth edge of each
clock, and unknown before it, so the start is indeed unknown:

.. code-block:: text

   RESET X PASS: judged from edge 4, known from clk edge 4 and reg_clk edge 4, 1004 clk edges
   check_reset_x: PASS

``scripts/check_reset_x.sh --short-reset`` lets both pins rise at 0.1 ns
and 0.23 ns, before the first edge of either clock, so no reset acts. It
fails as it must:

.. code-block:: text

   RESET X FAIL clk edge 4: host_lk_ready x fab_rq_valid 0 fab_mi_ready x fab_mo_valid x scan_out[7:0] 00000000
   RESET X FAIL clk edge 5: host_lk_ready x fab_rq_valid 0 fab_mi_ready x fab_mo_valid x scan_out[7:0] 00000000
   ...
   ERROR: tests/reset_x_tb.sv:131: RESET X FAIL: 20 checks failed
   check_reset_x: FAIL (simulator exit status 1)

5 Coverage
==========

Table 6 gives the coverage of the RTL by all eleven runs, from the
sign-off command's coverage check (``signoff run signoff/l2p_top.toml
--only coverage``, signoff 1.6d) on the RTL and bench as they stand. The
target of 90 % applies from RTL freeze.

=========  ==================  =========
Measure    Covered             Share
=========  ==================  =========
Lines      1,382 of 1,386      99.7 %
Branches   522 of 532          98.1 %
=========  ==================  =========

The points not reached are the default items of the miss slot and advance
state machines, the branch of the victim choice in which no way is free,
a refetch queued for another slot, an UPDATE that meets a replaying
segment with no hold space, an UPDATE row write that waits the whole 12
cycles, the issue of a write-back read while the victim is clean or a
write-back is running, one arm of the flush scan, the owner table port's
grant to a register access in one cycle, and one arm of the register
block's access. Reaching the victim and refetch branches needs a set whose
ways are all pending or held together with hold overflow, and the register
branches need owner table accesses timed against lookups.

6 Mutation
==========

The sign-off command's mutation check draws 30 mutants over all modules
and 20 more in control logic, and needs 26 and 14 of them caught. On the
RTL and bench of commit b04c703 it caught 23 of 30 and 16 of 20. Each
survivor was traced to its effect at the ports, and a case was added to a
run wherever the specification fixes the outcome. Table 7 gives those
survivors, numbered as the check numbers them, and the run that now fails
on each.

====  ======================================  =============================================  ===============
No.   Change                                  Effect at the ports                            Caught by
====  ======================================  =============================================  ===============
2     ``l2p_slice_read.sv``, the busy mark    A second miss of a set takes the way that      ``miss``
      of way 5 compares slot 7 with way 1     slot 7 still waits on, and a later lookup of
                                              it returns the other segment's entries
6     ``l2p_slice_hold_lists.sv``, the        The lists of different segments replay in      ``miss``
      replay rotation stays on the slot       another order
      just served
9     ``l2p_slice_issue.sv``, a new lookup    127 lookups leave two hold entries, so the     ``full``
      keeps two hold entries back             second of two UPDATEs is held, not written
                                              through
14    ``l2p_top_advance.sv``, the owner       A lookup is held at ingress every few cycles   ``rebalance``
      table request stays set after the       after the first advance (336 in 400 cycles)
      first advance
15    ``l2p_slice_pkg.sv``, one bit of the    A miss after two back-to-back hits in          ``miss``
      pseudo-LRU state forwarded between      opposite halves of a set of slice 0 evicts
      hits of one set stuck at 1              the way used third last
16    ``l2p_slice_owner_rewrite.sv``, the     Busy clears while four map-out descriptors     ``rebalance``
      drain count is four short               still wait in slice 0 with ``fab_mo`` held,
                                              and write-throughs of the moving bucket
                                              reach the old owner after the move
21    ``l2p_slice_cache_state.sv``, one       Way 7 of set 34 in slice 2 is never chosen,    ``miss``
      pseudo-LRU bit stuck at 0               and way 6 is evicted soon after its use
91    ``l2p_slice_miss_slots.sv``, slot 6     A lookup that joins the list as it empties     ``miss``
      goes idle during an append              is lost or leaves out of order
93    ``l2p_slice_request_out.sv``, every     An older request waiting in entry 0 takes      ``rebalance``
      push in slice 3 also writes the phase   the phase of a newer one, and busy never
      of entry 0                              clears
99    ``l2p_slice_write_back.sv``, the flush  The flush writes a segment back again when it  ``flush``
      returns to way 0 after each             was updated while the flush stood in its set
      write-back
108   ``l2p_slice_issue.sv``, the wait count  The row write of an UPDATE that meets a        ``update``
      of an UPDATE row write stays at 0       sequential run waits until the run ends, so
                                              the run loses one slot instead of two
====  ======================================  =============================================  ===============

Table 8 gives the cases added for mutants 6, 15, 16, 21 and 108.

=======  ===============  ===================================================================
No.      Run              Case
=======  ===============  ===================================================================
6        ``miss``         With map-in held, segment A of slice 1 gets 8 held lookups and a
                          stream of its lookups for 80 cycles (about 90 entries), and
                          segment B of the slice 8 held lookups. A's fill returns after
                          20 cycles and B's after 200, while A's list still replays, and
                          the stream goes on until 400 cycles after B's fill. B's lookups
                          must all leave within 104 cycles of its fill completion: 16 pops
                          of the two lists in turn at 4 cycles each, and 40 cycles of
                          pipeline.
15, 21   ``miss``         Set 34 of each slice is filled with eight segments, one miss at a
                          time, and all eight are made dirty, so every later miss shows its
                          victim as a write-back. In each of eight rounds three resident
                          segments are looked up, the last two back to back, and a new
                          segment then misses. The victim must be none of the three. The
                          new segment is made dirty in turn.
16       ``rebalance``    With ``fab_mo`` held, 10, 9, 8 or 7 UPDATEs of uncached segments of
                          bucket 3 and then three of the moving bucket (38 to 41, slice 0)
                          are written through, a flush starts, and the bucket is advanced.
                          The firmware moves the bucket as soon as it reads busy as 0, even
                          with ``fab_mo`` still held. No update of the bucket may stay kept
                          by a controller after the round.
108      ``update``       64 lookups of one cached segment of slice 1 are offered in
                          consecutive cycles, and an UPDATE of another cached segment of the
                          slice arrives 8 cycles in. The 64 requests must leave over exactly
                          66 cycles.
=======  ===============  ===================================================================

The specification keeps a pseudo-LRU state for each set of eight ways. The
bench reads it as the binary-tree pseudo-LRU that is customary for eight
ways. Each node of its three levels points away from the half, quarter or
way below it that was used last, so the way that the tree names was used
before at least one way of each of the three other subtrees on its path.
The victim is therefore never one of the three ways of its set used last.
The check needs no knowledge of where a segment is placed. The rounds are
ordered for a set filled in way order, so that the last two uses fall on
sibling ways, or on the ways whose quarter a stuck node points back to.
Mutant 15 corrupts only the state that a hit passes to a hit of the same
set in the next cycle, so the last two uses of each round are back to back.

Busy clears only once the owner rewrite is reported done, and the slice
reports it only once every map-out beat that it made earlier has left it
(interface, Table 9, ``adv_done``). With ``fab_mo`` held the slice can pass
no more beats on than its map-out credit allows (interface, Table 10), so
write-throughs made before the ``POINTER`` write stay in the slice and busy
must stay set. Under mutant 16 busy reads 0 in the first round while
``fab_mo`` is held, the firmware moves the bucket with its three updates
still kept by the old owner, and the write-throughs then return them to the
old owner after the move, so the new owner keeps them for good. The four
rounds leave 4, 3, 2 and 1 descriptors in slice 0 at the rewrite, as a
trial with a probe on the slice's queue showed, so a map-out path of one
beat more or less outside the slice still meets the mutant.

Section 3.1 of the specification gives an UPDATE that reaches a slice
during a sequential run two slots ahead of the run, its read after 12
cycles of waiting and its row write after 12 more. Under mutant 108 the
row write waits until the run ends, and the 64 requests leave over 65
cycles.

Mutant 6 makes the hold lists serve the slot just served again before the
next slot, so of two lists that replay together the first is emptied
before the second starts. It survived the cases above: the order of
requests of different segments is free (Table 8 of the interface), and the
specification then gave no bound on the wait of one list behind another.
The Holt-L2P specification, Section 2.2, now states that ready lists replay
in turn, one entry of each, which the RTL of both designs already did.
New lookups of a segment with held entries are granted only when no replay
waits, so a stream of them alone does not keep a list open (about three
pops for two appends were seen). Its case in Table 8 therefore builds a
long list first.

On the RTL as written B's lookups left 37 cycles after the fills in both
designs, and under mutant 6 337 cycles after (``BENCH FAIL ... replay
turns: held lookups of e579c9a66 answered 337 cycles after the fills, bound
104``, in the simulator and in Verilator). Before this case the check
(``signoff run signoff/l2p_top.toml --only mutants``, signoff 1.6d)
caught 29 of 30 (96.7 %) and 20 of 20 (100 %). With it, the release runs
of the top and of the ECO top at commit 3a110f3 catch 30 of 30 and 20 of
20.

The slice's own draw (``signoff run signoff/l2p_slice.toml``, the release
run at commit 3a110f3) catches 29 of 30 (96.7 %) and 18 of 20 in control
logic (90 %). Its three survivors change no outcome that the specification
fixes. Each was applied by hand to a copy of
the frozen RTL and run through the 11 runs in the simulator at seeds 1, 2
and 3, with a trace of every transfer and register acknowledge at the ports
compared against the RTL as written.

* Mutant 21, ``l2p_ram_128x64.sv:14``, the hold SRAM's write enable stuck
  at 1. All 33 traces are unchanged. The extra write reaches only the entry
  being popped, whose old word is read out and which is written again at
  its next append. It is equivalent only with the SRAM model used here,
  which returns the old word on a write.
* Mutant 107, ``l2p_slice_read.sv:69``, ``named`` stuck at 1 in the term
  of way 7. All 33 traces are unchanged. Only a flush step of way 7 selects
  a row, and a flush step uses neither the row nor the entry.
* Mutant 106, ``l2p_slice_miss_slots.sv:88``, ``drop_pending`` stuck at 0
  in the fill acceptance. Each beat of a dropped fill that arrives after
  the drop is written into the reserved way and takes a data SRAM cycle,
  and the way turns valid at the dropped fill's last beat, while its miss
  slot stays open until the refetch has rewritten all four rows. The miss
  and rebalance traces differ at seed 1 and the miss trace at seeds 2 and
  3, each from within 20 cycles after such a beat, in the order of
  requests and map-out beats of different segments. Written with inverted
  data, the late beats gave exactly the mutant's traces, so no row of a
  dropped fill reaches a port. Whether such a beat takes a data SRAM cycle
  is fixed neither by the interface nor by the specification, so no case
  was added, and the mutant stays a listed survivor.

Mutants 17 and 97 of the same draw are caught by the cases of Section 9
(Table 12).

7 Readings of the interface
===========================

Where the interface leaves a choice to the bench, the bench reads it as
follows.

* On a SYNC a controller applies its kept updates and then forgets them.
  If it kept them, a later SYNC would replay a value that a newer write-back
  had already replaced.
* An echo counts once its controller has taken this reset's SYNC, whatever
  reset the echo answers.
* A second FETCH on a slice, slot and seq bit whose four fill beats are
  still owed is an error, because the block could not tell the two fills
  apart.
* A write-back of a segment of a moving bucket may reach either owner
  from the ``POINTER`` write until ``STATUS.busy`` is read as 0, and only
  the new owner after that. A fetch of that bucket may reach the old owner
  until the move and the new owner once ``HANDOVER`` is written.
* A new owner that received a write-back of a moving bucket before its map
  retires the moved kept updates that the write-back holds, as if it had
  come after the move.
* A request starts when ``reg_req`` rises, so a level held across a
  register port reset is not a new request.
* ``STATUS.busy`` covers a lookup whose FETCH left before the ``POINTER``
  write, since that lookup was resolved under the old pointer.
* Bits of a register outside its listed fields are not checked, and
  ``OWNER_INDEX`` is not checked after a core reset.
* A register write cut by a core reset may take effect before the reset,
  after it, or both, so a ``POINTER`` of 0 or 1 is accepted after a cut
  write of 1.
* A new lookup with room goes ahead of an UPDATE that has not waited 12
  cycles, and one hold entry is kept back for an UPDATE (Holt-L2P
  specification, Section 2.2). Lookups of pending segments therefore take
  127 of the 128 hold entries before an UPDATE that follows them, and of
  two such UPDATEs the second finds no hold space.
* Only ``OWNER_VALUE`` accesses take the owner table port from lookups, so
  with no register access a lookup is accepted in every cycle after an
  advance, as before one.
* A flush writes a segment back at most once. A segment that is dirty when
  the flush reaches it is written back, and one updated after that stays
  dirty until a later flush.

8 What is not covered
=====================

* A fabric that breaks Section 4.4 (case 3), UPDATEs from a controller that
  no longer owns the bucket, and ``OWNER_VALUE`` writes under traffic of the
  same bucket.
* A lookup rate above one per cycle is never offered, and a hot single
  segment with UPDATEs to its slice is not measured.
* The victim is judged only against the three ways of its set used last
  (Section 6). The fill latency inside the block is judged only by the
  ECO's probe, and the order of requests of different segments only as
  far as the replay rule of the specification, Section 2.2, bounds it.
* In the frozen and ECO designs of release 1.0, a WRITE_THROUGH of a moving
  bucket that has left the slice and waits in the top's map-out queue does
  not hold busy. In a trial with ``fab_mo`` held and the three
  write-throughs of the bucket all past the slice, busy cleared at once,
  and a firmware that moved the bucket on reading busy as 0 left the three
  updates kept by the new owner for good. The runs of Table 8 keep at least
  one descriptor in the slice, so the 1.0 bench does not judge the case.
  The bench of release 1.1 judges it, and its run ``drain`` fails on the
  ECO design's RTL (Section 10).
* The scan ports and scan shift are left to a separate short simulation.
* Whether a register access cut by a register port reset was performed is
  not observable, because every register write is idempotent.
* A ``POINTER`` write cut by a core reset and acknowledged during it may
  read back as either value. The mutation trial left two terms of the
  register port's acknowledge and one term of its idle condition
  uncaught, because no reset phase that the runs try shows a difference.
  A sweep of core resets over every phase of an access would be needed.

9 Bench of the ECO
==================

The ECO of the Holt-L2P specification, Section 12, keeps the frozen bench
and RTL as they are. Its bench is ``eco/bench.patch``, which make applies
to a copy of ``tb/`` in ``patched/eco/tb`` beside the ECO RTL
(``eco/rtl.patch``, applied to a copy of ``rtl/`` in ``patched/eco/rtl``).
The patch makes the reference model predict the ECO design in every run
and adds the run ``+test=eco_merge``. The fabric model can then space the four FILL beats
of a fill, so that UPDATEs meet beats in flight, and it checks each
write-back entry by entry against the newest UPDATE that the slice took
before the entry's row was written. Every run also checks that lookups of
one entry never return an older value after a newer one.

The fill latency is checked by ``tb/l2p_fill_probe.sv``, which is bound
into every slice. Every FILL row must reach the data SRAM pins exactly 3
cycles after its beat reaches the slice pins, and the rows that a case
names must carry the expected address and lanes, merged lanes included.
The sign-off command runs the bench in a simulator that may not reach
inside the design, so the probe is in the simulator's file list
(``tb/l2p_tb.f`` of the copy) and not in the sign-off bench. With the
latency of the probe set to 4 cycles, every row failed.

Table 9 lists the cases of ``eco_merge``, all in slice 0.

====  ======================================================================  ===================
Case  Stimulus and check                                                      Review fault
====  ======================================================================  ===================
1     Two UPDATEs each of entries 5 and 13 held before their rows, with       26
      lookups between them. The newest wins in the row and in the lookups.
2     UPDATEs at the interface's bounds: one 16 cycles ahead of its row in a
      quiet slice (merged), one just after its row (late).
3     Beats 70 cycles apart: a late UPDATE after row 0 and a merged one       27, 29
      ahead of row 2, UPDATEs after the last beat with a lookup behind a
      late UPDATE while the list is stalled, a flush during the stall and a
      second flush after the replays.
4     A flush right after the fill with replays held back. The write-back
      carries the merged entries with the check bits of the new PPA in
      place of error lanes. An UPDATE with an unchanged PPA still makes
      the way dirty, a fill with nothing merged stays clean, and the dead
      replays do not make the way dirty again.
5     Overflow while the fetch is outstanding. The older held UPDATE is       30
      cancelled, the write-through reaches the owner ahead of the refetch,
      and an UPDATE sent after the dropped row merges into the refetched
      row.
6     Three overflows in three fetch round trips, then none: exactly four     28
      FETCHes, and every lookup is answered.
7     A core reset between two rows of a fill.
8     An eviction as soon as the slot is idle. The write-back carries the
      merged entries.
====  ======================================================================  ===================

The run counts an UPDATE as merged only when it left at least 60 cycles
ahead of its row, except in case 2, which uses the 16 cycles of the
interface's rule (Holt-L2P interface, Section 7). Each case checks that
its timing was reached and fails otherwise.

Table 10 gives the outcome of ``eco_merge`` on both designs.

==============  =================================================  ===========================================
RTL             Command                                            Outcome
==============  =================================================  ===========================================
frozen          ``make eco-merge-frozen`` (the ECO bench on        18 checks fail, among them ``stale
                ``rtl/``, in the simulator)                        write-back of segment 74cd710ce entry 2
                                                                   carries 48a20001, expected 50a20002``
ECO             ``make eco-test`` (sign-off ``lock``, ``design``,  ``BENCH PASS`` in all 12 runs, coverage
                ``bench`` and ``coverage`` of                      passes; hit latency 9 cycles, 1.000
                ``signoff/l2p_top_eco.toml``)                      lookups and 0.250 updates a cycle
==============  =================================================  ===========================================

In the simulator the ECO RTL passed all 12 runs, ``eco_merge`` also with
seeds 2 to 4, with 78 fill rows written at the data SRAM pins 3 cycles
after their beat, 32 of them judged by their lanes. The slice pipeline
model of the ECO (``eco/model.patch``, ``make model-eco``) is described in
the Holt-L2P specification, Section 13.5.

The whole sign-off run of the ECO slice at commit de9037f drew its own 30
mutants from the ECO RTL and ran them against the ECO bench. It caught 28
of 30 (93.3 %) and 18 of 20 in control logic (90 %), above the 85 % and
70 % of the specification. Each of the four survivors was applied by hand
to a copy of the ECO RTL and run through every run of the ECO bench in the
simulator, with a trace of every transfer and register acknowledge at the
ports compared against the RTL as written. Table 11 gives them, numbered as
the check numbers them.

====  ======================================  =============================================  ===============
No.   Change                                  Effect at the ports                            Caught by
====  ======================================  =============================================  ===============
17    ``l2p_slice_pkg.sv:135``, bit 0 of the  After ways 6, 7 and 0 of one set are hit back  ``miss``
      node index ``1 + way[2]`` stuck at 1    to back, the upper-half node keeps the
      in the pseudo-LRU state forwarded       direction of an older use, and the next miss
      between hits                            evicts way 6
21    ``l2p_ram_128x64.sv:14``, the hold      None. The extra write reaches only the entry   equivalent
      SRAM's write enable stuck at 1          being popped, whose old word is read out and
                                              which is written again at its next append
97    ``l2p_slice_write_back.sv:71``, the     ``FLUSH`` reads 0 once the scan ends, while    ``flush``
      flush mark of a write-back loaded       the last write-back still waits in the slice
      outside its claim, so it stays 0
107   ``l2p_slice_read.sv:69``, ``named``     None. Only a flush step of way 7 selects a     equivalent
      stuck at 1 in the term of way 7         row, and a flush step uses neither the row
                                              nor the entry
====  ======================================  =============================================  ===============

Mutants 21 and 107 left the port trace of all 12 runs unchanged, with the
old bench at seed 1 and the new one at seed 2, and the reasoning in the
table shows why. Mutant 21 is equivalent only with the SRAM model used
here, which returns the old word on a write. Table 12 gives the cases
added for mutants 17 and 97. Both sit in the shared bench and run on both
designs, and each fails under its mutant in the simulator (mutant 17 also
in Verilator), with ``victim ... is among the three segments used last``
and ``register 0018 reads 00000000, expected 00000001``.

=======  ===============  ===================================================================
No.      Run              Case
=======  ===============  ===================================================================
17       ``miss``         A ninth replacement round looks up way 4 of set 34 alone and then
                          ways 6, 7 and 0 back to back. The victim of the next miss must be
                          none of ways 6, 7 and 0.
97       ``flush``        Three segments of slice 0 are made dirty (15 map-out beats), and
                          ``fab_mo`` is held before ``FLUSH`` is written. After 600 cycles
                          ``FLUSH`` and ``STATUS.flushing`` must still read 1, because the
                          last write-back cannot leave the slice (Holt-L2P interface,
                          Section 2). Once ``fab_mo`` is released the flush must end, with
                          each segment written back exactly once.
=======  ===============  ===================================================================

The rule of mutant 97 was added to the interface with the case: a flush
ends only once its last write-back has left its slice. The RTL of both
designs already kept it. With these cases the release run of the ECO
slice at commit 3a110f3 drew the same mutants and caught 29 of 30
(96.7 %) and 19 of 20 in control logic (95 %), leaving only mutants 21 and
107.

10 Bench of release 1.1
=======================

The 1.1 design (Holt-L2P specification, Section 14, and Holt-L2P
interface, Section 8) clears ``STATUS.busy`` and ends a flush only once the
slice's map-out beats that wait in the top have been transferred on
``fab_mo``. Its bench is ``eco/v1.1/bench.patch``, which is applied to a
copy of the ECO bench (Section 9) and adds the drain cases. Sign-off takes
at most twelve runs, so the run ``+test=rebalance`` of the 1.1 bench runs
them after its own cases, from a second power-up with fresh models, within
a watchdog of 125 us. They also run alone as ``+test=drain``, which ``make
v11-drain-eco`` runs on the ECO design's RTL, where it must fail. The other
eleven runs are unchanged and run on both designs.

The patch changes the models in three places. The fabric fails a
WRITE_THROUGH that reaches a controller after the firmware has moved its
bucket away, in every run, because the new owner then keeps the moved
update for good. The fabric can let a set number of map-out beats leave and
then hold ``fab_mo`` again, and it records every map-in beat with the cycle
of its transfer. The reference model gives the oldest lookup that still has
no request, so the bench sees when step 1 of busy can have completed.

10.1 Checks
-----------

The run keeps, for each case, the beats that a clear must follow. For busy
these are the WRITE_THROUGHs of every UPDATE that the old owner sent for the
bucket before the ``POINTER`` write. For a flush they are the write-backs of
the segments that were dirty when ``FLUSH`` was written. Table 13 lists the
checks that the run adds to those of Table 2.

===========================  ==========================================================================
Item                         Check
===========================  ==========================================================================
read of 0                    a read of busy, ``flushing`` or ``FLUSH`` that returns 0 is acknowledged
                             after the transfer of every beat that its clear must follow
read of 1                    a read raised after the bound of Section 10.2 returns 0
waiting ``POINTER`` write    a write raised while busy is 1 is acknowledged only after every beat of
                             the earlier bucket has been transferred
WRITE_THROUGH                never reaches a controller after its bucket has moved away (every run)
flush write-backs            each dirty segment is written back exactly once
core reset in a drain        busy and ``flushing`` read 0 after it, and no beat held in the top at
                             the reset is sent afterwards
timing of each case          the beats wait in the top (the head of the lane at ``fab_mo``, or busy
                             read as 1 while ``fab_mo`` is held), other slices' beats leave between the
                             lane's beats where the case needs them, and each write was raised while
                             the state it tests held
===========================  ==========================================================================

Only the head of the output buffer is seen at the port. The bench takes a
beat as waiting in the top when its slice has at most eight beats in the
block, the depth of the slice's map-out credit, and they were decided more
than 40 cycles before. Every case of this kind also shows its first beat at
``fab_mo`` while the port is held.

10.2 Bounds
-----------

Busy clears at most four cycles after the 130th beat transferred on
``fab_mo`` after the tracker's mark, and a flush ends within the same
bound for each slice (Holt-L2P interface, Section 8). The Holt-L2P
specification, Section 14.3, gives three cycles for the flush. The bench
keeps the interface's four for both.

The mark follows steps 1 to 3 of busy, or the end of a slice's scan, and
none of them is seen at the ports. The bench therefore counts from an
anchor, a cycle by which the mark has certainly happened. Table 14 gives
the allowances from which the anchors are built.

=====================  ========  ===============================================================
Allowance              Value     Covers
=====================  ========  ===============================================================
fence                  32        an UPDATE entering its slice's update queue and being taken,
                                 after the 12 cycles that it can give way to lookups
rewrite                64        the advance of the top, one read and one write of the tag row
                                 three cycles apart, and the slots ahead of owner rewrites
completion             8         the slice's completion register and the top's registered copy
scan                   1,100     512 flush steps at one slot each, when at least every second
                                 slot is free for them
=====================  ========  ===============================================================

For busy, step 1 is complete once every lookup accepted before the write's
acknowledge has its request. The fence (step 2) then waits for at most the
two beats of the map-in buffer and the four UPDATEs of the slice's update
credit. The bench bounds the entry of each such UPDATE into its slice by
its own transfer when fewer than eleven WRITE_THROUGHs of its slice (the
eight of the top's queue and three waiting in the slice) are still in the
block ahead of it, and otherwise by the transfer of those WRITE_THROUGHs.
A beat of the map-in buffer that waits for its own slice's credit counts
that slice's UPDATEs the same way. The fence allowance and then the
rewrite allowance follow.

When every beat of the slice in the case fits in the top's queue, step 3
ends with the rewrite, and the anchor is the later of that and the release
of ``fab_mo``. Otherwise the slice's older beats must first leave it, and
the anchor is also no earlier than the completion allowance after the last
transfer of a beat of the slice decided before the rewrite. For a flush
with every write-back in the top, the anchor is the later of the scan
allowance after the ``FLUSH`` acknowledge and the release. Otherwise it is
the scan allowance after the later of the acknowledge and the last
write-back of the flush.

From the anchor the bound is the cycle four cycles after the 130th
transfer. Where the slice's lane carries only beats that the bench knows,
a tighter bound applies, four cycles after the later of the lane's last
beat and the beats that stood in the output buffer at the anchor. Those
have left by the second transfer after the anchor, or by the first cycle
after it without ``fab_mo_valid``, in which the buffer is empty.

A read returns the value of some cycle between its request and its
acknowledge. A read of 0 is therefore judged at its acknowledge and a read
of 1 at the cycle in which ``reg_req`` rose. Reads follow each other about
55 cycles apart, so a late clear is seen only when a read is raised after
the bound and before the clear. For this, cases 1 and 2 let all but the
last owed beat leave, hold ``fab_mo`` again, read, and raise the next read
12 cycles after the final release.

10.3 Cases
----------

Table 15 lists the cases of ``drain``. All moving buckets are in slice 0,
buckets 0 to 15 in set 0 and bucket 16 in set 1, and advance one at a
time, each from its own old owner to its own new one. Lookups of the moving buckets are never made between the
``POINTER`` and ``HANDOVER`` writes.

====  ===========================================================  ==================================
Case  Stimulus                                                     Check
====  ===========================================================  ==================================
1     The trial of Section 8. With ``fab_mo`` held, three          Busy reads 1 while ``fab_mo`` is
      WRITE_THROUGHs of bucket 0 pass the slice and the first      held and while the last
      waits at the port. The firmware moves the bucket as soon     WRITE_THROUGH is held alone, and
      as busy reads 0. Two beats leave, the port is held again,    clears within the lane bound. No
      then released.                                               update reaches the old owner
                                                                   after the move.
2     One dirty segment in each slice (20 beats), ``FLUSH``        ``FLUSH`` reads 1 through the
      written with ``fab_mo`` held over eight reads 150 cycles     hold and with the last beat held,
      apart, then 19 beats released.                               and reads 0 within the lane bound
                                                                   once all 20 have left.
3     At 35 % map-out ready, lookups and UPDATEs of slice 0's      Busy clears within the lane
      cached segments go on while 12 WRITE_THROUGHs of each        bound, after the eight. At least
      other slice fill their lanes and eight of bucket 1 wait in   16 beats of other slices leave
      slice 0's lane. The port is held until the ``POINTER``       while slice 0's lane drains.
      write.
4     As case 3, with a stream of WRITE_THROUGHs of other          Busy clears after the four, and
      buckets of slice 0 behind the four of bucket 2 at 15 %       the 130-transfer bound is judged
      ready, so the lane is unknown to the bench.                  from the anchor. Write-throughs of
                                                                   other buckets of slice 0 leave
                                                                   while busy is set.
5     Every cached segment made dirty, ``FLUSH`` and the           Both clear after their own beats
      ``POINTER`` write past bucket 3 under traffic at 35 %,       and within their bounds. Each
      with three WRITE_THROUGHs of the bucket queued behind        segment is written back once.
      write-backs of slice 0 and one dirty segment of the
      bucket.
6     ``POINTER`` past bucket 5 written while busy waits for       The second write is acknowledged
      three WRITE_THROUGHs of bucket 4, both buckets with beats    after the release and after the
      held in the top, ``fab_mo`` released 500 cycles later.       three beats. Busy of bucket 5
                                                                   clears within the lane bound.
7     ``FLUSH`` and the ``POINTER`` write past bucket 6 at once,   Busy and ``flushing`` read 1 for
      ``fab_mo`` held for 3,000 cycles with lookups going on.      3,000 cycles and clear within the
      Slice 0's lane holds the bucket's write-back and three       lane bound once released.
      WRITE_THROUGHs, eight beats.
8     Core reset with busy and ``flushing`` set and their beats    Both read 0 after the reset, and
      in the top.                                                  the held beats are never sent.
                                                                   The advance is then made again.
9     Register port reset during a ``STATUS`` read while busy      Both still read 1 after the port
      and ``flushing`` wait for beats in the top.                  reset, and clear within the lane
                                                                   bound once released.
10    A second ``FLUSH`` once the first has passed every set       ``flushing`` stays 1 and covers
      with its write-back held in the top, and a new dirty         both write-backs.
      segment.
11    Core reset while a ``POINTER`` write waits for busy          The waiting write is acknowledged
      (buckets 12 and 13).                                         after the reset and reads back,
                                                                   and the held beats are never sent.
12    Register port reset while a ``POINTER`` write waits for      The first read after the reset is
      busy (buckets 14 and 15), then a read of ``POINTER``.        acknowledged after the beats of
                                                                   bucket 14 and reads the written
                                                                   value.
13    With ``fab_mo`` held, 18 UPDATEs written through by slice    Busy clears only after that
      1 leave the last of them in the map-in buffer waiting for    WRITE_THROUGH has left, and the
      credit, and the UPDATE of bucket 9 is taken behind it.       firmware, which moves the bucket
      Slice 0 is idle when the ``POINTER`` write is made.          at once, loses no update.
14    Buckets 10 and 11 each get four UPDATEs in a stream that     Busy clears after the four
      saturates slice 0's lane at 15 % ready, and the              WRITE_THROUGHs.
      ``POINTER`` write follows the last transfer.
15    With ``fab_mo`` held, ten WRITE_THROUGHs of bucket 0 fill    Busy reads 1 after every single
      slice 0's lane and the output buffer, and three of bucket    release until the three
      16 (set 1) then wait in the slice. ``FLUSH`` is written      WRITE_THROUGHs of bucket 16 have
      with one dirty segment of slice 0, and the ``POINTER``       left, and clears within the lane
      write past bucket 16 follows the scan allowance. The port    bound. The bucket's beats leave
      is then released one beat at a time, each release            after the tenth transfer that
      followed by a ``STATUS`` read.                               follows the write.
====  ===========================================================  ==================================

Case 13 tests the fence of step 2 of busy. Without it the slice rewrites
the owners at once and busy clears with the UPDATE still in the map-in
buffer. Its WRITE_THROUGH returns to the old owner after the move.

Case 15 places four map-out descriptors in slice 0 when the rewrite of
bucket 16 resolves. The slice takes no UPDATE while three of its
WRITE_THROUGHs wait for credit, so the fourth is the flush write-back. The
slice must report the rewrite done only once all four have left it, and
busy stays set until the write-back has left too. A trial with a probe on
the slice's queue counted four descriptors at the rewrite.

10.4 Outcome
------------

Table 16 gives the outcome of the run in the simulator on both designs.
The 1.1 RTL is ``eco/v1.1/rtl.patch`` applied to the ECO RTL, and the 1.0
runs use the 1.1 bench with the ECO RTL, as ``make eco-merge-frozen``
does for the ECO bench.

=================  ==========  =========================================================================
RTL                Runs        Outcome
=================  ==========  =========================================================================
1.1                all 12 and  ``BENCH PASS`` in every run. ``drain`` takes 56,176 cycles (51.1 us of the
                   ``drain``,  60 us watchdog), and ``rebalance`` with the drain cases 87,529 cycles
                   seed 1      (79.6 us of its 125 us)
1.1                ``drain``,  ``BENCH PASS``
                   seeds 2-13
ECO (1.0)          the other   ``BENCH PASS``
                   12 runs,
                   seed 1
ECO (1.0)          ``drain``,  50 checks fail at seed 1 (before case 15, 44, and 39 to 46 at seeds 2 to 5), among them
                   seeds 1-5   ``write-throughs in the top: busy read 0 at cycle 14657 before the
                               WRITE_THROUGH of segment 966ebb8cf entry 0 and 2 more owed beats
                               were transferred`` and ``WRITE_THROUGH of segment 966ebb8cf entry 0
                               reached controller 3 after bucket 0 moved to 8, so its update is lost``
=================  ==========  =========================================================================

On the ECO design every case fails except cases 4 and 5, where busy and
the flush happened to clear after their beats. Those two judge the bound
rather than the order.

Table 17 gives the figures of the 1.1 run at seed 1 for the cases with a
known lane, in cycles of the run. A clear is placed by the acknowledge of
the first read of 0, so it lies up to one read spacing after the actual
clear.

====  ============  ===============  ======  =========  ==========
Case  Bit           Last owed beat   Bound   Read of 0  Reads of 1
====  ============  ===============  ======  =========  ==========
1     busy          16,612           16,617  16,704     12
2     ``FLUSH``     20,022           20,027  20,114     10
3     busy          21,128           21,275  21,280     2
6     busy          26,581           26,959  26,946     1
7     busy          32,054           32,078  32,138     12
7     flushing      32,074           32,078  32,138     13
9     busy          36,368           36,372  36,450     3
9     flushing      36,373           36,377  36,450     3
10    flushing      39,673           39,677  39,751     2
13    busy          45,927           46,032  46,142     7
15    busy          54,571           55,409  55,493     18
====  ============  ===============  ======  =========  ==========

In case 6 the row is that of bucket 5, whose own beats had left before
its ``POINTER`` write was performed, so the bound is that of the anchor.
In case 15 the bound follows the flush write-back, the last beat of the
lane (55,396), and not the last owed beat. Case 15 was added after the
other cases, which run ahead of it, and their figures were taken before.

Mutant 17 of the sign-off draw of the 1.1 design
(``l2p_slice_owner_rewrite.sv:71``, bit 2 of slice 0's map-out queue count
stuck at 0 in the drain count) lets slice 0 report the rewrite done with
four descriptors still in it. The top then counts only the ten beats that
it holds, and busy clears after their transfer. With the port released at
once the slice's beats follow within a few cycles, before the next read,
so cases 1 to 14 pass under it and it survived the draw. Applied by hand
to a copy of the 1.1 RTL in slice 0 alone, it fails case 15 in ``drain``
and ``rebalance`` at seeds 1 to 5 (``beats of the moving bucket in the
slice: busy read 0 at cycle 54173 before the WRITE_THROUGH of segment
aeafbfdc7 entry 0 and 2 more owed beats were transferred``), and the bench
without case 15 passes under it. The release run of the 1.1 top F6 at
commit 23a64d2, with case 15 in the bench, caught all 30 mutants of the
same draw (20 of 20 in control logic), mutant 17 in the run
``rebalance``.

Each new kind of check was seen to fail on a design that breaks it. Table
18 gives the three changed copies of the 1.1 top that were run at seeds 1
to 3. The first two change the drain tracker, the first to stay draining 40
cycles longer and the second to count one buffer transfer too few. The third is
the 1.1 RTL as first issued, before the fence was added.

===========================  ====================================================================
Change                       Failing checks
===========================  ====================================================================
tracker drains 40 cycles     cases 1, 2 and 9: ``busy read 1 at a read raised at cycle 16627, 10
                             cycles after its bound``
tracker buffer count short   cases 1 and 2: ``busy read 0 at cycle 16296 before the WRITE_THROUGH
                             of segment 104f3db41 entry 2``, the last beat being held
no fence (first 1.1 RTL)     case 13: ``busy read 0 at cycle 44514 before the WRITE_THROUGH of
                             segment bd161b27e``, the WRITE_THROUGH reaches the old owner after the
                             move, and the audit finds the update kept
===========================  ====================================================================

With an earlier form of this run, case 14 also failed on the first 1.1 RTL
at some seeds, with the UPDATE of the moving bucket waiting in the slice's
stream. That is the same fault, which case 13 now reaches every time.

10.5 What the bench cannot judge
--------------------------------

* The mark, the fence, the rewrite and the end of a slice's scan are not
  seen at the ports, so every bound counts from an anchor built from the
  allowances of Table 14. Where the lane is not known to the bench (cases 4,
  5 and 14), the anchor waits for the slice's older beats and fell after the
  clear in every run, so the 130-transfer bound was not exercised there.
  It was exercised only in its tighter form for a known lane.
* A late clear is seen only if a read is raised between the bound and the
  clear. Reads come about 55 cycles apart, so a clear up to that much late
  can pass in the cases without a stepped release.
* The flush bound is judged at four cycles, the interface's figure, not the
  three of the specification.
* The bench's register initiator is serial, so the rule that the port serves
  no other access while a ``POINTER`` write waits is seen only through the
  read that follows a register port reset (case 12).
* That beats held in the top are lost at a core reset was checked on both
  designs, and no design that keeps them was tried.
* ``rebalance`` at seed 5 fails in case 3 (``busy under traffic: case not
  reached, 2 UPDATEs not taken``) with and without case 15, while
  ``drain`` alone passes at seeds 1 to 13. The cause was not found, and the
  miss stays listed. Sign-off runs seed 1. The second power-up of
  ``rebalance`` also empties the working set and stops the generators,
  since without that a sequential run of lookups left over from the first
  run reached bucket 4092, which the fresh fabric does not know, and
  ``rebalance`` failed at seeds 2 to 4.
* Which write-backs of the moving bucket were decided after the rewrite is
  not seen. The destination rule of Section 1.3 accepts either owner until
  busy reads 0 and only the new one after.

11 Bench of release 1.2
=======================

Release 1.2 (Holt-L2P specification, Section 15, and Holt-L2P interface,
Section 9) keeps an UPDATE of a pending segment that finds the held-UPDATE
buffer full in the slice's hold list, where release 1.1 writes it through
and drops the fill. Its bench is ``eco/v1.2/bench.patch``, which is applied
to a copy of the 1.1 bench (Section 10) in ``patched/v1.2/tb``. The patch
keeps the fix of drain case 3, adds the run ``+test=fill_bound`` and gives
three cases of the 1.1 bench the outcomes of release 1.2 (Section 11.3).
The other runs and their checks are those of the 1.1 bench.

The patch adds records to the models that no earlier run reads. The
reference model keeps each answered lookup with its acceptance and answer
cycles. The fabric keeps the cycle of every FETCH and of the last FILL beat
of each fill, the rows of every write-back, and each cycle in which a
map-in beat waited for ``fab_mi_ready``.

11.1 Checks
-----------

Every case of the run misses on a segment of slice 0 and then sends more
than eight UPDATEs of pending segments of that slice before the first FILL
beat, so the buffer is full and at least one UPDATE is held beyond it.
Table 19 lists the checks that the run adds to those of Table 2.

===========================  ==========================================================================
Item                         Check
===========================  ==========================================================================
FETCH                        one FETCH for each miss, since a second one shows a dropped fill
WRITE_THROUGH                none for an UPDATE of a pending segment while the slice has room, and
                             none for the UPDATEs of case 9 sent once their segment's fill is in
completion                   the first held lookup of the segment leaves within 24 cycles of the last
                             FILL beat of its FETCH
held lookup, wait            a lookup accepted before that beat leaves within 24 cycles of it, plus 8
                             cycles for each UPDATE of the case sent up to 16 cycles after the lookup
                             and 4 for each lookup of the case accepted before it
held lookup, value           the newest UPDATE of its entry sent 16 or more cycles before the lookup,
                             or a newer one sent less than 16 cycles after it or before the FILL beat
                             of the entry's row
later lookups                every entry of the segment returns its newest value once the UPDATEs stop
write-back                   no entry older than an UPDATE sent 60 or more cycles before the FILL beat
                             of its row, or than an UPDATE written through before the last FETCH
flush after the case         writes back exactly the newest values, once for each segment that has an
                             UPDATE applied in the slice
busy                         clears within the drain bound of Section 10.2, counted with step 1 of busy
                             complete by the bound of the held lookups accepted before the write
room                         with 96 lookups held, at least 32 UPDATEs of pending segments are taken
                             before the first WRITE_THROUGH
timing of each case          the buffer full and an UPDATE beyond it at the FLUSH write, the
                             ``POINTER`` write and the core reset, the rate cases over ten round
                             trips, and the flush of case 7 writing the segment back while its
                             lookups are still held
===========================  ==========================================================================

The allowances come from a trial on the 1.1 RTL with late UPDATEs and no
overflow. The first held request left 12 cycles after the last FILL beat,
and each replayed UPDATE with a lookup behind it took 3 to 4 cycles. The
run allows twice that, and the specification gives at least 4 cycles for a
replayed UPDATE. The value rule is that of Holt-L2P interface, Section 7,
with arrival at the slice placed by the 16 cycles of Table 8. Lookups are
placed at least 24 cycles from every UPDATE of their entry, so the rule
names one value or the newer merged ones. A lookup within 16 cycles of a
cycle in which ``fab_mi`` waited can be held at the hash stage behind an
UPDATE, and is judged by Table 2 alone.

11.2 Cases of fill_bound
------------------------

Table 20 lists the cases of ``fill_bound``. All are in slice 0. The fetch
round trip is the time from the FETCH to the last FILL beat.

====  ==============================================================  =============================
Case  Stimulus                                                        Check
====  ==============================================================  =============================
1     Rate A. Fill latency 120 cycles (round trip 124). Eight         Table 19. A lookup between
      UPDATEs fill the buffer, two of them of entry 2, and a ninth    the buffered and the kept
      of entry 2 follows at 72 cycles. Then one UPDATE every 110      UPDATEs of entry 2 returns
      cycles for ten round trips, a lookup every 16 cycles.           the newer buffered one.
2     Rate B. As case 1 with one UPDATE every four cycles from the    Table 19
      FETCH, 318 in all, over ten round trips.
3     Rate B with a fill latency of 480 cycles and no held lookup     Table 19
      but the miss, 119 UPDATEs before the fill.
4     Two pending segments, FETCHes 33 cycles apart, one UPDATE       Table 19 for each segment
      every four cycles in turn over ten round trips, a lookup of
      each every 32 cycles.
5     Core reset with eleven UPDATEs taken and the fill of a          No WRITE_THROUGH before the
      300-cycle latency still owed. Then the restore, lookups of      reset. After it every entry
      every entry, two new UPDATEs and a flush.                       and the write-back hold the
                                                                      newest values.
6     ``FLUSH`` written 80 cycles after the FETCH (latency 300),      The dirty segment is written
      with one dirty segment of the slice, as case 1 with three       back once, ``flushing``
      round trips.                                                    clears within its bound.
7     Rate B for three round trips, ``FLUSH`` written at the end of   The write-back carries every
      the first. The segment is in set 1, near the start of the       UPDATE held before its row.
      scan, so the scan reaches it while the UPDATEs held beyond
      the buffer replay.
8     ``POINTER`` write past bucket 0 (slice 0, set 0, one dirty      Busy clears within its
      cached segment) 80 cycles after the FETCH (latency 300), as     bound. The firmware then
      case 6 otherwise.                                               moves the bucket.
9     Five pending segments (latency 500), 101 lookups of entries 0   Room as in Table 19. No
      to 11, then 44 UPDATEs of entries 12 to 15, ten more once the   WRITE_THROUGH for the last
      refetches are out, and one UPDATE of entry 12 of each           five UPDATEs, and every entry
      segment once its fill is in and its list replays.               reads its newest value.
====  ==============================================================  =============================

Case 1 covers the buffered and kept UPDATEs of one entry (Holt-L2P design
review, fault 41), cases 1 to 4 the bound counted to the last fill row
(fault 40), case 7 the flush before a kept UPDATE has replayed (fault 39)
and case 9 an UPDATE of a killed entry after the fill (fault 37).

11.3 Cases changed for release 1.2
----------------------------------

Three cases of the 1.1 bench expect the overflow of release 1.1. The patch
gives them the outcomes of release 1.2 and keeps every other check of
their runs. Each still checks that its timing was reached and fails
otherwise. Table 21 gives the changes.

=============  ===============  ==============================  ==============================================
Run            Case             Release 1.1 expectation         Release 1.2 stimulus and check
=============  ===============  ==============================  ==============================================
``eco_merge``  5, buffer full   The ninth held UPDATE is        Seven UPDATEs of a filler segment and one of
                                written through, the older one  entry 5 fill the buffer, and a second UPDATE
                                of its entry is cancelled, the  of entry 5 is kept beyond it. Once the
                                refetch follows the             filler's fill and its replays have freed the
                                WRITE_THROUGH, and an UPDATE    buffer, a third UPDATE of entry 5 follows,
                                sent after the dropped row      which must be kept as well (Holt-L2P
                                merges into the refetched row.  specification, Section 15.1), and an UPDATE
                                                                of entry 6 after row 1 is late. One FETCH
                                                                for each segment and no WRITE_THROUGH. Row 1
                                                                reaches the data SRAM pins with the buffered
                                                                UPDATE alone. Held lookups return the values
                                                                in arrival order (the buffered UPDATE, the
                                                                fill word of entry 6, the kept UPDATEs in
                                                                turn, the late one). Every entry, and the
                                                                flush's write-back of both segments, end
                                                                with the newest values.
``eco_merge``  6, repeated      Three overflows in three fetch  Four segments of latency 1,500 and the case's
               overflow         round trips, then none,         segment (latency 500, its refetches 100) hold
                                exactly four FETCHes, every     96 lookups, and five more wait. Eight UPDATEs
                                lookup answered.                fill the buffer and 24 more are kept, one of
                                                                them of entry 3, so every hold list node is
                                                                in use. Then one UPDATE of entry 3 in each of
                                                                three round trips, the first written through
                                                                for want of a node, the others because it
                                                                killed the entry. Exactly four FETCHes of the
                                                                segment and one of each other, none of the 32
                                                                written through, and all three of entry 3
                                                                written through. Held and later lookups of
                                                                entry 3 return the third, so the kept UPDATE
                                                                of the killed entry replays as dead. Every
                                                                entry and the flush end with the newest
                                                                values.
``full``       last hold entry  127 lookups of four missing     The same 127 lookups (latency 600). Exactly
                                segments outstanding, and of    116 outstanding: 96 held in the slice, 16 in
                                two UPDATEs that follow, the    its lookup queue, which the top's lookup
                                first held and the second       credit covers, and 4 in the top. Both UPDATEs
                                written through.                are held, and 30 more of pending segments
                                                                fill the other nodes. The 33rd finds every
                                                                node in use and is written through. Lookups
                                                                after the fills return both held UPDATEs and
                                                                the written-through one.
=============  ===============  ==============================  ==============================================

Case 6 reaches the repeated overflow of release 1.1 only with every node of
the hold list in use, and so covers the drops that remain in release 1.2
(Holt-L2P specification, Section 15.3). The room of 32 UPDATEs is also
checked by case 9 of ``fill_bound``, as a lower bound, and exactly by
``full``.

11.4 Runs
---------

Sign-off takes at most twelve bench runs. As ``rebalance`` runs the drain
cases after its own, ``eco_merge`` runs the nine cases of ``fill_bound``
after its own eight, from a new power-up with fresh models, and prints its
verdict once for both. ``fill_bound`` stays a run of its own, which CI runs
on the 1.1 RTL, where it must fail. The sign-off runs are therefore
``workload``, ``latency``, ``miss``, ``update``, ``reset_core``,
``reset_reg``, ``rebalance``, ``flush``, ``ecc``, ``backpressure``,
``full`` and ``eco_merge``.

The watchdog gives ``eco_merge`` 125,000 ns, as it gives ``rebalance``,
and every other run 60,000 ns. At seed 1 ``eco_merge`` ends at cycle 42,909
(39,000 ns), against 16,374 cycles for its cases before the change and
26,814 for ``fill_bound`` alone. In Verilator, two runs at a time on the
shared machine, the twelve sign-off runs took 48 s of wall time at seed 1,
16.4 s of it in ``rebalance`` and 8.1 s in ``eco_merge``.

11.5 Outcome
------------

Table 22 gives the outcome. The 1.1 RTL is ``patched/v1.1/rtl`` and the
1.2 RTL is ``eco/v1.2/rtl.patch`` applied to it in ``patched/v1.2/rtl``,
with the owner rewrite's wait of design review fault 44. Each run is
``tools/simulate.sh`` on two threads with the 1.2 bench through a file
list that carries the fill probe, as ``BENCH_FILE_LIST`` writes it.

=====  =======================================  ===========================================================
RTL    Runs                                     Outcome
=====  =======================================  ===========================================================
1.2    the 14 runs, seed 1                      ``BENCH PASS`` for each
1.2    13 runs (all but ``eco_merge``),         104 of 104 ``BENCH PASS`` (``tools/seed_sweep.sh``, 4 jobs)
       seeds 1-8
1.2    ``eco_merge``, seeds 2-4                 ``BENCH PASS``, with the cycle count of seed 1
1.2    the 14 runs, seed 1, Verilator           ``BENCH PASS`` for each, with the sign-off file list
1.1    ``fill_bound``, seed 1                   36 checks fail, the same lines as before the change
1.1    ``eco_merge``, seed 1                    75 checks fail, 39 in cases 5 and 6 and 36 in the
                                                ``fill_bound`` cases, Table 24
1.1    ``full``, seed 1                         32 checks fail, Table 24
1.1    the other 11 runs, seed 1                ``BENCH PASS``
=====  =======================================  ===========================================================

Table 23 gives the failing lines of ``fill_bound`` on the 1.1 RTL at seed
1, one of each kind.

====  =============================================================================================
Case  Line
====  =============================================================================================
1     ``11 FETCHes of segment 821c26128, its fill was dropped and fetched again at cycle 9638
      (first FETCH at 9504, round trip 124 cycles)``
1     ``12 UPDATEs of pending segment 821c26128 written through while the slice had room``
1     ``fill of segment 821c26128 not complete within one fetch round trip, its first held lookup
      left at cycle 10980, 1352 cycles after the last FILL beat of its first FETCH``
1     ``85 of 85 held lookups of segment 821c26128 left after their bound, the worst ... 1492
      cycles (12.03 round trips) after acceptance``
5     ``3 UPDATEs of pending segment 9339b16f2 written through before the reset while the slice
      had room``
7     ``case not reached, 18 held lookups at the FLUSH write and 0 write-backs by the flush``,
      since the segment is still pending when the scan passes it
8     ``busy read 1 at a read raised at cycle 24789, 136 cycles after the bound of the held
      lookups of segment d0539b36e and the drain``
9     ``the UPDATE sent at cycle 26746 was written through after only 8 UPDATEs of pending
      segments, at least 32 must be held``
====  =============================================================================================

Cases 2 to 4, 6 and 8 also fail with the FETCH, WRITE_THROUGH, completion
and wait lines of case 1. On the 1.2 RTL every case reached its state, case
7 wrote the segment back with four lookups still held, and case 9 held 32
UPDATEs before its first WRITE_THROUGH and wrote 22 through.

Table 24 gives the failing lines of the changed cases on the 1.1 RTL at
seed 1, one of each kind. The run prints the first 40 failures.

=============  ===============  ========================================================================
Run            Case             Line
=============  ===============  ========================================================================
``eco_merge``  5                ``the UPDATE that found the buffer full was written through``
``eco_merge``  5                ``slice 0 slot 1 row 0 not written to address 34 at the data SRAM pins
                                3 cycles after its beat``, one for each row of the dropped fill
``eco_merge``  5                ``lookup lba b13590eb15 tag 003a returned status 0 ppa 0e50004,
                                expected status 0 ppa 0e50001``, and two more lookups returning a
                                newer value
``eco_merge``  5                ``case not reached, late UPDATE of entry 6 left 258 cycles ahead of its
                                row``, the row of the refetch
``eco_merge``  5                ``2 FETCHes of segment b13590eb1, expected 1`` and ``1 WRITE_THROUGHs
                                while every UPDATE had room in the slice``
``eco_merge``  6                ``2 FETCHes of segment dc769c18d, expected 1``, for the filler and each
                                holder
``eco_merge``  6                ``UPDATE 9 of 32, of segment 1f665f04a entry 8, written through with
                                hold list nodes free``, for UPDATEs 9 to 32
``full``       last hold entry  ``127 lookups outstanding before the UPDATEs, expected 116 (96 held, 16
                                in the lookup queue, 4 in the top)``
``full``       last hold entry  ``the second UPDATE was written through with hold list nodes free``,
                                and ``UPDATE 3 of 32 was written through with hold list nodes free``
                                for UPDATEs 3 to 32
=============  ===============  ========================================================================

On the 1.2 RTL case 5 kept its second UPDATE of entry 5, sent 32 cycles
before the filler's first row and 180 cycles before its own row, and its
third, sent 65 cycles after the filler's fill and 80 cycles before the row.
Case 6 had 101 lookups outstanding before the 32 held UPDATEs and fetched
its segment again 514, 114 and 114 cycles after each FETCH. ``full`` had
116 lookups outstanding, held 32 UPDATEs and wrote the 33rd through.

Table 25 gives the waits that ``fill_bound`` printed at seed 1. A held wait
is that of a lookup accepted before the last FILL beat, from its acceptance
to its request. In ``eco_merge`` the same cases printed held waits up to 4
cycles longer and waits of any lookup up to 2 cycles longer.

====  ===========  ========================  ======================  ============================
Case  Round trip   Longest held wait, 1.1    Longest held wait,      Longest wait of any lookup,
      (cycles)     (cycles, round trips)     1.2                     1.2 (cycles)
====  ===========  ========================  ======================  ============================
1     124          1,492 (12.03)             152 (1.23)              152
2     124          1,496 (12.06)             150 (1.21)              1,256
3     484          1,501 (3.10)              513 (1.06)              513
4     125, 162     1,514 (12.11),            152 (1.22),             1,176, 1,191
                   1,512 (12.19)             198 (1.22)
6, 8  304          1,586 (5.22)              330 (1.09)              330
7     124          555 (4.48)                151 (1.22)              356
====  ===========  ========================  ======================  ============================

On the 1.1 RTL the round trips of case 4 were 125 and 124 cycles. On the
1.2 RTL the first segment's fill completed first, and while its list
replayed the slice took UPDATEs slower than they came. ``fab_mi`` then
stalled, and the second segment's first FILL beat, queued at its controller
behind that segment's own UPDATEs, was taken 31 cycles late, with its rows 4
cycles apart, so its round trip was 162 cycles. In a copy
of the bench that keeps at most seven UPDATEs before each fill, so that the
buffer never overflows, the 1.1 RTL passed every check of Table 19 at
seeds 1 to 3, and its longest held waits were 150 to 157 cycles in cases 1,
2 and 4 and 516 cycles in case 3.

11.6 What the bench cannot judge
--------------------------------

* The allowances of Table 19 rest on the 1.1 RTL's replay cost. The 1.2
  RTL passed within them, but the run does not measure its cost for each
  replayed UPDATE.
* Whether an UPDATE was buffered or kept beyond the buffer is not seen at
  the ports. The write-back rule counts every UPDATE sent 60 cycles before
  its row, which the flush wait of the Holt-L2P specification, Section
  15.2, needs, and holds for both kinds. Case 5 of ``eco_merge`` places its
  UPDATEs so that the buffer is known to be full, and judges the unmerged
  kept UPDATEs at the data SRAM pins only where the fill probe is built,
  which the sign-off file list leaves out. There the lookups and the
  write-back judge them.
* Case 7 places the flush by the scan order it expects, set 1 early. The
  bench cannot see that the scan reached the set while a kept UPDATE still
  waited to replay, only that the segment was written back with its
  lookups held.
* At the sustained rate aimed at one slice the slice takes UPDATEs no
  faster than they arrive, so once the fill is in, its list does not drain
  and the top holds lookups at the hash stage. Lookups of case 2 accepted
  after the fill waited up to 1,256 cycles on the 1.2 RTL, and up to 1,122
  on the 1.1 RTL in the copy without overflow. The run prints this wait and
  bounds only the lookups held before the fill.
* A dirty victim that delays the FETCH is not part of any case, so the
  bound is counted from the FETCH and not from the miss.
* The specification gives the 96 held lookups and the 16 of the lookup
  queue, but not the four lookups that the top takes before
  ``host_lk_ready`` falls. ``full`` expects four, the count that a copy of
  the run with 40 more lookups measured on both RTLs (147 outstanding on
  the 1.1 RTL, 127 + 16 + 4, and 116 on the 1.2 RTL). The 96 themselves
  follow from the specification alone through the 32 UPDATEs held before
  the write-through.
* In case 6 of ``eco_merge`` every node is still in use in the second and
  third round trips, so their write-throughs do not show the kill of entry
  3 by themselves. The kill shows only in the data, where the kept UPDATE
  of entry 3 must replay as dead.
* No run reaches the owner rewrite's wait for an idle slot (Holt-L2P
  specification, Section 15.2, design review fault 44): across ``drain``,
  ``rebalance``, ``fill_bound``, ``reset_core``, ``update`` and ``flush`` at
  seeds 1 to 4 the rewrite was never held. A directed probe outside the
  bench, in a copy of it, took a late UPDATE across a ``POINTER`` write, a
  flush and the move. On the 1.1 RTL, and on the 1.2 RTL before the wait,
  the flush wrote the older entry to the new owner (with the list's head
  held by a forced stall, and on the 1.2 RTL also with 100 late UPDATEs
  queued ahead and no force); with the wait it wrote the newest. Without
  the force the 1.1 RTL did not show the fault, since it holds at most
  about eight UPDATEs. The probe is not part of the bench, so CI and
  sign-off do not run it.

11.7 Seeds
----------

Every randomized run draws its traffic from one generator seeded by
``+seed``. ``eco_merge`` fixes its segments, values and fill latencies, so
it runs the same at every seed and is left out. ``make seeds-v11``,
``seeds-v11-bench-v12`` and ``seeds-v12`` run the others at seeds 1 to 32
(``tools/seed_sweep.sh``), and CI runs ``seeds-v12-ci`` at seeds 1 to 4.
A run passes only with the bench's ``BENCH PASS`` line, and a listed
miss that passes fails the sweep too. Table 26 gives the outcome.

.. list-table:: Table 26 Randomized runs at seeds 1 to 32
   :header-rows: 1
   :widths: 16 20 16 48

   * - RTL
     - Bench
     - Runs
     - Outcome
   * - 1.1
     - 1.1, as released
     - 12 runs, 384
     - 383 pass; ``rebalance`` fails at seed 5 in drain case 3 (``busy
       under traffic: case not reached, 2 UPDATEs not taken``), listed in
       ``tests/cases/seeds/v11_expected.csv``
   * - 1.1
     - 1.2
     - 11 runs, 352
     - 352 pass; ``full`` is left out, since the 1.2 bench expects release
       1.2's room for UPDATEs there
   * - 1.2
     - 1.2
     - 13 runs, 416
     - 416 pass, ``fill_bound`` among them

The miss at seed 5 is the bench's. Drain case 3 held ``fab_mo`` as soon as
``fab_mi`` was empty, while beats of the 300 cycles of traffic before it
still waited in the top's map-out queues. At seed 5 slice 2's queue held
four of them at the hold, so the slice could absorb only 11 of its 12
UPDATEs: eight beats in its queue in the top, three write-throughs waiting
in the slice and its four update credits, less the four already queued.
Its twelfth UPDATE then waited for credit at the head of the top's map-in
buffer, with an UPDATE of slice 3 behind it, ``fab_mi_ready`` fell, and
the two UPDATEs that the case counts stayed at their controller. That is
the behaviour of Holt-L2P specification, Sections 2.2 and 14.3. The fence
was idle until the ``POINTER`` write and cleared 2 cycles after the
release. At seeds 1 to 4 the traffic happened to leave at most two beats
in each lane. The 1.2 bench waits for map-out to go quiet before the hold
and sends the other slices' 36 UPDATEs ahead of the eight of bucket 1, so
that the output buffer holds other slices' beats when the eight queue.
With that, the case's bound is the last owed beat plus four cycles at
every seed, where the anchor of the 1.1 bench fell after the last owed
beat and so bounded the case loosely (Table 17).

Sign-off's own ``bench`` and ``coverage`` of the 1.2 RTL and bench pass
(``make v12-test``): 16 of 16 bench items, the workload at 1.000 lookups
and 0.250 updates a cycle with a hit latency of 9 cycles, and 99.7 % of
lines and 98.7 % of branches.

11.8 Mutants of release 1.2
---------------------------

Sign-off's ``mutants`` check of the 1.2 top (``make v12-mutants``, the
standard draw of 30 over all modules and 20 in control logic) passes with
28 of 30 (93.3 %) and 17 of 20 (85.0 %) caught, against 26 and 14. Four of
the five survivors lie in the units that release 1.2 changes, so the draw
took them in. Table 27 lists them, with a reading of the RTL for why no
run caught each, which no run or proof has checked. Each wants a better
test, and none was written this release.

.. list-table:: Table 27 Surviving mutants of the 1.2 draw
   :header-rows: 1
   :widths: 8 34 58

   * - No.
     - Mutant
     - Reading of why no run caught it
   * - 10
     - ``l2p_slice_issue.sv:133``, the lookup room's constant 2 made 3
     - The spill logic keeps 33 nodes back before the issue stage's own
       compare of two, so the issue stage's compare decides nothing while
       the spill logic's holds. The mutant may change no output at all;
       no proof was run.
   * - 12
     - ``l2p_slice_spill.sv:234``, the replaying-state compare of a slot
       inverted in the flush wait's owed count
     - No run flushes a way whose slot owes an early spilled UPDATE while
       another slot of the set changes state, so the wrong slot's state
       is never read.
   * - 94
     - ``l2p_slice_spill.sv:152``, the pending-slot term of a node's early
       flag inverted
     - The early flag matters only to the flush wait. Case 7 of
       ``fill_bound`` flushes while spilled UPDATEs replay, but its flush
       reaches the way after they have all replayed at seed 1.
   * - 106, 109
     - ``l2p_slice_spill.sv:201``, the load of a slot's early spill count
       inverted or held off
     - As for mutant 94: no run has a flush step wait at a way while the
       count is not zero, so a count that never rises or never falls is
       not seen.

12 Bench of release 1.3
=======================

Release 1.3 (Holt-L2P specification, Section 16, and Holt-L2P interface,
Section 10) keeps an UPDATE of a pending segment that finds no room in the
slice's overflow bank, applies one of a replaying segment at once, issues
UPDATEs one in three cycles and holds a slice's lookups only for an UPDATE
of that slice that has waited 8 cycles in the top. Its bench is
``eco/v1.3/bench.patch``, applied to a copy of the 1.1 bench (Section 10)
in ``patched/v1.3/tb``. The patch adds the runs ``+test=update_bound`` and
``+test=bank_turn`` and gives three cases of the 1.1 bench the outcomes of
release 1.3 (Section 12.3). The other runs and their checks are those of
the 1.1 bench. A held lookup is judged by the interface's rule for release
1.3: it may return any UPDATE of its entry sent before its answer, and
never one older than the newest sent 16 or more cycles before it.

The patch adds records to the models that no earlier run reads: the
answered lookups in the reference model, and the cycles of every FETCH and
of each fill's last FILL beat, a fixed fill latency for a named segment,
and the wait of the beat offered on ``fab_mi`` in the fabric. A probe bound
into the slice's resolve stage records UPDATEs resolved in their slot's
completion cycle, so that ``bank_turn`` can tell that its case 1 reached
that cycle. Sign-off's bench list holds twelve runs at most, all taken by
the runs of the 1.1 bench, so ``make v13-cases`` runs both new runs in the
simulator, which CI does.

12.1 Cases of update_bound
--------------------------

The run's cases take the inputs of the three faults of release 1.1 that
release 1.3 mends. The owner answers every FETCH with four FILL beats 150
cycles after the FETCH's transfer, so a fetch round trip is 154 cycles,
and a held lookup must be answered within two round trips and 200 cycles
of its acceptance (508 cycles). Table 28 gives the cases.

=====  ======================================================  ========================================
Case   Stimulus                                                Check
=====  ======================================================  ========================================
1      Four lookups of a missing segment S in cycles 0 to 3,   Every lookup of S answered within 508
       eight UPDATEs of entries 0 to 7 of S in cycles 20 to    cycles, in order, with an allowed value.
       41, then one UPDATE of S every 100 cycles for 40,000    Once the UPDATEs stop, every entry
       cycles, on entries 8 to 15 and 0 to 7 in turn.          returns its newest UPDATE, and a flush
                                                               leaves it with the owner.
1b     As case 1, then one UPDATE every four cycles for ten    As case 1.
       round trips and a lookup of S every 40 cycles.
1c     Two missing segments of one slice taking the UPDATEs    As case 1, for both.
       of case 1b in turn.
2      Twenty-four lookups and eight UPDATEs of a missing      No map-in beat waits more than 64
       segment S of slice 0. ``fab_rq_ready`` is 0 for 2,500   cycles while ``fab_rq_ready`` is 0, and
       cycles from cycle 40. Ten more UPDATEs of S from cycle  every lookup is answered by cycle
       290 while its list replays, with misses in the other    30,000.
       three slices whose FILL beats come during the stall.
       After the stall the fabric keeps ``fab_rq_ready`` at 0
       while the beat offered on ``fab_mi`` has waited more
       than 64 cycles.
3a     Ninety-six cached segments, 24 in each slice, and a     At least 5,994 lookups accepted in
       lookup offered in every cycle, uniform over them.       cycles 800 to 6,800, with the UPDATEs
       Eight UPDATEs of slice 1 back to back, then one every   taken within 8 of those sent.
       fourth cycle.
3b     As 3a, with UPDATEs of slice 1 at random, one in five   As 3a, in each of four runs.
       cycles on average.
3c     Every lookup of one segment of slice 1, and an UPDATE   At least 2,940 lookups (0.49 a cycle).
       of its other segments every fourth cycle.
=====  ======================================================  ========================================

``make v13-bound-v11`` runs the 1.3 bench's ``update_bound`` on the 1.1 RTL
and fails unless every case fails, which CI runs.

12.2 Cases of bank_turn
-----------------------

Table 29 gives the cases. Cases 1 and 2 answer faults 47 and 48 of the
Holt-L2P design review, Section 8, and cases 3 to 5 the mutants that
sign-off's draw left (Section 12.5). Each case fails as not reached when
the probe does not see its timing.

=====  ======================================================  ========================================
Case   Stimulus                                                Check
=====  ======================================================  ========================================
1      A segment keeps the buffer full. For 21 send cycles,    The probe sees an UPDATE resolved in
       14 before to 6 after the expected last FILL beat, a     its slot's completion cycle. Each second
       new segment (rows 6 cycles apart) gets an UPDATE of     segment is fetched once, with no
       row 0, and a second segment then overflows twice. One   WRITE_THROUGH. The flush writes each
       flush at the end.                                       swept segment back once with its UPDATE,
                                                               and lookups return it.
2      Slot A owns the bank, and B, C and E are refused. B's   C takes the bank at its first UPDATE
       refetch meets no UPDATE. In each of ten rounds a new    after B's fill, and E at its first after
       segment misses into B's slot and is refused once,       C's. Every lookup is answered within
       while C and E overflow every 40 cycles. Every fill      seven other fills and one of its own,
       latency is 300 cycles.                                  5,412 cycles, and no segment is fetched
                                                               more than 17 times.
3      Slot A banks all 16 entries while a segment keeps the   B's fill ends before A's. Every entry of
       buffer full. Slot B then misses (latency 100 against    B returns B's fill or its own UPDATE.
       A's 1,500) with a held lookup in each row, and gets     Each segment is fetched once, with no
       one UPDATE once it is cached. One flush at the end.     WRITE_THROUGH, and the flush writes each
                                                               back once with its newest values.
4      For 19 send cycles, 12 before to 6 after the expected   The probe sees an UPDATE of each row
       beat, a new segment (rows 30 cycles apart) takes the    resolved two edges after its row was
       bank, then gets an UPDATE of entry 1 at the offset      loaded. Rows 0 and 3 return the newest
       from its first row and one of entry 13 at the offset    values, each segment is fetched once and
       from its last. One flush at the end.                    none of its UPDATEs is written through.
5      Slot A owns the bank. For 11 send cycles, two new       The probe sees two slots waiting to
       segments X and Y with rows ready in the same cycles     refetch at once. X and Y are each
       each get an UPDATE and are dropped, and an UPDATE of    fetched twice, all three UPDATEs are
       an uncached segment at that send cycle holds back X's   written through, and every held lookup
       refetch.                                                is answered within 600 cycles with them.
=====  ======================================================  ========================================

12.3 Cases changed for release 1.3
----------------------------------

Three cases of the 1.1 bench expect the overflow of release 1.1. Table 30
gives their stimulus and checks in the 1.3 bench. Each still checks that
its timing was reached and fails otherwise.

.. list-table:: Table 30 Cases of the 1.1 bench changed for release 1.3
   :header-rows: 1
   :widths: 12 14 30 44

   * - Run
     - Case
     - Release 1.1 expectation
     - Release 1.3 stimulus and check
   * - ``eco_merge``
     - 5, overflow while the fetch is outstanding
     - The ninth held UPDATE is written through, the older one of its
       entry is cancelled, the refetch follows the WRITE_THROUGH, and an
       UPDATE sent after the dropped row merges into the refetched row.
     - Seven UPDATEs of a filler and one of entry 5 fill the buffer, and a
       second UPDATE of entry 5 takes the free bank. An UPDATE of entry 6
       sent after row 1 is applied early. One FETCH for each segment and no
       WRITE_THROUGH. Row 1 reaches the data SRAM pins with the bank lane.
       The held lookups of entries 5 and 6 return the banked and the early
       UPDATE. Every entry, and the flush's write-back of both segments,
       end with the newest values.
   * - ``eco_merge``
     - 6, repeated overflow
     - Three overflows in three fetch round trips, then none, exactly four
       FETCHes, every lookup answered.
     - A second segment (latency 1,000) takes the bank by its own
       overflow. The case's segment (latency 300) overflows in each of
       three round trips and is written through and dropped each time.
       After the owner's fill its next UPDATE takes the bank. Exactly four
       FETCHes of the segment and one of each other, three WRITE_THROUGHs,
       every lookup answered and the newest values.
   * - ``full``
     - last hold entry
     - 127 lookups of four missing segments outstanding, and of two
       UPDATEs that follow, the first held and the second written through.
     - The same 127 lookups. The first UPDATE is held and the second finds
       no node and takes the bank. An UPDATE of another pending segment is
       then refused and written through, which shows the bank owned. Row 0
       carries both lanes, and lookups return all three values.

12.4 Outcome
------------

On the 1.1 RTL every case of ``update_bound`` fails. In case 1 S was
fetched 245 times with 400 WRITE_THROUGHs and its four lookups were
answered only when the UPDATEs stopped, 40,203 cycles after acceptance.
Cases 1b and 1c waited up to 2,007 cycles. In case 2 an UPDATE of S stopped
map-in for 29,690 cycles with 29 beats behind it, and none of the 30
lookups was answered. Case 3 accepted 0 lookups in (a), 4,661 to 5,316 in
(b) and 1,500 in (c). ``eco_merge``, ``full`` and ``bank_turn`` of the 1.3
bench fail on the 1.1 RTL too, with 13, 7 and 69 checks.

On the 1.3 RTL every run passes in the simulator, and sign-off's bench
check passes (Section 12.6). Table 31 gives the figures of ``update_bound``.

=====  ========================================================================
Case   Figure on the 1.3 RTL
=====  ========================================================================
1      1 FETCH, 407 UPDATEs taken and none written through, longest wait 187
       cycles
1b     1 FETCH, 417 UPDATEs, longest wait 183 cycles
1c     1 and 2 FETCHes, 20 WRITE_THROUGHs of the segment refused the bank,
       longest waits 189 and 360 cycles
2      longest map-in wait 0 cycles, 30 of 30 lookups answered by cycle 2,598
3a     6,000 lookups and 1,500 UPDATEs in 6,000 cycles
3b     6,000 lookups in each run, 1,136 to 1,206 UPDATEs
3c     2,997 lookups (0.499 a cycle)
=====  ========================================================================

In ``bank_turn`` case 2 the longest wait was 1,290 cycles against 5,412,
with 1, 2, 3 and 4 FETCHes of A, B, C and E. With the turn's fix of fault
48 removed the case fails 10 checks: C's and E's lookups waited 7,470 to
7,574 cycles and each segment was fetched 24 times. Case 1 passes with and
without the slice's check of a completing slot, which no input reaches
(fault 47).

12.5 Sign-off bench and mutants
-------------------------------

Sign-off's bench check of the 1.3 RTL passes 16 of 16 items and its
coverage 99.8 % of lines and 98.5 % of branches (release run of the 1.3
top, ``make v13-test``).
Sign-off's list holds the twelve runs of the 1.1 bench, with the three
cases of Section 12.3 changed. ``mutants`` passes with 28 of 30 caught and
19 of 20 in control logic (``make v13-mutants``), above the bars of 26 and
14. Its draw runs only the twelve runs, and three mutants survived it:

* 4, the bank lane taken for a fill row of any slot (``fill_valid &&
  bank_owner_fill`` stuck at 1): ``bank_turn`` case 3 fails under it, the
  other slot's lookups returning the owner's banked words;
* 9, the row loaded two edges before the resolve counted as settled: case
  4 fails under it, the UPDATEs in the window applied to a row read before
  its fill was written, so rows 0 and 3 and the flush's write-back carry
  unknown words;
* 105, a slot moved from refetch to queued by another slot's refetch: case
  5 fails under it, one segment fetched 567 times and the other never
  again, and case 2 fails as well.

Each mutant was applied by hand to a copy of the 1.3 RTL and run in the
simulator, and ``bank_turn`` passes on the 1.3 RTL. The seventeen
assertions of the specification, Section 16.7, were each seen to fire on a
mutant of their own in the same way.

The slice's own draw, in the release run of the 1.3 slice, catches 27 of
30 and 15 of 20 in control logic, above the bars. Its eight survivors are
6 (``l2p_slice_issue.sv:194``), 21 (the hold list SRAM's write enable
stuck at 1), 30 (``l2p_slice_resolve.sv:363``), 99 (``row_blocked`` stuck
at 0), 102 (``l2p_slice_resolve.sv:373``), 105 (``writer_in_flight``
inverted), 108 (``drop_pending`` stuck at 0 in the fill accept) and 109
(``named`` stuck at 1 in the read's way select). The same eight survived
the earlier 1.3 slice's draw. None has been traced to its effect at the
ports, and no case was added for them.

12.6 Seeds
----------

``make seeds-v13`` ran the twelve randomized runs of the 1.1 bench on the
1.3 RTL and bench at seeds 1 to 32, 384 of 384 passing, ``rebalance`` at
seed 5 among them. CI runs seeds 1 to 4.

12.7 What the bench cannot judge
--------------------------------

* A design that refuses UPDATEs of a pending segment on ``fab_mi`` would
  pass cases 1 to 1c, which print the longest map-in wait but do not judge
  it. Case 2 judges map-in only while ``fab_rq_ready`` is 0, and only the
  beat offered, since the fabric offers one beat at a time.
* The value rule admits every UPDATE sent before the answer, so a design
  that always returns the value before the UPDATE passes it. The final map
  check still finds a lost UPDATE.
* Case 3 allows 6 lost cycles in 6,000 and a backlog of 8 UPDATEs, aims at
  slice 1 only, and uses one set of seeds.
* ``bank_turn`` case 1 reaches the completion cycle at one of its 21
  offsets, and needs the probe, which only the simulator's file list binds.
  Case 2 rests on slots being allocated lowest idle first, which its checks
  confirm.
* Both new runs use ``WAYS`` = 8 and one seed.

12.8 Cases of rewrite_wait and echo_transfer
--------------------------------------------

The runs ``+test=rewrite_wait`` and ``+test=echo_transfer`` take the inputs
of faults 44 and 52 of the Holt-L2P design review, which release 1.3
mends (Holt-L2P specification, Section 16.9). ``make v13-cases`` runs them
with the other directed runs. ``make v13-cases-unmended`` runs them on a
copy of the 1.3 RTL with both mends undone (``eco/v1.3/unmended.patch``)
and passes only when each fails on its own check, not on a compile error
or the watchdog. CI runs both targets.

In ``rewrite_wait`` a lookup of entry e of segment S of bucket B misses in
slice 1, and the owner sends row 0 of the fill 40 cycles after the FETCH
and rows 1 to 3 after 700. UPDATE 1 of entry e is merged into row 0, and
UPDATE 2 of the same entry arrives two cycles after row 0's beat and is
held late. Once UPDATE 2 has been transferred, the firmware writes
``POINTER = B + 1``. Thirty lookups of six other uncached segments of the
slice then miss, and ``fab_rq_ready`` falls before their fills complete.
It rises only until S's request has left and stays 0 while the firmware
polls ``STATUS``, then rises again. Once busy reads 0 the firmware
flushes, moves B and writes ``HANDOVER``, and a core reset and a lookup of
entry e follow. The new owner drops the moved updates of a segment that it
keeps by write-back (Holt-L2P interface, Section 2.2). The run checks that
busy does not read 0 before UPDATE 2 is written into S's row, as the fill
probe sees it at the data SRAM's pins, that the flush's write-back of S
carries UPDATE 2, and that the last lookup returns UPDATE 2's PPA.

In ``echo_transfer`` a core reset leaves controller 0's echo of the SYNC
before it outstanding. After a second reset ``fab_mo_ready`` is 0, UPDATEs
of uncached segments of slice 1 from other controllers use up the slice's
room for write-throughs, and one waits at the head of the map-in buffer
without credit when the held echo is transferred. ``fab_mo_ready`` then
rises, so that this reset's SYNC to controller 0 is transferred 10 cycles
or 1 cycle after the echo, at the same edge, or 1 or 10 cycles before it,
in five cases in turn. Controller 0 answers this reset's SYNC only 3,000
or 1,000 cycles later in the first two cases. The run checks that
``STATUS.synced`` stays 0 until that answer when the echo came before the
SYNC, that it reads 1 when the echo came at or after the SYNC's edge, and
that after every case lookups are accepted and answered. The fabric model
now counts an echo transferred at the SYNC's own edge as the answer, as
Section 4.3 of the interface states.

Table 34 gives the outcome at the default seed. Seeds 2 to 9 gave the same
cycles.

.. list-table:: Table 34 Outcome of rewrite_wait and echo_transfer
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - 1.3 RTL with both mends undone
     - 1.3 RTL
   * - ``rewrite_wait``
     - Busy read 0 82 cycles after S's request left, with
       ``fab_rq_ready`` at 0 and UPDATE 2 not written. The write-back of S
       carried UPDATE 1, and the last lookup returned UPDATE 1's PPA.
     - UPDATE 2 written 9 cycles after ``fab_rq_ready`` rose, busy read 0
       79 cycles later after 10 reads of 1. 10,785 cycles.
   * - ``echo_transfer``
     - ``STATUS.synced`` read 1 242 and 238 cycles after the SYNC in the
       cases with the echo 10 cycles and 1 cycle ahead. The other three
       cases pass.
     - Every case passes. 19,091 cycles.

The runs leave the following unjudged:

* ``rewrite_wait`` sees UPDATE 2's row write through the fill probe, which
  only the simulator's file list binds, and reports the case as not
  reached without it. Its last lookup shows the loss only because the new
  owner drops the moved updates of a segment that it keeps. A controller
  that kept them would hide the fault there, and the busy and write-back
  checks would still find it.
* ``echo_transfer`` judges ``STATUS.synced`` alone while the stale echo
  could count, and enables lookups only after controller 0's real echo.
* Both runs use ``WAYS`` = 8, slice 1 and one input each. Neither is in
  sign-off's bench list, which is full, so sign-off's mutants do not run
  them.

12.9 Invariant assertions in gate-level runs
--------------------------------------------

Sign-off's ``gatesim`` check runs the bench on each level's synthesized
and final netlists in two states, from three random starts and from all
ones, with the other level as RTL, so the assertions of the specification,
Section 16.7, run in the RTL around the netlist. No run of the following
made an assertion fire, and each ended ``BENCH PASS`` with exit status 0:
the ``gatesim`` check of both 1.3 levels on the netlists of N5 and the new top
(192 runs), the same twelve runs on the synthesized netlists of N4 and
P10 from random starts at seeds 1 to 8 and from all ones (216 runs), and
the ``latency``, ``workload`` and ``update`` runs of the slice's
synthesized netlist in the simulator from random two-state starts. A
failing gate-level run with a passing verdict was therefore not seen.

Two weaknesses were found instead. From a random start the reset
synchronizer and the reset registers behind it can pass a pulse of one to
three cycles of their own values before the reset that clears the state,
and one cycle of reset was enough to arm the assertions. They now start
after four cycles of reset. The simulator reports a failed immediate
assertion and carries on, so its exit status is 1 while the run's last
line can still be ``BENCH PASS``, as it was for 7 of the 17 assertions
when each was forced. Each assertion now prints a ``BENCH FAIL
assertion:`` line that names its invariant. Sign-off's simulator stops the
run at a failed assertion with exit status 1, before ``BENCH PASS``,
which a small test of the same ``else $error`` form confirmed.

Each of the 17 assertions was forced broken at cycle 2000 of ``latency``
by a module bound into a copy of the file list, outside the bench. On the
1.3 RTL in the simulator each run failed with its own line and exit
status 1. On the synthesized netlists in four states, with the old start
of the checks, the ten top assertions fired around the slice netlist and
the seven slice assertions inside the top netlist. The same forced runs
were not repeated in sign-off's simulator.

13 Interface cases
==================

Three statements of the Holt-L2P interface and specification were checked
by runs that the designs' benches do not hold: the stale SYNC_ECHO
(interface, Section 4.3), the register port's ``clk`` range
(specification, Section 6) and the sustained rate with sequential runs
(interface, Section 5). ``tests/interface/bench_copy.py`` copies the bench
of each design to ``build/interface/DESIGN/tb`` and adds to the copy the
runs of ``tests/interface/cases.sv`` and the plusargs ``+window`` and
``+sequential_percent`` of the run ``workload`` and ``+watchdog_ns``. The
designs' own benches are unchanged. Each target runs the frozen design
(``rtl/``, ``tb/``), the ECO design and releases 1.1 and 1.3 from their
patched copies.

Table 32 gives the targets and their outcome on every design. ``make
interface-cases`` runs the first two and the bad-input run, and CI runs
it.

.. list-table:: Table 32 Interface cases
   :header-rows: 1
   :widths: 22 44 34

   * - Target and run
     - Case
     - Outcome on the frozen, ECO, 1.1 and 1.3 designs
   * - ``make interface-stale-echo``, ``+test=stale_echo_wait``
     - Controller 0's echo of a first reset's SYNC is held back, and a
       second reset follows with ``fab_mo_ready`` at 0. Forty-eight
       UPDATEs of slice 1 use up its credits, then the stale echo is
       transferred, and ``fab_mo_ready`` rises ``+echo_delay`` cycles
       after that transfer. Controller 0 does not answer the second SYNC,
       so ``STATUS.synced`` must read 0 300 cycles later.
     - On the frozen, ECO and 1.1 designs a listed miss with a delay of
       0: ``STATUS.synced`` reads 1 (design review, fault 52). Passes
       with a delay of 1. With the miss list empty the target fails
       (``make interface-stale-echo-bad``). Release 1.3 passes with both
       delays.
   * - ``make interface-register-clock``, ``+test=register_clock``
     - At the ``clk`` period of ``+period_ns``, 560 accesses (a write or
       read of ``OWNER_INDEX``, ``ID`` or ``OWNER_VALUE``) are each cut
       by a register port reset that falls 0 to 35 ns after ``reg_req``
       rises and lasts 6, 12, 16 or 22 ns. A write of a new value to
       ``OWNER_INDEX`` is raised just after the second ``reg_clk`` edge
       that finds the reset pin high, and it and ``ID`` must read back.
     - Passes at 0.909, 2.5, 5.0, 6.29 and 6.5 ns. Listed misses at 7 and
       10 ns, with 30 and 32 writes acknowledged but not performed
       (design review, fault 53).
   * - ``make interface-workload``, ``+test=workload``
     - Runs of 6,000 cycles at seeds 1 to 8, with one UPDATE in four
       cycles, in which 0, 6, 12, 25, 50 or 100 % of the choices made
       outside a sequential run start a run of 16 lookups.
     - Every run passes. Table 33 gives the lookups accepted.

A choice starts a run with chance p when no run is open, and a run takes
16 lookups, so p / (1 + 15 p) of the lookups start one. The run
``workload`` of every bench takes 6 %, which is one lookup in 32, over a
window of 3,000 cycles. Table 33 gives the fewest and the most lookups in
6,000 cycles over the eight seeds, from ``runs/interface/workload_mix.csv``,
which ``make interface-workload`` writes. The frozen, ECO and 1.1 designs
gave the same counts.

.. list-table:: Table 33 Lookups in 6,000 cycles by share of sequential runs
   :header-rows: 1
   :widths: 20 20 30 30

   * - Choices that start a run
     - Lookups that start a run
     - Frozen, ECO and 1.1 designs
     - Release 1.3
   * - 0 %
     - none
     - 6,000 to 6,000
     - 6,000 to 6,000
   * - 6 %
     - one in 32
     - 5,995 to 6,000
     - 5,994 to 6,000
   * - 12 %
     - one in 23
     - 5,988 to 6,000
     - 5,972 to 6,000
   * - 25 %
     - one in 19
     - 5,963 to 5,994
     - 5,976 to 6,000
   * - 50 %
     - one in 17
     - 5,971 to 5,986
     - 5,957 to 5,989
   * - 100 %
     - one in 16
     - 5,949 to 5,993
     - 5,943 to 5,989

Eight seeds give a spread, not a bound, and the fewest lookups do not fall
steadily with the share. The runs do not say which waits cost the cycles.
The register port case raises the new request at the second edge that
finds the reset pin high. The port starts a request raised an edge
earlier at the same edge, but the bench's check that ``reg_ack`` stays
low after a register port reset until a new request starts then fires on
the new request's acknowledge, since it expects the initiator to wait. The
case covers the ``clk`` periods named, each with the phases that its ratio
to ``reg_clk`` gives. The stale echo case takes one order
of beats and one slice.
