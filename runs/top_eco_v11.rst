==========================
Functional ECO of the top
==========================

1 Runs
======

Release 1.1 (Holt-L2P specification, Section 14) changes the top only. Its
top is made from the routed top T11 of release 1.0 by the stage of
``flow/v1.1`` (``make v11``), which runs the ECO scripts of ``flow/eco``
with the top's settings and the ECO slice E3's views. The stage
synthesizes the 1.1 RTL, matches every net of the synthesis against the
routed top, with the slices' output pins taken from their timing view as
shared points, copies the cones of the changed endpoints and the new
registers, sweeps the logic that nothing reads, places the new cells with
every start cell in place, repairs the new cones, routes incrementally and
trims threshold voltages on the extracted wires.

Table 1 gives the runs that led to the present one, from the stage's own
count (``eco_cells.rpt``) and trim report. F1 to F3 were development runs
on the way to the RTL as committed and are not kept.

=====  =================================  ========  ========  ========  ========  ==========  ===========
Run    Change                             Added     Removed   Resized   Total     Router DRC  WNS (ps)
=====  =================================  ========  ========  ========  ========  ==========  ===========
F1     trackers, transfer counted off     not run   not run   not run   not run   not run     -86 (placed)
       the port's ready
F2     transfer registered, frozen        550       23        32        605       0           +8.7
       repeaters resized
F3     every start cell kept in place,    743       30        1         774       0           +5.9
       UPDATE fence added
F6     new clock leaf buffers, frozen     744       30        2         776       0           +7.2
       cells locked through repair
=====  =================================  ========  ========  ========  ========  ==========  ===========

F6 is the committed stage (Section 5); F4 and F5 were trials on the clock
leaves (Section 4). F3 adds 66 registers (35 in the five drain
trackers, 8 of lane transfer counts and the registered transfer, 16 of
map-out queue occupancy that the 1.0 top did not need and synthesis left
out, 6 of the fence, one more in the advance), 482 gates of copied logic
and 160 repair buffers, removes 30 gates of the old next-state logic of the
advance and the read data, and moves one frozen cell to a faster
threshold voltage.

2 Causes and fixes
==================

F1 counted the transfer on ``fab_mo`` from the port's ready. The east
input delay leaves 45 % of the period, and the path from ``fab_mo_ready``
to a tracker's count missed by 86 ps at placement. The 1.0 top lets the
ready reach only the output buffer's valid flops and clock gate, so the
1.1 RTL registers the transfer and counts it a cycle late, at the cost of
one cycle in the bound (specification, Section 14.3).

F2 let the timing repair resize 84 frozen repeaters on late paths, as the
slice's ECO does. One of them grew and was moved 0.216 um by legalization,
and sign-off's ``frozen`` check, which keeps every start cell's place,
failed on it. The top's ECO keeps every frozen cell at its size and place
(``ECO_FIXED_PLACES``), and the new cells alone carry the repair. Setup at
placement was then -26 ps, and the routed and trimmed top meets setup with
5.9 ps at SS.

Three faults of the scripts showed first on the top. The incremental
route rejoined a pin of a port buffer that the layout keeps untouched, and
the trim tried to change that buffer's threshold voltage. Both now leave
kept cells alone. The chain rewrite dropped the lines of the slices' chain
segments from the top's chain file, and the flat scan shift then failed on
chains 1 to 7; the segments are now kept in place. The first equivalence
proof failed at the owner table's enable, because the owner read's request
register changed with the fence and was not listed as a changed endpoint.
None of the three changes the slice's ECO, which was built again with the
revised scripts and gave the same 3,305 changes and trim figures.

3 Results
=========

On the routed F3 with the ECO slice's sign-off data, ``make checks-v11``
gave the following.

* Equivalence of the routed top with the 1.1 RTL, slices boxed: pass.
* Scan shift through the 9 chains, with the slices wired through and flat
  with the ECO slice netlists: pass.
* Four-state reset check of the 1.1 RTL: pass.
* Flat timing in both modes at SS and FF: pass. The worst setup slack in
  functional mode at SS is 1.6 ps, on the top's ``fab_mi_valid`` input
  into ``u_mapin.u_skid.count[1]``, the path that limited the ECO design
  of release 1.0 at 0.4 ps. The change adds loads to the map-in buffer's
  occupancy and pop, which lie on that path. Why the slack rose by 1.2 ps
  was not traced.

The sign-off runs of the 1.1 design are recorded in ``runs/signoff/``.

4 Release run of F3 and the clock leaves
========================================

The release run of F3 at commit 8ebb343 (``signoff run -j 12 --release
signoff/l2p_top_v11.toml``) ended SIGNOFF FAIL with 29 checks passed,
``frozen``, ``goals`` (774 cells changed), ``equiv``, ``drc``, ``ir``,
``bench``, ``coverage`` and ``mutants`` among them. Two checks failed.

* ``clocks``: the clock slew at TT reached 92.5 ps against 60 ps at
  ``u_mapin.u_fence.buffer_left[0]``, with 68 of 8,864 clock pins over.
  The patch step joins each new register to the clock net of the nearest
  frozen register of its clock, and 23 of the 66 new registers took the
  leaf net of ``u_hash_stage.update_hold``.
* ``record``: ``runs/signoff.csv`` has no row for ``l2p_top_v11``, which a
  first whole run with ``--record`` writes.

Two trials bounded the new sinks of one leaf net in the patch step, so
that the next nearest leaf with room took the register. Table 2 gives
them, each rebuilt from the patch step and judged by the stage's trim
report, the project's flat timing and, for F5, sign-off's ``clocks``
check alone.

=====  =====================  =========  ==========  ==========  ===============================  ====================
Run    New sinks of a leaf    Changes    Setup (ps)  Hold (ps)   Flat timing                      Clock slew at TT
=====  =====================  =========  ==========  ==========  ===============================  ====================
F3     no bound               774        +5.9        14.5        pass                             92.5 ps, 68 pins over
F4     at most 2              1,023      -82.6       9.6         not run                          not run
F5     at most 6              840        +6.1        10.7        boundary skew of u_slice3 30.4   129.4 ps, 54 pins
                                                                 ps at SS, limit 30 ps            over
=====  =====================  =========  ==========  ==========  ===============================  ====================

A bound of 2 put new registers on leaves far from them, whose clock
arrives at another time, and left setup at -82.6 ps with more changes than
the limit. F5 meets setup and the change limit, but a new register near
slice 3 on a later leaf takes the boundary skew 0.4 ps past the limit of
the specification, Section 10, and the worst slew grew, now at the
fence's ``credit_left[1]``. The slew is therefore not set by the count of
sinks on a leaf alone, and the wire from the leaf driver to a new register
placed away from it is the next suspect; it was not traced. Neither bound
was kept, and the committed stage builds F3 again. Neither F4 nor F5 had a
whole sign-off run.

5 Leaf buffers for the new registers (F6)
=========================================

The places of F3's new registers, read from its routed database, explain
the slew. The patch step starts each new cell at the mean of the pins
that it connects to, and the new cones read all four slices and the
east strip, so all 66 new registers start in the channel between slices
1 and 2 (x from 122 to 196 um, y about 290 um). The nearest frozen
registers of their clock there are ``u_reset.u_core_sync.stage2`` and
``u_hash_stage.update_hold``, both on ``clknet_leaf_39_port_net5860``,
a leaf of 3 registers whose buffer stands at x = 133 um. F3 left 68
registers on that one BUFx8, spread over 68 um of the channel, while no
leaf of the 1.0 tree drives more than 25. A bound on the new sinks of a
leaf (F4, F5) could only send registers to other leaves, outside the
channel and far from them.

F6 adds a step after the patch (``flow/v1.1/clock_leaves.tcl``). Where
a leaf net that gained new registers holds more than the tree's largest
leaf, its new registers are split by place into groups of equal size;
the group nearest the leaf buffer stays on it, and each other group gets
a buffer of the leaf buffer's own cell, driven from the leaf buffer's
input net and placed among its registers. For F6 that gave
``eco_clock_buffer_1`` (22 registers) and ``eco_clock_buffer_2`` (21),
both BUFx8 on ``clknet_12_1__f_port_net5860``, with 25 registers left on
leaf 39. The sign-off configuration lists the two buffers under
``[frozen] except``.

The first build of F6 failed sign-off's ``frozen`` check (``--only
frozen``): ``hold16391``, a frozen buffer in the same channel rows, had
moved by one site (0.054 um). The ECO's setup repair places each new
buffer at once and shifted that untouchable neighbour. With every frozen
place kept (``ECO_FIXED_PLACES``), the placement step now holds the frozen
cells locked through the repair as well as through legalization; a
comparison of every instance's place between the start database and the
placed one then found none moved. The slice's ECO does not set
``ECO_FIXED_PLACES``, and its rebuild with the revised script gave the
same routed DEF, netlist, parasitics, LEF, timing views and change and
trim reports, byte for byte. Its merged GDS differs from the one judged
before (its header carries the time of the merge, and the rest was not
compared), so the ECO slice's release run was made again on it.

Table 3 gives F6 against F3, from the stage's reports and sign-off's
``clocks`` and ``frozen`` checks run alone on F6 (``--only``).

==================================  ====================  ====================
Figure                              F3                    F6
==================================  ====================  ====================
Changes (added, removed, resized)   774 (743, 30, 1)      776 (744, 30, 2)
Setup at SS after the trim (ps)     +5.9                  +7.2
Hold at FF (ps)                     14.5                  14.5
Router violations                   0                     0
Clock slew at TT (sign-off)         92.5 ps, 68 pins      38.0 ps, 0 pins over
                                    over 60 ps            60 ps
``frozen`` (sign-off)               pass                  pass
==================================  ====================  ====================


6 Sign-off of F6
================

Sign-off ran on F6 as committed, after the ECO slice's release run at
commit 98dfac9 (SIGNOFF PASS, 30 checks, ``runs/signoff/l2p_slice_eco.txt``).
A run with ``--record`` of every check but ``drc`` and ``mutants`` (28
passed) wrote the top's row of ``runs/signoff.csv``, since sign-off
refuses ``--record`` together with ``--release``. The release run at
commit 23a64d2 (``signoff run -j 12 --release signoff/l2p_top_v11.toml``)
then ended SIGNOFF PASS with 31 checks, among them ``frozen`` (no change
outside the listed names), ``goals`` (776 cells changed, at most 1,000),
``clocks``, ``equiv``, ``drc``, ``ir`` (1.857 % on VDD and 2.153 % on VSS),
``bench``, ``coverage`` (99.7 % of lines, 98.6 % of branches), ``mutants``
(30 of 30, 20 of 20 in control logic) and ``levels``. Its setup slack is
6.4 ps at SS on ``fab_mi_valid`` into ``u_mapin.u_skid.count[1]`` and its
hold slack 15.0 ps at FF (``runs/signoff/l2p_top_v11.txt``).

``make checks-v11`` on the data of those two release runs passed:
equivalence of the routed top with the 1.1 RTL, scan shift through the 9
chains with the slices wired through and flat, the four-state reset check,
and flat timing in both modes at SS and FF (``runs/signoff/flat_v11.txt``).
The flat setup slack is 7.9 ps at SS, on the ``fab_mi_valid`` input path
into ``u_mapin.u_skid.count[1]`` that limited the ECO design of release
1.0 at 0.4 ps. The port's input delay counts from the clock of a
reference register near the mean arrival of the top's port registers
(581.0 ps at SS), while the capturing register's clock arrives at
508.7 ps, so the path has 72 ps less than its budget; its cells are those
of release 1.0, none of them resized or moved. Flat hold is 15.0 ps at FF, and
the boundary skew lies between -25.2 and 27.4 ps at SS (``u_slice3``) and
between -14.0 and 20.8 ps at FF, against the limit of 30 ps.
