==============================
Slice clock delay at the top
==============================

1 Cause
=======

Flat timing of the routed S14 slice with the routed T8 top missed on two
counts. Hold at FF failed by 0.9 ps at a top input port, and the clock
skew between each slice's boundary registers and the top registers on the
same paths reached -56.1 to 50.1 ps at SS, against the 30 ps that the
Holt-L2P specification, Section 10, allows.

.. code-block:: text

   MISS  flat_timing/hold/func/fast: worst slack -0.9 ps, total -0.9 ps
   MISS  flat_timing/skew/func/slow/u_slice0: boundary skew from -56.1 to 50.1 ps, limit 30.0

The stage report of T8 showed the cause. Each slice's registers were
clocked 14 to 21 ps at SS (13 to 3 ps at FF) before the top registers next
to its pins. The tree builder balances a slice by the latest tree path of
its timing view, while the registers sit near the middle of the view's
earliest and latest paths. In flat timing the early slice registers also
pull the mean clock arrival, against which the top's port budgets count,
ahead of the top's own registers, which cost the input port its hold
margin.

2 Fix
=====

After the tree is built, the top's clock repair compares each slice's
register arrival (the arrival at its clock pin plus the mean insertion of
its view at that slew) with the mean of the top registers next to its pins,
and puts BUFx4 cells in front of the slice clock pin while the slice is
more than 10 ps early, at most six. One buffer adds about 20 ps, and each
slice took one. A first try with a 5 ps bound took two buffers at two
slices, which overshot to 27.5 and 28.4 ps after routing and broke hold at
the top.

The flow's stage report also chose the port budgets' reference register
before it read the extracted parasitics, so its port hold figures at the
top were off by up to 23 ps. It now reads the parasitics first.

3 Result
========

Table 1 gives the figures of the routed top before and after, from the
stage report (skew of each slice's registers against their neighbours)
and from flat timing of both routed levels.

=====================================  ================  ================
Figure                                 T8                T9
=====================================  ================  ================
Slice skew at SS (ps)                  -20.8 to -13.9    1.5 to 7.9
Slice skew at FF (ps)                  -13.6 to -3.4     -1.8 to 9.2
Flat setup slack at SS (ps)            28.1              24.0
Flat hold slack at FF (ps)             -0.9              9.9
Flat boundary skew at SS (ps)          -56.1 to 50.1     -29.6 to 25.9
Flat boundary skew at FF (ps)          -32.3 to 35.8     -20.5 to 24.4
=====================================  ================  ================

The flat figures come from the project's flat timing script on the routed
netlists and SPEF of both levels, in both modes, with the shift mode
giving the same skew. The slice's SRAM views are typical only, so slacks
through an SRAM are estimates.

4 Later change
==============

With the scan chains stitched in a new order, the same step left the
routed slices between -12 and 16 ps of their neighbours, and between 10
and 22 ps when it ran at global routing with a fixed count of 24.5 ps
buffers. The flat boundary skew at SS then stayed above 30 ps for three
slices while setup and hold were met, and the pending list holds those
items with their figures. The record of the first top sign-off run gives
the step's present form.
