==============================
Functional ECO of the slice E4
==============================

1 Approach
==========

Release 1.2 (Holt-L2P specification, Section 15) changes the slice only.
The slice E4 is to be made from the routed ECO slice E3 by the stage of
``flow/v1.2`` (``make v12``), with the ECO scripts of ``flow/eco``.

A first trial with the release 1.1 ECO's method, which copies the cone of
every changed endpoint from a flat synthesis of the new RTL, showed why
that cannot serve here. Matching a flat synthesis of the first 1.2 RTL
against the routed E3 left 392 fewer endpoints proved unchanged than the
1.1 RTL does, and the change moves decision signals (the hold list's
append, the buffer's allocation, the update queue's dequeue, the drop,
the map-out enqueue, the dirty mark) that feed about 4,000 registers.
Copying those cones would change several thousand cells against the limit
of 2,000.

The 1.2 RTL was therefore written so that every module of release 1.1
keeps its logic and the change enters through six module input pins,
driven from a new module ``l2p_slice_spill``, and through 214 new
registers and a few listed registers (``flow/v1.2/redrive.txt``,
``flow/v1.2/endpoints.txt``). The stage synthesizes the 1.2 RTL and the
1.1 RTL with the slice's module ports kept (``tools/eco_reference.tcl``),
matches the 1.1 netlist against E3, and ``flow/v1.2/redrive_nets.py``
finds for each redriven pin the routed net that carries its old signal.
Where synthesis folded the pin into the gates behind it, the script
follows the pin into its module to the first nets that E3 holds, proved
by the match or found by simulating E3, and finds the 1.2 netlist's net
that carries each one's new signal, by simulation on values shared by all
three netlists. The patch step (``flow/eco/eco_patch.tcl``) then moves the
loads of each such routed net to the new signal, before it copies the
cones of the listed endpoints and new registers.

2 Trial runs
============

Three trials of the patch step were made this release on the pin-level
RTL, the first two before the owner rewrite's wait was added, and none
reached placement. Table 1 gives the step's own counts.

=====  ==========================================  ==========  ==========  ========================================
Run    Change                                      Redriven    Cells made  Outcome
=====  ==========================================  ==========  ==========  ========================================
E4a    first run of the redrive                    0           0           new nets took the names ``eco_net_N``
                                                                           that E3's own ECO had used, and
                                                                           net creation failed
E4b    numbering past E3's names, escaped names    38 nets of  1,850       stopped at the starting places of the
       of the kept-module netlist read as such     5 pins      (792 for    new cells (``eco_patch.tcl`` line 874,
                                                               the         a call on an empty handle), with 439
                                                               redrives)   frozen cells swept
E4c    the owner rewrite's wait, and the new       37 nets of  1,982       the patch step finished: 1,982 cells
       registers of the redrives kept as new       6 pins      (886 for    added and 437 removed; the equivalence
                                                               the         check of the patched netlist with the
                                                               redrives)   1.2 RTL ended with no answer
=====  ==========================================  ==========  ==========  ========================================

The equivalence check of E4c's patched netlist (``build/l2p_slice_v12/patched.v``,
``tools/equiv.sh`` with the slice's 1.2 RTL) ended with no answer (exit 2):

.. code-block:: text

   diagnosis: suspect: eco_cell_4883 (AOI22x1_ASAP7_75t_SL) net eco_net_4884, may have to be the complement of the golden's _289_
   diagnosis: registers without partner (no port rests on them): golden _28487_[0]
   diagnosis: no trace: no run was found that reaches a case in which the designs part; 1201 registers of the golden stayed unknown

The two suspects are among the cells that the redrive of the codeword
lanes made, so a lane's polarity or its net found by simulation may be
wrong. That was not examined further this release.

The redrives found every pin's routed nets: the hold decision behind
``held_free_any`` (three nets, one proved and two by simulation), the
update row load and dirty mark behind ``held_live`` (one net, by
simulation), the 32 codeword lanes behind ``held_codeword`` (by
simulation), and ``pop_blocked`` and ``flush_valid`` at the pin, with no
endpoint reached on the way. The E3 nets that carry ``held_free_any``,
``held_live`` and ``held_codeword`` themselves were not found, as the
RTL's author had also seen by matching.

E4c is already over the limit before any repair: 1,982 cells made and
437 swept, 2,419 changes. Most of the 792 cells of the redrives rebuild the codeword
lanes, whose new signal the 1.2 netlist computes through the held-UPDATE
buffer's eight-way read, which E3 no longer holds as nets of its own, so
the copy rebuilds the read and the sweep removes E3's. A spilled replay
only replaces the lane's value, so a multiplexer in front of each routed
lane, selected by the spilled replay, would serve with about 40 cells.
The script does not build such a multiplexer yet.

3 Run E4d: an equal patch, placed and routed
============================================

E4d changed three things in the patch step, each found from E4c's
equivalence diagnosis and from a simulation of the patched netlist
against the 1.2 netlist (``flow/v1.2/endpoint_diff.py``, which now runs
after every patch and fails on any register or macro input pin that
differs):

* Each routed codeword lane gets a 2:1 multiplexer in front, selected by
  the spilled replay (``flow/v1.2/lane_mux.py``), in place of a copy of
  the held-UPDATE buffer's read.
* Redrive carriers are found on three sets of random values (half, one in
  eight and seven in eight of the bits set). On one set, the new hold
  decision had matched the pin's own new signal, since a free count above
  one is almost always true. The net of the same name comes first, and
  every routed copy of a signal is redriven, not only the first found.
* Loads move at the ends of a routed net's buffer tree, each with its own
  polarity, and a load whose logic reaches a proved net within eight
  cells keeps the old signal. The routed slice shares the update dequeue's
  logic with the issue stage, whose nets the 1.2 netlist leaves as they
  are.

Table 2 gives the screen and the proof of the patched netlist.

.. list-table:: Table 2 Patched netlist of E4d
   :header-rows: 1

   * - Patch step
     - Pins that differ in simulation
     - Equivalence with the 1.2 RTL
   * - E4c's step, E4d's redrive list
     - 101 of 11,497
     - no answer (exit 2)
   * - E4d
     - 0 of 11,497
     - EQUIVALENT, in 16 s

The patch made 1,896 cells and swept 276 frozen ones, 2,172 changes before
placement, against the limit of 2,000. The spill module alone is 1,389
cells in the 1.2 netlist, 208 of them registers. The changes to the patch
step are inert for the released ECOs: a clone of commit 7abfe1e rebuilt
E3 and the 1.1 top F6 with them, and ``make manifest-check`` passed on the
three released designs (their frozen levels taken from the build cache by
content key).

Placement and routing (``make v12-slice-trim``, 14 minutes) did not
close. The largest displacement was 16.8 um. Before repair 3,625
endpoints missed setup by up to 531.9 ps at SS. Repair inserted 569
buffers and resized 3,394 cells, and left 499 endpoints missing by up to
85.7 ps:

.. code-block:: text

   The worst path runs from u_read.resolve\[7\]$_DFF_P_/CLK to
   u_miss_slots.free_count\[2\]$_SDFF_PP0_/D, with slack -85.766.

The path enters the spill module's kill-bit lookup at 443 ps and leaves
it at 750 ps into the frozen hold decision, which takes 490 ps more to the
free count. In the routed 1.1 slice that input of the hold decision came
from the buffer's occupancy registers, early in the cycle, so the frozen
logic behind it is deep. The dirty marks behind the replay's live bit
miss by 81 ps through the same lookup. The lookup selects each slot's
kill bit by a field of the resolve stage's operation word, so the fix
belongs in the 1.2 RTL: load the kill bits one cycle earlier from the
kill mask's next state. That change is not made yet.

Global routing left 1,529 gcell edges over their adjusted capacity by
1,640 tracks, and detailed routing ended with 319 violations after 39
rounds, all in one window at x 80 to 100 um, y 20 to 30 um, where cells
fill 77 to 83 % of the area and 10 to 17 % of it is new. The cause was
not looked into further.

4 Not done
==========

* E4d misses setup by 85.7 ps and its routing ends with 319 violations,
  so it has no clean layout, no change count after repair and no sign-off
  run, and the 1.2 top, which is the 1.1 top merged again with E4, has
  none either. Its patch is over the change limit before repair.
* Nets found by simulation are not proved one by one. The equivalence
  check of the whole patched netlist is the proof, and on E4d it passed.
* The patch step's changes are inert for the earlier ECOs: with no
  redrive list, E3 and the 1.1 top F6 built again with the changed script
  to the same DEF, netlist, parasitics and GDS as their release runs
  (``make manifest-check``, README).
