.. ============================================================================
.. README.rst : revision 0x11 patch, gate change and spare-cell layout
.. ============================================================================

==============================
Herschelite-MHPP revision 0x11
==============================

These files are kept for reference and stand outside the build and CI:
no make target, check or configuration of the current tree reads them.
They run at commit 9426263 (release 1.1, signed off in run 36), on release
1.0's routed chip, from the paths that this folder gives under ``eco/``:
``makefiles/eco.mk``, ``scripts/eco_apply.py``, ``scripts/eco_cells.py``,
``scripts/eco_design.py``, ``signoff/herschelite_eco.toml`` and
``tests/make_off_chain_bad.py`` stood at the top of that tree, the rest in
``eco/``. From release 1.2 the change is part of the RTL and every layout is
built from synthesis, so no current layout needs them.

1. Design
=========

Revision 0x11 adds CONTROL bit 4, IRQ_ACTIVE_LOW, which inverts ``irq``, and
reads 0x11 in VERSION. It is made as a metal-only change of the released
chip, so the released RTL, scripts and layout stay as they are and ``make``
still builds them. The RTL and bench changes stand in a patch that make
applies to a copy of the sources, and the layout change is a script that
wires the chip's spare cells in the released routed database. The
interface gives the function (Herschelite-MHPP interface, sections 4.1 and
4.2).

The files of this folder are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``irq_active_low.patch``
     - Unified diff of ``rtl/register_file.sv``, ``tb/herschelite_tb.sv``,
       ``tb/README.rst`` and ``design.json``, applied with ``patch -p1`` or
       ``git apply``
   * - ``irq_active_low.eco``
     - The gate change on the released netlist of ``spi_port`` (section 5)
   * - ``bench.toml``
     - Sign-off configuration of the patched copy's bench, with the chip's
       limits file included unchanged
   * - ``irq_active_low.tcl``
     - The gate change on the spare cells of the routed chip (section 6)
   * - ``off_chain.txt``
     - The flip-flops kept off the scan chains, with their reasons
       (section 7)

The register file gains one register and three small changes. The bit is
loaded by every CONTROL write, ``irq``'s next state becomes
``(|(events & irq_mask)) ^ irq_active_low`` so that ``irq`` stays a
register, CONTROL reads the bit back in bit 4, and VERSION_VALUE becomes
0x11. No port and no other register changes, and ``tx_model`` is untouched.

The reference model needs no change. Its register view holds only the
configuration registers that the cases write (COLUMNS, PARITY, RATES and
SLOT_MAP), not CONTROL, VERSION or ``irq``.

2. Make targets
===============

The targets of ``makefiles/eco.mk`` are listed below. Each writes under
``build/eco``.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco-rtl``
     - Copies ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``signoff/``,
       ``doc/``, ``flow/``, ``constraints/`` and ``design.json`` into
       ``build/eco/src`` afresh and applies the patch there. A rejected hunk
       stops it. The design check of the sign-off command reads the
       specification, flow settings and constraints that ``design.json``
       names, so those folders are copied too. The sign-off command reads
       a design description's paths from the project root, so
       ``scripts/eco_design.py`` writes ``build/eco/design.json``, the
       copy's description with every path into ``build/eco/src``
   * - ``eco-synth``
     - Synthesizes the patched chip into ``build/eco/synth`` with the
       released settings, constraints and partition views, through
       ``tools/synth.mk`` with ``SYNTH_RTL`` and ``SYNTH_DIR`` pointed at the
       copy
   * - ``eco-synth-release``
     - The released RTL under the same settings, into
       ``build/eco/synth_release``, as the reference of ``eco-cells``
   * - ``eco-cells``
     - Cells of ``spi_port`` that differ between the two syntheses, into
       ``build/eco/cells.txt`` (``ECO_REFERENCE`` chooses the reference)
   * - ``eco-netlist``
     - Applies ``irq_active_low.eco`` to ``build/synth/herschelite/herschelite.v``
       and lists what it changes, into ``build/eco/netlist``
   * - ``eco-bench``
     - The sign-off command's design and bench checks on the copy, under the
       chip lock, into ``ECO_BENCH_OUT`` (``build/eco/bench`` by default)
   * - ``eco-bench-bad``
     - The patched bench on the released ``register_file.sv``, which must
       fail. It prints every failing bench line
   * - ``eco-bench-bad-netlist``
     - The gate simulation of ``signoff/herschelite_eco.toml`` with its
       files pointed at release 1.0's synthesized netlist and filled DEF
       and the bench reduced to the irq_polarity run, which must fail. It
       prints each failing check with the number of simulations that show it
   * - ``eco-layout``
     - Runs ``irq_active_low.tcl`` on the chip's routed database
       (``build/herschelite``, stage ``5_route``) into
       ``build/eco/layout``, then the flow's fill and final report stages
       there, and writes ``build/eco/layout/final.def``
   * - ``eco-gds``
     - The flow's GDS merge of the patched layout, then the chip's seal
       ring and density fill (``scripts/chip_fill.py``) into
       ``build/eco/layout/final.gds``
   * - ``eco-signoff``
     - The sign-off command on ``signoff/herschelite_eco.toml`` under the
       chip lock, with the checks of ``ECO_CHECKS`` into
       ``ECO_SIGNOFF_OUT`` (``build/eco/signoff`` by default)
   * - ``checks-eco``
     - The four-state reset simulation of the patched RTL, and the clock
       report, flat timing on the filled DEF and current density of the
       changed layout, reading the whole sign-off run in
       ``build/signoff/herschelite_eco``, into ``build/eco/checks``
   * - ``doc-board-timing-eco``, ``doc-clock-eco``
     - The board-timing sheet and clock report from that run, into
       ``doc/``
   * - ``handoff``
     - The hand-off of release 1.1 (the changed chip and the partition)
       into ``build/handoff``. ``handoff-1.0`` gives release 1.0's

``make signoff`` runs them all after release 1.0's steps, with the sign-off
command whole on the change's configuration.

3. Bench
========

3.1 Checks
----------

The new checks stand in the twelfth run, irq_polarity, and in the VERSION
reads of the spi and test_mode runs. The run plays the lost_sync case with
every event unmasked, and its checks are listed below with the input on
which each was seen to fail. A check that the released RTL passes tests
behaviour that revision 0x10 already has, so a faulty variant of the patched
register file stands in for it (section 3.3).

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Seen to fail on
   * - VERSION in the spi, test_mode and irq_polarity runs
     - 0x11, also in test mode
     - released RTL
   * - CONTROL after ``rst_n``
     - 0x00
     - variant A
   * - CONTROL with bit 4 written 1, and with bits 4 and 1
     - 0x10 and 0x12, ``irq`` high without events
     - released RTL
   * - CONTROL with bit 4 written 0
     - 0x00, ``irq`` low without events
     - variant B
   * - CONTROL and ``irq`` after ``rst_n`` with bit 4 set before it
     - 0x00, ``irq`` low
     - variant A
   * - ``irq`` in traffic with bit 4 at 1
     - low with events, high without
     - released RTL
   * - ``irq`` in traffic with bit 4 at 0
     - high with events, low without
     - variant B
   * - Bit 4 written with events set, in traffic
     - ``irq`` at the new polarity's asserted level
     - released RTL
   * - Both polarities read with and without events in traffic
     - at least once each
     - the run playing the small case, which sets no event
   * - EVENTS cleared in traffic and left at the end
     - together the case's EVENTS value
     - variant C
   * - ``irq`` after an IRQ_MASK write, the reference count
     - more than 0 cycles
     - variant B
   * - ``irq`` after bit 4 is set or cleared with an event pending
     - the reference count of ``clk`` cycles (205)
     - released RTL, variants D (204) and E (206)
   * - ``irq`` after the pending event is cleared with bit 4 at 1
     - the reference count
     - released RTL
   * - ``irq`` after the last event is cleared and bit 4 written 0
     - low
     - variant B

The count runs from a write started 1 ns after a rising ``clk`` edge to the
edge at which ``irq`` reaches its level. An IRQ_MASK write passes the same
registers on its way to ``irq`` as a CONTROL write, so a logic change
between the bit and the ``irq`` register that moves ``irq`` by a cycle
either way changes the count. The run also matches every output packet and
the end-of-case counters as the lost_sync run does.

3.2 Runs
--------

The sign-off command's design and bench checks gave the results below. The
reference for the patched bench on the released RTL is ``eco-bench-bad``.

.. list-table::
   :header-rows: 1

   * - Sources
     - Runs
     - Result
     - Simulation time
   * - Patched copy (``make eco-bench``)
     - 12
     - design 14 of 14, bench 18 of 18 items passed
     - 25.5 s
   * - Released tree (``signoff/herschelite.toml --only design,bench``)
     - 11
     - design 14 of 14, bench 17 of 17 items passed
     - 23.8 s
   * - Patched bench, released register file (``make eco-bench-bad``)
     - 12
     - bench failed: spi (2 errors), test_mode (1) and irq_polarity (10),
       the other nine runs passed
     - 24.6 s

3.3 Variants
------------

Each variant below is the patched register file with one edit. They were
simulated once with the patched bench outside the sign-off command and are
not kept. Variants of an absent inversion, an
absent read-back and VERSION 0x10 failed the same checks as the released
RTL.

.. list-table::
   :header-rows: 1

   * - Variant
     - Edit
   * - A
     - ``irq_active_low`` resets to 1
   * - B
     - A CONTROL write can set the bit but not clear it
   * - C
     - EVENTS bit 7 is never set
   * - D
     - ``irq`` is the old register XORed with the bit after it
   * - E
     - The bit reaches the XOR through one more register

4. Synthesis
============

The released netlist was synthesized with the partition's views
(``build/tx_model/views``). The first runs of ``eco-synth`` and
``eco-synth-release`` had no views and left ``tx_model`` a black box without
timing. ``eco-synth`` was run again with the views for the layout's sign-off,
and its netlist is the one that ``signoff/herschelite_eco.toml`` reads. The
cell counts by ``units.txt`` are given below.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - ``spi_port`` cells
     - ``spi_port`` registers
   * - Released, with the partition's views
     - 24,921
     - 5,592
     - 567
     - 147
   * - Released RTL, same settings as the patch
     - 25,008
     - 5,592
     - 565
     - 147
   * - Patched, without the views
     - 25,041
     - 5,593
     - 576
     - 148
   * - Patched, with the views
     - 25,032
     - 5,593
     - 583
     - 148

Against the released RTL under the same settings, ``eco-cells`` finds one
register added (``u_registers.irq_active_low``), 73 registers whose input
logic is built differently, 290 cells added and 281 removed in ``spi_port``.
Synthesis rebuilds most of the block for the change, so its netlist is no
guide to a metal-only change, and the gate change below was made by hand.

5. Gate change
==============

The change maps onto five cells of the released netlist of ``spi_port``,
listed below with the three pins that move. Net and cell names are those of
``build/synth/herschelite/herschelite.v`` in this build. The names in the
routed layout differ where scan swap and repair changed them, but every
register keeps its name.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Connections
   * - ``u_registers.irq_active_low``
     - ``sg13g2_dfrbp_1``
     - CLK ``clk``, RESET_B ``rst_n``, D from the mux below
   * - ``eco_irq_active_low_mux``
     - ``sg13g2_mux2_1``
     - A0 the bit, A1 ``u_registers.write_data[4]``, S ``_0024_`` (the
       CONTROL write enable, output of the and4 ``_0438_`` that also loads
       ``soft_resets``)
   * - ``eco_irq_polarity``
     - ``sg13g2_xor2_1``
     - A ``_0420_`` (the nand4 ``_0839_``, ``|(events & irq_mask)``), B the
       bit, X to the D pin of ``u_registers.irq``, moved from ``_0420_``
   * - ``eco_read_control``
     - ``sg13g2_a21o_1``
     - A1 ``_0185_`` (read address 0x02), A2 the bit, B1 ``_0251_``, X to
       pin A2 of the o21ai ``_0669_`` of read bit 4, moved from ``_0251_``
   * - ``eco_read_version``
     - ``sg13g2_a22oi_1``
     - A1 ``_0170_``, A2 ``frames_done[0]``, B1 ``_0187_``, B2 ``_0152_``
       (together read address 0x01), Y to pin D of the nand4 ``_0586_`` of
       read bit 0, moved from ``_0171_``

The a22oi takes the place of the nand2 ``_0585_`` (read address 0x0D with
``frames_done[0]``), which is left without a load. ``make eco-netlist``
applies the list and finds one register and four cells added, two cells
rewired and none removed, and the rest of the netlist unchanged. The list
was also simulated once with the twelve bench runs, with ``spi_port`` at
gate level with the list applied and the rest at RTL, on plain zero-delay
cell models written from the kit's Liberty functions. Every run passed,
and the released ``spi_port`` netlist failed the same checks as the released
RTL. That harness is not kept, and the list is not proved equivalent to the
patched RTL nor timed.

6. Layout change
================

``irq_active_low.tcl`` makes the gate change on the spare cells of the
routed chip (plan, section 12). It finds every object by query. The
register block's path comes from the register ``u_registers.irq``, each
gate of the gate list is found by its name in that path and checked for
its master, and each net is taken from a pin that the gate list names,
because repair renamed some nets. A spare is free while its outputs are
open and its inputs are on tie nets, and each is the free one of its
master nearest the pins that it joins. The flip-flop is the free one
nearest the centre of the register block's cells.

The spares hold no a21o or a22oi, so two cells of the gate list are built
from simpler gates, as the table below gives. The a22oi's first term,
``~(_0170_ & frames_done[0])``, is the output of the released nand2
``_0585_`` that the a22oi replaces. ``_0170_`` already drives eight
inputs, the kit's fanout limit, so ``_0585_`` stays in use and only the
second term takes a spare NAND2.

.. list-table::
   :header-rows: 1

   * - Gate list cell
     - Spare cells
     - Function
   * - ``u_registers.irq_active_low``
     - ``sg13g2_dfrbp_1``
     - The bit, output net ``u_registers.irq_active_low``
   * - ``eco_irq_active_low_mux``
     - ``sg13g2_mux2_1``
     - As in the gate list
   * - ``eco_irq_polarity``
     - ``sg13g2_xor2_1``
     - As in the gate list
   * - ``eco_read_control``
     - ``sg13g2_and2_1`` into ``sg13g2_or2_1``
     - ``(_0185_ & bit) | _0251_``
   * - ``eco_read_version``
     - ``sg13g2_nand2_1`` into ``sg13g2_and2_1``
     - ``_0171_ & ~(_0187_ & _0152_)``

The new flip-flop is clocked from the nearest leaf of the tree that clocks
``u_registers.irq``, with the same inversion from the root and fewer than
eight loads. Its reset is the nearest reset net of a register-block
flip-flop that comes from the same root as that of ``u_registers.irq`` and
has fewer than eight loads. The spare pins leave their tie nets, and a tie
cell whose loads have all left is disconnected and stays in place.

In an incremental global-routing session, the script moves the pins and
destroys the wires of every net that gains or loses a pin. Those nets are
held to Metal2 and Metal3, the two lowest routing layers, which run in
both directions and reach every pin. The router moves routed neighbours to
make way for new wires, so every other wire is held as FIXED while the
changed nets are routed and is set back to ROUTED after. A held wire whose
size changed stops the script. No cell is added, removed or moved, and the
hold state of each spare is kept.

The script writes the patched routed database as the stage ``5_route`` of
``build/eco/layout``, where the flow's fill, final report and GDS stages
follow, and a list of the spare cells, the clock leaf, the reset net and
the rerouted nets into ``build/eco/layout/eco.txt``. Run 33 gives the
figures of the change.

7. Scan
=======

A metal-only change can use only cells that are already placed, and the
spare flip-flop that holds the new bit, ``sg13g2_dfrbp_1``, has reset but no
scan input. The bit therefore stays off the eight scan chains, whose lengths
and order are unchanged. The scan test neither loads nor observes it, so the
bit, its write-enable mux and the XOR path in ``irq``'s next state are not
covered by the scan test, nor is the bit's input of the read-back gate of
CONTROL bit 4. The gates that form ``|(events & irq_mask)`` reach no other
register than ``irq`` through the XOR, so they are not observed either.
Pattern generation must take the flip-flop as an unknown. The bit and its
paths can be tested only functionally, by writing and reading CONTROL bit 4
over SPI and observing ``irq``.

``off_chain.txt`` names the flip-flop and gives the reason. The scan shift
check and the floorplan and scan check of the changed layout read it, and
fail on a flip-flop without scan that it does not name and on a listed name
that the layout does not hold, that stands on a chain or that is an idle
spare. Their targets are given below. Release 1.0's checks do not read the
list.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``check-scan-eco``
     - Scan shift of the sign-off command's netlist of the changed layout
       (``SCAN_ECO_NETLIST``, by default
       ``build/signoff/herschelite_eco/layout/final.v``) with the partition's
       signed-off netlist and release 1.0's stitch logs
   * - ``check-floorplan-eco``
     - The floorplan and scan check on ``build/eco/layout/final.def``
       (``FLOORPLAN_ECO_DEF``), which holds release 1.0's placement and the
       changed nets
   * - ``check-scan-eco-bad``, ``check-floorplan-eco-bad``
     - Each check on three faulty lists written by
       ``tests/make_off_chain_bad.py``: the list emptied, a name that the
       layout does not hold, and a scan flip-flop of a chain. Each must fail
       with its own line

8. Open
=======

- In run 33 the gate simulation failed on the final netlist from seed 2 in
  every run, at the first clock edge, in the SRAM wrapper's assertion of
  ``tx_model``. That start holds the partition's BIST enable and both BIST
  port enables at 1 before its reset acts. The patched bench starts the
  design's assertions after the fourth ``clk`` edge with ``rst_n`` low, and
  the gate simulation passed from every start in run 35. The released
  bench keeps its start, so release 1.0's gate simulation can still fail
  from a start like that one.
- The gate list itself rests on the simulation of section 5, not on a
  proof. The patched layout is proved equal to the patched synthesis and to
  the patched RTL by the sign-off command (run 33).
- The spares, the clock leaf and the reset net are chosen from the layout
  at hand. A rebuilt chip can give other choices, and the bound on the
  rerouted nets in ``signoff/herschelite_eco.toml`` must then follow the
  script's report.
- The reset value of the bit cannot fail on the released RTL, which reads 0
  there. Variant A shows the check failing.
