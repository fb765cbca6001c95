==============================
SRAM clocks on the slice tree
==============================

1 Cause
=======

Run S7 built the first slice clock tree. The ten SRAM clock pins were
taken off the clock net before the tree, as planned, and each was then
joined to the leaf net whose buffer stood nearest its pin. Two faults
showed at once.

* Three data SRAMs landed on leaf nets behind a clock gate
  (``clknet_leaf_2__09751_`` and ``clknet_leaf_2__09728_``), so their
  clock would have stopped with that gate. The choice of leaf looked at
  distance alone.
* The leaf buffers stood 37 to 92 um from the data SRAM pins, and a leaf
  that also drives about 30 registers was slow over that wire. The SRAMs
  were clocked far behind the registers, as the clock skew report shows.

.. code-block:: text

    442.78 source latency g_way[1].u_data_ram.u_macro/clk ^
   -242.40 target latency u_read.resolve_entry[2]$_DFF_P_/CLK ^
    215.69 setup skew

2 Fix
=====

A leaf now counts only if its net reaches the clock port through buffers
alone, with no clock gate or inverter on the way. Each SRAM gets a buffer
of its own beside its clock pin, a copy of the nearest such leaf buffer,
fed from that leaf's input net. The long wire is then driven by the
larger buffer one level up, and the SRAM pin sees a short one.

3 Result
========

Table 1 gives the SRAM clock arrival after the fix (placement estimate,
early and late arrival, derates included) against the tree's own
register latency of 264.4 to 282.2 ps at SS.

=====================================  ===============  ===============
SRAM                                   SS (ps)          FF (ps)
=====================================  ===============  ===============
``g_way[0].u_data_ram.u_macro``        281.5 to 318.1   174.1 to 196.1
``g_way[5].u_data_ram.u_macro``        276.2 to 314.1   168.1 to 190.6
``u_tag_ram.u_macro``                  278.0 to 314.9   166.6 to 188.0
``u_hold_lists.u_hold_ram.u_macro``    256.6 to 292.5   154.1 to 175.0
=====================================  ===============  ===============

The SRAMs now sit within the registers' spread, and the largest setup
skew left is that of the clock gates, whose pins are reached about
130 ps before the last register, as for any gated branch. The SRAM
arrival was read on placement parasitics only. The routed figures are in
the record of the first routed slice.
