.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==============================
Herschelite-MHPP design review
==============================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a concrete
failing case. A second reading of the plan added the cases in section 3. Every
row names the test, assertion or run that covers it. Where that cover does not
exist yet, the row says so.

2. First review
===============

The twelve findings of the first review are listed below with the fix that the
plan took.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SPI reset released on ``spi_sclk`` lost the first bits of a
       transfer, and ``spi_cs_n`` rising right after the last edge cleared a
       write before ``clk`` took it.
     - High
     - ``spi_cs_n`` clears only the shift register and bit counter. Received
       words wait in a holding register reset by ``rst_n`` alone. The register
       file is in ``clk``.
     - Bench run ``spi`` (transfer in the first ``spi_sclk`` cycle after
       ``rst_n``, write with ``spi_cs_n`` rising right after the last edge).
   * - 2
     - A branch FIFO read and write meet on one word of a two-port macro in
       the same cycle. The kit model returns the old byte, so simulation
       passes where silicon may not.
     - High
     - Each write follows its read by one cycle into a word that the next read
       never touches. The two-port wrapper asserts that the ports never enable
       one address in one cycle.
     - The wrapper assertion, live in every bench run.
   * - 3
     - Shifting a 1 through a soft-reset bit reset the core mid-shift, and
       ``spi_cs_n`` high held the SPI flops in reset.
     - High
     - In ``test_mode`` each synchronized reset is replaced by ``rst_n`` after
       its synchronizer, and ``spi_cs_n`` and the soft-reset bits are gated off.
     - Scan shift simulation through every chain with a pattern that sets every
       soft-reset bit (not built yet, see the open items in the README).
   * - 4
     - BIST started during a fill or a model pass overwrote live data, and the
       macros forbid an access next to a ``BIST_EN`` edge.
     - Medium
     - BIST start holds the receivers, the core datapath and ``tx_model`` in
       reset. The wrappers hold ``MEN`` low for two cycles around each
       ``BIST_EN`` edge. BIST clears all datapath state.
     - Bench run ``bist`` (start in mid-traffic, then traffic matched from a
       fresh start).
   * - 5
     - A receiver FIFO reset on one side alone left stale entries or a pointer
       more than a FIFO ahead.
     - Medium
     - A reset on either side clears both pointers. The reader stays empty
       until the writer is released, and the partial packet is dropped.
     - Bench run ``resets`` (each domain's reset alone in mid-packet, then an
       access in the first cycle after the reset ends).
   * - 6
     - A main stream paced by its own source needed 28 to 96 packets of buffer
       during a group.
     - High
     - The main-service input is the rate master and carries placeholders,
       replaced one for one.
     - Bench run ``workload`` at full main-service rate, and run ``busy``
       (frame sent while both buffers are busy).
   * - 7
     - One two-port macro cannot interleave one input symbol per cycle at rate
       1/4.
     - Medium
     - Requirement 1b is read as one output symbol per cycle. A group takes
       about 90,000 cycles, well within a slot.
     - Bench figures ``build_cycles`` at each rate.
   * - 8
     - A frame drains over a whole M/H frame, far beyond the bench's time.
     - Medium
     - The M/H frame starts at a marked placeholder sent once the first group
       is ready, and the test's slot map puts that group in slot 0.
     - Bench run ``workload`` (``FIGURE encode_cycles`` and every emitted packet
       compared). Later groups are checked by the model alone.
   * - 9
     - The clock segments gave 4.0 ns of insertion against 3.5 ns, and the
       macro advance plus tree spread exceeded 0.7 ns of skew.
     - High
     - The top tree reaches the ``tx_model`` clock pin in 0.6 ns. Skew is split
       into 0.35 ns spread, 0.25 ns macro advance, 0.05 ns view error and
       0.05 ns margin.
     - Clock report by flop group and macro on the routed chip (not run yet).
   * - 10
     - Macro input hold was quoted at 0.85 ns, the address figure. Data and
       mask pins need 1.05 to 1.11 ns at the slow corner.
     - Medium
     - A 0.25 ns macro clock advance, one delay cell budgeted per functional
       macro input, BIST buses delayed once at their source.
     - Hold-buffer share in the clock report (not run yet).
   * - 11
     - The pads did not fit 16 per side.
     - Medium
     - Every side has 16 pads and one I/O supply pair.
     - Floorplan check of pad sides and counts in CI.
   * - 12
     - The core was sized without the partition's free area.
     - Medium
     - 53% at each level, with ``tx_model`` counted by its outline at the top.
     - Utilization figure of the floorplan check at both levels.

3. Second review
================

The cases below were found by a second reading of the plan. Each was held
against the specification as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Outcome
     - Fix or reason
     - Covered by
   * - 13
     - Parity bytes of a packet can reach the trellis encoders before the
       initialization byte that changes them, so the exciter's states differ
       from the predicted ones.
     - Fixed
     - The group format places every initialization byte at interleaver
       branches 0 to 11 of a run whose packets have all 20 parity bytes on
       later branches. The three training positions were chosen by that rule.
     - Model self-test that re-encodes every corrected packet from scratch and
       finds every encoder state zero at each training start.
   * - 14
     - After a reset the transmitter model restarts from cleared state while
       the exciters keep theirs, so the difference never dies out.
     - Still open
     - The model clears its interleaver and trellis state after every reset
       and starts at the next M/H frame start. The exciters must do the same
       at that field, which is a rule on the exciter that this chip cannot
       enforce or test.
     - Listed as an open system rule in the specification.
   * - 15
     - Early group packets can be emitted before their initialization bytes
       are decided.
     - Fixed
     - The initialization bytes lie in packets 51 to 114, and the model's pass
       starts with the group's slot at one byte per cycle, so each byte is
       decided at least 64 cycles before its packet is read for emission at
       the fastest output rate.
     - Bench runs that compare emitted group packets with the model,
       including their fixed bytes.
   * - 16
     - Scan capture is timed in no mode, so crossings between the clock
       domains can race when every domain runs on ``clk``.
     - Fixed
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, every domain on
       ``clk`` at the 50 ns shift rate, no crossing exceptions) is
       constrained and is a mode of the chip's sign-off, whose limits name
       it. The layout flow repairs hold in that mode on the global routes,
       which closed a hold miss of 0.262 ns at the reset synchronizers'
       removal check.
     - Sign-off timing of the capture mode at every corner, and the
       project's flat timing of both levels in that mode (runs 23 and 24).
   * - 17
     - The main-service source and the slot scheduler had no common M/H frame
       start.
     - Fixed
     - A placeholder whose first payload byte is 0x01 marks the M/H frame
       start. Before the first mark every placeholder becomes a null packet.
     - Every bench run with a group (the mark starts slot 0).
   * - 18
     - Three back-to-back main-service packets at 27 MHz overflow the 64-byte
       FIFO.
     - Fixed
     - The specification requires main-service packet starts at least 752
       core cycles apart. An overflow is reported as an event.
     - Bench run ``workload`` at that spacing.

4. Review of the workload power plan
====================================

The plan's section 14 (workload power, release 1.2) was reviewed before
the RTL and layout changes by one reviewer who had no part in it and had
only the requirements, the whole plan with that section and the
interface's register map, modes and resets. The review hunted faults in
ordinary operation, at mode changes and resets and against the budgets,
and stopped at five. No finding was rated high.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The group memory holds one group, so a group is always emitted and
       its initialization bytes written back after its build has ended.
       With the group formatter's free registers behind the build gate, the
       memory address of the first emitted packet is stale and every
       one-cycle write-back pulse is lost, so every group packet differs
       from the model.
     - Medium
     - The group memory's port, its read-data capture and the write-back
       path load on an enable of their own (build write, emission read or
       write-back) or stay free (line P3).
     - The gate assertions beside each new gate, and every bench run that
       compares emitted group packets with the model.
   * - 20
     - CONTROL bit 3 (BIST start) reads 0 and must return to 0 by itself.
       Behind a gate that opens on writes alone it stays 1, so BIST either
       restarts at once, holding the datapath in reset, or a second start
       written with the same value is never seen. An event strobe inside a
       gated unit that waits for the next event to fall can undo a software
       clear of its EVENTS bit.
     - Medium
     - Self-clearing bits, pulses, event strobes and valid flags are loads
       of their gate's enable: the gate is open while such a register is
       away from rest (lines P1 and P7, section 14.4).
     - The gate assertions, which fail when a register would change behind
       a closed gate, and the bench's bist run, which starts BIST twice.
   * - 21
     - Open while a unit is busy, the frame builder's gates would pass at
       least 0.96 of the cycles and the SCCC writer 0.72, so lines P2 and P4
       could save at most 0.5 and 0.43 mW. Narrower enables lose the rule's
       protection for loads that no one listed, such as a CRC preset at a
       row boundary or a counter's last step.
     - Medium
     - A gate's enable is the union of its registers' loads, held by an
       assertion on every register behind each new or narrowed gate in
       every bench run. Busy is no argument for an enable. The estimates of
       P2 and P4 state what they assume, and the measured saving is given
       by line.
     - The gate assertions in every bench run, the mutants of the chip on
       the gated RTL, and the workload's power (plan, section 14.5).
   * - 22
     - Clusters of eight fill every leaf to the kit's fanout limit, so no
       spare flip-flop (section 12.3) or tap move of a macro or the
       partition's clock pin can be added without breaking the limit, and a
       metal-only change could not be made. A spare on a write-gated leaf
       would be clocked only on writes.
     - Medium
     - Clusters are capped at seven loads, so every leaf keeps one free
       load. A spare flip-flop takes a leaf that no gate stops, or a gated
       leaf whose gate is open on every cycle that it loads (section 12.3).
     - The spare report of the routed chip (``make report-spares``), and
       the sign-off command's fanout check on clock nets.
   * - 23
     - Sections 12.1 and 13.1 describe the register file's bits with a MUX2
       that holds them between writes, which synthesis drops once the
       registers are write-gated.
     - Low
     - Section 12.1 states that a spare bit needs its MUX2 because the
       spare flip-flop is not behind the write gate, and section 13.1
       states the scan cover of release 1.2 without the hold mux.
     - The plan's text. No scan coverage figure is computed.

Every covering test and run above passed on release 1.2 (run 40): the
gate assertions in all twelve bench runs on the RTL, the emitted group
packets against the model, the bist run with its second start, the chip's
mutants on the gated RTL (29 of 30 and 16 of 20), and the sign-off
command's fanout check on the clock nets, whose leaves take at most seven
loads. The spare report of the routed chip (``make report-spares``, run
on run 40's layout) finds 1,006 of 1,007 leaves with a free load, and a
leaf with a free load for each of the 53 spare flip-flops on the tree of
its nearest register, at a median of 22.7 um and 191.3 um at most. For 45
of them that nearest tree is behind a clock gate, so a change that uses
such a spare must check that the gate opens on the cycles that the new
register loads, or take a leaf that no gate stops.

5. Review of the 100 MHz timing plan
====================================

The plan's section 15 (speed grade of 100 MHz, release 1.3) was reviewed
twice. The first review read the work order and an early form of the
section, with the requirements, the whole plan, the new and old limits,
the flow scripts and the kit's SRAM Liberty, and gave findings 24 to 28.
The second read the written section before the layout changes, with only
the requirements, the whole plan and the interface's register map, and
hunted faults in ordinary operation, at mode changes (at-speed BIST, shift
to capture, reset release) and against the budgets. It stopped at five
(findings 29 to 33).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The project's flat timing holds ``ts_out_clk`` at its pin to 0 ns
       after the next ``clk`` edge. Divider insertion, clock-to-output and
       the 16 mA pad into 10 pF take 8.65 to 9.60 ns before derates, so the
       bound reads +1.41 ns at 11.76 ns and -0.35 ns at 10 ns, and the
       section's first form did not list it.
     - High
     - The bound is the project's and no board budget. Section 15.4
       derives what the receiver needs (``d_clock <= T + d_data``, which
       the output budget's hold check at the pins measures) and bounds the
       port one core period later (line T5). The port budgets against the
       pin stay as locked.
     - The flat timing of both levels with the fill at 10 ns
       (``make check-flat-100``), positive at ``ts_out_clk``, ``irq`` and
       ``status``, and the board-timing sheet of each grade.
   * - 25
     - At 30 to 60 ps of clock slew and 5 fF the read is 9.48 ns derated,
       and the capture flop's 0.32 ns setup, 0.05 ns of clock variation
       after reconvergence and about 0.10 ns of fill leave about -0.30 ns
       before the advance. The tree step measured the advance from the mean
       of the macro's registers, which span 0.3 ns, so a capture register
       0.15 ns early got little of it.
     - Medium
     - Section 15.2 budgets every term from the worst path of release 1.2
       at 10 ns (-0.42 ns before the advance), and each frame-store macro
       is led by 0.45 to 0.55 ns from its earliest capture register (line
       T1).
     - The worst setup paths at 10 ns in the run record of the release,
       with the macro arc and the capture clock, and the flat timing with
       the fill.
   * - 26
     - A uniform pull of the tree would undo the group memory's and SCCC's
       hold advance of up to 0.25 ns, which a group-memory BIST mask pin
       needed at the fast corner in release 1.1, and spend the clock power
       that release 1.2 saved.
     - Medium
     - Skew is budgeted as the latest sink against the earliest
       frame-store pin (section 15.3). The other macros are tapped first,
       near their registers, and the tree is otherwise left as built for
       power.
     - The clock report (each macro's advance, skew with and without the
       macro pins), the hold slack at the fast corner and the clock
       network's power against release 1.2's 1.74 mW.
   * - 27
     - The March enables the frame store on nearly every cycle, about
       43 mW at 100 MHz, against about 9.5 mW of core power in the
       workload on which the drop was signed off, so BIST was estimated at
       about 2.2% on VSS against the chip's 2.0% share.
     - Medium
     - Static drop and current density also run on the bench's BIST run at
       both grades, over its March passes (line T6). The grid over the
       frame store is strengthened if the drop is over.
     - The ``bist-*`` steps of ``make signoff`` and ``check-current-bist``.
       Run 41 measured 1.34% on VSS at 85 MHz on release 1.2's layout.
   * - 28
     - The tree caps clusters at seven loads, but the step after the tree
       moved the macro taps and the partition's branch buffer onto tree
       nets up to seven loads, so one leaf took an eighth.
     - Low
     - The tap moves take only nets of six loads or fewer (line T4).
     - The spare report of the routed chip (``make report-spares``): a
       free load on every leaf.
   * - 29
     - In BIST the macro reads on ``A_BIST_CLK``, while the Liberty times
       read data from ``A_CLK`` alone. If only ``A_CLK`` were advanced, the
       March read would miss by about 0.36 ns at 10 ns at the slow corner
       and no check would see it.
     - High
     - The tap takes every clock pin of the macro, ``A_CLK`` and
       ``A_BIST_CLK`` on one buffer and one net, as it did in release 1.2.
       Section 15.2 says so.
     - The clock report from flat timing, which lists both pins of each
       macro, and the clock check over every macro clock pin.
   * - 30
     - Eight macros marching together take about 70 mW at 100 MHz. Scaled
       from the workload's drop, the BIST drop is 2.1 to 2.4% at 100 MHz
       and 1.8 to 2.0% at 85 MHz, over the 2.0% share, and line T6 only
       measures it.
     - High
     - The drop is measured on the March at both grades before the
       release. If it is over, the grid over the frame store is
       strengthened and the item stays in ``signoff/pending`` until it
       passes.
     - The ``bist-*`` steps of ``make signoff`` at both grades. Run 41
       measured 1.26% on VDD and 1.34% on VSS at 85 MHz over both March
       passes, without the partition's current.
   * - 31
     - Feeding late leaves higher up the tree to hold skew would pull
       frame-store capture registers up to 0.14 ns before their macro's
       earliest one, taking that from the read, and a gated leaf fed from
       above its gate would lose its gating.
     - Medium
     - No leaf is moved after the taps. The frame-store lead is trimmed on
       the global routes to 0.36 to 0.45 ns there, about 0.42 to 0.53 ns
       routed, so that the latest sink stays within the limit of the
       earliest frame-store pin. A tried
       late-leaf feed moved 178 gated leaves on estimates and was dropped
       (run 43).
     - The clock report's skew and each macro's advance, and the worst
       setup paths at 10 ns.
   * - 32
     - Section 15.3 left out the 0.05 ns of partition view error that
       section 8 keeps, so a partition register at the threshold would
       read 0.73 ns of skew flat.
     - Medium
     - The skew is judged flat over both levels from each level's own
       routed netlist and parasitics, with no view, and the lead is set on
       the chip's global routes rather than by a threshold on estimates.
     - The clock report and clock check, flat over both levels.
   * - 33
     - At a lead of 0.45 ns the read keeps +0.03 ns on the section's
       table, and 5% derate on the uncommon clock path takes about
       0.02 ns more, while the sign-off extraction leaves out the fill.
     - Low
     - The lead is trimmed on the global routes, and each frame-store
       read is judged by the flat timing with the fill. The release
       layout's leads are 0.403 to 0.558 ns routed, and its worst read
       keeps +0.100 ns flat with the fill (run 45).
     - The flat timing at 10 ns with the fill: every frame-store read at
       or above 0 ns.
