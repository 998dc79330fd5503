.. ============================================================================
.. 45_release_1_3.rst : release 1.3 from a clean checkout, both grades
.. ============================================================================

=======================================
Run 45: release 1.3 at 85 and 100 MHz
=======================================

1. Setup
========

The steps of ``make signoff`` ran on a clean checkout of commit 70a6d6d
whose build folder was empty at the start. ``make signoff`` itself built
both levels to GDS and ran the sign-off command whole on ``tx_model`` and
``herschelite``. It was then stopped, and the remaining steps ran as the
same make targets (``signoff-step-*``), in groups side by side with lock
files of their own, so that the four whole runs and the release bars
finished within the working day. Two of those runs were first started by
mistake in another checkout's build folder, stopped, and started again in
the release checkout; only the runs in the release checkout are reported
here. The routed DEFs and the partition's filled DEF are byte for byte
those of run 44f (SHA-256 of the chip's ``final.def`` begins
``bcfabee69396b31c``, the partition's ``filled.def`` ``c9406a69eb19050d``).

.. code-block:: text

   signoff step build-tx_model: PASS (94 s)
   signoff step build-herschelite: PASS (578 s)
   signoff step signoff-tx_model: PASS (567 s)
   signoff step signoff-herschelite: PASS (2791 s)
   signoff step signoff-tx_model_100: PASS (725 s)
   signoff step power-typ-tx_model: PASS (56 s)
   signoff step power-typ-herschelite: PASS (256 s)
   signoff step bist-tx_model: PASS (46 s)
   signoff step bist-herschelite: PASS (264 s)
   signoff step check-reset: PASS (1 s)
   signoff step check-clock: PASS (5 s)
   signoff step check-flat: PASS (50 s)
   signoff step check-current: PASS (43 s)
   signoff step check-scan-tx_model: PASS (2 s)
   signoff step check-scan-herschelite: PASS (21 s)
   signoff step check-floorplan-tx_model: PASS (1 s)
   signoff step check-floorplan-herschelite: PASS (3 s)
   signoff step doc-pads: PASS (6 s)
   signoff step doc-board-timing: PASS (48 s)
   signoff step doc-clock: PASS (18 s)
   signoff step power-typ-tx_model_100: PASS (63 s)
   signoff step bist-tx_model_100: PASS (50 s)
   signoff step signoff-herschelite_100: PASS (2998 s)
   signoff step power-typ-herschelite_100: PASS (296 s)
   signoff step bist-herschelite_100: PASS (309 s)
   signoff step check-flat-100: PASS (54 s)
   signoff step check-current-100: PASS (39 s)
   signoff step check-current-bist: PASS (82 s)
   signoff step doc-board-timing-100: PASS (42 s)
   signoff step handoff: PASS (58 s)

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tx_model_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite_100: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: power_mw=13.331 period_ns=11.76 setup_slack_ns=1.8549 hold_slack_ns=0.0512   (herschelite)
   figures: power_mw=15.416 period_ns=10    setup_slack_ns=0.0949 hold_slack_ns=0.0512   (herschelite_100)

Every check passed at each level. The chip configurations' goals are the
encode budget (11,739 and 11,743 cycles against 25,500), the die area
and the workload power at most 17.9 mW. The 100 MHz chip level counted the
partition at its own 100 MHz run.

3. Figures at both grades
=========================

The table below compares the two grades of this run with release 1.2
(run 40). Power is at the slow corner with the partition at its own run of
the grade, and the typical figures count the partition at its slow figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 85 MHz
     - 100 MHz
   * - Workload power, slow, with ``tx_model`` (mW)
     - 13.42
     - 13.33
     - 15.42
   * - Clock network, sequential, combinational, macros, pads (mW)
     - 1.74, 2.77, 0.40, 4.59, 3.91
     - 1.76, 2.77, 0.40, 4.49, 3.91
     - 2.04, 3.21, 0.45, 5.21, 4.51
   * - Workload power, typical (mW)
     - 15.46
     - 15.39
     - 17.79
   * - ``tx_model`` alone, slow and typical (mW)
     - 3.76, 4.62
     - 3.66, 4.50
     - 4.30, 5.30
   * - Setup, slow, chip and ``tx_model`` (ns)
     - +1.538, +3.108
     - +1.855, +3.350
     - +0.095, +1.590
   * - Hold, fast, chip and ``tx_model`` (ns)
     - +0.056, +0.046
     - +0.051, +0.019
     - +0.051, +0.019
   * - Flat with the fill, setup and fast hold (ns)
     - +1.407, +0.051
     - +1.860, +0.024
     - +0.100, +0.024
   * - Insertion and skew, slow, both levels (ns)
     - 2.772, 0.423
     - 2.809, 0.694
     - the same layout
   * - Hold buffers, share of cell area
     - 2.48%
     - 2.22%
     - the same layout
   * - Static drop, workload, VDD and VSS
     - 0.28%, 0.31%
     - 0.29%, 0.31%
     - 0.33%, 0.36%
   * - Static drop, March passes of the bist run, VDD and VSS
     - not run
     - 1.35%, 1.47% (53.3 mW), with the partition at its 100 MHz run;
       1.34%, 1.46% (52.6 mW) in run 46
     - 1.51%, 1.65% (59.6 mW)
   * - Current density, worst share, workload and BIST
     - 0.080
     - 0.106, 0.427 (0.421 in run 46)
     - 0.124, 0.476
   * - ``irq`` and ``status`` setup margin at the pin, slow (ns)
     - 2.33
     - 2.78
     - 1.02

The chip's BIST drop counts the partition at its workload run. At 85 MHz
that was the partition's 100 MHz run, 4.304 mW in place of 3.662 mW,
since the chip configuration named no run for its partition and the BIST
run started after ``tx_model_100``'s whole run had ended; run 46 names
the run and measures the 85 MHz BIST figures again. The
partition's own March passes draw 10.9 and 12.8 mW with 0.041% and 0.048%
of drop. The clock report gives each macro's advance. The frame-store
leads over their earliest capture registers are 0.403 to 0.558 ns, and the
core clock's skew is 0.363 ns over the registers alone and 0.694 ns with
the macro pins at the slow corner. The spare report of the routed chip
reads 1,029 of 1,031 leaves with a free load: no ``clk`` leaf carries more
than seven, and two ``ts_main_clk`` leaves of the tree builder's own drive
eight receiver FIFO entry gates each.

4. Worst paths
==============

The five worst setup endpoints at the slow corner and hold endpoints at the
fast corner of each mode are listed below for each grade, from the
sign-off command's timing. Every frame-store read starts at the macro's
clock-to-read-data arc (``A_CLK`` to ``A_DOUT``, or ``A_BIST_CLK`` in the
March, on the same tap).

At 85 MHz:

.. code-block:: text

   func     slow  setup  +1.855  u_frame_builder/u_fs2.u_sram/A_DOUT[3] -> u_frame_builder/u_fs2.dout[3]/D  (SRAM read)
   func     slow  setup  +1.855  u_frame_builder/u_fs2.u_sram/A_DOUT[4] -> u_frame_builder/u_fs2.dout[4]/D  (SRAM read)
   func     slow  setup  +1.857  u_frame_builder/u_fs2.u_sram/A_DOUT[1] -> u_frame_builder/u_fs2.dout[1]/D  (SRAM read)
   func     slow  setup  +1.857  u_frame_builder/u_fs2.u_sram/A_DOUT[0] -> u_frame_builder/u_fs2.dout[0]/D  (SRAM read)
   func     slow  setup  +1.859  u_frame_builder/u_fs2.u_sram/A_DOUT[2] -> u_frame_builder/u_fs2.dout[2]/D  (SRAM read)
   func     fast  hold   +0.051  u_sccc/read_position[5]/Q -> u_sccc/u_sb.u_sram/B_ADDR[1]  (SRAM input)
   func     fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   func     fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   func     fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   func     fast  hold   +0.073  u_bist/fs_bist_bm[16]/Q -> u_frame_builder/u_fs2.u_sram/A_BIST_BM[16]  (SRAM input)
   bist     slow  setup  +1.855  u_frame_builder/u_fs2.u_sram/A_DOUT[3] -> u_frame_builder/u_fs2.dout[3]/D  (SRAM read)
   bist     slow  setup  +1.855  u_frame_builder/u_fs2.u_sram/A_DOUT[4] -> u_frame_builder/u_fs2.dout[4]/D  (SRAM read)
   bist     slow  setup  +1.857  u_frame_builder/u_fs2.u_sram/A_DOUT[1] -> u_frame_builder/u_fs2.dout[1]/D  (SRAM read)
   bist     slow  setup  +1.857  u_frame_builder/u_fs2.u_sram/A_DOUT[0] -> u_frame_builder/u_fs2.dout[0]/D  (SRAM read)
   bist     slow  setup  +1.859  u_frame_builder/u_fs2.u_sram/A_DOUT[2] -> u_frame_builder/u_fs2.dout[2]/D  (SRAM read)
   bist     fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   bist     fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   bist     fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   bist     fast  hold   +0.073  u_bist/fs_bist_bm[16]/Q -> u_frame_builder/u_fs2.u_sram/A_BIST_BM[16]  (SRAM input)
   bist     fast  hold   +0.076  u_bist/fs_bist_din[58]/Q -> u_frame_builder/u_fs0.u_sram/A_BIST_DIN[58]  (SRAM input)
   shift    slow  setup  +20.021  u_frame_builder/g_lane[1].u_lane.chain[7][4]/Q -> ts_out_data[0]
   shift    slow  setup  +20.366  u_slot_scheduler/g_bank[2].entry[4][7]$_DFFE_PP_/Q -> ts_out_data[6]
   shift    slow  setup  +20.587  u_frame_builder/g_lane[1].u_lane.chain[20][2]/Q -> ts_out_data[1]
   shift    slow  setup  +20.589  u_rx_ens/u_fifo.rd_gray[2]/Q -> ts_out_data[2]
   shift    slow  setup  +20.604  u_group_formatter/fix_position[6][3]/Q -> ts_out_data[3]
   shift    fast  hold   +0.051  u_sccc/read_position[5]/Q -> u_sccc/u_sb.u_sram/B_ADDR[1]  (SRAM input)
   shift    fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   shift    fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   shift    fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   shift    fast  hold   +0.073  u_rx_main/u_fifo.u_wr_reset.u_sync.stage1/Q -> u_rx_main/u_fifo.u_rd_reset.u_sync.stage1/SCD
   capture  slow  setup  +19.771  u_output_formatter/ts_out_data[0]/Q -> ts_out_data[0]
   capture  slow  setup  +20.190  u_output_formatter/ts_out_data[2]/Q -> ts_out_data[2]
   capture  slow  setup  +20.291  u_output_formatter/ts_out_data[6]/Q -> ts_out_data[6]
   capture  slow  setup  +20.535  u_output_formatter/ts_out_data[3]/Q -> ts_out_data[3]
   capture  slow  setup  +20.628  u_output_formatter/ts_out_data[1]/Q -> ts_out_data[1]
   capture  fast  hold   +0.051  u_sccc/read_position[5]/Q -> u_sccc/u_sb.u_sram/B_ADDR[1]  (SRAM input)
   capture  fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   capture  fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   capture  fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   capture  fast  hold   +0.073  u_rx_main/u_fifo.u_wr_reset.u_sync.stage1/Q -> u_rx_main/u_fifo.u_rd_reset.u_sync.stage1/SCD

At 100 MHz:

.. code-block:: text

   func     slow  setup  +0.095  u_frame_builder/u_fs2.u_sram/A_DOUT[3] -> u_frame_builder/u_fs2.dout[3]/D  (SRAM read)
   func     slow  setup  +0.095  u_frame_builder/u_fs2.u_sram/A_DOUT[4] -> u_frame_builder/u_fs2.dout[4]/D  (SRAM read)
   func     slow  setup  +0.097  u_frame_builder/u_fs2.u_sram/A_DOUT[1] -> u_frame_builder/u_fs2.dout[1]/D  (SRAM read)
   func     slow  setup  +0.097  u_frame_builder/u_fs2.u_sram/A_DOUT[0] -> u_frame_builder/u_fs2.dout[0]/D  (SRAM read)
   func     slow  setup  +0.099  u_frame_builder/u_fs2.u_sram/A_DOUT[2] -> u_frame_builder/u_fs2.dout[2]/D  (SRAM read)
   func     fast  hold   +0.051  u_sccc/read_position[5]/Q -> u_sccc/u_sb.u_sram/B_ADDR[1]  (SRAM input)
   func     fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   func     fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   func     fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   func     fast  hold   +0.073  u_bist/fs_bist_bm[16]/Q -> u_frame_builder/u_fs2.u_sram/A_BIST_BM[16]  (SRAM input)
   bist     slow  setup  +0.095  u_frame_builder/u_fs2.u_sram/A_DOUT[3] -> u_frame_builder/u_fs2.dout[3]/D  (SRAM read)
   bist     slow  setup  +0.095  u_frame_builder/u_fs2.u_sram/A_DOUT[4] -> u_frame_builder/u_fs2.dout[4]/D  (SRAM read)
   bist     slow  setup  +0.097  u_frame_builder/u_fs2.u_sram/A_DOUT[1] -> u_frame_builder/u_fs2.dout[1]/D  (SRAM read)
   bist     slow  setup  +0.097  u_frame_builder/u_fs2.u_sram/A_DOUT[0] -> u_frame_builder/u_fs2.dout[0]/D  (SRAM read)
   bist     slow  setup  +0.099  u_frame_builder/u_fs2.u_sram/A_DOUT[2] -> u_frame_builder/u_fs2.dout[2]/D  (SRAM read)
   bist     fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   bist     fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   bist     fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   bist     fast  hold   +0.073  u_bist/fs_bist_bm[16]/Q -> u_frame_builder/u_fs2.u_sram/A_BIST_BM[16]  (SRAM input)
   bist     fast  hold   +0.076  u_bist/fs_bist_din[58]/Q -> u_frame_builder/u_fs0.u_sram/A_BIST_DIN[58]  (SRAM input)
   shift    slow  setup  +20.021  u_frame_builder/g_lane[1].u_lane.chain[7][4]/Q -> ts_out_data[0]
   shift    slow  setup  +20.366  u_slot_scheduler/g_bank[2].entry[4][7]$_DFFE_PP_/Q -> ts_out_data[6]
   shift    slow  setup  +20.587  u_frame_builder/g_lane[1].u_lane.chain[20][2]/Q -> ts_out_data[1]
   shift    slow  setup  +20.589  u_rx_ens/u_fifo.rd_gray[2]/Q -> ts_out_data[2]
   shift    slow  setup  +20.604  u_group_formatter/fix_position[6][3]/Q -> ts_out_data[3]
   shift    fast  hold   +0.051  u_sccc/read_position[5]/Q -> u_sccc/u_sb.u_sram/B_ADDR[1]  (SRAM input)
   shift    fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   shift    fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   shift    fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   shift    fast  hold   +0.073  u_rx_main/u_fifo.u_wr_reset.u_sync.stage1/Q -> u_rx_main/u_fifo.u_rd_reset.u_sync.stage1/SCD
   capture  slow  setup  +19.771  u_output_formatter/ts_out_data[0]/Q -> ts_out_data[0]
   capture  slow  setup  +20.190  u_output_formatter/ts_out_data[2]/Q -> ts_out_data[2]
   capture  slow  setup  +20.291  u_output_formatter/ts_out_data[6]/Q -> ts_out_data[6]
   capture  slow  setup  +20.535  u_output_formatter/ts_out_data[3]/Q -> ts_out_data[3]
   capture  slow  setup  +20.628  u_output_formatter/ts_out_data[1]/Q -> ts_out_data[1]
   capture  fast  hold   +0.051  u_sccc/read_position[5]/Q -> u_sccc/u_sb.u_sram/B_ADDR[1]  (SRAM input)
   capture  fast  hold   +0.065  u_bist/fs_bist_bm[47]/Q -> u_frame_builder/u_fs3.u_sram/A_BIST_BM[47]  (SRAM input)
   capture  fast  hold   +0.068  u_bist/fs_bist_bm[6]/Q -> u_frame_builder/u_fs1.u_sram/A_BIST_BM[6]  (SRAM input)
   capture  fast  hold   +0.071  u_bist/gm_bist_bm[30]/Q -> u_group_formatter/u_gm1.u_sram/A_BIST_BM[30]  (SRAM input)
   capture  fast  hold   +0.073  u_rx_main/u_fifo.u_wr_reset.u_sync.stage1/Q -> u_rx_main/u_fifo.u_rd_reset.u_sync.stage1/SCD

5. Release bars
===============

``signoff run --release`` ran on each level in an output folder of its
own. It passed at ``tx_model`` and ``tx_model_100``. At the chip it did not
finish within the working day.

.. code-block:: text

   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tx_model_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Out of memory: Killed process 23390 (python3) ... anon-rss:23968328kB      (herschelite, at 16 checks)
   PASS  drc          3 of 3 items passed, 3023 s                             (herschelite_100, 27 checks passed)

The 85 MHz chip's release run was stopped by the machine running out of
memory with three chip runs at once, each holding up to 24 GB. The
100 MHz chip's had passed 27 checks, DRC and LVS among them, with mutants,
levels, goals and record still running when the session's working time
ended. The first release run of ``tx_model_100`` failed only its record
check, because it was started in another checkout whose
``runs/signoff.csv`` had no row for the level; it passed when run again in
the release checkout, whose rows for ``tx_model_100`` were rewritten with
the values of the level's own report.

Run 46 ran the chip's release bars at both grades on this run's build,
one at a time, and both passed.

6. The pending row ``fill_parasitics``
======================================

The row was tried again with version 1.6d on release 1.3's partition
(run 44f's layout, the same as this run's): ``--only parasitics`` on
``signoff/tx_model_100.toml`` with the filled DEF and on a scratch copy
that names the DEF without fill. The three SPEF files of the two runs have
the same size, and every line after their headers is alike. The row
stays, and the project's flat timing on the filled DEFs at both periods
stands in.

7. Unchecked
============

- No supply sequence of the I/O cells was simulated, and the fast-corner
  figures at the SRAM clock pins rest on the kit's -55 C views.
- The chip's BIST power counts the partition at its own workload run, not
  at its BIST run, which the partition's ``bist-*`` step gives on its own.
- The kit's extra DRC rules were not run on release 1.3's chip.
