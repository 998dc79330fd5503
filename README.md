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

The picture shows the routed chip that runs 24 and run 27 judged
(`runs/README.rst`), without its supply grid: the frame store in the
southwest, the group memory along the north edge, the SCCC block above the
frame store and `tx_model` in the southeast.

## Status

Both levels are signed off. `make signoff` of commit f40d1a0, from a clean
checkout, gave SIGNOFF PASS at `tx_model` and at `herschelite` in the func,
shift, bist and capture modes at every corner, and every check of the
project's own passed (run 27). `signoff/pending` is empty. The partition's
own bench is now its primary bench, and the sign-off command's release bars
pass at `tx_model` on that bench alone (run 28). They passed at
`herschelite` in run 27, whose levels check read the partition's whole run.

Since run 27 the chip's flow places 319 spare cells and 106 tie cells for
metal-only changes (plan, section 12). Run 30 rebuilt the chip with them,
and every check of the sign-off command that it ran passed, with setup
+1.276 ns and hold +0.033 ns at worst. That run left out drc, lvs, power,
gatesim, mutants and the rest of a whole run, so the chip with spares is
not yet signed off. The table below gives the signed-off figures of run 27.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at the slow corner with 5% OCV | 85 MHz, slack >= 0 in every mode | chip +1.560 ns (func and bist), +11.22 ns (shift), +12.05 ns (capture); `tx_model` +3.108 ns; +1.085 ns flat over both levels | sign-off of each level; own flat timing |
| Hold at the slow and fast corners | slack >= 0 in every mode | chip +0.188 ns slow, +0.047 ns fast in func, shift, bist and capture; `tx_model` +0.224 ns slow, +0.046 ns fast; flat +0.189 and +0.046 ns | sign-off; own flat timing |
| Insertion delay, clock pad to every sink | <= 3.5 ns | 3.158 ns slow, 1.429 ns fast, over both levels | own clock report |
| Clock skew | <= 0.7 ns | 0.322 ns slow, 0.169 ns fast, over every flop and macro clock pin of both levels | own clock report |
| Hold buffers | < 10% of cell area | 2.09% (2.40% chip, 0.76% `tx_model`) | own clock report |
| Starting utilization | 53% | 53.0% chip, 53.3% `tx_model` at the floorplan | runs 04 and 01 |
| Die | square, at most 3750 x 3750 um chip and 1020.48 x 1251.18 um `tx_model` | 3750 x 3750 um (core 3024 x 3024 um); 1020.48 x 1251.18 um | sign-off goals |
| Static IR drop at the slow corner | <= 3% per rail (2.0% chip, 1.0% `tx_model`) | chip 0.46% VDD, 0.50% VSS; `tx_model` 0.027% VDD, 0.023% VSS | sign-off ir |
| Current density | within the technology LEF | worst 0.159 of the limit (TopMetal1, VSS) | own current-density check |
| Power, workload at the slow corner | none | 22.1 mW chip, including 3.76 mW of `tx_model`; 26.3 mW and 4.62 mW at the typical corner (plan, section 8) | sign-off power |
| Frame encoding time | <= 25,500 cycles | 11,739 cycles (`FIGURE encode_cycles`) | bench run `workload` |
| Emitted packets against the model | byte-identical | every packet of every bench run, on RTL and netlists | sign-off bench and gatesim |
| Cells | about 32,000 | 30,291 standard cells at synthesis (24,965 chip, 5,326 `tx_model`), `LANES` = 2 | sign-off size |
| DRC, LVS | clean, no waiver | clean at both levels, density fill included | sign-off drc and lvs |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels; release bars: `tx_model` PASS (run 28), `herschelite` PASS | run 27 |

At the slow corner the chip's workload power of 22.1 mW splits into
4.33 mW of clock network, 8.82 mW sequential, 0.39 mW combinational,
4.60 mW in the macros (the SRAMs and `tx_model`) and 3.91 mW in the pads.
At the typical corner the chip takes 26.3 mW, and the static drop is 0.44%
on VDD and 0.48% on VSS. The plan (section 8) gives both corners by group
and level (run 27).

Every figure without another run named comes from run 27, the
`make signoff` of commit f40d1a0 from a clean checkout, whose layouts are
byte for byte those of runs 24 and 25. The run records in `runs/` give each
run's own report lines.

### Closed

- Specification, interface, design review, pad list, board-timing sheet,
  clock report and integration notes (`doc/`), with the reference model and
  its generated cases (`model/`, `tests/cases/`). The pad list, board-timing
  sheet and clock report are generated from the signed-off layouts.
- Full RTL of both levels with all ten SRAMs at their mission sizes. RTL
  freeze is declared in the plan (section 10).
- The self-checking chip testbench (`tb/`), whose eleven runs pass on the RTL
  and on both netlists, with 28 of 30 mutants caught and 99% line coverage,
  and the partition's own bench, its primary bench, which alone catches 26
  of the partition's 30 mutants and 18 of 20 in control logic. Its workload
  run plays the chip's workload traffic at the partition's ports and gives
  the partition's power.
- Constraints by mode (func, shift, bist and capture) for both levels, each
  exception with its reason.
- Synthesis, floorplan, pad ring, macro placement, power grid, scan swap and
  stitch, clock root, trunk and tree, routing, hold repair in the test
  modes, seal ring and fill of both levels, rebuilt by `make signoff`.
- Spare gates and flip-flops in every unit of the chip, with their own check
  after placement, a faulty case and a report of the routed spares and
  the clock leaves near them (plan, section 12, and run 30).
- The project's own checks, each shown to fail on a bad input: equivalence
  of the placed netlists, the four-state reset simulation, the scan shift
  through all eight chains, the floorplan and scan check, the clock report,
  flat timing in every mode, current density, the pad list and the
  board-timing sheet.
- Hand-off views of both levels by `make handoff` (GDS, LEF, Liberty per
  corner, netlist, SPEF per corner, SDC per mode) with a manifest.

### Open

- The chip with spare cells has had no whole sign-off run. Run 30 left out
  drc, lvs, power, ir, crossings, gatesim and mutants, and its setup and
  hold slack lie more than 2% from `runs/signoff.csv`, so a whole run with
  `--record` must record them anew. The board-timing sheet and the clock
  report in `doc/` still come from the layout of run 27.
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
- The port-conflict assertion in the SRAM wrapper of `tx_model` judges the
  first clock edge, before the partition's asynchronous reset has acted on
  flip-flops whose reset was low from the start. A gate simulation can
  therefore fail from a random start that sets the BIST enables, as the
  revision 0x11 netlist does from seed 2 (run 31).
- The density fill is drawn on the GDS alone, so the extracted parasitics of
  both levels leave out its coupling.
- The clock report's fast-corner figures at the SRAM clock pins rest on the
  kit's -55 C SRAM views and are estimates. No supply sequence of the kit's
  I/O cells was simulated.
- The chip's DRC marker files hold 807 Pad.fR markers where each bond pad
  meets its I/O cell, and five Metal2 width and spacing markers on 5 nm
  jogs of the partition's own routing, which the sign-off command does not
  count, the first in the kit's pads and the second inside the partition,
  whose own run shows none (run 23). They are not resolved.
- In the board-timing sheet the tightest margin is the hold of `spi_mosi`
  at the fast corner, 0.10 ns, and `ts_out_data[5]` carries 14 hold delay
  cells on its scan-out path, which take about 7 ns of its functional setup
  margin; both meet their budgets.

## Build and test

The test command, which CI runs, is:

```
make check
```

It runs the model's self-checks, the sign-off command's lock, design and
bench checks on both levels, the four-state reset simulation, both levels
through placement with the placement checks, the floorplan and scan check,
the equivalence check and the early sign-off runs, and ends with a line of
passed and failed steps. Other targets are listed by `make help`.

`make signoff` takes both levels to GDS, runs the sign-off command whole on
each with `--record`, runs the power and IR checks again at the typical
corner, runs the project's own checks on the signed-off layouts,
regenerates the pad list, board-timing sheet and clock report into `doc/`,
and collects the hand-off views into `build/handoff` (`make handoff`). It
ends with a count of passed and failed steps. `make release` then applies
the sign-off command's release bars to each level. `build/` holds every
generated file and may be a link to a larger disk.

Revision 0x11 (CONTROL bit 4 inverts `irq`, VERSION reads 0x11) is a
metal-only change of the released chip. Its RTL and bench changes stand as
a patch in `eco/`, which `make eco-rtl` applies to a copy in
`build/eco/src`, and `eco/README.rst` gives its targets, checks and gate
change. `make eco-layout eco-gds` wires seven spare cells of the routed
chip and reroutes 23 nets on Metal2 and Metal3, with no cell added,
removed or moved. Its partial sign-off (run 31) passed the frozen,
equivalence, routing and timing checks, and its gate simulation failed on
the final netlist from one of four starts, in an assertion of the
partition's SRAM wrapper at the first clock edge.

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
