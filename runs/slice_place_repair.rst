=========================
Setup repair at placement
=========================

1 Cause
=======

Run S2 placed the revised slice RTL and missed setup by 76.9 ps on seven
ends, all from the tag SRAM through the tag compare and the entry select
into ``u_read.resolve_entry``. The path is not deep. It loses its time on
two weak cells that drive long wires across the macro row.

.. code-block:: text

     1   16.3  209.0  118.7  753.8 ^ _55130_/Y (AO32x1_ASAP7_75t_L)
     1   16.4  183.5  106.8  860.6 ^ _55131_/Y (OR4x1_ASAP7_75t_SL)
                             -76.9   slack (VIOLATED)

The stock placement step repairs only slew and capacitance, and sizes no
cell for timing before the clock tree.

2 Fix
=====

A setup repair now follows detailed placement in the placement step, and
the placement is legalized again after it. Hold is left for the stage
after the clock tree. The same run showed that the stock floorplan and
detailed placement steps size cells without the barred list, which had
put 8,186 of the platform's barred small cells into the slice. The barred
list is now set before each of those repairs, and none are left.

3 Result
========

Table 1 compares the two runs on the same netlist.

===========================  ==========  ==========
Figure                       S2          S3
===========================  ==========  ==========
Setup WNS (ps)               -76.9       0.0
Setup TNS (ps)               -270.9      0.0
Cells                        38,658      38,599
Cell area (um2)              6,210.9     6,215.5
SLVT share                   7.0 %       4.0 %
Barred cells placed          8,186       0
===========================  ==========  ==========

The repair ended with 52 ps in hand by its own estimate and placed 24 hold
buffers at the data inputs of the tag SRAM, whose hold is 50 ps. Hold at
those inputs still reads -6.1 ps with ideal clocks. Routing and extracted
timing have not been run, so the margin after routing is open.
