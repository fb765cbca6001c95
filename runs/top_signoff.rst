=============================
Top sign-off of T11
=============================

1 Runs
======

The whole sign-off run of the routed top T11 had been stopped in ``drc``
at the end of a working session, after 76 of its 366 windows in 56
minutes at 4 jobs. Thinning the via arrays of the M8 and M9 straps was
weighed against running the deck with more jobs, so one window was timed
alone first.

Window 0 of that run (a 10 um window over cells and straps, 17 MB of GDS)
took 142 s alone on an idle machine, on one thread, and 166 s with the
deck's own profile on. The profile puts the time in the rules of the
cells' lower layers, not in the via arrays of the grid:

.. code-block:: text

   "space" in: deck.drc:158     6.850 s   FIN.S.1
   "space" in: deck.drc:282     6.650 s   M1.S.2
   "space" in: deck.drc:283     6.270 s   M1.S.4-5
   "enclosing" in: deck.drc:325 5.950 s   V1.M1.EN.1
   ...
   Total elapsed: 161.820s

No rule of V7, V8, M8 or M9 is among the 25 slowest, each of which took
about a second or more, though the window holds 665 V7 and 2,008 V8 cuts.
A sparser via array would not have shortened the run, and the
grid was left as it is. The whole run was started again with 12 jobs. It
passed every check but ``drc`` and ``record``, which failed only because
nothing failed under their pending rows: the deck ran all 366 windows in
about 40 minutes and found no marker outside the rules that stock blocks
break (357,637 markers in 15 such rules), and the run wrote its figures to
``runs/signoff.csv``. With the two rows taken off, a second whole run of
the same layout gave SIGNOFF PASS (30 checks) and ``record`` compared its
figures with the file.

2 Results
=========

Table 1 gives the figures of the second run.

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Verdict                  SIGNOFF PASS, 30 checks
Setup slack, SS          8.1 ps (``fab_mi_valid`` to the map-in skid)
Hold slack, FF           15.0 ps
Static IR drop           1.854 % (VDD), 2.150 % (VSS)
Power                    279.2 mW with each slice at 66.63 mW
drc                      366 of 1,829 windows, 4,098 s into the run
=======================  ==========================================

Flat timing (``make flat-timing``) on the netlists and parasitics of this
run and of the slice's whole run S14 gave the figures already read from
the stopped run: setup 2.0 ps at SS and hold 6.4 ps at FF, skew -20.7 to
20.5 ps at SS and -20.1 to 20.9 ps at FF. Excerpts are in
``runs/signoff/l2p_top.txt`` and ``runs/signoff/flat.txt``.
