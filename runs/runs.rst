==========
Flow runs
==========

The runs below took the design through the layout flow. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 27 ps of setup
uncertainty. Placed runs are timed on parasitics estimated from the
placement with ideal clocks, so their hold figure shows only the macro
inputs' own hold requirement. Routed runs are timed by the flow's stage
report on the extracted parasitics of each corner with propagated clocks,
and their hold figure is the worst of SS and FF. The SRAM views are
typical only, so every figure here is an estimate, and the sign-off
command's own figures stand in the run records.

Table 1 lists the runs.

=====  =========  ==================  =========  ==========  ===========  ==========  ========  ========  =================  ========================================
Run    Level      Stage reached       Cells      WNS (ps)    TNS (ps)     Hold (ps)   Overflow  DRC       Cell area (um2)    Record
=====  =========  ==================  =========  ==========  ===========  ==========  ========  ========  =================  ========================================
S1     l2p_slice  detailed placement  40,296     -417.4      -203,057.5   -5.7        not run   not run   6,304.7            First slice synthesis and placement
S2     l2p_slice  detailed placement  38,658     -76.9       -270.9       -6.1        not run   not run   6,210.9            Setup repair at placement
S3     l2p_slice  detailed placement  38,599     0.0         0.0          -6.1        not run   not run   6,215.5            Setup repair at placement
S4     l2p_slice  detailed placement  38,610     0.0         0.0          -5.9        not run   not run   6,217.8            (buffered scan inputs)
S5     l2p_slice  detailed placement  38,655     0.0         0.0          -5.9        0         not run   6,223.7            (revised RTL, clean rebuild)
S6     l2p_slice  detailed placement  38,778     0.0         0.0          -6.1        not run   not run   6,221.0            (macro backs abut)
T1     l2p_top    detailed placement  21,028     -524.2      -3,890.1     0.0         not run   not run   4,323.3            First top placement
T2     l2p_top    detailed placement  20,816     -102.6      -654.1       0.0         not run   not run   4,309.0            First top placement
T3     l2p_top    detailed placement  20,790     -101.9      -429.8       0.0         not run   not run   4,310.8            (buffered scan inputs)
T4     l2p_top    detailed placement  20,688     -165.5      -1,165.3     0.0         0         not run   4,306.2            First top placement
T5     l2p_top    detailed placement  20,743     -157.5      -1,125.3     0.0         not run   not run   4,313.5            (macro backs abut)
S8     l2p_slice  detailed routing    n/r        0.0         0.0          -3.1        0         0         n/r                First routed slice
S9     l2p_slice  detailed routing    44,476     0.0         0.0          4.9         0         0         6,939.0            First routed slice
S10    l2p_slice  detailed routing    45,933     0.0         0.0          11.4        0         0         7,294.1            First routed slice
S11    l2p_slice  detailed routing    48,023     0.0         0.0          8.9         0         0         7,445.7            First routed slice
S12    l2p_slice  detailed routing    47,913     0.0         0.0          16.1        0         0         7,462.9            First slice sign-off run
T6     l2p_top    detailed routing    36,436     0.0         0.0          14.8        0         0         5,661.5            (first routed top)
S13    l2p_slice  detailed routing    47,381     0.0         0.0          4.1         0         0         7,432.3            (outline 4.32 um taller)
T7     l2p_top    detailed routing    34,897     0.0         0.0          12.7        0         0         5,522.0            (outline 17.28 um taller)
S14    l2p_slice  detailed routing    48,153     0.0         0.0          0.7         0         0         7,500.4            First slice sign-off run
T8     l2p_top    detailed routing    34,610     0.0         0.0          13.2        0         0         5,526.5            Slice clock delay at the top
S15    l2p_slice  detailed routing    56,297     0.0         0.0          6.8         0         0         8,146.4            Slice clock delay at the top
T9     l2p_top    detailed routing    33,136     0.0         0.0          13.6        0         0         5,406.0            First top sign-off run
T10    l2p_top    detailed routing    34,196     0.0         0.0          11.1        0         0         5,522.8            First top sign-off run
TA     l2p_top    detailed routing    34,246     0.0         0.0          14.8        0         0         5,523.5            Top grid and slice clock trim
T11    l2p_top    detailed routing    34,093     0.0         0.0          14.5        0         0         5,509.2            Top grid and slice clock trim
E2     l2p_slice  ECO, routed         50,480     -24.7       -25.2        5.9         n/r       0         7,796.3            ECO of the slice
E3     l2p_slice  ECO, trimmed        50,480     0.0         0.0          5.9         n/r       0         7,796.3            ECO of the slice
F3     l2p_top    ECO, trimmed        34,806     0.0         0.0          14.5        n/r       0         5,595.6            Functional ECO of the top
F6     l2p_top    ECO, trimmed        34,807     0.0         0.0          14.5        n/r       0         5,595.0            Functional ECO of the top
E4a    l2p_slice  ECO patch, failed   not run    not run     not run      not run     not run   not run   not run            Functional ECO of the slice E4
E4b    l2p_slice  ECO patch, failed   not run    not run     not run      not run     not run   not run   not run            Functional ECO of the slice E4
N1     l2p_slice  detailed routing    50,597     0.0         0.0          7.0         0         0         7,675.1            New run of release 1.3
P1     l2p_top    detailed routing    35,166     -31.6       -53.7        11.5        0         0         5,604.7            New run of release 1.3
N3     l2p_slice  detailed routing    53,525     0.0         0.0          8.0         0         0         8,174.7            New run of release 1.3
P6     l2p_top    detailed routing    35,450     -32.8       n/r          12.8        0         0         n/r                New run of release 1.3
P7     l2p_top    global route, fail  30,278     -618.2      n/r          n/r         n/r       not run   n/r                New run of release 1.3
P9     l2p_top    detailed routing    35,450     0.0         0.0          12.8        0         0         5,632.4            New run of release 1.3
N4     l2p_slice  detailed routing    53,525     0.0         0.0          4.1         0         0         8,182.3            New run of release 1.3
P10    l2p_top    detailed routing    36,129     0.0         0.0          12.2        0         0         5,726.5            New run of release 1.3
N5     l2p_slice  detailed routing    51,412     0.0         0.0          10.5        0         0         8,024.9            New run of release 1.3
P11    l2p_top    detailed routing    35,390     0.0         0.0          8.8         0         0         5,659.8            New run of release 1.3
P12    l2p_top    detailed routing    35,390     0.0         0.0          8.8         0         0         5,659.8            New run of release 1.3
=====  =========  ==================  =========  ==========  ===========  ==========  ========  ========  =================  ========================================

Cells count every placed standard cell but the taps. Cell area leaves out
the macros, which add 13,153.1 um2 in each slice and 2 x 702.2 um2 plus the
four slices at the top. The RTL changed between S1 and S2, so the two
compare the design's progress and not a flow setting. S4 and T3 differ
from S3 and T2 only in a buffer that the scan stitching now puts behind
each scan input port, and decided nothing. S5 and T4 are a rebuild from
empty build folders on the RTL as it then stood. T4 reads the abstract of
S5, so its worst path moved with the slice. In S6 the backs of
neighbouring data macros abut exactly, where site snapping had left gaps
of 14 to 20 nm, and T5 reads the abstract of S6.

Global routing overflow is the count of gcell edges short of tracks at
the end of global routing, and DRC the router's own violations after
detailed routing. S8 to S11 each read a newer RTL than the run before, and
S8's report counted filler cells, so its cells and area are not given
(n/r). S12 and T6 read the RTL of commit 20e5457 on the first outline. In
S13 and T7 only the outlines grew, for the slice's starting utilization. S14
and T8 repair slews on the scan enable tree and keep a buffer at every port.
S15 raised the slice's hold margin from 20 to 35 ps, which added 8,144
cells for 6 ps of hold at FF, and was not kept. T9 adds the slice clock
delay at the top to the S14 slice. T10 stitches the top's chains through
the slices first, doubles the density of the M8 and M9 mesh, and sets the
slice clock delay after global routing.
TA is T10 with the top grid of the specification, Section 9.2, alone, and
T11 adds the slice clock delay chosen at global route and trimmed after
detailed routing. In both, 12 gcell edges exceed the adjusted capacity at
the end of global routing, all with free tracks.
E2 is the ECO of the specification, Section 12, on the routed slice S14,
and E3 the same with two cells moved to a faster threshold voltage.
Its global route overflow is not given by the stage, which reported 440
tracks over capacity around the dirty flags before detailed routing,
which then ended clean. Its cell count takes in 2,663 added and 336
removed cells.

F3 is the functional ECO of release 1.1 (specification, Section 14) on the
routed top T11, with four E3 slices. Its cell count takes in 743 added and
30 removed cells. F6 is F3 with two leaf buffers of the clock tree for the
new registers and the frozen cells locked through the repair; its count
takes in 744 added and 30 removed cells, and 2 frozen cells resized.

The release runs of commit 3a110f3 (``make signoff
SIGNOFF_FLAGS=--release``) judged S14, T11, E3 and the top that reads E3,
each SIGNOFF PASS with nothing open, and gave the figures of the runs
before them.
