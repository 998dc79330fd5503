.. ============================================================================
.. 42_flow_at_10ns.rst : both levels built with the layout flow at 10 ns
.. ============================================================================

==========================================
Run 42: both levels built by the flow at 10 ns
==========================================

1. Setup
========

Both levels were synthesized, placed, clocked and routed from an empty
build folder with the flow's constraints at 10 ns and no other change to
release 1.2's scripts (commit 625d285), and timed by the sign-off command
with ``--only parasitics,slack,clocks,electrical`` on the 100 MHz
configurations. The question was how much of run 41's miss the repair at
the grade's period closes by itself.

2. Result
=========

The partition passes with more setup slack than release 1.2's layout, and
the chip still misses on the frame-store reads.

.. code-block:: text

   tx_model_100   setup_slack_ns=1.5902 hold_slack_ns=0.018583
   fail setup/func/slow_1p08V_125C: -0.17442 ns (at least 0), u_core.u_frame_builder/u_fs1.u_sram/A_DOUT[1]
        to u_core.u_frame_builder/u_fs1.dout[1]$_DFF_P_/D; 119 of 13484 endpoints miss, by 7.931 ns in all

Synthesis at 10 ns gave 25,421 chip cells against 25,396 at 11.76 ns, and
the lane enable of run 41 met its time. The tree step still aimed each
macro's tap at the mean of all its registers, which gave the frame-store
clock pins 0.14 to 0.23 ns ahead of that mean on its estimates, and less
ahead of the capture registers. Every other endpoint met 10 ns.

3. Outcome
==========

The frame-store read needs its own lead over its capture registers, which
no repair of the data path can give. Run 43 measures the lead from the
earliest capture register.
