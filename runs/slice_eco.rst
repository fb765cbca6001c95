==================
ECO of the slice
==================

1 Runs
======

The ECO of the Holt-L2P specification, Section 12, was applied to the
signed-off routed slice S14 by the stage of ``flow/eco`` (``make eco``).
The stage copies the fan-in cone of each changed endpoint from a synthesis
of the ECO RTL into a copy of the routed database, reusing every net of
the frozen layout that is proved to carry the same function, sweeps the
dead logic, places the new cells with every frozen cell locked, repairs
the changed cones and routes incrementally. Run E0 was a null ECO (the
frozen RTL synthesized again, its data SRAM write pins and ``live`` flags
copied), which routed clean and passed sign-off's ``equiv`` and ``frozen``
checks, so the copy itself keeps the function. E1 and E2 are the ECO RTL.

Table 1 gives the runs, from the stage's own count (``eco_cells.rpt``)
and routed report.

=====  =================================  ========  ========  ========  =========  =============  =========
Run    Change                             Added     Removed   Resized   Total      Router DRC     WNS (ps)
=====  =================================  ========  ========  ========  =========  =============  =========
E0     null ECO, 1,032 endpoints copied   764       621       0         1,385      0              +23.8
E1     ECO, cones copied at every         4,977     2,678     0         7,655      about 21,000,  -68.6
       changed register                                                            nets unrouted  (placed)
E2     ECO, dirty flags corrected in      2,663     336       304       3,303      0              -24.7
       front of their frozen logic
E3     E2 with a threshold-voltage trim   2,663     336       306       3,305      0              +14.0
       after routing
=====  =================================  ========  ========  ========  =========  =============  =========

2 Causes and fixes
==================

E1 changed 7,655 cells against the limit of 4,000. Nearly all of the
excess was the 512 dirty flags: a completing fill now writes the fill's
dirty value in place of 0, which changes the next-state logic of every
flag, and the ECO synthesis gives each flag about five gates of its own.
Copying each flag's cone replaced the frozen per-flag logic one for one,
and its cells crowded one 20 by 20 um window beside the flags, where the
global route overflowed by 3,200 tracks and detailed routing left about
21,000 violations.

E2 keeps each flag's frozen next-state logic and puts one AO221 in front
of its D pin, which adds the case that the ECO changes (the fill writes
its dirty value unless the resolve stage evicts or cleans the same way in
that cycle), from set and way decodes shared by all flags. The rule and
the signals it reads stand in ``flow/eco/dirty_correction.txt``, and the
signals are found in the frozen layout by matching the pins of the
module in a reference synthesis (``tools/eco_reference.tcl``). New cells
get one free site on each side at legalization, and each frozen signal
that the correction reads gets a buffer of its own. The overflow fell to
440 tracks and detailed routing reached 0 violations in 12 iterations,
with 4,063 nets routed again.

The count of E2 is 2,663 added cells (19 flops, 1,639 copied or
correction cells, 400 buffers and 605 other repair cells), 336 removed and
304 frozen buffers and inverters resized on late paths to the data SRAM
write pins. The largest displacement was 20.7 um. The flow's routed
report reads -24.7 ps at SS on ``dirty[503]`` and -0.5 ps on ``dirty[502]``,
where the frozen logic arrives about 13 ps before the clock and the
AO221 adds 38 ps. The sign-off command's ``slack`` check passed all 36
mode and corner items on the same layout, so the two analyses differ on
these two ends. Hold is 23.7 ps at SS and 5.9 ps at FF. The ECO slice's
LEF is the frozen slice's, byte for byte.

E2's whole sign-off run gave SIGNOFF PASS, with 3.6 ps of setup slack on
``dirty[503]``, but the slice's timing view, written from the flow's
parasitics, carried the flow's -24.7 ps as a minimum period of 933.7 ps
on ``clk``. The top that reads four such slices failed sign-off's
``slack`` check on it (``min_period/func/SS: -0.024725 ns,
u_slice0/clk``), and flat timing of the ECO design read -0.7 ps on the
same path in slice 2. Flat timing reads a path inside a slice 4 to 6 ps
worse than the slice alone.

E3 adds a step after routing (``flow/eco/eco_trim.tcl``) that times the
routed database as the flow's report does and moves cells on paths below
+5 ps at SS to a faster threshold voltage of the same layout, one cell at
a time, the one that gains most, while hold at FF stays at 5 ps or more.
It swapped two frozen AND2 cells of the set decode from RVT to LVT:

.. code-block:: text

   _63726_  AND2x2 RVT -> LVT   dirty[503]  -24.7 -> 17.0 ps   FF hold 5.9 ps
   _63411_  AND2x2 RVT -> LVT   dirty[410]    0.8 -> 37.9 ps   FF hold 5.9 ps

The wires are unchanged, the flow's report reads +14.0 ps of setup at SS,
and the slow view's minimum period is 895.0 ps.

The whole sign-off run of E3 gives SIGNOFF PASS (29 checks) with 28.4 ps
of setup slack at SS and 8.7 ps of hold at FF, and flat timing of E3 with
the routed top meets setup (3.9 ps, on the top's ``fab_mi_valid`` port
path), hold (8.0 ps) and the boundary skew (``runs/signoff/flat_eco.txt``).

3 Not done
==========

Frozen cells that were resized are unlocked at legalization and may shift
by a site. The stage keys hash each input's path with its content, so the
ECO run from a build folder of another name redoes every step.

4 Top with four ECO slices
==========================

The top that reads the ECO slice keeps the frozen top's routed layout, and
``make eco-top`` merges its GDS again with the ECO slice's and writes its
views from the ECO slice's. On E2 its whole run failed ``slack`` on the
slice view's minimum period and was stopped in drc. On E3 (commit 5c4e2f8)
it passed 29 checks and failed ``frozen`` alone, which refused a start
equal to the final layout: the ECO top's routed DEF is the frozen top's,
byte for byte. The table was taken out, and the whole run at commit
ecadd61 gives SIGNOFF PASS (30 checks, ``record`` comparing with the
figures of the first run): setup 8.1 ps at SS, hold 15.0 ps at FF, IR
1.857 % (VDD) and 2.153 % (VSS), drc clean on 366 windows.

Flat timing of E3 with that top on both runs' sign-off data meets setup
(0.4 ps at SS), hold (5.2 ps at FF) and the skew (-21.9 to 18.2 ps at SS,
-20.6 to 22.7 ps at FF). The worst setup path is the top's ``fab_mi_valid``
input path, which the ECO does not touch and which has 2.0 ps in the
frozen design. The path's cells and wires are the same in both reports,
and the difference is in the launch reference alone. The port's input
delay counts from the clock pin of the register nearest the mean clock
arrival, and in flat timing the slices' registers count in that mean, so
the reference arrives at 578.9 ps with the ECO slices and at 577.2 ps with
the frozen ones. At the top alone,
whose views hide the slices' registers, the path has 8.1 ps in both
designs.
