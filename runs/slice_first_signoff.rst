==========================
First slice sign-off run
==========================

1 Run
=====

Run S12 is the first whole sign-off run of the routed slice, on the RTL of
commit 20e5457 and the outline of 244.296 x 130.680 um. It took 29 minutes
on four jobs. Twenty-five checks passed, among them equivalence, LVS,
DRC, routing, slack at every corner in both modes, clocks, crossings, IR
drop (0.41 %), coverage and the slice's own draw of mutants (86.7 %).
Three checks failed.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 49 pins over; worst rebuffer762/A 0.3691 ns (at most 0.32)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: adv_data[2], adv_data[5]
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from ones: %Error: l2p_top_mapout.sv:167: Assertion failed
   ERROR record       runs/signoff.csv has no row for l2p_slice

2 Causes and fixes
==================

* The slews over the limit are all on the scan enable tree. The functional
  constraints hold ``scan_en`` at 0, so the layout tool computes no slew on
  that tree and its repair never sees it, while sign-off reads the real
  slew (0.386 ns at the worst pin once the case analysis is lifted in the
  layout tool, against its own 0.029 ns with it). The slew repair after the
  clock tree and a new one after global routing now run with the case
  analysis lifted, to 80 % of the limit (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` of 20).
* Two input ports had lost their buffer. Timing repair folded the inverter
  pair that stood at the port into the logic behind it. The placement
  repair now keeps every port buffer from timing repair and gives a new one
  to each port left without (14 in the next slice run), and the port buffer
  step is called for both directions (``BUFFER_PORTS_ARGS``).
* The one immediate assertion left in the RTL fired in the gate-level runs
  that start from all ones, before reset had acted. It was removed; the
  bench's map-out checks cover the same rule.
* ``record`` wants the figures of a recorded run, which a run with
  ``--record`` writes.

3 Not checked here
==================

The outline was then made 4.32 um taller, because the starting utilization
of the grown RTL was 65.1 % against the 63 % target, so the later runs
are not comparable to S12 figure by figure. The SRAM views are typical
only, so every slack that touches an SRAM is an estimate.
