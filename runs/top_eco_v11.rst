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
=====  =================================  ========  ========  ========  ========  ==========  ===========

F3 is the committed stage. It adds 66 registers (35 in the five drain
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
