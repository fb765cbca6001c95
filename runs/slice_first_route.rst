=====================
First routed slice
=====================

1 Runs
======

Runs S8 to S11 took the slice from its placement through the clock tree,
hold repair at SS and FF, global and detailed routing, filler cells,
extraction and the GDS merge. The whole flow takes under two minutes a
run, so each run started from synthesis. The slice RTL was being revised
during these runs, and S9, S10 and S11 each read a newer RTL than the run
before it (8,378, 8,917, 9,813 and 9,823 registers), so the runs compare
a setting only where the text says so.

2 Cause
=======

S8 repaired hold after the tree and again at global routing with a
margin of 10 ps. After detailed routing and extraction, hold at FF
missed by 3.1 ps, on input ports whose register sits a short wire from
its pin.

.. code-block:: text

   Startpoint: mi_data[31] (input port clocked by clk)
   Endpoint: u_map_in.in_payload[31]$_DFF_P_
            -3.1   slack (VIOLATED)

Routing and extraction moved these short paths by about 13 ps against
the placement estimate, and flat timing reads hold inside a block 4 to
6 ps worse than the block alone.

3 Fix
=====

HOLD_SLACK_MARGIN went from 10 to 20 ps at both levels.

4 Result
========

Table 1 gives the routed slack at SS and FF, with clocks propagated and
the extracted parasitics read for each corner.

=========================  =======  =======  =======  =======
Figure                     S8       S9       S10      S11
=========================  =======  =======  =======  =======
Hold margin (ps)           10       20       20       20
Setup slack SS (ps)        45.1     47.6     34.9     25.9
Hold slack SS (ps)         11.1     20.9     29.2     31.1
Hold slack FF (ps)         -3.1     4.9      11.4     8.9
Cells                      n/r      44,476   45,933   48,023
Cell area (um2)            n/r      6,939.0  7,294.1  7,445.7
Overflow                   0        0        0        0
Router violations          0        0        0        0
=========================  =======  =======  =======  =======

Cells and cell area leave out the macros, taps and filler cells. S8's
report still counted the filler cells, so its figures are not given
(n/r). Global routing ended every run with about 80 gcell edges over the
adjusted capacity, each with free tracks, and detailed routing was clean
after its fifth pass. No antenna rule applies to the kit.

Table 2 gives the clock arrival at the registers of S11, the mean of
early and late arrival, for all registers and for those on paths to and
from the slice's ports.

======  ==========  ======  ========  =========  ========
Corner  Registers   Count   Min (ps)  Mean (ps)  Max (ps)
======  ==========  ======  ========  =========  ========
SS      all         9,823   249.2     260.7      297.9
SS      port paths  632     250.9     257.1      289.7
FF      all         9,823   146.1     155.0      173.9
FF      port paths  632     146.5     154.8      169.7
======  ==========  ======  ========  =========  ========

The mean insertion delay at SS, 260.7 ps, is inside the 300 ps budget,
and the latest register, at 297.9 ps, just inside it. The slice
views of S11 give a clock tree path of 233.4 to 313.1 ps at SS and 138.4
to 187.2 ps at FF for an ideal clock edge at the pin (earliest and
latest register, derates included).

5 Not checked
=============

The SRAM views are typical only, so the slacks that involve an SRAM are
estimates. Flat timing across the levels was not run here. Sign-off was
run on S11, and its record is separate.
