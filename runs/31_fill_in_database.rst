.. ============================================================================
.. 31_fill_in_database.rst : density fill in the routed databases
.. ============================================================================

============================================
Run 31: density fill in the routed databases
============================================

Until run 27 the density fill stood in the chip's GDS alone, and the DEFs
that sign-off extracts held none. Each level is now filled on its own GDS
by ``scripts/density_fill.py`` with the rules of run 23, and the same metal
fill is written into a copy of its routed DEF as fill shapes
(``build/LEVEL/filled.def``), which both sign-off configurations now name.
``tx_model`` fills Metal1 to TopMetal1. The chip fills Activ, GatPoly and
TopMetal2 everywhere and Metal1 to TopMetal1 outside the partition's
outline: of the chip DEF's 2,572,075 fill shapes, the 6,936 over the
outline are all on TopMetal2.

.. code-block:: text

   density_fill: Metal2: 23450 large and 31430 small squares
   density_fill: wrote build/tx_model/filled.def with 264611 fill shapes in 22 s
   density_fill: Metal2: 415707 large and 159377 small squares
   fill_parasitics: build/herschelite/filled.def, 2572075 fill shapes

Both routed DEFs are byte for byte those of run 27, and so is the
partition's layout in the chip's GDS. The fill script writes no time
stamps, and a second run of it gave each level's filled GDS and DEF byte
for byte.

Sign-off and the fill
=====================

The sign-off command was run with ``--only timing`` on a scratch copy of
the partition's configuration (the locked limits included unchanged) that
named the filled DEF. Its layout step read the 264,611 fill shapes into its
database and wrote them back, but the extraction gave parasitics equal to
those of the DEF without fill, net for net, and the same slacks. The
router's extraction of the same two DEFs, with the same rules, differed.

.. code-block:: text

   [INFO RCX-0045] Extract 7137 nets, 47233 rsegs, 47233 caps, 58622 ccs       (both DEFs, sign-off)
   figures: setup_slack_ns=3.1081 hold_slack_ns=0.046025                       (both DEFs, sign-off)

The chip's timing runs before and after did the same: its layout step held
2,572,075 fill shapes after, none before, and the parasitics of both runs
differ only in their date lines. The table below gives the total wire
capacitance of each extraction at the typical corner, over the nets that
sign-off extracts.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, no fill (pF)
     - Router, no fill (pF)
     - Router, with fill (pF)
     - Fill, median per net
   * - ``tx_model``
     - 59.26
     - 61.20
     - 63.20
     - +2.6%, 6,846 of 7,135 nets changed
   * - ``herschelite``
     - 434.04
     - 441.34
     - 452.03
     - +1.8%, 32,368 of 33,861 nets changed

Sign-off's timing therefore still leaves the fill's coupling out. The
project's flat timing now stands in for it: ``make check-flat`` first runs
``check-parasitics``, which extracts both filled DEFs with the router and
the kit's nominal rules, with the capacitance scaled by 1.12 at the slow and
0.88 at the fast corner as sign-off does. ``check-parasitics-bad`` shows
that the routed DEF without fill and a missing DEF are refused (exit 2).

The partition's timing views were first made from its filled DEF as well.
That changed its slow Liberty, which the chip's synthesis reads, and the
chip came out synthesized and laid out anew (521 fewer ``buf_2`` and 180
fewer delay cells). The views are made without fill again, and the chip's
layout is that of run 27.

Timing
======

The sign-off command's worst slacks were the same before and after, at
every mode and corner of both levels, in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Chip setup, slow and fast
     - Chip hold, slow and fast
     - ``tx_model`` setup, slow and fast
     - ``tx_model`` hold, slow and fast
   * - func
     - +1.561, +6.828
     - +0.188, +0.047
     - +3.108, +5.494
     - +0.224, +0.046
   * - shift
     - +11.223, +21.911
     - +0.188, +0.047
     - +26.504, +28.438
     - +0.224, +0.046
   * - bist
     - +1.561, +6.828
     - +0.188, +0.047
     - +3.108, +5.494
     - +0.224, +0.046
   * - capture
     - +12.054, +22.191
     - +0.188, +0.047
     -
     -

Flat timing of both levels is given below on three sets of parasitics:
sign-off's, the router's without fill and the router's with fill, which is
what ``check-flat`` now reads.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - func, bist
     - +1.085, +0.753, +0.653
     - +0.189, +0.204, +0.214
     - +6.829, +6.721, +6.706
     - +0.046, +0.049, +0.051
   * - shift
     - +11.224, +10.809, +10.673
     - +0.189, +0.204, +0.214
     - +21.912, +21.792, +21.747
     - +0.046, +0.049, +0.051
   * - capture
     - +12.055, +11.661, +11.583
     - +0.189, +0.204, +0.214
     - +22.192, +22.076, +22.048
     - +0.046, +0.049, +0.051

The fill costs the worst flat path (the ``ts_out_clk`` output at the slow
corner) 0.100 ns, while the router's extraction alone costs it 0.332 ns
against sign-off's. At the endpoints inside ``tx_model`` the fill moves
setup by -0.007 ns (+3.103 ns in func and bist at the slow corner) and hold
to +0.237 ns slow and +0.051 ns fast. The worst hold of both levels
improves with the fill at both corners. The watched hold paths at the fast
corner in func mode are below.

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off parasitics (ns)
     - Router, no fill (ns)
     - Router, with fill (ns)
   * - ``spi_mosi`` to ``u_spi/u_shift.shift_in[0]``
     - +0.101
     - +0.093
     - +0.092
   * - BIST mask into ``u_fs0.u_sram/A_BIST_BM[5]``
     - +0.047
     - +0.052
     - +0.056

No path misses with the fill, so the flow's hold repair was left as it is.

Metal2 markers inside the partition
===================================

Run 27's chip DRC marker files held two M2.a and three M2.b markers inside
the partition's outline, which the partition's own run did not have. Each
lies on a 5 nm patch of the partition's router beside a Via1 and Via2
stack, where the Via1 stands 20 to 60 nm off the Metal2 track at a cell pin
and the Via2's 0.21 um enclosure is 5 nm wider than the 0.2 um wire. The
patch fills the notch between the two enclosures. In the partition's own
layout and in the chip's merged GDS the patch, the wire and both enclosures
merge into one legal shape, every cell of the partition in the chip's GDS
equals that of its own GDS, and the partition stands on the 5 nm grid
(2366.4, 362.88).

The markers came from the chip's fill over the partition. With that fill
in place, the checked layout that the chip's DRC wrote in run 27 held the
partition's wiring across its outline (53,829 Metal2 shapes more than 20 um
inside it) but no via cuts. At the five sites, none of which had a fill
square within 3 um, it held the wire and its patch without the two
enclosures, so the patch stood alone as a 5 nm sliver. In run 31 the chip's
fill leaves Metal1 to TopMetal1 alone over the outline, the same layout
holds one Metal2 shape there, and the markers are gone. The partition's
routing is unchanged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2084 s
     note: black boxes, not checked inside: tx_model (passed in build/signoff/tx_model/report.json)
     note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell
   back.lyrdb    run 27: M2.a 2, M2.b 3, Pad.fR 807      run 31: Pad.fR 807
   front.lyrdb, wells.lyrdb, density.lyrdb: no markers in either run

Density
=======

The table below gives each layer's global coverage from the density
report of the chip's DRC run, and that of the partition on its own from
the kit's density deck run by hand on ``build/tx_model/final.gds``. No 800
um window of either missed a limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Chip, run 27 (%)
     - Chip, run 31 (%)
     - ``tx_model`` alone (%)
     - Limits (%)
   * - Activ
     - 36.92
     - 36.92
     - 32.06
     - 35 to 55
   * - GatPoly
     - 19.67
     - 19.67
     - 23.54
     - at least 15
   * - Metal1
     - 45.22
     - 45.20
     - 41.60
     - 35 to 60
   * - Metal2
     - 45.15
     - 45.09
     - 39.07
     - 35 to 60
   * - Metal3
     - 45.65
     - 45.62
     - 36.51
     - 35 to 60
   * - Metal4
     - 46.53
     - 46.50
     - 37.79
     - 35 to 60
   * - Metal5
     - 46.19
     - 46.15
     - 34.67
     - 35 to 60
   * - TopMetal1
     - 41.75
     - 41.60
     - 27.39
     - 25 to 70
   * - TopMetal2
     - 38.96
     - 38.96
     - 0
     - 25 to 70

On its own the partition misses the kit's global minimum on Activ, Metal5
and TopMetal2 (AFil.g, M5.j, TM2.c). Those limits apply to the whole die,
which meets them, and the partition's Activ and TopMetal2 are the chip's to
fill. The partition's sign-off does not run the density rules.

Runs
====

The runs behind this record are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - ``tx_model`` whole, on the filled DEF and GDS
     - ``signoff/tx_model.toml``
     - SIGNOFF PASS, 30 passed
   * - Timing of each level, before and after
     - ``signoff/LEVEL.toml --only timing``
     - PARTIAL, every timing check passed
   * - Fill experiment on ``tx_model``
     - scratch copy naming the filled DEF
     - PARTIAL, every timing check passed
   * - Chip DRC with density
     - ``signoff/herschelite.toml --only drc``
     - PARTIAL, drc passed
   * - Chip layout checks
     - ``signoff/herschelite.toml --only placement,macros,grid,routing,antenna,power,ir,lvs``
     - PARTIAL, all eight passed
   * - Flat timing with the fill
     - ``make check-flat`` on the netlists of the timing runs after
     - PASS

The chip was not run whole again. Its checks that read only the RTL, the
netlist or the benches were not repeated, since its netlist and routed
layout are those of run 27. Its routing check read the 2.57 million fill
shapes in 1,178 s, against 1,568 s without them in run 27. The router's
extraction reads 1.7% more capacitance than sign-off's on the chip without
fill, and 3.3% more on the partition, so ``check-flat`` judges the fill on
parasitics that are a few percent more pessimistic than sign-off's. The
board-timing sheet and the clock report still read sign-off's parasitics,
without the fill, and so do the partition's timing views.
