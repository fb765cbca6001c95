====================
First top placement
====================

1 Runs
======

Runs T1, T2 and T4 placed the top RTL around four copies of the placed
slice's abstract, which was written from the slice placements of runs S1,
S3 and S5. T2 and T4 also have the setup repair after detailed placement. The first synthesis of
the top reported the following.

.. code-block:: text

   Note: [FLOW-040] 16318 cells, 8544 of them registers, area 4677.4; the clock
   of 909 ps is missed by 4 ps, by an estimate of the layout

The cell count is 41 % of the specification's estimate of 40,000 for the
top, which does not depend on the number of ways.

2 Failing paths
===============

Table 1 gives the groups of failing paths of T2 and T4.

===========  ===========  ====  ==================================================================
T2 slack ps  T4 slack ps  Ends  Start and end
===========  ===========  ====  ==================================================================
-102.6       -165.5       8     ``u_slice3/scan_out[*]`` to ``scan_out[*]``
-55.9        -66.4        2     ``fab_mo_ready`` to ``u_mapout.selected_slice[*]``
-26.2        -43.6        2     ``fab_mo_ready`` to ``u_mapout.last_choice[*]``
met          -2.8         1     ``fab_mo_ready`` to ``u_mapout.selected``
===========  ===========  ====  ==================================================================

The scan outputs are timed in the functional mode against 40 % of the
core period. Each core chain ends in ``u_slice3``, the northmost slice,
and its wire runs about 480 um to the scan pins on the south edge, so no
repair reaches that budget. It can be met by timing the scan ports in the
functional mode against the shift clock, or by ending each core chain on a
top flop beside the scan pins, which changes the chain order of the plan.

``fab_mo_ready`` arrives 500 ps after the clock and passes thirteen levels
of the map-out arbiter before its state registers, so the path is in the
RTL. The lines below are from T2. Registering the ready at the port would
remove it.

.. code-block:: text

   500.0  500.0 v input external delay
    22.5  528.4 v input155/Y (BUFx3_ASAP7_75t_SL)
    30.4  896.3 ^ _23837_/Y (AO32x1_ASAP7_75t_L)
           -55.9   slack (VIOLATED)

3 Not checked
=============

The slice abstract carries placement-stage timing with ideal clocks, so
the paths through the slices are estimates until routed views exist.
Hold, routing and the router's checks were not run.
