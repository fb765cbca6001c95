=======================
New run of release 1.3
=======================

1 Runs
======

Release 1.3 (Holt-L2P specification, Section 16) changes both levels, and
both are laid out again by the project's flow (``make v13``), with the
released floorplan, pins, power grid and constraints and the stages keyed
as for the frozen levels, in ``build/l2p_slice_v13`` and
``build/l2p_top_v13``. No earlier layout is read. The first runs took the
1.1 RTL as a stand-in while the mends were written, and the later ones the
1.3 RTL as it grew. Every run used eight threads.

Table 1 gives the runs, with the flow's own routed figures at SS (setup)
and at FF (hold) on the extracted wires. N are slice runs and P top runs.

=====  ======================================  =======  ==========  ==========  ====  =================================
Run    RTL and settings                        Cells    Setup (ps)  Hold (ps)   DRC   Worst path
=====  ======================================  =======  ==========  ==========  ====  =================================
N1     1.1 RTL                                 50,597   +30.0       +7.0        0     lookup queue read pointer to tag
                                                                                      SRAM
P1     1.1 RTL, with N1                        35,166   -31.6       +11.5       0     slice 0 ``mi_credit`` to the
                                                                                      fence's credit count
N2     first 1.3 RTL                           53,568   +23.0       +6.3        0
P2     with N2                                 37,321   -3.5        +13.7       0     slice 0 ``rq_valid`` to request
                                                                                      lane 0's count
P3     fence counts returns a cycle late       --       -5.8        --          0     slice 0 ``mo_valid`` to map-out
                                                                                      lane 0's clock gate
P4     P3, repair margin 20 ps                 36,740   -82.9       +13.7       0     map-out lane select to the output
                                                                                      register
P5     lookups held by the UPDATE's age        35,571   +10.1       +13.0       0
N3     no check of a completing slot           53,525   +25.5       +8.0        0
P6     with N3                                 35,450   -32.8       +12.8       0     slice 0 ``rq_valid`` to request
                                                                                      lane 0's clock gates and count
P7     lane queues fenced beside their slices  30,278   -618.2      --          --    global route failed; figures
                                                                                      at placement
P8     P6, late cells to a faster threshold    35,450   +25.8       +12.8       0
       voltage after routing (28 cells)
P9     P8 without clock cells (24 cells)       35,450   +25.6       +12.8       0
N4     N3, SRAM clock buffers at BUFx8          53,525   +23.6       +4.1        0
P10    P9 with N4 (no cell changed by the      36,129   +17.3       +12.2       0
       faster threshold voltage step)
N5     owner rewrite waits for the bucket's    51,412   +23.1       +10.5       0     to the issue stage's valid
       slots, echo judged at its transfer                                             registers
P11    with N5                                 35,390   +10.3       +8.8        0     ``fab_mi_data`` to the map-in
                                                                                      buffer
P12    P11, slice clocks trimmed again for SS  35,390   +10.3       +8.8        0     ``fab_mi_data`` to the map-in
                                                                                      buffer
=====  ======================================  =======  ==========  ==========  ====  =================================

2 Slice outputs to the east strip
==================================

Every top run left a few paths from a slice's valid output to the east
strip's lane queues short of the clock, and a different few each time. In
P2 the path ran from ``u_slice0/rq_valid`` (535 ps, 230 ps inside the
slice) through six buffers and 350 ps of wire to the count of request lane
0, whose queue the placer had put with the others at mid-height beside the
arbiters, up to 330 um from slice 0. P1's miss on the fence's credit count
had the same start. Its fix is in the RTL: the fence counts the slice's
returned credits a cycle late, from the credit counter's own register, and
its wait ends at most a cycle later.

A repair margin of 20 ps (P4) moved the miss elsewhere: the map-out lane
select fans out to 144 output bits, and the routed wires there came out
100 ps slower than the global route estimate. P7 fenced each lane's request,
map-out and map-in cells beside its slice, as the floorplan of the
specification, Section 5, places one capture stage beside each slice. The
lanes' queues then sat up to 330 um from the arbiters instead, and the
map-out and request outputs missed by 618 ps at placement. The fence is not
kept.

P8 and P9 keep the margin and add a step after the routed slice clock trim
(``flow/v1.3/route_vt.tcl``): each cell on a path with less than 5 ps of
setup slack takes the next faster threshold voltage of its footprint, so
the routes stand, and a change that takes the worst hold slack below 5 ps
is taken back. In P9, 24 cells changed in one round, and the worst setup
slack at SS went from -32.8 to +24.0 ps in the trim's timing and +25.6 ps
in the stage report. P8 had also changed four clock cells, which P9 leaves
to the trim.

3 Static drop in the slice
==========================

The whole sign-off run of N3 failed ``ir``: the static drop of VDD was
0.576 % against the slice's share of 0.5 %, at ``sram_clock_buffer_1``
(21.4, 132.6 um) in the top row beside the first data macro, where the
released slice dropped 0.43 % at the same cell. The tree repair gives each
SRAM clock pin a buffer of the size of the nearest leaf buffer, BUFx12 in
N3 against BUFx8 in the released slice. N4 sets them to BUFx8 in a hook of
the 1.3 slice's run (``flow/v1.3/cts_repair.tcl``), and ``ir`` then passed
(``signoff run --only ir``).

4 Figures of the final runs
===========================

N5 and P12 are the layouts that sign-off judges. Table 2 gives the flow's
stage reports of both.

=====================  =============  =============
Figure                 N5 slice       P12 top
=====================  =============  =============
cells                  51,412         35,390
cell area (um2)        8,024.9        5,659.8
utilization            67.5 %         78.5 %
SLVT share             3.0 %          4.8 %
setup at SS (ps)       +23.1          +10.3
hold at SS / FF (ps)   +25.7 / +10.5  +31.5 / +8.8
router violations      0              0
=====================  =============  =============

The release runs of N5 and P12, on the files of commit 8ac9936, are
SIGNOFF PASS (``runs/signoff/l2p_slice_v13.txt``,
``runs/signoff/l2p_top_v13.txt``): setup 29.6 ps and 17.0 ps at SS, hold
11.6 ps and 10.7 ps at FF. Flat timing of N5 and P12 on the data of those
runs (``make checks-v13``, ``runs/signoff/flat_v13.txt``) meets setup (20.6
ps at SS), hold (35.0 ps at SS, 10.6 ps at FF) and the 30 ps boundary skew
in both modes: -25.8 to 26.5 ps at SS and -20.4 to 17.5 ps at FF, slice 2
at both ends at SS. The release runs' extraction reads the boundary narrower
than the flow's (Table 3). Equivalence of both routed levels with the 1.3
RTL, scan shift through every chain of the slice, the top and the flat
design, and the four-state reset check pass. Earlier, N4 and P10 were
signed off in the same way on the files of commit 5cae9c5, before the
mends of Section 5, and their flat boundary skew at SS spanned -23.8 to
26.1 ps.

5 Mends of faults 44 and 52
===========================

N5 and P11 take the 1.3 RTL with the owner rewrite's wait for every slot
of the bucket and the map-in buffer's judgement of an echo at its transfer
(Holt-L2P specification, Section 16.9), with every setting of N4 and P10.
The rewrite's wait adds the compare of eight slots' set and bucket ahead
of the issue stage's grant, and the slice's worst path now ends at the
issue stage's valid registers, 23.1 ps at SS against 23.6 in N4. The
sync filter adds four registers at the top, whose worst paths still run
from ``fab_mi_data`` into the map-in buffer.

Flat timing of N5 and P11 on the flow's extracted wires (``make
flat-timing-v13`` before the release runs) failed the boundary skew of
slice 0 at SS. Both ends came from the same top registers, the lane 0
registers of the map-in and map-out strips and the request credit, clocked
549 to 555 ps after the root against 520 to 526 ps at slice 0's boundary
registers, so a later slice clock narrows both ends. The trim had put
slice 0 5.3 ps after its neighbours at SS against its target of 13 ps,
because each later choice took FF further from its own target, where flat
timing used less than half the budget. P12 trims each slice's delay and
leaf buffers again for SS alone, with FF allowed 10 ps from its target and
the same hold floor (``flow/v1.3/route_vt.tcl``). Slice 0 took a delay
buffer of low threshold voltage and a leaf of regular, 11.9 ps after its
neighbours at SS and 20.4 ps at FF. Slices 1 to 3 kept their cells, and no
other cell changed.

Table 3 gives the boundary skew of each slice on the flow's extracted
wires, in ps.

=======  ==============  ==============  ==============  ==============
Run      slice 0         slice 1         slice 2         slice 3
=======  ==============  ==============  ==============  ==============
P11, SS  -29.8 to 31.5   -22.6 to 22.9   -26.2 to 28.0   -21.8 to 29.9
P12, SS  -23.2 to 24.8   -22.6 to 22.9   -26.2 to 28.0   -21.8 to 29.9
P11, FF  -12.1 to 8.6    -18.8 to 18.3   -16.8 to 16.3   -15.3 to 16.6
P12, FF  -15.0 to 9.3    -18.8 to 18.3   -16.8 to 16.3   -15.3 to 16.6
=======  ==============  ==============  ==============  ==============

Slice 3's end of 29.9 ps at SS was left as it is, since the trim had
already put it within 1 ps of its target. The extraction of the release
runs reads the boundary lower (Section 4).
