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

The routed block of release 1.3, the record ECO's database (rec-eco-3),
from west to east: the tap RAM columns,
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

**Release 1.3** puts 1,957 spare cells into the frozen block and makes a
record change on them as a metal-only ECO: `rec_data[31:28]` carries the
peak shift `K` of the UE's first-path search, 0 for an aborted UE, and
`ID` reads 0x414F4103 (specification, sections 1.9 and 8). The RTL,
bench, model and document changes are a second set of patches in
`eco/record/`, applied after the threshold patches. The frozen block of
release 1.3 differs from release 1.1's by its spare cells alone: same RTL,
netlist proved equal by sign-off's `equiv` and `rtl` checks, pins and pin
order unchanged, placed and routed anew around the spares. The kit ECO and
the threshold ECO were made again on it with their methods, and the record
ECO on the threshold ECO's database. Each configuration was signed off
by a whole run of `signoff` in the release build, on the layouts that the
sources of commit 052341c make (spare-5, kit-eco-6, thr-eco-8 and
rec-eco-3): **SIGNOFF PASS** for `signoff/aoa.toml` (signoff-28),
`signoff/aoa_eco.toml` (signoff-29), `signoff/aoa_threshold_eco.toml`
(signoff-30) and `signoff/aoa_record_eco.toml` (signoff-31), each with
`--record` (`runs/release_1_3.rst`). The figures below come from those
runs. Later commits change own checks, the names of one flow stage's
reports, documents and records, and the layouts that they make are the
same, byte for byte (rebuild-1). A
`make signoff` from a clean checkout of release 1.3, with `--release` for
the four configurations, has not been run yet (open items).

Release 1.2 is the design and flow of commit d2baf14, signed off by `make
signoff` on a clean clone (`runs/release_1_2.rst`), release 1.1 that of
commit e4e310d (`runs/release_1_1.rst`) and release 1.0 that of commit
eef998e (`runs/release_1_0.rst`). Each still builds from its own commit;
this one builds release 1.3.

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. `doc/integration.rst` describes the hand-off views for the SoC
top, and `runs/` keeps the record of every run.

The following table gives each target with its result on the four
configurations of release 1.3, and on the threshold ECO of release 1.2
(signoff-25) for comparison.

| Target | Limit | Frozen block 1.3 | Kit ECO 1.3 | Threshold ECO 1.3 | Record ECO 1.3 | Threshold ECO 1.2 | State |
|---|---|---|---|---|---|---|---|
| Core clock `clk_core` at SS, setup | 741 ps, slack >= 0 | +18.5 ps | +19.8 ps | +19.8 ps | +18.7 ps | +16.8 ps | met |
| Setup at TT and FF, outputs included | slack >= 0 | +152.3, +199.7 ps | +141.1, +193.8 ps | +141.2, +191.4 ps | +141.2, +191.8 ps | +108.6, +157.0 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +23.3, +15.3, +7.3 ps | +22.5, +12.7, +6.7 ps | +20.5, +11.6, +6.7 ps | +20.5, +11.6, +6.7 ps | +18.9, +8.8, +2.2 ps | met |
| Scan shift mode at 100 MHz, setup at SS | slack >= 0 | +0.71 ns | +0.69 ns | +0.69 ns | +0.38 ns | +0.72 ns | met |
| Port registers from the mean clock arrival | 37 ps `clk_core`, 111 ps `clk_fabric` | 21.3 ps, 5.4 ps | 22.8 ps, 5.8 ps | 20.4 ps, 5.4 ps | 20.4 ps, 5.4 ps | 28.8 ps, 7.3 ps | met |
| Clock-pin slew at TT | 60 ps | 38.3 ps | 40.2 ps | 40.3 ps | 40.3 ps | 45.8 ps | met |
| Slew and capacitance at SS | 320 ps, Liberty | 262.8 ps, 14.5 fF | 265.1 ps, 16.2 fF | 268.6 ps, 16.2 fF | 270.9 ps, 16.2 fF | 252.9 ps, 17.5 fF | met |
| Static IR drop per rail (estimate) | 3% | 1.87% VDD, 1.77% VSS | 1.89%, 1.79% | 1.89%, 1.79% | 1.89%, 1.79% | 1.75%, 1.65% | met |
| Power on the workload at TT (estimate) | 111.0 mW frozen, 111.4 mW ECO | 110.4 mW | 110.9 mW | 111.0 mW | 111.0 mW, goal 111.4 mW | 110.9 mW | met |
| Core cycles per SRS symbol | 34,000 | 28,904 | 28,904 | 28,904 | 28,904 | 28,904 | met |
| Logic cells, sign-off's size check | 104,000 planned, ceiling 156,000 | 67,755 | same netlist | 67,919 | 67,941 | 67,919 | met |
| SLVT share of instances (routed check) | 32% | 3.2% | not run | not run | 1.9% | 1.6% | met |
| Spare cells | | 1,957 in 103 groups, 208.7 um2 | none used | none used | 35 used, 1,922 left | none placed | |
| Outline, 1.2 wide to 1 high | die 63,204 to 63,205 um2 | 275.400 x 229.500 um, 63.34% at the floorplan, 63.68% with spares, 67.49% routed | same outline | same outline | same outline | same outline | met |
| Signals on M1 to M7, supply on M8 and M9, middle third of M7 free | no wire in the keep-out | met | met | met | met | met | met |
| DRC (sampled windows), LVS to the cells' pins | no class beyond a stock block's | clean | clean | clean | clean | clean | met |
| Crossings, structure, equivalence, RTL match | proved | pass | pass | pass | pass | pass | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | 99.7% lines, 96.7% and 90% | 99.7% lines, 93.3% and 90% | 99.7% lines, 96.7% and 90% | 99.7% lines, 96.7% and 90% | 99.7% lines, 93.3% and 90% | met |
| Bench run time in Verilator | 40 s | 27.4 s | 38.2 s | 47.5 s | 51.8 s | 37.7 s | missed (threshold, record) |
| Scan shift through every chain | every bit | 8 chains, 12,635 flops | 8 chains, 12,635 flops | 8 chains, 12,679 flops | 8 chains, 12,679 flops | 8 chains, 12,679 flops | met |
| Barred cells left, other instances changed | 0, under 5% | | 0 left, 331 changed (0.36%) | 0 left, 691 changed (0.74%) against the kit ECO | 0 left, no cell changed | 0 left, 636 changed (0.71%) | met |
| Threshold ECO changes | under 1% of the start's instances | | | 365 added, 49 removed, 277 resized, 44 moved: 0.79% of 92,785 in sign-off | | 677 (0.76% of 89,564) | met |
| Record ECO, metal only | no cell added, removed, resized or moved, fill included | | | | 44 cells reconnected (35 spares), 149 nets rerouted, 13 masks touched (M1 to M7, V1 to V6), M8, M9, V7, V8 unchanged | | met |
| Clock change of an ECO against its start | unchanged leaves within 2 ps at SS | | | 150 sinks on 10 leaves over, up to 3.45 ps | 17 sinks on 2 leaves over, up to 3.60 ps | 12,440 sinks over, up to 23.96 ps | missed |
| Hand-off views against the database | `make check_handoff` | | | | 11 of 11 checks (handoff-8) | 11 of 11 checks | met |

The synthesis script has a guard of its own at 105,000 cells, and
synthesis gave 67,790 cells with buffers and ties.

## Open items

- No `make signoff` from a clean checkout of release 1.3 has been run, so
  release 1.3 is signed off configuration by configuration in this build
  (signoff-28 to signoff-31), not yet with `--release` from a clean clone.
- The clock change of the functional ECOs against their starts misses the
  2 ps bar of R44 on unchanged leaves: the threshold ECO by up to 3.45 ps
  on 10 leaves, the record ECO by up to 3.60 ps on 2 leaves of the record
  slice, from new wires on M2 and M3 beside the clock pins' stubs, which
  the held route leaves at the default spacing for pin access
  (`runs/clock_change.rst`, section 8).
- The record ECO touches 13 masks: its new wires lie on M1 to M3, but each
  net whose pins change is routed anew whole, so its old wires on M4 to
  M7 go too. A route that keeps those wires did not close
  (`runs/record_eco.rst`).
- The record ECO uses no spare flip-flop, since the record registers of the
  field were already in the netlist; stitching a spare flop into a chain
  by metal was shown on a development copy only.
- The own equivalence check of the record ECO's routed netlist
  (`make record_equiv_routed`) gave no answer; sign-off's `equiv` and `rtl`
  checks judge that netlist.
- No change of the threshold's size was tried on the spares, so each
  region's share of such a change rests on counts (R48).
- The bench's run time depends on the machine's load: 27.4 to 47.5 s in
  this build's sign-offs, run beside other jobs, against 40 s aimed at;
  the record bench adds a run (about 50 s in all, measured alone).
- `rec_data` in the two cycles after `rst_core_n` falls is not checked by
  a bench run (R54).
- Four mutants survive the release runs of 1.1 and 1.2 (8, 16, 93 and 94),
  each traced to a change that no port can show (`runs/mutants.rst`).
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
| `make spare_picture` | the placement picture with the spare cells marked |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of the four configurations and every own check |

CI runs its function and implementation steps in two chains side by
side, at four threads each. A run of `.ci/run` from a clean clone of
release 1.3's commit 4a44072, with an empty HOME, passed 18 of 18 steps in
9 min 9 s (run ci-7, record CI Time). `make signoff` on a clean clone took
91 minutes for release 1.2's three configurations
(`runs/release_1_2.rst`); it has not been run for release 1.3's four.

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
| `tests/cases/` | inputs that show the project's own checks failing |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
