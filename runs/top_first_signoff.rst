========================
First top sign-off run
========================

1 Run
=====

Run T9, the routed top on the signed-off slice S14, went through the
whole sign-off run until all checks but ``drc``, ``mutants``, ``levels``
and ``record`` had reported. It was then stopped, because three failures
already called for a new layout. Setup and hold at every corner in both
modes, clocks, crossings, electrical rules, LVS, routing, the bench on the
RTL and on both netlists, and coverage passed.

.. code-block:: text

   FAIL  equiv   fail macros: 8 of 1262 macro inputs differ from the synthesised netlist:
                 u_slice0/scan_in[0], u_slice0/scan_in[1], ...
   FAIL  rtl     fail macros: 8 of 1262 macro inputs differ from the RTL: u_slice0/scan_in[0], ...
   FAIL  ir      fail drop/VSS: 2.7629 % (at most 2.5), 19.3 mV at u_owner.u_table1.u_macro (10.52, 314.448)

2 Causes and fixes
==================

* The RTL joins the first slice's scan inputs to the top's scan input
  ports and each later slice to the one before it. The stitching ran each
  core chain through the top's flops first and then the slices, so the
  first slice's scan pins were driven by a top flop in the netlist.
  Equivalence compares the slices' input pins with ``scan_en`` held at 0
  and found them different. The chains now run from the scan input
  through the four slices and then through the top's flops to the scan
  output, which keeps the slice pins as the RTL has them. The scan output
  port stands below the chain's last flop, so no slice-to-port wire
  crosses the die.
* The owner tables in the west strip saw 19.3 mV on VSS, against the
  17.5 mV that the top's 2.5 % share allows. Both tables lie between two
  VSS bump rows 100 um apart, and the M8 and M9 straps at 25 um spread the
  strip's current too thinly. M8 and M9 now run at 12.5 um with the same
  width, and the bump array is unchanged.
* Routing moved the slices' clock against the estimate at the tree by 8
  to 22 ps, so the slice clock delay is now set after global routing.
  The record of the slice clock delay gives the first form of that step.

3 Result
========

Table 1 gives the figures of T9 and of the next routed top, T10, which
has all three fixes.

=================================  ==============  ==============
Figure                             T9              T10
=================================  ==============  ==============
Slice scan pins as in the RTL      no              yes (equiv)
Worst drop on VSS                  2.76 %          1.58 %
Worst drop on VDD                  under 2.5 %     1.57 %
Routed setup slack at SS (ps)      18.9            36.3
Routed hold slack at FF (ps)       13.6            11.1
=================================  ==============  ==============

The T10 drop and equivalence figures come from a sign-off run with
``--only equiv,power,ir`` on T10, the slacks from the flow's stage report.
The whole sign-off run of T10 has its own excerpt.
