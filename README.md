# Pamiers-AOA

Pamiers-AOA is an uplink angle-of-arrival and relative time-of-arrival
engine for NR positioning SRS. For every UE it beamforms a 64-antenna by
64-tap channel estimate into 128 beams with 20 complex MAC lanes,
accumulates beam power over up to four SRS symbols in a 128 by 64 map,
finds the joint delay-angle peak, the noise floor and the first path,
interpolates the peak in delay, azimuth and elevation, and sends one
128-bit measurement record per UE. Steering coefficients are loaded over
AHB-Lite. The block is one flat level, `aoa_top`, on ASAP7 with 24 SRAMs,
a 1.35 GHz core clock and a 450 MHz fabric clock, 275.400 by 229.500 um.

![Routed layout](doc/layout.png)

The routed block of release 1.3, the record ECO's database (rec-13 on
the threshold ECO of thr-eco-11 and the layouts of lay-9), from west to
east: the tap RAM columns,
the west steering column, the MAC array, the east steering column, and
the two power-map columns with the power and peak units between them. The
band over the middle third is the M7 keep-out left to the SoC.

![Spare cells](doc/spare_cells.png)

The placement of release 1.3's base, with its 106 groups of spare cells
marked (gates, buffers and tie cells in red, flip-flops in blue): one
group in each 21.6 um tile of standard-cell rows, and four in the tiles of
the sequencer, register block, crossings, peak unit and record slice and
along the AHB and record ports (`runs/spare_cells.rst`).

## Status

**Release 1.3** puts 2,014 spare cells into the frozen block and makes a
record change on them as a metal-only ECO: `rec_data[31:28]` carries the
peak shift `K` of the UE's first-path search, 0 for an aborted UE, and
`ID` reads 0x414F4103 (specification, sections 1.9 and 8). The RTL,
bench, model and document changes are a second set of patches in
`eco/record/`, applied after the threshold patches.

The frozen block of release 1.3 differs from release 1.1's by its spare
cells and by a mend of two reset faults (`runs/reset_mend.rst`). The
core's reset synchronizer for the fabric reset now takes a `clk_fabric`
register that samples `rst_fabric_n`, so a low pulse between fabric edges,
which resets nothing in the fabric domain, no longer resets the core's
side of the steering, configuration and status handshakes, which had hung
an AHB transfer for good. The MAC depth assertion no longer fires after a
`rst_core_n` pulse shorter than a few core cycles. The bench drives such
pulses during line commits, fetches, configuration writes and a pass, and
each of those tests failed on the RTL before the mend. Pins and pin order
are unchanged. The block was placed and routed anew, and the kit ECO, the
threshold ECO and the record ECO were made again on it with their methods,
after fixes to three route steps that the new layout needed.

Each configuration had a whole run of `signoff` with `--record` in the
release build: the frozen block and the kit ECO of run lay-9 on the
sources of commit db7bc1a, which make the same layouts as this commit
(signoff-33 and signoff-34), and the threshold ECO of run thr-eco-11 and
the record ECO of run rec-13 on the sources of commit caa8449 (signoff-42 and
signoff-43). **SIGNOFF PASS** for `signoff/aoa.toml`,
`signoff/aoa_eco.toml`, `signoff/aoa_threshold_eco.toml` and
`signoff/aoa_record_eco.toml`. The figures below come from these four
runs, which `runs/signoff.csv` holds.

A clean-clone `make signoff` of commit 21213ff had given SIGNOFF PASS for
all four configurations and failed three own checks, which now pass
(`runs/own_checks.rst`):

- The threshold ECO holds its start's flip-flops through its repairs and
  keeps the wires of every clock net whose pins it leaves alone, so every
  sink on an unchanged leaf stays within 1.78 ps of its start at SS
  (`make threshold_clock_change`, R44).
- The record ECO connects spare buffers at the pins of `ahb_hwdata[17]`
  and `ahb_hwdata[30]`, so that no hand-off model reads over 10 ps more
  pessimistic in setup than the block under the written driving cells
  (`make check_handoff`, 11 of 11).
- The routed equivalence job points the synthesis stages at the four
  flops that the record ECO keeps under their old names, and proves the
  record ECO's netlist (`make record_equiv_routed`).

`make signoff` on a clean clone of commit fcd6391, with an empty HOME and
build folder, rebuilt the four layouts and the hand-off views byte for
byte equal to those of the release build and ended **SIGNOFF PASS** with
`--release` for all four configurations (signoff-44 to signoff-47), with
the same slack, IR drop and power. All 30 of its steps passed, in 139
minutes. The commits after fcd6391 change documents only.

Release 1.2 is the design and flow of commit d2baf14, signed off by `make
signoff` on a clean clone (`runs/release_1_2.rst`), release 1.1 that of
commit e4e310d (`runs/release_1_1.rst`) and release 1.0 that of commit
eef998e (`runs/release_1_0.rst`). Each still builds from its own commit;
this one builds release 1.3. The layouts of release 1.3 before the reset
mend, signed off as signoff-28 to signoff-31, build from commit ecf807e
(`runs/release_1_3.rst`).

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. `doc/integration.rst` describes the hand-off views for the SoC
top, and `runs/` keeps the record of every run.

The following table gives each target with its result on the four
configurations of release 1.3 (signoff-33, signoff-34, signoff-42 and
signoff-43, own checks on lay-9, thr-eco-11 and rec-13), and on the
threshold ECO of release 1.2 (signoff-25) for comparison.

| Target | Limit | Frozen block 1.3 | Kit ECO 1.3 | Threshold ECO 1.3 | Record ECO 1.3 | Threshold ECO 1.2 | State |
|---|---|---|---|---|---|---|---|
| Core clock `clk_core` at SS, setup | 741 ps, slack >= 0 | +32.2 ps | +18.9 ps | +16.0 ps | +16.6 ps | +16.8 ps | met |
| Setup at TT and FF, outputs included | slack >= 0 | +143.5, +194.0 ps | +134.2, +187.5 ps | +134.2, +186.7 ps | +133.8, +186.7 ps | +108.6, +157.0 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +15.0, +11.8, +7.4 ps | +15.4, +12.4, +6.2 ps | +15.5, +12.4, +3.8 ps | +15.5, +12.4, +3.6 ps | +18.9, +8.8, +2.2 ps | met |
| Scan shift mode at 100 MHz, setup at SS | slack >= 0 | +0.87 ns | +0.84 ns | +0.77 ns | +0.61 ns | +0.72 ns | met |
| Port registers from the mean clock arrival | 37 ps `clk_core`, 111 ps `clk_fabric` | 28.9 ps, 3.8 ps | 31.0 ps, 3.9 ps | 30.6 ps, 3.8 ps | 30.4 ps, 3.8 ps | 28.8 ps, 7.3 ps | met |
| Clock-pin slew at TT | 60 ps | 36.4 ps | 38.7 ps | 39.0 ps | 39.0 ps | 45.8 ps | met |
| Slew and capacitance at SS | 320 ps, Liberty | 263.3 ps, 16.1 fF | 245.8 ps, 17.4 fF | 246.5 ps, 17.3 fF | 275.8 ps, 17.3 fF | 252.9 ps, 17.5 fF | met |
| Static IR drop per rail (estimate) | 3% | 2.19% VDD, 2.13% VSS | 2.22%, 2.15% | 2.22%, 2.15% | 2.22%, 2.15% | 1.75%, 1.65% | met |
| Power on the workload at TT (estimate) | 111.0 mW frozen, 111.4 mW ECO | 110.3 mW | 110.7 mW | 110.7 mW | 110.7 mW, goal 111.4 mW | 110.9 mW | met |
| Core cycles per SRS symbol | 34,000 | 28,904 | 28,904 | 28,904 | 28,904 | 28,904 | met |
| Logic cells, sign-off's size check | 104,000 planned, ceiling 156,000 | 67,661 | same netlist | 67,897 | 67,981 | 67,919 | met |
| SLVT share of instances (routed check) | 32% | 5.3% | 2.1% | 2.2% | 2.2% | 1.6% | met |
| Spare cells | | 2,014 in 106 groups, 214.8 um2 | none used | none used | 44 used, 1,970 left | none placed | |
| Outline, 1.2 wide to 1 high | die 63,204 to 63,205 um2 | 275.400 x 229.500 um, 63.34% at the floorplan, 63.69% with spares, 67.40% routed | same outline | same outline | same outline | same outline | met |
| Signals on M1 to M7, supply on M8 and M9, middle third of M7 free | no wire in the keep-out | met | met | met | met | met | met |
| DRC (sampled windows), LVS to the cells' pins | no class beyond a stock block's | clean | clean | clean | clean | clean | met |
| Crossings, structure, equivalence, RTL match | proved | pass | pass | pass | pass | pass | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | 99.7% lines, 96.7% and 90% | 99.7% lines, 93.3% and 90% | 99.7% lines, 96.7% and 90% | 99.7% lines, 96.7% and 90% | 99.7% lines, 93.3% and 90% | met |
| Bench run time in Verilator | 40 s | 31.2 s | 39.1 s | 58.6 s | 78.0 s | 37.7 s | missed (threshold, record) |
| Scan shift through every chain | every bit | 8 chains, 12,636 flops | 8 chains, 12,636 flops | 8 chains, 12,680 flops | 8 chains, 12,680 flops | 8 chains, 12,679 flops | met |
| Barred cells left, other instances changed | 0, under 5% | | 0 left, 101 changed (0.11%) | 0 left, 554 changed (0.61%) against the kit ECO | 0 left, no cell changed | 0 left, 636 changed (0.71%) | met |
| Threshold ECO changes | under 1% of the start's instances | | | 361 added, 49 removed, 144 resized, 25 moved: 0.64% of 90,895 in sign-off | | 677 (0.76% of 89,564) | met |
| Record ECO, metal only | no cell added, removed, resized or moved, fill included | | | | 93 cells reconnected (44 spares, 49 start cells with a pin moved), 170 nets rerouted, 13 masks touched (M1 to M7, V1 to V6), M8, M9, V7, V8 unchanged | | met |
| Clock change of an ECO against its start | unchanged leaves within 2 ps at SS | | | within, up to 1.78 ps | within, up to 0.64 ps | 12,440 sinks over, up to 23.96 ps | met |
| Hand-off views against the database | `make check_handoff` | | | | 11 of 11 checks (handoff-12) | 11 of 11 checks | met |

The synthesis script has a guard of its own at 105,000 cells, and
synthesis gave 67,706 cells with buffers and ties.

## Open items

- The hand-off models keep up to 8.40 ps of setup pessimism under the
  written driving cells at the upper AHB write data inputs, whose first
  cells stand 50 to 80 um from their pins; only `ahb_hwdata[17]` and
  `ahb_hwdata[30]` take a spare buffer at the pin (`runs/own_checks.rst`,
  section 2).
- The threshold ECO's repair sized two inverters of the `ahb_hrdata` read
  select path down, so nine read data outputs leave up to 85.3 ps later
  than in handoff-11's views, with 555 ps of setup slack left at SS.
- The record ECO touches 13 masks: its new wires lie on M1 to M3, but each
  net whose pins change is routed anew whole, so its old wires on M4 to
  M7 go too. A route that keeps those wires did not close
  (`runs/record_eco.rst`).
- The record ECO's spare map picks a replacing gate by the fewest cells,
  not by timing, and the repair's rule for moving a start net's own loads
  behind a shield (100 ps of slack, new loads within 150 um) was set on
  one layout (`runs/reset_mend.rst`, section 5). On rec-13 its own timing
  read +1.2 ps where sign-off read +16.6 ps.
- The record ECO uses no spare flip-flop, since the record registers of the
  field were already in the netlist; stitching a spare flop into a chain
  by metal was shown on a development copy only.
- A fault in the record ECO's netlist makes `make record_equiv_routed`
  end with no answer rather than a difference (run eq-fault-1), with the
  same message as a register naming fault, so a failure of that check
  needs its log read.
- No change of the threshold's size was tried on the spares, so each
  region's share of such a change rests on counts (R48).
- The bench's run time in sign-off was 31.2 s for the frozen block, 39.1 s
  for the kit ECO, 58.6 s for the threshold ECO and 78.0 s for the record
  ECO, the last two beside the project's own checks, against 40 s aimed
  at.
  The threshold and record configurations add runs of their own.
- `rec_data` in the two cycles after `rst_core_n` falls is not checked by
  a bench run (R54).
- Three mutants survive signoff-33 (8, 93 and 94), each traced to a change
  that no port can show (`runs/mutants.rst`).
- The reset pulse tests place no pulse while an event count waits in the
  core to be sent, and the configuration writes timed to the one case that
  lost the acknowledge rely on a request latency of three fabric edges,
  which the bench cannot see.
- Specification section 2.6 stated that an event at one of the three
  `clk_core` edges before `rst_core_n` falls is never counted. Run
  core-count-1 (`make core_reset_counts`) counted a record taken at the
  second or third edge at part of the `clk_fabric` phases, and the section
  now gives the last edges at which each event is never counted. No symbol
  dropped by the sequencer was simulated, and the core reset bench run
  still expects no record count at those edges, which, read against the
  RTL, holds there only because a discard's status transfer is in flight
  (`runs/core_reset_counts.rst`).
- A core reset drops the event counts that no status transfer has carried
  to the fabric (specification, section 2.6).
- The hand-off models carry their gap under the written SDC's driving
  cells as a margin, which holds for the written driving cell and load
  only (Hand-off Views, sections 10 and 11).
- The flow's ECO stage reads its constraints before the parasitics, so it
  takes another port reference register at FF than sign-off
  (`runs/hold_by_corner.rst`, section 6).
- The DRC deck runs on 129 of the die's 644 windows, and the kit has no
  LVS deck, so LVS traces metal and vias to the cells' pins only. The SRAMs
  are black boxes in both.

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, the implementation tools of
`tools/README.rst`, and the sign-off command `signoff`, which judges the
design. Only its SIGNOFF PASS counts as signed off. `build/` may be a link
to a cache folder.

| Command | Does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`, about 10 minutes): model checks, bench, coverage and mutants through `signoff`, the threshold ECO's design and bench checks, four-state and probe runs, synthesis and its equivalence, the layout flow to detailed routing with its own checks, scan shift, the early sign-off, and the kit ECO with its change count |
| `make route gds` | the frozen block from a clean checkout to GDS |
| `make kit kit_eco kit_eco_gds` | the updated kit and the ECO on the frozen routed database |
| `make handoff check_handoff` | the hand-off views of the record ECO in `build/handoff/`, checked against its database |
| `make views` | the hand-off views copied into `views/` |
| `make power_breakdown power_breakdown_eco` | the workload power by group, unit, clock gate and SRAM, from a sign-off run's parasitics and activity |
| `make threshold_eco threshold_gds threshold_check` | the threshold ECO on the kit ECO's database, with its change count |
| `make record_synth record_eco record_gds record_check` | the record ECO, metal only, on the threshold ECO's database, with its reconnections and masks |
| `make threshold_clock_change record_clock_change` | each functional ECO's clock tree capacitance and insertion delay against its start |
| `make core_reset_counts` | event counts cut by a core reset, with the event at each of the eight `clk_core` edges before the fall, against the bench's table |
| `make spare_picture` | the placement picture with the spare cells marked |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of the four configurations and every own check |

CI runs its function and implementation steps in two chains side by
side, at four threads each. A run of `.ci/run` from a clean clone of
commit fcd6391, with an empty HOME, passed 18 of 18 steps in 10 min 56 s
beside the build steps of a clean-clone `make signoff` (run ci-10). On
commit 3e817c1 it took 11 min 36 s (run ci-9), on commit 785ad82 16 min
14 s beside a whole sign-off run (run ci-8), and alone, on release 1.3's
earlier commit 4a44072, 9 min 9 s (run ci-7, record CI Time). `make
signoff` on a clean clone took 91 minutes for release 1.2's three
configurations (`runs/release_1_2.rst`) and 139 minutes for release 1.3's
four (`runs/own_checks.rst`, section 6).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review findings, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `models/`, `model/` | simulation models of the SRAM macros; bit-exact reference model |
| `tb/` | self-checking testbench, its probe, reset check and scan shift bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to the routed hold ECO, with their settings |
| `eco/` | the kit update ECO on the frozen routed database, the threshold ECO's patches and layout stages, and the record ECO's patches and metal-only stages |
| `views/` | the LEF abstract, Liberty models and pin-order record handed to the SoC (generated) |
| `tools/` | everything that names the implementation tools |
| `scripts/` | the project's own checks, the kit builder, the hand-off writers, the power breakdown and CI steps |
| `tests/cases/` | inputs that show the project's own checks failing, and the directed bench of event counts across a core reset |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
