.. ============================================================================
.. 24_chip_capture_mode.rst : chip sign-off with the capture mode
.. ============================================================================

===========================================
Run 24: chip sign-off with the capture mode
===========================================

The specification's limits now name a scan capture mode at the chip and
give the outline at RTL freeze as a goal. The chip was rebuilt from the
committed scripts (commit e58c881 and the view constraints of a225289) in
10 minutes, and the seal ring and fill took another 8. The routed DEF came
out byte for byte the one that run 23 judged, so run 23's layout was
already the one that those scripts build. The sign-off configuration gained
the capture mode and judged power and IR drop at the slow corner, and a
whole run with ``--record`` took 64 minutes.

.. code-block:: text

   PASS  slack        90 of 90 items passed, 283 s
   PASS  crossings    16 of 16 items passed, 198 s
   PASS  power        6 of 6 items passed, 985 s
   PASS  ir           2 of 2 items passed, 2193 s
   PASS  lvs          26 of 26 items passed, 3257 s
   PASS  drc          3 of 3 items passed, 3822 s
   OPEN  levels       0 of 1 items passed, 0 s
     fail tx_model: build/signoff/tx_model/report.json says OPEN
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN herschelite (not signed off): 29 passed; open: levels

Capture mode passed at every corner. Its worst hold is that of the other
modes, at the BIST ports of the SRAMs, and the removal check of ``rst_n``
at the reset synchronizers, which missed by 0.262 ns in the project's flat
timing before run 23, now has 1.36 ns at the slow corner.

.. code-block:: text

   hold/capture/slow_1p08V_125C     0.188 ns, u_core.u_bist/sb_bist_b_bm[24]$_DFF_PN0_/Q to u_core.u_sccc/u_sb.u_sram/B_BIST_BM[24]
   hold/capture/fast_1p32V_m40C     0.046693 ns, u_core.u_bist/fs_bist_bm[5]$_DFF_PN0_/Q to u_core.u_frame_builder/u_fs0.u_sram/A_BIST_BM[5]
   removal/capture/slow_1p08V_125C  1.3627 ns, rst_n to u_core.u_clock_reset/u_sync_control.u_sync.stage1$_DFF_PN0_/RESET_B
   setup/capture/slow_1p08V_125C    28.358 ns, rst_n to u_core.u_frame_builder/g_lane[1].u_lane.u_chain_gate.u_cell/GATE

The density table of the command's DRC run gives each layer's global
coverage, and no window of 800 um missed its limit.

.. code-block:: text

   Activ      Density % = 36.92%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 45.22%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.19%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 38.96%  [Min = 25.00%,  Max = 70.00%]

The project's own checks then ran on this run's netlists and parasitics
and on those of the partition's run 25. Flat timing passed in every mode,
capture included (hold +0.189 ns slow, +0.046 ns fast), so
``flat_timing_capture`` leaves ``signoff/pending``. The scan shift of the
signed-off chip could not run at first, because the netlist that sign-off
writes holds a bond pad beside each I/O cell and the shift had no model of
it. A metal-only model of the pad fixed that, and all eight chains shifted
intact.

The figures against run 23 are below. Power is now that of the slow
corner, where the specification's targets stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Setup WNS, func, slow (ns)
     - +1.560
     - +1.560
   * - Hold WNS, fast (ns)
     - +0.047
     - +0.047
   * - Capture mode
     - not judged by the command
     - passed at every corner
   * - Static IR drop, VDD and VSS
     - 0.46% and 0.50% (typical)
     - 0.48% and 0.52% (slow)
   * - Power, workload (mW)
     - 27.2 (typical)
     - 22.9 (slow)
   * - Clock insertion and skew, slow (own report)
     - 3.158 and 0.322 ns
     - 3.158 and 0.322 ns

Only the levels check stayed open, on the partition's run 11, whose mutant
score was open. The partition's new run is run 25.
