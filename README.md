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

This is **release 1.1**, the design and flow of commit e4e310d. It lowers
the block's own power on the sustained workload by 11.6% against release
1.0, at the same outline, pins, clock, function and throughput
(`runs/power_recovery.rst`). `make signoff` on a clean clone of that
commit rebuilt the frozen block to GDS and ended **SIGNOFF PASS** for
`signoff/aoa.toml` (signoff-14, 29 checks passed), took the kit update ECO to its
GDS and hand-off views, and ended **SIGNOFF PASS** for
`signoff/aoa_eco.toml` (signoff-15, 31 checks passed, the frozen table and
the rebuilt views among them). Both ran with `--release`, nothing is pending,
the power goals were met, and all 15 steps with the project's own checks
passed in 150 minutes (`runs/release_1_1.rst`). Later commits change documents
and records only. Every figure of release 1.1 below comes from those two
runs, on the layout of run route-17 (netlist 7372e4a1) and its ECO
kit-eco-5.

Release 1.0 is the design and flow of commit eef998e, from which `make
signoff` on a clean clone still rebuilds it (`runs/release_1_0.rst`).

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. `doc/integration.rst` describes the hand-off views for the SoC
top, and `runs/` keeps the record of every run.

The following table gives each target with its result on the frozen block
and on the ECO of release 1.1.

| Target | Limit | Frozen block | ECO, updated kit | State |
|---|---|---|---|---|
| Core clock `clk_core` at SS, setup | 741 ps, slack >= 0 | +35.7 ps | +16.0 ps | met |
| Setup at TT and FF, outputs included | slack >= 0 | +140.8 ps, +185.7 ps | +121.6 ps, +170.0 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +23.3, +11.7, +4.5 ps | +24.2, +12.3, +4.8 ps | met |
| Scan shift mode at 100 MHz, setup at SS | slack >= 0 | +0.79 ns | +0.72 ns | met |
| Port registers from the mean clock arrival | 37 ps `clk_core`, 111 ps `clk_fabric` | 29.5 ps, 6.6 ps | 31.1 ps, 6.8 ps | met |
| Clock-pin slew at TT | 60 ps | 39.8 ps | 41.6 ps | met |
| Slew and capacitance at SS | 320 ps, Liberty | 286.5 ps, 16.2 fF | 249.9 ps, 17.4 fF | met |
| Static IR drop per rail (estimate) | 3% | 1.73% VDD, 1.62% VSS | 1.75% VDD, 1.64% VSS | met |
| Power on the workload at TT (estimate) | 111.0 mW frozen, 111.4 mW ECO | 110.4 mW | 110.8 mW | met |
| Own power, less 72 mW added for the SRAMs (estimate) | 10% under release 1.0 | 38.4 mW, release 1.0 43.4 mW (-11.6%) | 38.8 mW, release 1.0 43.8 mW (-11.6%) | met |
| Core cycles per SRS symbol | 34,000 | 28,904 | 28,904 | met |
| Logic cells, sign-off's size check | 104,000 planned, ceiling 156,000 | 67,755 | same netlist | met |
| SLVT share of instances | 32% | 3.7% | 1.4% | met |
| Outline, 1.2 wide to 1 high | die 63,204 to 63,205 um2 | 275.400 x 229.500 um, 63.34% at the floorplan | same outline | met |
| Signals on M1 to M7, supply on M8 and M9, middle third of M7 free | no wire in the keep-out | met | met | met |
| Global route overflow, router violations | 0, 0 | 0, 0 | 0, 0 | met |
| DRC (sampled windows), LVS to the cells' pins | no class beyond a stock block's | clean | clean | met |
| Crossings, structure, equivalence, RTL match | proved | pass | pass | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | 99.7% lines, 93.3% and 90% | 99.7% lines, 93.3% and 90% | met |
| Bench run time in Verilator | 40 s | 79 s | 74 s | open |
| Scan shift through every chain | every bit | 8 chains, 12,635 flops | 8 chains, 12,635 flops | met |
| Barred cells left, other instances changed | 0, under 5% | | 0 left of 1,883; 37 changed (0.04%) | met |
| Frozen ports, pins, outline, placement, clock tree, logic | unchanged | | unchanged, 1 cell excepted | met |
| Hand-off views against the database | `make check_handoff` | | 10 of 10 checks | met |

The synthesis script has a guard of its own at 105,000 cells, and
synthesis gave 67,790 cells with buffers and ties.

## Open items

- The bench's runs took 79 s and 74 s in Verilator in the release runs
  (release 1.0's bench took 54 s, under load, on an earlier machine of
  the same kind), against 40 s aimed at;
  the time depends on the machine's load, and a CI run shared the machine
  through the first of the two.
- Four mutants survive the release run, which counts the own bench alone
  (8, 16, 93 and 94). Each is traced to a change that no port can show
  (`runs/mutants.rst`, section 5). Both bars are met.
- A core reset drops the event counts that no status transfer has carried
  to the fabric, so events in the last 40 fabric cycles before a core
  reset may be missing from the counters (specification, section 2.6).
- The hand-off models hold the flat block within 2 ps or 1% under the
  models' constraints. Under the written SDC's driving cells, which see
  the model's pin as one lumped load, the committed models of release 1.1
  read up to 6.92 ps optimistic in hold at the inputs and up to 2.06 ps
  in setup, at every corner (Hand-off Views, section 10). The models that
  `make handoff` now writes carry that difference as a margin, and
  `make check_handoff` holds them to it. The committed views are replaced
  when they are next made.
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
| `make ci` | the test command that CI runs (`.ci/run`, about 12 minutes): model checks, bench, coverage and mutants through `signoff`, the threshold ECO's design and bench checks, four-state and probe runs, synthesis and its equivalence, the layout flow to detailed routing with its own checks, scan shift, the early sign-off, and the kit ECO with its change count |
| `make route gds` | the frozen block from a clean checkout to GDS |
| `make kit kit_eco kit_eco_gds` | the updated kit and the ECO on the frozen routed database |
| `make handoff check_handoff` | the hand-off views of the ECO in `build/handoff/`, checked against its database |
| `make views` | the hand-off views copied into `views/` |
| `make power_breakdown power_breakdown_eco` | the workload power by group, unit, clock gate and SRAM, from a sign-off run's parasitics and activity |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of both configurations and every own check |

A run of `.ci/run` from a clean clone of commit e4e310d, with an empty
HOME, passed 15 of 15 steps in 47 minutes while the release run shared the
machine. Without the release run, the same steps took 13 min 49 s (run
ci-1). CI now runs its function and implementation steps in two chains
side by side, at four threads each, and took 12 min 6 s to 12 min 46 s
with the threshold checks added on the shared machine (runs ci-2 to ci-4,
record CI Time).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review findings, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `models/`, `model/` | simulation models of the SRAM macros; bit-exact reference model |
| `tb/` | self-checking testbench, its probe, reset check and scan shift bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to the routed hold ECO, with their settings |
| `eco/` | the kit update ECO on the frozen routed database |
| `views/` | the LEF abstract, Liberty models and pin-order record handed to the SoC (generated) |
| `tools/` | everything that names the implementation tools |
| `scripts/` | the project's own checks, the kit builder, the hand-off writers, the power breakdown and CI steps |
| `tests/cases/` | inputs that show the project's own checks failing |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
