.. ============================================================================
.. 23_chip_fill_and_capture.rst : chip density fill and capture-mode hold
.. ============================================================================

=============================================
Run 23: chip density fill and capture hold
=============================================

Run 22 failed DRC only on the fill rules: 8,636 fill shapes closer than
0.42 um to drawn metal, and 28 windows of 800 um under 25% coverage. Three
faults of the fill script caused them.

- The SRAMs and bond pads were kept free of fill by their outlines alone,
  but their own metal reaches those outlines, so fill stood up against it.
  Metal fill now keeps 1 um from the outlines of the SRAMs, bond pads and
  I/O cells.
- Each square needed its whole pitch clear, not only itself and its
  spacing. Between the Metal1 rails of a row, 2.4 um apart, no large square
  fitted, and rows held only the small ones. The squares now need only
  their own area, and the large Metal1 squares follow the rows, one between
  each pair of rails.
- Nothing was drawn over the SRAMs, whose own Metal5 is empty. Metal5 fill
  now covers them too.

The global coverage that the script leaves is below, measured on the
filled GDS against the kit's limits.

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 22
     - Run 23
     - Limits (%)
   * - Activ
     - 36.8
     - 36.9
     - 35 to 55
   * - GatPoly
     - 19.6
     - 19.7
     - at least 15
   * - Metal1
     - 35.8
     - 45.2
     - 35 to 60
   * - Metal2
     - 44.2
     - 45.1
     - 35 to 60
   * - Metal3
     - 44.5
     - 45.7
     - 35 to 60
   * - Metal4
     - 45.2
     - 46.5
     - 35 to 60
   * - Metal5
     - 38.9
     - 46.2
     - 35 to 60
   * - TopMetal1
     - 38.8
     - 41.7
     - 25 to 70
   * - TopMetal2
     - 36.0
     - 39.0
     - 25 to 70

The flat timing of both levels (the project's script) had missed hold by
0.262 ns in scan capture mode, on the removal check of ``rst_n`` at the
reset synchronizers, which the flow's constraints bound but do not time
against ``clk``. The global-route stage now repairs hold in the capture
mode as well as in shift mode. It added 121 hold buffers in all, and flat
timing passes in every mode.

.. code-block:: text

   capture  slow     hold       0.189      0.000  u_core.u_sccc/u_sb.u_sram/B_BIST_BM[24]
   capture  fast     hold       0.046      0.000  u_tx_model/u_il0.u_sram/A_BIST_ADDR[5]
   clock_report: slow   insertion max 3.158 ns (limit 3.5), skew 0.322 ns (limit 0.7) over 6543 sinks
   clock_report: hold buffers 2.09% of standard-cell area (limit under 10%)

The whole run of the sign-off command on this layout, with ``--record``,
passed every check of the chip. What it failed were three rows of
``signoff/pending`` under which nothing fails any more (the two fill rules
and the record), which are now removed, and the levels check stays open on
the partition's own run.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 239 s
   PASS  lvs          26 of 26 items passed, 3132 s
   FAIL  drc          3 of 5 items passed, 3834 s
     fail pending/rule/M*Fil.c: nothing fails under the pending row herschelite:drc:rule/M*Fil.c: remove the row
     fail pending/rule/M*Fil.h: nothing fails under the pending row herschelite:drc:rule/M*Fil.h: remove the row
   OPEN  levels       build/signoff/tx_model/report.json says OPEN
   FAIL  record       nothing fails under the pending row herschelite:record: remove the row
   SIGNOFF FAIL herschelite (not signed off): 28 passed; failed: drc, record; open: levels

The figures below are the sign-off command's, against those of run 22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Setup WNS, func, slow (ns)
     - +1.559
     - +1.560
   * - Hold WNS, fast (ns)
     - +0.010
     - +0.047
   * - Hold WNS, slow (ns)
     - +0.190
     - +0.188
   * - DRC markers counted
     - 8,664
     - 0
   * - Static IR drop, VDD and VSS
     - 0.46% and 0.50%
     - 0.46% and 0.50%
   * - Power, workload (mW)
     - 27.2
     - 27.2
   * - Cell area (mm2)
     - 0.606
     - 0.606

The kit's Pad.fR markers where each bond pad meets its I/O cell (807) are
not counted by the command. Five markers of Metal2 width and spacing lie
inside ``tx_model``, on jogs of 5 nm in the partition's own routing; the
command counts none inside that black box, and the partition's own run
shows none.

