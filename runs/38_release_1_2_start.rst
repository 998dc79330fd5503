.. ============================================================================
.. 38_release_1_2_start.rst : starting layout of release 1.2 and its power
.. ============================================================================

====================================================
Run 38: starting layout of release 1.2 and its power
====================================================

1. Setup
========

Revision 0x11 was folded into the sources at commit 5369566, and both
levels were built from an empty build folder with release 1.1's scripts
(``make place-tx_model final-tx_model fill-tx_model views-tx_model
place-herschelite final-herschelite fill-herschelite``, 9 minutes). The
sign-off command's power check then ran alone on each level
(``--only power``), on the filled DEFs and the bench's workload run. In a
partial run the chip counts ``tx_model`` at its Liberty view alone, so the
partition's own figure is added to the chip's below. This layout is the
reference of the plan's section 14, written before any change for power.

.. code-block:: text

   PASS  power        3 of 3 items passed, 27 s
   figures: power_mw=3.7592                                  (tx_model)
   PASS  power        6 of 6 items passed, 127 s
   figures: power_mw=18.117                                  (herschelite)
   SIGNOFF clock clk 11.760000 310373

2. Figures
==========

The split below is the sign-off command's, with release 1.1's from run 36
beside it. The new placement and tree, which follow from the added
register, give 0.48 mW less clock network than release 1.1's layout.

.. list-table::
   :header-rows: 1

   * - Figure (mW, slow corner)
     - Release 1.1, run 36
     - Run 38
   * - Clock network, chip
     - 4.66
     - 4.18
   * - Sequential, chip
     - 8.84
     - 8.79
   * - Combinational, chip
     - 0.39
     - 0.40
   * - SRAMs and ``tx_model``
     - 4.60
     - 4.60
   * - Pads
     - 3.91
     - 3.91
   * - Total with ``tx_model``
     - 22.41
     - 21.88

Run 38's per-unit, per-gate and per-level figures, read from the power
check's ``power/instances.tsv``, the activity of its workload run and the
routed netlist, are in the plan's sections 14.2 and 14.3. The router's own
reports gave 0 DRC markers after detailed routing, 111 setup and 788 hold
buffers at the tree and 70 hold buffers at global route. Timing, DRC and
LVS were not judged in this run.
