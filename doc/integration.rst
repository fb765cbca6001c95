===========================
Holt-L2P integration notes
===========================

1 Design
========

Holt-L2P is handed to chip integration as one hard block, ``l2p_top``. It
contains the west and east logic strips, the two owner-table SRAMs and four
placements of the hardened slice ``l2p_slice`` (``u_slice0`` southmost to
``u_slice3`` northmost). The ports, registers and the outcome wherever
requests meet are specified in the Holt-L2P interface, and the function,
floorplan and budgets in the Holt-L2P specification. These notes give what
the chip needs to place, clock, constrain, power and bring up the block.

Sign-off of the levels is not complete, and the README gives its state.
Every figure below that comes from a run is from the routed slice S14 and
the routed top T11 (Holt-L2P flow runs, flow stage reports). The SRAM views are typical only, so the
timing figures are estimates.

2 Hand-off data
===============

The command ``make handoff`` collects the data of each routed design into
``build/handoff/DESIGN``, where DESIGN is ``frozen``, ``eco`` once the
ECO is routed, or ``v11`` once the top of release 1.1 is routed. It runs no layout flow, so the levels must first be built
(``make gds-l2p_slice views-l2p_slice gds-l2p_top views-l2p_top``) and
timed flat (``make flat-timing``). It copies the routed levels and their
views, writes parasitics and constraints for chip use, and takes the flat
timing reports. A missing input stops it with the file's name, and the
folder is replaced only when every step has passed.

The ECO keeps the slice's outline, pins, pin order and LEF abstract, and
the top's layout is the frozen top's with its GDS merged again. A chip
that has integrated the frozen design therefore takes from ``eco`` the
GDS, netlists, SPEF and Liberty views of both levels, and keeps its
placement and routing of the block.

Release 1.1 (``v11``) keeps the ECO slice as released, with the frozen
slice's outline, pins, pin order and LEF abstract, and changes the top by
a functional ECO on its routed layout that keeps the top's outline, pins
and their order, ports, every start cell's place and the power grid on
M8 and M9 (Holt-L2P specification, Section 14). A chip that has
integrated release 1.0 therefore keeps its placement and routing of the
block and takes from ``v11`` the GDS, netlist, SPEF and Liberty views of
the top, and those of the slice as in ``eco``. The register map gains no
register; ``STATUS.busy`` and the flush's end change as the Holt-L2P
interface, Section 8, gives.

Table 1 lists the files of one design. LEVEL is ``l2p_slice`` or
``l2p_top``, MODE is ``func`` or ``shift``, and CORNER is ``slow`` (SS),
``typical`` (TT) or ``fast`` (FF).

=========================================  ============================================  ==============================================
File                                       Content                                       Use at the chip
=========================================  ============================================  ==============================================
``LEVEL/LEVEL.def``                        routed layout                                 read with the kit's LEFs and ``l2p_slice.lef``
``LEVEL/LEVEL.odb``                        routed database of the layout flow            the flow's own tool only (newer schema)
``LEVEL/LEVEL.gds``                        layout, the top with the slices merged        merged into the chip GDS
``LEVEL/LEVEL.v``                          routed netlist                                flat timing, equivalence, gate-level runs
``LEVEL/LEVEL.lef``                        abstract, blocked over the outline up to M6   placement and routing of the chip
                                           (slice) or M7 (top)
``LEVEL/LEVEL_CORNER.lib``                 timing model with the clock insertion         block-level timing of the chip
``LEVEL/LEVEL_CORNER.spef``                extracted parasitics                          with ``LEVEL.v`` for timing inside the block
``LEVEL/LEVEL.MODE.sdc``                   stand-alone constraints                       with ``LEVEL.v`` and the SPEF
``LEVEL/LEVEL.MODE.sdc_check.txt``         port delays and slacks of the written         evidence that it equals the project's
                                           constraints against the project's             constraints
``l2p_slice/l2p_slice_pins.csv``           edge, order, layer and offset of every        placement of the top's boundary registers
                                           signal pin
``l2p_slice/l2p_slice_port_budgets.txt``   slice port budgets and their limits           the top's side of each boundary
``flat_timing/MODE_CORNER.rpt``            flat timing of the top with its slices        boundary slack and skew at SS and FF
``README.txt``                             commit, source folders and notes              provenance
=========================================  ============================================  ==============================================

Each timing view is written in a session of its own corner with
propagated clocks, so it carries the level's clock insertion delay. The
kit's extraction rules have one corner, so the three SPEF files of a level
hold the same extraction, as the first line of each says. The
constraints are written from the routed level with its parasitics and
propagated clocks, and source no file. Their port delays count from the
clock pin of one register near the mean clock arrival, so they hold for
the routed netlist and not for the abstract. The driving cell names the
SS library, which a session must load. Delays are in ps and loads in fF,
and the reason for each timing exception stands in the project's
constraints (``constraints/LEVEL.MODE.sdc``).

The pin file is generated from the routed slice by
``scripts/pin_order.py`` and is also kept in the checkout as
``doc/l2p_slice_pins.csv``; every hand-off is compared with it, so a
moved pin stops the run. It gives the offset of each pin centre in um
from the south-west corner of the slice. The order runs south to north on
the west and east edges and west to east on the south edge. Supply pins
are M6 straps over the whole slice and stand in the LEF. The budget file
lists the sign-off limits, the budget section of each mode's constraints
and the delays written for every port. The budgets are derived in Section
5 and in the Holt-L2P specification, Section 10. The scan chain order of
each level stands in ``build/LEVEL/scan_chains.txt``, made by the
placement stage.

3 Physical data
===============

3.1 Outlines
------------

Table 2 gives the outline of each level. The core is inset by 2.16 um on
every side.

=============  =====================  ================  ===================
Level          Outline (um)           Signal layers     Supply pins
=============  =====================  ================  ===================
``l2p_top``    308.880 x 585.360      M2 to M7          M9 straps
``l2p_slice``  244.296 x 135.000      M2 to M6          M6 straps
=============  =====================  ================  ===================

The four slices stand in one column, centred between a west strip and an
east strip of about 30 um each, with channels of about 10 um. The owner
tables stand one above the other against the west edge at mid-height,
mirrored (MY) so that their pins face the west strip. The slice abstract
blocks M1 to M6 over its whole outline, so the top routes over the slices
on M7 only. Table 3 gives the slice origins that the top's macro script
computes for the outlines of Table 2, snapped to the M4, M5 and M6 track
pitches.

=============  ==================  ===========
Instance       Origin (um)         Orient
=============  ==================  ===========
``u_slice0``   31.968, 7.680       R0
``u_slice1``   31.968, 152.640     R0
``u_slice2``   31.968, 297.600     R0
``u_slice3``   31.968, 442.560     R0
=============  ==================  ===========

The channels between slices are therefore 9.960 um, within the limit of
12 um.

3.2 Pin edges
-------------

Table 4 gives the pin edges and layers of both levels. Pins on the west
and east edges are on M4 and M6. Pins on the north and south edges are on
M5 and M7 at the top, and on M5 in the slice.

=============  =====  =====================================  =============================================
Level          Edge   Pins                                   Placement
=============  =====  =====================================  =============================================
``l2p_top``    W      ``host_*``                             80 um band just below the owner tables
                                                             (y 166.6 to 246.6 um)
``l2p_top``    W      ``clk``, ``rst_n``                     10 um band just above the owner tables
                                                             (y 338.7 to 348.7 um)
``l2p_top``    E      ``fab_*``                              anywhere along the edge
``l2p_top``    N      ``reg_*``                              anywhere along the edge
``l2p_top``    S      ``scan_*``                             anywhere along the edge
``l2p_slice``  W      ``clk``, ``rst_n``, ``slice_id``,      logic band below the macro row
                      ``lk_*``, ``adv_*``, ``flush_*``       (y 3.2 to 47.8 um)
``l2p_slice``  E      ``rq_*``, ``mi_*``, ``mo_*``           logic band below the macro row
                                                             (y 3.2 to 47.8 um)
``l2p_slice``  S      ``scan_*``                             anywhere along the edge
=============  =====  =====================================  =============================================

The host front end abuts the west edge and the fabric router lies across
the die to the east, which the port budgets of Section 5 assume.

4 Clocks
========

Table 5 gives the clocks. The two clocks are asynchronous, and the block
crosses between them internally by a four-phase handshake, so the chip
needs no timing between them.

=============  ==========  ==========  =========================  ================================================
Clock          func        shift       Pin                        Tree
=============  ==========  ==========  =========================  ================================================
``clk``        909 ps      10 ns       west, above owner tables   top tree from the pin, and one tree in each
                                                                  slice from its own ``clk`` pin
``reg_clk``    10 ns       10 ns       north                      local to the register block at the north end
=============  ==========  ==========  =========================  ================================================

Table 6 gives the insertion delay of ``clk`` in the routed runs S14 and T11,
measured from the clock pin of each level to its registers.

=============  ==================================  ==============
Level          SS                                  FF
=============  ==================================  ==============
``l2p_slice``  289.3 ps mean, 29.1 ps spread       170.8 ps mean
``l2p_top``    533.3 ps mean, 28.4 ps spread       310.8 ps mean
=============  ==================================  ==============

The top tree balances each slice's ``clk`` pin against the top's own
registers by the insertion in the slice's timing view of that corner, so
the pin is reached early by about the slice's own insertion. After global
routing, one delay buffer at each slice clock pin, of the size and threshold
voltage chosen with the leaf buffer in front of it, delays the slice until
its registers sit in the middle of their skew budget, and after detailed
routing the two buffers take the threshold voltage that brings the slice
nearest that point on the extracted wires. The clock plan asks slice and
top registers at each boundary to agree within 30 ps, which flat timing
checks. SRAM clock pins hang on the register tree.

The port budgets of both levels count from the mean arrival of the clock at
the level's own registers. At the chip, the block's ports are therefore
timed against ``clk`` as it reaches the block's registers, 533.3 ps (SS) and
310.8 ps (FF) after the ``clk`` pin in the routed run T11. The chip clock must
reach the host front end and the fabric registers late by the same amount,
or the chip's side of each budget must absorb the difference.

5 Port budgets
==============

Table 7 gives the budgets of the top ports in ``func`` mode. An input delay
is the time that the chip's side may take after the clock edge, and an
output delay is the time that the chip's side needs before the next edge.

======================================================  ===========  ==========  ==========  ==============
Ports                                                   Clock        Max (ps)    Min (ps)    Driver or load
======================================================  ===========  ==========  ==========  ==============
``host_lk_valid``, ``host_lk_data``                     ``clk``      410         0           BUFx4 (RVT)
``host_lk_ready``                                       ``clk``      410         0           4 fF
``fab_*`` inputs                                        ``clk``      500         0           BUFx4 (RVT)
``fab_*`` outputs                                       ``clk``      500         0           10 fF
``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``    ``reg_clk``  4,000       0           BUFx4 (RVT)
``reg_ack``, ``reg_rdata``                              ``reg_clk``  4,000       0           4 fF
``scan_en``, ``scan_in[7:0]``                           ``clk``      363.6       0           BUFx4 (RVT)
``scan_out[7:0]``                                       ``clk``      363.6       0           4 fF
``scan_in[8]``                                          ``reg_clk``  4,000       0           BUFx4 (RVT)
``scan_out[8]``                                         ``reg_clk``  4,000       0           4 fF
======================================================  ===========  ==========  ==========  ==============

The register port and the scan ports get 40 % of their clock period. In
``shift`` mode every port gets 40 % of the 10 ns shift period (4,000 ps) on
its own clock, with the same minimums, drivers and loads, and ``scan_en``
is held at 1. In ``func`` it is held at 0.

The reset pins ``rst_n`` and ``reg_rst_n`` are asynchronous and each enters
a two-flop synchronizer in its own domain. They are bounded to one core
period (909 ps) from the pin, without a hold check, in both modes.

The budgets of the slice ports, which the top's boundary registers keep,
are derived in the Holt-L2P specification, Section 10.

6 Resets and bring-up
=====================

Either reset can be asserted alone at any time, and both clocks must run
during a reset. What each reset clears and how the ports behave while it is
asserted are specified in the Holt-L2P interface, Section 4.3. The core
reset reaches each slice through a register beside the slice and one inside
it, so the slices leave reset two cycles after the top.

After power-up, or after a core reset alone, the firmware brings the block
up in this order:

1. Release ``reg_rst_n`` and ``rst_n``. No register access is acknowledged
   while the core is in reset. At power-up, release ``rst_n`` only once
   ``reg_rst_n`` has been low for three ``reg_clk`` edges.
2. After power-up only, write the owner of every bucket in the table that
   ``EPOCH`` will name, through ``OWNER_INDEX`` and ``OWNER_VALUE``. The
   tables hold no defined value at power-up and keep their contents
   through a core reset. The other table is written before a rebalance
   starts.
3. Write ``EPOCH``, ``POINTER`` and ``HANDOVER``, with the values saved
   before a core reset or 0 at power-up. ``STATUS.restored`` reads 1 once
   all three have been written.
4. Write ``CTRL.enable = 1`` and read ``STATUS`` back. A write of enable
   before ``restored`` is 1 is acknowledged and ignored.
5. Lookups are accepted once ``STATUS.synced`` is also 1, that is once every
   controller has answered the block's SYNC with SYNC_ECHO. The block sends
   SYNC to controllers 0 to 15 after every core reset, before any other
   map-out beat.

Every register write names a value, so a write repeated after a core reset
has no further effect.

7 Scan
======

Every flop is a scan flop, and every clock gate is an ICG cell with its
test enable on ``scan_en``. The chains are stitched after placement in
placement order. Table 8 gives the nine chains of the top.

=========  =====================================  ===========  ==================================================
Chain      Ports                                  Clock        Path
=========  =====================================  ===========  ==================================================
0 to 7     ``scan_in[k]``, ``scan_out[k]``        ``clk``      top flops, then chain k of ``u_slice0`` to
                                                               ``u_slice3`` in order
8          ``scan_in[8]``, ``scan_out[8]``        ``reg_clk``  flops of the register block only
=========  =====================================  ===========  ==================================================

Each slice has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` at its
south edge. A chain passes from one slice's ``scan_out`` to the next
slice's ``scan_in`` with no top register, and flat timing checks that path
in both modes. No chain ends on the first stage of a synchronizer. The
order of each chain stands in the level's ``scan_chains.txt``.

8 Power
=======

Both levels have one supply pair, ``VDD`` and ``VSS``. Table 9 gives the
grid. Each SRAM has its own grid from its M4 straps to M5, and the top's M7
lands on the slices' M6 straps.

=========  ==========  ==========  =============  =========================
Layer      Width (um)  Pitch (um)  Level          Use
=========  ==========  ==========  =============  =========================
M1, M2     0.018       row         both           cell rails
M5         0.120       4.320       both           straps
M6         0.288       4.320       both           straps, slice supply pins
M7         0.544       10.800      top            straps, a pair on each slice's centre line
M8         2.000       6.250       top            mesh
M9         2.000       6.250       top            mesh, block supply pins
=========  ==========  ==========  =============  =========================

The supply bumps stand at a 50 um pitch in an array centred on the die,
VDD and VSS alternating in both directions. Two or three M9 straps of each
net lie under each 16 um pad. The IR analysis feeds the bump's own straps
at points every 2 um along the 16 um under its pad. The ``[power]`` table
of the top's sign-off configuration lists 36 VDD and 36 VSS bumps,
generated from the routed DEF by ``flow/l2p_top/bump_sources.tcl``. The
chip's bumps or upper grid must connect to the M9 straps at those places,
or the IR figures do not hold.

The static IR budget of 3 % per rail is shared as 0.5 % in the slice and
2.5 % at the top, and the SRAM power assumed for the analysis is given in
the Holt-L2P specification, Section 9.

9 Rules at the ports
====================

The block relies on rules that the fabric, the controllers and the
firmware must keep. They are specified in the Holt-L2P interface, and
Table 10 lists them with the section that states each.

=========  ================================================================
Section    Rule
=========  ================================================================
1.1        A valid is held with its data unchanged until the transfer.
2.2        The firmware moves a bucket only by the rebalance sequence,
           which stops the old owner before the ``POINTER`` write.
2.3        Address, write flag and data are stable from the rise of
           ``reg_req`` until ``reg_ack`` rises.
4.4        The fabric keeps order between one controller and the block,
           in each direction.
4.4        ``fab_mo_ready`` never waits for progress on ``fab_mi``.
4.4        Each controller reserves room for 32 fills from the block.
4.4        A controller answers FETCH with four FILL beats, rows 0 to 3,
           echoing slice, slot and seq.
4.4        A controller answers SYNC with SYNC_ECHO after every beat it
           sent before the SYNC.
4.4        A controller keeps each UPDATE until it returns, and applies
           the kept ones to its map on SYNC.
4.4        A controller sends updates only for buckets that it owns.
4.4        A new owner keeps a moving bucket's written-back segments in
           place of the moved copy.
=========  ================================================================

10 Results of the routed run
============================

Table 11 gives the results of the routed runs S14 and T11 (flow stage
reports). Timing is with extracted parasitics and propagated clocks. The
cells of the slice and its macros fill 65.9 % of its core.

=================================  ================  ================
Item                               ``l2p_slice``     ``l2p_top``
=================================  ================  ================
Cells                              48,153            34,093
Setup slack at SS                  28.1 ps           9.4 ps
Hold slack at FF                   0.7 ps            14.5 ps
Unrouted nets                      0                 0
Router violations                  0                 0
=================================  ================  ================

The clock insertion of the same runs is given in Table 6. The SRAM views
are typical only, so these figures are estimates. The sign-off command's
own figures, which differ from the stage reports by a few ps, stand in
the README and the sign-off excerpts, which also give the state of
sign-off.
