.. ============================================================================
.. 44_lead_on_global_routes.rst : frame-store lead trimmed on the global routes
.. ============================================================================

==========================================================
Run 44: frame-store lead trimmed on the global routes
==========================================================

1. Setup
========

A hook after global routing (``flow/herschelite/store_lead.tcl``) times
each frame-store macro's lead over its earliest capture register with
``estimate_parasitics -global_routing`` and resizes the tap's last buffer
and the stage in front of it, or adds a stage, until the lead lies in a
window. Each layout was timed with ``--only
parasitics,slack,clocks,electrical,routing`` on the 100 MHz configurations,
with the project's clock check and, from 44d, the flat timing with the
fill at 10 ns. Figures are at the slow corner unless marked.

2. Trials
=========

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lead on the global routes (ns)
     - Lead routed (ns)
     - Setup (ns)
     - Hold, fast (ns)
     - Skew (ns)
   * - 44a
     - window 0.40 to 0.47 ns, one cell at a time
     - 0.427 to 0.552
     - 0.484 to 0.634
     - +0.183
     - +0.018
     - 0.722
   * - 44b
     - up to two stages added; other macros' feed reach 500 um
     - 0.388 to 0.449
     - 0.435 to 0.549
     - +0.142
     - +0.038
     - 0.629
   * - 44c
     - repair with a 20% capacitance margin; window bounded by the latest
       register on the global routes
     - 0.228 to 0.286
     - not judged
     - +0.061
     - +0.016
     - 0.812
   * - 44d
     - fixed window 0.36 to 0.45 ns, last buffer and stage sized together,
       margin only in the repair on the global routes
     - 0.348 to 0.424
     - see below
     - +0.104
     - +0.022
     - 0.629

On the global routes the macro pins read within 0.02 ns of the extracted
layout and the capture registers 0.05 to 0.09 ns early, so a lead trimmed
there lands within about 0.1 ns once routed, against 0.3 ns from the
placement estimate (run 43).

In 44b the group memory's output ``u_gm2/A_DOUT[59]`` carried 65.0 fF
against its 64 fF limit after extraction, through 451 um of wire to a
repair buffer that legalization had pushed 390 um away. The repair's 20%
capacitance margin cured that, but set in the flow's configuration (44c)
it also reshaped the placement and the tree: the partition's branch landed
0.43 ns ahead of the top's mean, skew rose to 0.812 ns, and the estimates
on the global routes read the BIST controller's gated registers 0.4 ns
later than the routed layout, so a window bounded by the latest register
starved every lead. The margin now applies only to the repair on the
global routes (``pre_global_route.tcl``), and the window is fixed (44d).
In 44c one spare tie net was also left with partial parasitics.

In 44d every sign-off check of the partial run passed, routing included,
and the chip's flat timing with the fill at 10 ns failed only at ``irq``:

.. code-block:: text

   func     slow     setup     -0.075     -0.075  irq
   func     fast     hold       0.024      0.000  u_tx_model/u_il0.u_sram/B_DIN[5]

The irq register stood among the register file, 1.94 mm from its pad, and
drove six repair inverters and 2 mm of wire to it. The sign-off timing,
whose extraction leaves out the fill, read +0.310 ns there, and the flat
timing with the fill -0.075 ns.

3. Output registers
===================

Two ways to win back the ``irq`` margin were tried on 44d's layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 44e
     - ``irq`` and ``status`` registers and their buffers moved to the core
       edge beside their pads before detailed placement
     - the tree came out reshaped: the group memory's registers at 3.1 ns,
       the partition's branch 0.45 ns early, skew 1.128 ns, and the
       ``u_fs3`` lead 0.21 ns routed (setup -0.096 ns); dropped
   * - 44f
     - each output register on a clock tap of its own 0.10 to 0.25 ns
       ahead of the top's mean, fed from up to 1.5 mm away
     - every check passed, below

The second change leaves placement and the tree as built, and feeds only
the two registers. Their feeds added load to two upper tree nets and made
the frame builder's branch about 0.06 ns later, so the skew rose to
0.694 ns, within the 0.7 ns limit by 6 ps.

.. code-block:: text

   irq: output register clocked at 2.362 ns, was 2.614, 0.202 ns before the top's mean.
   status: output register clocked at 2.358 ns, was 2.587, 0.206 ns before the top's mean.
   figures: period_ns=10 setup_slack_ns=0.094874 hold_slack_ns=0.051222
   clock_report: slow   insertion max 2.809 ns (limit 3.5), skew 0.694 ns (limit 0.7) over 6544 sinks
   func     slow     setup      0.100      0.000  u_core.u_frame_builder/u_fs2.dout[3]$_DFF_P_/D   (flat, fill)

``irq`` now keeps +1.172 ns and ``status`` +1.022 ns in the sign-off
timing. The routed frame-store leads are 0.403 to 0.558 ns, and the group
memory and SCCC pins lead their earliest registers by 0.101 to 0.189 ns,
but ``u_gm2`` by -0.019 ns, whose inputs keep their hold at the fast
corner (+0.051 ns is the chip's worst).

4. Outcome
==========

44f is the release layout of release 1.3 (run 45). The skew's margin of
6 ps is the layout's thinnest figure.
