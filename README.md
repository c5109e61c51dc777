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

The routed block of release 1.1, from west to east: the tap RAM columns,
the west steering column, the MAC array, the east steering column, and
the two power-map columns with the power and peak units between them. The
band over the middle third is the M7 keep-out left to the SoC.

## Status

**Release 1.2** is the design and flow of commit d2baf14, signed off by
`make signoff` on a clean clone with an empty HOME: **SIGNOFF PASS** with
`--release` for `signoff/aoa.toml` (signoff-23), `signoff/aoa_eco.toml`
(signoff-24) and `signoff/aoa_threshold_eco.toml` (signoff-25), and every
own check passed (`runs/release_1_2.rst`). It adds a first-path threshold
relative to the peak (`THRESH[11:8]`, `ID` 0x414F4102) as a functional
ECO on release 1.1's handed-off database, with the RTL, bench, model and
document changes kept as patches in `eco/threshold/` that make applies to
a copy (`runs/threshold_eco.rst`). The ECO changes 677 cells in
sign-off's count, 0.76% of the start's instances. The threshold ECO's
figures below come from signoff-25 on the database thr-eco-4; later
commits change documents and records only.

Release 1.1 is the design and flow of commit e4e310d, signed off by `make
signoff` on a clean clone: **SIGNOFF PASS** for `signoff/aoa.toml`
(signoff-14) and `signoff/aoa_eco.toml` (signoff-15), both with
`--release` (`runs/release_1_1.rst`). Its sources are unchanged in release
1.2, so `make signoff` still rebuilds its frozen block and kit ECO, the
start of the threshold ECO, exactly, and signs them off again. Its figures
below come from those two runs, on the layout of run route-17 (netlist
7372e4a1) and its ECO kit-eco-5.

Release 1.0 is the design and flow of commit eef998e, from which `make
signoff` on a clean clone still rebuilds it (`runs/release_1_0.rst`).

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. `doc/integration.rst` describes the hand-off views for the SoC
top, and `runs/` keeps the record of every run.

The following table gives each target with its result on the frozen block
and the kit ECO of release 1.1, and on the threshold ECO of release 1.2.

| Target | Limit | Frozen block 1.1 | Kit ECO 1.1 | Threshold ECO 1.2 | State |
|---|---|---|---|---|---|
| Core clock `clk_core` at SS, setup | 741 ps, slack >= 0 | +35.7 ps | +16.0 ps | +16.8 ps | met |
| Setup at TT and FF, outputs included | slack >= 0 | +140.8 ps, +185.7 ps | +121.6 ps, +170.0 ps | +108.6 ps, +157.0 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +23.3, +11.7, +4.5 ps | +24.2, +12.3, +4.8 ps | +18.9, +8.8, +2.2 ps | met |
| Scan shift mode at 100 MHz, setup at SS | slack >= 0 | +0.79 ns | +0.72 ns | +0.72 ns | met |
| Port registers from the mean clock arrival | 37 ps `clk_core`, 111 ps `clk_fabric` | 29.5 ps, 6.6 ps | 31.1 ps, 6.8 ps | 28.8 ps, 7.3 ps | met |
| Clock-pin slew at TT | 60 ps | 39.8 ps | 41.6 ps | 45.8 ps | met |
| Slew and capacitance at SS | 320 ps, Liberty | 286.5 ps, 16.2 fF | 249.9 ps, 17.4 fF | 252.9 ps, 17.5 fF | met |
| Static IR drop per rail (estimate) | 3% | 1.73% VDD, 1.62% VSS | 1.75% VDD, 1.64% VSS | 1.75% VDD, 1.65% VSS | met |
| Power on the workload at TT (estimate) | 111.0 mW frozen, 111.4 mW ECO | 110.4 mW | 110.8 mW | 110.9 mW, goal 111.4 mW | met |
| Own power, less 72 mW added for the SRAMs (estimate) | 10% under release 1.0 | 38.4 mW, release 1.0 43.4 mW (-11.6%) | 38.8 mW, release 1.0 43.8 mW (-11.6%) | 38.9 mW | met |
| Core cycles per SRS symbol | 34,000 | 28,904 | 28,904 | 28,904 | met |
| Logic cells, sign-off's size check | 104,000 planned, ceiling 156,000 | 67,755 | same netlist | 67,919 | met |
| SLVT share of instances | 32% | 3.7% | 1.4% | 1.6% | met |
| Outline, 1.2 wide to 1 high | die 63,204 to 63,205 um2 | 275.400 x 229.500 um, 63.34% at the floorplan | same outline | same outline | met |
| Signals on M1 to M7, supply on M8 and M9, middle third of M7 free | no wire in the keep-out | met | met | met | met |
| Global route overflow, router violations | 0, 0 | 0, 0 | 0, 0 | sign-off routing passed | met |
| DRC (sampled windows), LVS to the cells' pins | no class beyond a stock block's | clean | clean | clean | met |
| Crossings, structure, equivalence, RTL match | proved | pass | pass | pass | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | 99.7% lines, 93.3% and 90% | 99.7% lines, 93.3% and 90% | 99.7% lines, 93.3% and 90% | met |
| Bench run time in Verilator | 40 s | 79 s | 74 s | 37.7 s | met (1.2) |
| Scan shift through every chain | every bit | 8 chains, 12,635 flops | 8 chains, 12,635 flops | 8 chains, 12,679 flops | met |
| Barred cells left, other instances changed | 0, under 5% | | 0 left of 1,883; 37 changed (0.04%) | 0 left, 636 changed (0.71%) against the kit ECO (`make threshold_check`) | met |
| Threshold ECO changes: added, removed, resized, moved | under 1% of 89,564 |  |  | 325, 46, 265, 41: 677 (0.76%) in sign-off, 636 (0.71%) in the change report | met |
| Frozen ports, pins, outline, placement, clock tree, logic | unchanged |  | unchanged, 1 cell excepted | unchanged but logic, 132 cells excepted | met |
| Hand-off views against the database | `make check_handoff` |  | 10 of 10 checks | 11 of 11 checks | met |

The synthesis script has a guard of its own at 105,000 cells, and
synthesis gave 67,790 cells with buffers and ties.

## Open items

- The block has no spare cells, so the threshold ECO adds, removes and
  resizes cells and changes the base layers and M1 to M7: 677 changes in
  sign-off's count, 0.76% of the start's 89,564 instances. A later
  metal-only change would need spare cells placed in a new base.
- The threshold ECO's least hold margin is +2.2 ps at FF, on the scan
  input of `u_peak.ram_valid`, a start path whose leaf hangs from the net
  that also drives the ECO's new leaf buffer (`runs/threshold_eco.rst`,
  section 5). It meets the limit of 0; no repair aimed at it.
- The wires that the threshold ECO routes again lie closer to the clock
  wires than the tree's double spacing, so the clock insertion delay at
  the views' pins grows by up to 15.5 ps at SS (integration notes,
  section 7.3).
- The bench's run time depends on the machine and its load: 79 s and
  74 s in release 1.1's runs, on an earlier machine with a CI run beside
  them, and 33.4, 33.5 and 37.7 s for the three configurations in release
  1.2's run, against 40 s aimed at.
- Four mutants survive the release runs of 1.1 and 1.2, which count the
  own bench alone (8, 16, 93 and 94). Each is traced to a change that no port can show
  (`runs/mutants.rst`, section 5). Both bars are met.
- A core reset drops the event counts that no status transfer has carried
  to the fabric, so events in the last 40 fabric cycles before a core
  reset may be missing from the counters (specification, section 2.6).
- The hand-off models carry their gap under the written SDC's driving
  cells as a margin, so that none reads optimistic there, and `make
  check_handoff` holds them to it at SS, TT and FF (Hand-off Views,
  sections 10 and 11). The margins hold for the written driving cell and
  load only.
- The release 1.1 netlist fills the frozen core to 63.34% at the
  floorplan, against the 62% it was sized for, since the outline stays as
  handed off (`doc/design_review.rst`, R28).
- The flow's ECO stage reads its constraints before the parasitics, so it
  takes another port reference register at FF than sign-off, and reads
  input hold up to 7.2 ps better (`runs/hold_by_corner.rst`, section 6).
  Sign-off times the ports with its own reference. The kit ECO reads the
  parasitics first.
- Zero global route overflow needs up to three full reroutes after repair
  (`runs/global_route_channels.rst`).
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
| `make handoff check_handoff` | the hand-off views of the threshold ECO in `build/handoff/`, checked against its database |
| `make views` | the hand-off views copied into `views/` |
| `make power_breakdown power_breakdown_eco` | the workload power by group, unit, clock gate and SRAM, from a sign-off run's parasitics and activity |
| `make threshold_eco threshold_gds threshold_check` | the threshold ECO on the kit ECO's database, with its change count |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of the three configurations and every own check (about 90 minutes) |

CI runs its function and implementation steps in two chains side by
side, at four threads each. A run of `.ci/run` from a clean clone of
commit 8483630, with an empty HOME, passed 17 of 17 steps in 9 min 50 s
(run ci-5, record CI Time); release 1.1's CI took 47 minutes beside its
release run. `make signoff` on a clean clone took 91 minutes for the
three configurations (`runs/release_1_2.rst`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review findings, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `models/`, `model/` | simulation models of the SRAM macros; bit-exact reference model |
| `tb/` | self-checking testbench, its probe, reset check and scan shift bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to the routed hold ECO, with their settings |
| `eco/` | the kit update ECO on the frozen routed database, and the threshold ECO's patches and layout stages |
| `views/` | the LEF abstract, Liberty models and pin-order record handed to the SoC (generated) |
| `tools/` | everything that names the implementation tools |
| `scripts/` | the project's own checks, the kit builder, the hand-off writers, the power breakdown and CI steps |
| `tests/cases/` | inputs that show the project's own checks failing |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
