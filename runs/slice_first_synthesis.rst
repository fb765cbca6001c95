=====================================
First slice synthesis and placement
=====================================

1 Run
=====

Run S1 took the slice RTL through synthesis at SS and placement as soon as
it passed a lint check. Synthesis reported the following.

.. code-block:: text

   Note: [FLOW-040] 34915 cells, 8275 of them registers, area 18190.3; the clock
   of 909 ps is missed by 576 ps, by an estimate of the layout

The cell count is 64 % of the specification's estimate of 55,000 for a
slice at eight ways. Eight ways is the top of the accepted range, so it is
the nearest setting, and the design is neither padded nor cut to close the
gap.

2 Outline
=========

The outline was set from this netlist. The standard cells take 5,321 um2
after synthesis and 5,924 um2 once every flop is swapped for its scan
twin, and the ten macros take 13,153 um2, so a core of 30,281 um2 gives
63 %. With the core width held at 240 um for the macro row, the core is
239.976 um by 126.36 um on the site and row grid, and the die adds a ring
of 2.16 um. The check of the floorplan reads 63.0 % from the floorplan's
own cell list.

3 Failing paths
===============

The placed slice missed setup by 417 ps. Table 1 gives the worst groups
of paths, with bit indices folded.

=========  ===========================================================================
Slack ps   Start and end
=========  ===========================================================================
-417.4     ``u_hold_lists.free_map[*]`` to ``u_hold_lists.head[*]``
-409.0     ``u_hold_lists.free_map[*]`` to ``u_hold_lists.next_index[*]``
-296.0     ``u_issue.issued[*]`` to ``u_read.resolve_entry[*]``
-267.4     ``u_tag_ram.u_macro/rd_out[*]`` to ``u_read.resolve_entry[*]``
-225.0     ``u_write_back.scan_set[*]`` to ``g_way[*].u_data_ram.u_macro/addr_in[*]``
-211.4     ``u_miss_slots.victim_pointer[*]`` to ``g_way[*].u_data_ram.u_macro/ce_in``
-198.0     ``u_map_out.read_pointer[*]`` to ``u_map_out.mo_data[*]``
=========  ===========================================================================

The worst path is logic alone. The search for a free hold entry over
``free_map`` was built as a chain of about forty OA331 and AO331 cells,
each 25 to 35 ps, with no wire of note. These paths went back to the RTL,
which was restructured before run S2 (Setup repair at placement,
Section 1).

4 Not checked
=============

Hold, routing and the router's checks were not run. The RTL was still
being written, so this netlist is not the one that later runs place.
