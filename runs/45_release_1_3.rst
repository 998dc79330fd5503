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

@@STEPLINES@@

2. Sign-off
===========

.. code-block:: text

@@VERDICTS@@

Every check passed at each level. The chip configurations' goals are the
encode budget (11,739 and @@ENC100@@ cycles against 25,500), the die area
and the workload power at most 17.9 mW. The 100 MHz chip level counted the
partition at its own 100 MHz run.

3. Figures at both grades
=========================

@@FIGS@@

4. Worst paths
==============

The five worst setup endpoints at the slow corner and hold endpoints at the
fast corner of each mode are listed below for each grade, from the
sign-off command's timing. Every frame-store read starts at the macro's
clock-to-read-data arc (``A_CLK`` to ``A_DOUT``, or ``A_BIST_CLK`` in the
March, on the same tap).

At 85 MHz:

.. code-block:: text

@@W85@@

At 100 MHz:

.. code-block:: text

@@W100@@

5. Release bars
===============

@@BARS@@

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
