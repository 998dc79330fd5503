.. ============================================================================
.. 43_frame_store_lead.rst : frame-store clock lead set by the tree step
.. ============================================================================

=====================================================
Run 43: frame-store clock lead set by the tree step
=====================================================

1. Setup
========

The tree step (``flow/herschelite/post_cts.tcl``) was changed to tap each
frame-store macro's clock pins ahead of its earliest capture register
rather than the mean of its registers, and to move taps only onto tree
nets of six loads or fewer. Four layouts were built at 10 ns and timed with
``--only parasitics,slack,clocks,electrical`` on the 100 MHz
configurations, and the project's clock check ran on each. All figures
are at the slow corner.

2. Trials
=========

The table below gives each trial. The lead is the earliest capture
register's arrival less the macro clock pin's, from the flat clock report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Frame-store lead, routed (ns)
     - Setup (ns)
     - Hold, fast (ns)
     - Skew (ns)
   * - 43a
     - lead 0.40 to 0.50 ns aimed on estimates, feed reach 250 um
     - ``u_fs3`` found no tree net early enough and kept no lead
     - not timed
     - not timed
     - not timed
   * - 43b
     - feed reach 1.5 mm for the frame store
     - 0.509 to 0.573
     - +0.256
     - +0.050
     - 0.685
   * - 43c
     - leaves fed higher up where a load trailed the earliest frame-store
       pin by over 0.58 ns
     - stopped at the tree step
     - not timed
     - not timed
     - not timed
   * - 43d
     - lead aimed at 0.40 ns, other macros tapped first
     - 0.447 to 0.718
     - +0.135
     - +0.018
     - 0.809

In 43b the group memory ``u_gm1`` and ``u_gm2`` and the SCCC block lost
their hold lead (-0.016, +0.008 and +0.004 ns over their earliest
registers), because the frame store's taps had taken the nets near them.
Tapping the other macros first (43d) kept ``u_gm0`` and ``u_gm1`` at about
0.2 ns on the estimates but left ``u_gm2`` and ``u_sb`` at 0.04 and 0 ns.

In 43c the estimates read the gated leaves of the frame builder up to
0.2 ns later than the routed layouts do, and each move onto a higher net
slowed that net's other loads, so 178 leaves moved, many of them to
3.4 ns on the estimate. The run was stopped at the tree step and the feed
dropped.

In 43d the feeds of ``u_fs2`` and ``u_fs0`` ran from a delay cell whose
input net reached the trunk 2.2 mm and 0.95 mm away. The estimate gave
``u_fs2`` a lead of 0.431 ns and the routed layout 0.718 ns. On the global
routes (``estimate_parasitics -global_routing``) the four macro pins read
within 0.02 ns of the extracted layout, while the capture registers read
0.08 to 0.11 ns early.

.. code-block:: text

   LEAD u_core.u_frame_builder/u_fs2.u_sram pin 1.951 capture 2.562 lead 0.611   (global routes)
   u_fs2: macro 1.936, capture registers 2.654 to 2.735                          (extracted, flat)
   clock_report: slow   insertion max 2.745 ns (limit 3.5), skew 0.809 ns (limit 0.7) over 6544 sinks

3. Outcome
==========

The lead is right in kind, but the placement estimate cannot set it within
the 0.1 ns that the read and the skew leave between them. Run 44 trims it
on the global routes.
