.. ============================================================================
.. 41_release_1_2_at_10ns.rst : release 1.2's layout timed at 100 MHz
.. ============================================================================

==========================================
Run 41: release 1.2's layout timed at 10 ns
==========================================

1. Setup
========

Release 1.2's routed layouts (run 40, commit 538f008, both levels) were
timed at the 100 MHz grade's period before any change, to find the paths
that exceed 10 ns. The sign-off command ran ``--only
parasitics,slack,clocks,electrical`` on ``signoff/tx_model_100.toml`` and
``signoff/herschelite_100.toml`` in a checkout of 538f008 that held the new
constraints and configurations. The project's flat timing of both levels
with the fill (``make check-flat-100``) ran on the same netlists and the
filled parasitics of run 40. The bench's BIST run was also put through the
sign-off command's power and drop checks over its two March passes at
85 MHz (a scratch configuration with the window that
``signoff/herschelite_bist_power.toml`` now holds), to test the estimate of
the plan's section 15.5 (line T6) on a known layout.

2. Sign-off timing at 10 ns
===========================

The partition passes at 10 ns as it stands. The chip misses setup in func
and bist at the slow corner, and every hold figure is that of release 1.2.

.. code-block:: text

   SIGNOFF PARTIAL tx_model_100: setup_slack_ns=1.3481 hold_slack_ns=0.046025
   fail setup/func/slow_1p08V_125C: -0.22158 ns (at least 0), u_core.u_frame_builder/u_fs2.u_sram/A_DOUT[53]
        to u_core.u_frame_builder/u_fs2.dout[53]$_DFF_P_/D; 144 of 13485 endpoints miss, by 10.25 ns in all
   fail setup/bist/slow_1p08V_125C: -0.22158 ns (the same path)

Of the 144 endpoints, 143 are frame-store reads (11 bits of ``u_fs0``, 33
of ``u_fs1``, 64 of ``u_fs2`` and 35 of ``u_fs3``), and one is the clock
gate enable of lane 0, fed from the core reset synchronizer through 25
buffers, at -0.086 ns. The next paths are inside the column lanes at
+0.136 ns. ``irq`` and ``status`` keep +0.570 and +0.658 ns against their
1.0 ns board setup at the pin, and the output TS +8.30 ns against the
forwarded clock. The worst read is broken down below.

.. code-block:: text

   2.6177 ^ u_core.u_frame_builder/u_fs2.u_sram/A_CLK        (clk_advance buffer, slew 0.047)
   9.5034   u_fs2.u_sram/A_DOUT[53]                          (access, 5% derate)
   0.1062   two repair inverters to u_fs2.dout[53]$_DFF_P_/D
   capture clock 2.446 (early), reconvergence +0.217, uncertainty -0.350, setup -0.307

The macro clock pin came 0.17 ns after its capture register's early
arrival and 0.045 ns before it once reconvergence is credited, because
release 1.2 aims each macro's tap at the mean of all its registers.

3. Flat timing at 10 ns
=======================

The flat timing of both levels with the fill fails in func and bist at
the slow corner. Its worst endpoint is ``ts_out_clk``, whose bound of
0 ns after the next ``clk`` edge is the project's own (plan, section
15.4).

.. code-block:: text

   mode     corner   check    slack        tns  worst endpoint
   func     slow     setup   -0.353    -10.479  ts_out_clk
   func     fast     hold     0.051      0.000  u_tx_model/u_il0.u_sram/A_BIST_ADDR[1]
   bist     slow     setup   -0.353    -10.479  ts_out_clk
   shift    slow     setup   17.897      0.000  ts_out_data[1]
   capture  slow     setup   19.004      0.000  ts_out_data[1]

4. At-speed BIST drop at 85 MHz
===============================

Over the two March passes (1.5 to 2.2 ms of the bist run at 85 MHz) the
chip draws 49.0 mW, against 13.0 mW over the whole run, with 24.8 mW in
its SRAMs. In this partial run the partition counts at its Liberty view
alone, so its current is missing from both figures.

.. code-block:: text

   note: activity is counted from 1.5e+06 to 2.2e+06 ns of the run's 4.69999e+06
   PASS  ir           drop/VDD 1.2562 % (at most 2), drop/VSS 1.3361 % (at most 2)
   figures: power_mw=48.997

The plan's estimate of about 2.2% on VSS (line T6) was high by 0.9 points.
The March keeps the drop within the chip's 2.0% share at 85 MHz.

5. Outcome
==========

The frame-store read is the one path that the layout must change for, and
the lane enable needs only repair at the grade's period. The forwarded
clock's bound was derived again (plan, section 15.4). Run 42 builds the
layout at 10 ns with no other change.
