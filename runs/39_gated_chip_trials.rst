.. ============================================================================
.. 39_gated_chip_trials.rst : the gated RTL and the tree for power, trial layouts
.. ============================================================================

=======================================================
Run 39: trial layouts of the gated RTL and the new tree
=======================================================

1. Setup
========

Three chip layouts were built from the partition of run 38, each with
``make place-herschelite final-herschelite fill-herschelite``, and judged
by the sign-off command's power, slack, clocks and electrical checks alone
(``--only``), as the clock gating of the plan's section 14.4 came in.

.. list-table::
   :header-rows: 1

   * - Trial
     - Sources
     - Chip power (mW)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Electrical
   * - 39a
     - lines P1, P2 and P7, release 1.1's tree
     - 14.26
     - +1.479
     - +0.043
     - 2 SRAM pins over their slew limit
   * - 39b
     - every line P1 to P8, ``SLEW_MARGIN`` of 20%
     - 9.71
     - +0.730
     - +0.013
     - 4 SRAM pins over their slew limit
   * - 39c
     - every line P1 to P8, buffers at slow SRAM inputs
     - 9.66
     - +1.538
     - +0.056
     - pass

The chip's figures leave ``tx_model`` out (3.76 mW, run 38).

2. SRAM input slew
==================

With the frame builder gated, lane muxes of drive strength 1
(``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``) drive the frame store's data,
address and enable pins over 50 to 90 um of wire. The sign-off extraction
gave 0.613 to 0.627 ns of slew at the slow corner where the macros allow
0.595 ns.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_frame_builder/u_fs3.u_sram/A_ADDR[9] 0.6133 ns (at most 0.5952), u_core.u_frame_builder/u_fs3.u_sram/A_WEN 0.6032 ns (at most 0.5952)
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_frame_builder/u_fs3.u_sram/A_DIN[45] 0.6266 ns (at most 0.5952), u_core.u_frame_builder/u_fs3.u_sram/A_DIN[38] 0.6194 ns (at most 0.5952)

A repair margin of 20% (trial 39b) did not help. The repair's estimate
placed these pins under the limit, and ``sg13g2_o21ai_1`` has no stronger
version of the same footprint. By the router's estimate after the tree, 73
SRAM inputs were over 0.40 ns. The hook ``flow/herschelite/macro_inputs.tcl``,
run ahead of global routing, now puts an ``sg13g2_buf_2`` before each SRAM
input over 0.40 ns (74 pins in trial 39c), which leaves 0.384 ns at worst
by the estimate, and the electrical check passes. The buffers also add
delay on the macros' data and mask inputs, where hold is tight.

3. Trial 39c
============

On trial 39c the project's clock report, over both levels with the
partition's parasitics of run 38, read:

.. code-block:: text

   clock_report: slow   insertion max 2.772 ns (limit 3.5), skew 0.423 ns (limit 0.7) over 6544 sinks
   clock_report: fast   insertion max 1.275 ns (limit 3.5), skew 0.194 ns (limit 0.7) over 6544 sinks
   clock_report: hold buffers 2.48% of standard-cell area (limit under 10%)

Its sources are those of the release run (run 40) but for comments and
message numbers. The trials' mutant, coverage and bench runs of the gated
RTL read 29 of 30 and 16 of 20 mutants caught, 99.2% of lines and 98.2% of
branches, and every bench run passed. DRC, LVS, IR drop, equivalence and the
gate simulation were not run on these trials.
