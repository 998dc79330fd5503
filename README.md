# Herschelite-MHPP

Herschelite-MHPP is an ATSC M/H preprocessor for 8VSB exciter feeds, built as
a full chip in IHP SG13G2 at 85 MHz. It merges a main-service transport stream
with an M/H ensemble stream into the 19.39 Mb/s stream from which every
transmitter of a single-frequency network emits identical 8VSB. The RS frame
builder, SCCC encoder and group formatter place the ensemble into 118-packet
groups, and a hardened transmitter model (`tx_model`) predicts the exciters'
trellis states and chooses the initialization bytes before each training
sequence. The chip holds about 30,000 standard cells, ten SRAM macros and a
64-pad ring in a 64-pin QFN.

![Routed chip](doc/herschelite_routed.png)

The picture shows the routed chip of release 1.0 (run 32,
`runs/README.rst`), without its supply grid: the frame store in the
southwest, the group memory along the north edge, the SCCC block above the
frame store and `tx_model` in the southeast. Release 1.1 changes only
wires of Metal2 and Metal3 inside the SPI register block, which the
picture does not resolve.

## Status

Two releases stand. The table below gives each with its commit and run.

| Release | Revision | Commit | Run | Sign-off | What it is |
|---|---|---|---|---|---|
| 1.1 | 0x11 | 9426263 | 36 | SIGNOFF PASS at `tx_model`, `herschelite` and `herschelite_eco`; release bars at `tx_model` and `herschelite_eco` | release 1.0 with CONTROL bit 4 (IRQ_ACTIVE_LOW) and VERSION 0x11, made on release 1.0's routed chip with metal only |
| 1.0 | 0x10 | 3d5a004 | 32 | SIGNOFF PASS at `tx_model` and `herschelite`; release bars at both | the first release |

### Release 1.1

Release 1.1 is commit 9426263, signed off by run 36. `make signoff`
from a clean checkout of that commit, with an empty build folder, built
release 1.0 and then revision 0x11 and passed all 32 steps in 142
minutes: SIGNOFF PASS at `tx_model` (29 checks), at release 1.0's
`herschelite` (30 checks) and at the change's configuration
`herschelite_eco` (31 checks), in the func, shift, bist and capture
modes at every corner, and every check of the project's own on both chip
layouts. `make release` then passed the release bars at `tx_model` (30
checks) and `herschelite_eco` (32 checks).

Revision 0x11 lets a board with an active-low, level-sensitive interrupt
input use `irq`: with CONTROL bit 4 set, `irq` is low while any unmasked
EVENTS bit is set. The bit resets to 0, so `irq` behaves as in release 1.0
until it is written, and a board with an active-low input sees `irq` low
(asserted) from reset until then (interface, sections 4.1 and 4.2, and
integration notes, section 2.1). The change is a metal-only ECO on release
1.0's routed database (`eco/`): seven of the 319 spare cells are wired in,
23 nets are rerouted on Metal2 and Metal3, and no cell is added, removed,
moved or resized. Its configuration, `signoff/herschelite_eco.toml`,
includes the chip's locked limits unchanged, and its [frozen] table holds
release 1.0's filled DEF as the start: the base layers (every cell in its
place, fill cells too), the pins, the outline and every layer from Via4 up
are unchanged. The new register bit's flip-flop has no scan input and stays
off the chains (plan, section 13), so the scan test does not cover the bit,
its load mux and the XOR into `irq`'s next state. The new bench run,
irq_polarity, passes on the change's RTL and both of its netlists and fails
on release 1.0's RTL and both of its netlists in every check that revision
0x10 cannot meet (run 35).

The table below gives the targets against both releases. Release 1.1's
figures come from run 36 and release 1.0's from run 32, unless another run
is named. Where one figure is given, both releases have it.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Clock, setup at the slow corner with 5% OCV | 85 MHz, slack >= 0 in every mode | chip +1.276 ns (func and bist), +11.28 ns (shift), +12.16 ns (capture); `tx_model` +3.108 ns; +0.952 ns flat over both levels with the fill | the same: chip +1.276 ns, `tx_model` +3.108 ns, +0.952 ns flat with the fill | sign-off of each level; own flat timing |
| Hold at the slow and fast corners | slack >= 0 in every mode | chip +0.124 ns slow, +0.033 ns fast in func, shift, bist and capture; `tx_model` +0.224 ns slow, +0.046 ns fast; flat with the fill +0.147 and +0.040 ns | the same: chip +0.124 ns slow, +0.033 ns fast; flat +0.147 and +0.040 ns | sign-off; own flat timing |
| `irq` port budget | board setup 1.00 ns and hold 0 ns against `clk` at its pin | margins 2.26 ns setup (slow) and 2.78 ns hold (fast) | the same margins | sign-off timing; board-timing sheet |
| Insertion delay, clock pad to every sink | <= 3.5 ns | 3.070 ns slow, 1.389 ns fast, over both levels | 3.070 ns slow, 1.389 ns fast | own clock report |
| Clock skew | <= 0.7 ns | 0.333 ns slow, 0.183 ns fast, over every flop and macro clock pin of both levels | 0.333 ns slow, 0.183 ns fast, over 6,544 clock pins | own clock report |
| Hold buffers | < 10% of cell area | 1.91% (2.17% chip, 0.76% `tx_model`) | 1.91% | own clock report |
| Starting utilization | 53% | 53.0% chip, 53.3% `tx_model` at the floorplan | release 1.0's floorplan | runs 04 and 01 |
| Die | square, at most 3750 x 3750 um chip and 1020.48 x 1251.18 um `tx_model` | 3750 x 3750 um (core 3024 x 3024 um); 1020.48 x 1251.18 um | the same outline (frozen) | sign-off goals and frozen check |
| Static IR drop at the slow corner | <= 3% per rail (2.0% chip, 1.0% `tx_model`) | chip 0.48% VDD, 0.52% VSS; `tx_model` 0.027% VDD, 0.023% VSS | chip 0.48% VDD, 0.52% VSS; `tx_model` unchanged | sign-off ir |
| Current density | within the technology LEF | worst 0.155 of the limit (TopMetal1, VSS) | worst 0.155 of the limit (TopMetal1, VSS) | own current-density check |
| Power, workload at the slow corner | none | 22.4 mW chip, including 3.76 mW of `tx_model`; 26.8 mW and 4.62 mW at the typical corner (plan, section 8) | 22.41 mW chip; 26.76 mW at the typical corner | sign-off power |
| Frame encoding time | <= 25,500 cycles | 11,739 cycles (`FIGURE encode_cycles`) | 11,739 cycles | bench run `workload` |
| Emitted packets against the model | byte-identical | every packet of every bench run, on RTL and netlists | the same, with the irq_polarity run | sign-off bench and gatesim |
| Cells | about 32,000 | 30,291 standard cells at synthesis (24,965 chip, 5,326 `tx_model`), `LANES` = 2; 33,419 placed in the chip with 319 spares and 106 ties | 33,419 placed, seven spares in use; none added, removed, moved or resized | sign-off size, placement and goals |
| Metal-only change | no cell added, removed, moved or resized; Via4 and above unchanged | | 0 cells added, removed, moved or resized; base layers, pins, outline and Via4 to TopMetal2 unchanged against release 1.0's filled DEF; 24 nets rerouted (goal at most 24) | sign-off frozen and goals |
| DRC, LVS | clean, no waiver | clean at both levels, with the fill in the GDS and the DEF; the kit's 807 recommended Pad.fR markers are noted (run 29) | clean, drc (591 rules with density) and lvs (26 of 26 items) on the merged GDS with the fill; the same 807 Pad.fR markers noted | sign-off drc and lvs |
| Mutants at a release | 85% of 30, 70% of 20 in control logic | chip 28 of 30 and 17 of 20; `tx_model` 26 of 30 and 18 of 20 on its own bench | chip 28 of 30 and 17 of 20 on the patched RTL; `tx_model` unchanged | sign-off mutants |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, and the release bars at both | SIGNOFF PASS at `tx_model`, `herschelite` and `herschelite_eco`; release bars at `tx_model` and `herschelite_eco` | runs 32 and 36 |

At the slow corner the chip's workload power of 22.4 mW splits into
4.66 mW of clock network, 8.84 mW sequential, 0.39 mW combinational,
4.60 mW in the macros (the SRAMs and `tx_model`) and 3.91 mW in the pads,
in both releases. At the typical corner the chip takes 26.8 mW, and the
static drop is 0.46% on VDD and 0.50% on VSS. The plan (section 8) gives
both corners by group and level for run 27, whose figures lie within 2% of
these.

`signoff/pending` holds one row of the project's own, `fill_parasitics`,
whose reason starts with `tool:`. The sign-off command's extraction reads
the fill shapes of the DEFs and leaves them out, so its timing is without
the fill's coupling, as version 1.6d still does (runs 35 and 37). The project's
flat timing of both levels on the router's extraction of the filled DEFs
stands in for it, and passes for both releases (runs 31, 35 and 36).

Run 37 rebuilt both releases with `make signoff` from an empty build
folder on a new machine, at commit cbc0346 (release 1.1's design): all 32
steps passed in 113 minutes with every figure, `runs/signoff.csv` and the
documents in `doc/` unchanged from run 36. The partition's timing views are
written one corner a session, and its fast view's clock-to-output values
(0.56 to 2.06 ns) lie well below the slow view's (1.31 to 4.79 ns).

The board-timing sheet, clock report and hand-off views (`make handoff`)
are those of release 1.1. `make handoff-1.0` collects release 1.0's. The
run records in `runs/` give each run's own report lines.

### Release 1.0

Release 1.0 is commit 3d5a004, signed off by run 32. `make signoff` from a
clean checkout of that commit, with an empty build folder, passed all 18
steps in 71 minutes: SIGNOFF PASS at `tx_model` (29 checks) and at
`herschelite` (30 checks) in the func, shift, bist and capture modes at
every corner, and every check of the project's own. `make release` then
passed the sign-off command's release bars at both levels, at `tx_model` on
its own bench alone. Release 1.0 holds the partition's own bench as its
primary bench (run 28), 319 spare cells in the chip for metal-only changes
(run 30) and the metal fill in each level's routed DEF (run 31). Its RTL,
scripts and database are what `make` still builds, and release 1.1 is made
from them.

### Closed

- Specification, interface, design review, pad list, board-timing sheet,
  clock report and integration notes (`doc/`), with the reference model and
  its generated cases (`model/`, `tests/cases/`). The pad list is generated
  from release 1.0's layout, whose pads release 1.1 keeps, and the
  board-timing sheet and clock report from release 1.1's.
- Full RTL of both levels with all ten SRAMs at their mission sizes. RTL
  freeze is declared in the plan (section 10).
- The self-checking chip testbench (`tb/`), whose eleven runs pass on the RTL
  and on both netlists, with 28 of 30 mutants caught and 99% line coverage,
  and the partition's own bench, its primary bench, which alone catches 26
  of the partition's 30 mutants and 18 of 20 in control logic. Its workload
  run plays the chip's workload traffic at the partition's ports and gives
  the partition's power (plan, section 11).
- Constraints by mode (func, shift, bist and capture) for both levels, each
  exception with its reason.
- Synthesis, floorplan, pad ring, macro placement, power grid, scan swap and
  stitch, clock root, trunk and tree, routing, hold repair in the test
  modes, seal ring and fill of both levels, rebuilt by `make signoff`.
- The metal fill of each level in its routed DEF as well as its GDS, with
  the chip's fill kept off the partition's layers. The five Metal2 markers
  that the chip's fill over the partition caused are gone (run 31).
- Spare gates and flip-flops in every unit of the chip, with their own check
  after placement, a faulty case and a report of the routed spares and
  the clock leaves near them (plan, section 12, and run 30).
- The project's own checks, each shown to fail on a bad input: equivalence
  of the placed netlists, the four-state reset simulation, the scan shift
  through all eight chains, the floorplan and scan check, the clock report,
  flat timing in every mode on the filled parasitics, current density, the
  spare cells, the pad list and the board-timing sheet.
- Hand-off views of both levels by `make handoff` (GDS, LEF, Liberty per
  corner, netlist, SPEF per corner, SDC per mode) with a manifest, for
  release 1.1, and by `make handoff-1.0` for release 1.0.
- Revision 0x11 as release 1.1 (`eco/`): the patch with the irq_polarity
  run, seen failing on release 1.0's RTL and netlists; the metal-only ECO
  script on seven spare cells; its configuration with the [frozen] table
  and goals; its whole sign-off and release run; the project's own checks
  on its layout, with the new flip-flop named in `eco/off_chain.txt` as the
  only one without scan (plan, section 13); and its interface and
  integration notes (runs 33 to 36).

### Open

- The sign-off command's extraction leaves out the fill that each level's
  DEF holds, so its timing of both levels is without the fill, and so are
  the partition's timing views, the board-timing sheet and the clock
  report (`signoff/pending`, `fill_parasitics`). The project's flat timing
  runs on the router's extraction of the filled DEFs instead, which reads
  1.7 to 3.3% more capacitance than sign-off's without fill (run 31).
- Six of the partition's mutants survive both benches, because no input
  that the interface allows shows them at a port (run 28). Mutant 2
  exchanges the lanes of an interleaver read and of its write alike, and
  both memories hold zeros in every lane whenever a stream can start.
  Mutant 19 takes an initialization byte's slot from the packet number
  rather than the branch, and the two agree for every group that starts on
  interleaver branch 0, which the partition asserts. Mutant 24 keeps the
  datapath clock running, which reaches no port, and every valid bit is
  low whenever the clock would stop. Mutant 26 leaves a memory write enable
  out of reset, which writes nothing under the reset's zero mask and is
  cleared at the first clock edge. Mutant 109 keeps `bist_fail` from
  clearing at a new start, and mutant 111 zeroes the BIST element register
  outside the march, where no compare uses it. The memory models never
  fail in simulation, so `bist_fail` is never set.
- The datapath clock's stop rule of the interface (section 7.3) is checked
  by no bench, since the benches do not reach inside the design.
- The exciters must clear their interleaver and trellis state at the same
  field as `tx_model` after its reset, which the chip cannot enforce
  (design review, case 14, and the integration notes, section 4).
- The chip's DRC marker files hold 807 Pad.fR markers, which the sign-off
  command notes and does not count. Pad.fR is a recommended rule of the
  kit's deck (pads, section 6.9: a metal exit length of at least 7 um), and
  every one of the markers comes from the kit's I/O cells paired with the
  flow's bond pad. The kit's own bond pad cell trips it against the same
  I/O cells, so the bond pads stay as placed (run 29).
- The chip configurations leave the kit's extra DRC rules out, as a
  release of over 10,000 cells does. They were run once by the sign-off
  command on release 1.0's chip, from a scratch configuration that differs
  only in that setting, and passed (run 37); they were not run on release
  1.1's layout. The partition's own sign-off runs them on every run.
- The port-conflict assertion in the SRAM wrapper of `tx_model` judges the
  first clock edge, before the partition's asynchronous reset has acted on
  flip-flops whose reset was low from the start. A gate simulation can
  therefore fail from a random start that sets the BIST enables, as the
  revision 0x11 netlist did from seed 2 (run 33). The bench of release 1.1
  starts the design's assertions after four `clk` edges under reset, and
  passes from every start (run 35). Release 1.0's bench keeps its start,
  and passed from its four starts.
- The scan test of release 1.1 leaves out the new register bit, its load
  mux, the XOR into `irq`'s next state and the gates of
  `|(events & irq_mask)`, which now reach only that XOR. They are tested
  functionally, by the irq_polarity run (plan, section 13).
- The clock report lists release 1.1's new flip-flop in a group of its own,
  `(top)`, because spare cells are named at the top of the hierarchy, not
  under `u_core/u_spi`.
- The clock report's fast-corner figures at the SRAM clock pins rest on the
  kit's -55 C SRAM views and are estimates. No supply sequence of the kit's
  I/O cells was simulated.
- In the board-timing sheet the tightest margin is the hold of `spi_mosi`
  at the fast corner, 0.09 ns, and `ts_out_data[5]` carries 14 hold delay
  cells on its scan-out path, which take about 7 ns of its functional setup
  margin; both meet their budgets.
- The nets_rerouted goal of release 1.1 is 24, the 23 rerouted nets and,
  by inference from a comparison of the filled DEFs, the fill that the fill
  step redraws around the new wires on Metal2 to Metal4 (run 34). The
  check's own list of the 24 was not read.

## Build and test

The test command, which CI runs, is:

```
make check
```

It runs the model's self-checks, the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, the four-state reset
simulation, revision 0x11's patch with its bench and the same bench on the
released register file, both levels through placement with the placement
checks, the floorplan and scan check, the equivalence check and the early
sign-off runs, and ends with a line of passed and failed steps. Other
targets are listed by `make help`.

`make signoff` builds both releases. It takes both levels of release 1.0
to GDS, runs the sign-off command whole on each with `--record`, runs the
power and IR checks again at the typical corner, runs the project's own
checks on the signed-off layouts, regenerates the pad list and collects
release 1.0's hand-off into `build/handoff_1.0`. It then applies the patch
of revision 0x11 to a copy (`build/eco/src`), synthesizes it, makes the
metal-only change on release 1.0's routed chip, streams and fills it,
runs the sign-off command whole on `signoff/herschelite_eco.toml`, runs the
project's own checks on the changed layout and the new bench run's
expected failures on release 1.0, regenerates the board-timing sheet and
clock report into `doc/` from the changed layout, and collects release
1.1's hand-off into `build/handoff` (`make handoff`). It ends with a count
of passed and failed steps. `make release` then applies the sign-off
command's release bars to release 1.1's configurations (`RELEASE_CONFIGS`,
`tx_model` and `herschelite_eco`), and `make pad-rule-probe` runs the kit's
pad rules on its pad pairs alone (run 29). `build/` holds every generated
file and may be a link to a larger disk.

Revision 0x11's RTL and bench changes stand as a patch in `eco/`, which
`make eco-rtl` applies to a copy, and `eco/README.rst` gives its targets,
checks and gate change. `make eco-layout eco-gds` wires seven spare cells
of the routed chip and reroutes 23 nets on Metal2 and Metal3, with no cell
added, removed or moved.

## Tools

The project needs the installed tools below.

- `signoff`, the sign-off command, configured in `signoff/`. Only its
  `SIGNOFF PASS` counts as signed off.
- The synthesis tool, the router, the simulator and the equivalence checker
  that the team uses. Their versions, and which tool runs each step, are in
  `tools/README.rst`, and every file that names them is in `tools/`.
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD (pictures,
  chip views, pad list, board-timing sheet),
  KLayout (GDS merge), Verilator and Python 3 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Chip testbench, the partition's bench, the reset and scan shift benches |
| `model/` | Python reference model and the case generator |
| `tests/` | Generated cases and hand-made bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout settings and scripts by level |
| `scripts/` | Scan, fill, floorplan, picture, document generators and own check scripts |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, design review, pad list, board timing, clock report, integration notes |
| `runs/` | Table of layout runs and their records |
| `eco/` | Patch and gate change of revision 0x11, with their notes |
| `tools/` | Everything that names the team's own tools |
