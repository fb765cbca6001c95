==========
Flow runs
==========

The runs below took the design through the layout flow. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV, 27 ps of setup
uncertainty and ideal clocks, on parasitics estimated from the placement.
Hold is read before any clock tree exists, so it only shows the macro
inputs' own hold requirement. Global routing and the router's checks are
not part of the flow yet, so the DRC count is open. The SRAM views are
typical only, so every figure here is an estimate.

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

A trial global route of S5 and T4 outside the flow, with the platform's
layer adjustment, left no edge without a free track (122 slice and 2 top
edges over the adjusted capacity). The table therefore gives 0 for their
overflow, and the router itself has not run.
