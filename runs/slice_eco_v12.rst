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

3 Not done
==========

* E4c's patched netlist is not proved equal to its RTL, and it is over the
  change limit, so it was not placed. E4 has no placement, routing, change
  count or sign-off run, and the 1.2 top, which is the 1.1 top merged
  again with E4, has none either.
* Nets found by simulation are not proved. The equivalence check is the
  proof, and on E4c it gave no answer.
* The patch step's changes are inert for the earlier ECOs: with no
  redrive list, E3 and the 1.1 top F6 built again with the changed script
  to the same DEF, netlist, parasitics and GDS as their release runs
  (``make manifest-check``, README).
