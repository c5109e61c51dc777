# Pamiers-AOA

Pamiers-AOA is an uplink angle-of-arrival and relative time-of-arrival
engine for NR positioning SRS. For every UE it beamforms a 64-antenna by
64-tap channel estimate into 128 beams with 20 complex MAC lanes,
accumulates beam power over up to four SRS symbols in a 128 by 64 map,
finds the joint delay-angle peak, the noise floor and the first path,
interpolates the peak in delay, azimuth and elevation, and sends one
128-bit measurement record per UE. Steering coefficients are loaded over
AHB-Lite. The block is one flat level, `aoa_top`, on ASAP7 with 24 SRAMs,
with a 1.35 GHz core clock and a 450 MHz fabric clock.

![Routed layout](doc/layout.png)

The picture shows the routed block with signal and clock wires, made by
`make doc_picture` from the routed DEF. From west to east: the tap RAM
columns, the west steering column, the MAC array, the east steering
column, and the two power-map columns with the power and peak units
between them. The M7 keep-out is the band over the middle third.

## Status

The block has been taken at 20 lanes from RTL through synthesis, layout, a
hold ECO on the routed database and GDS, and through the whole sign-off.
The RTL is frozen again at 20 lanes (specification, section 8), with the
outline below. Figures come from the runs named in the table, all on the
build of commit ed29e36 (netlist fca14477, run route-12); `runs/runs.rst`
lists every run. Timing rests on the SRAMs' typical-only views, derated by
10%, and power and IR drop on their Liberty and stated power, so those
figures are estimates.

The whole run of the sign-off command on that build, with the figures
recorded (signoff-6, both modes at SS, TT and FF with extracted
parasitics, 36 minutes), ended **SIGNOFF PASS**: 28 checks passed, and
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
and record had nothing to judge. The run before it on the same build
(signoff-5, from `make signoff`) passed the same 28 checks with the same
figures and failed only `record`, which compared them with the figures
recorded at 16 lanes. `runs/signoff.csv` now holds signoff-6's figures.
`make signoff` from a clean clone of commit 8488f88 then rebuilt the same
layout and ended **SIGNOFF PASS** with 29 checks, `record` among them
(signoff-7), and its own checks and the kit update ECO passed: 9 of 9
steps in 53 minutes. No item is open in `signoff/pending`, which therefore
does not exist. The items listed as open below are targets of the
project's own practice that the command does not judge.

The following table gives each target with its result.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock `clk_core`, setup at SS | 741 ps, slack >= 0 | +34.5 ps | signoff-6 | met |
| Hold, every mode and corner | slack >= 0 | +3.9 ps (FF), +13.2 ps (TT), +24.1 ps (SS) | signoff-6 | met |
| Setup at TT and FF | slack >= 0 | +152.4 ps (TT), +201.6 ps (FF); shift mode +4.55 ns at SS | signoff-6 | met |
| Port registers from the mean clock arrival | 37 ps (`clk_core`), 111 ps (`clk_fabric`) | 27.7 ps at SS, 27.8 ps at TT, 27.3 ps at FF (`clk_core`); 4.0 ps (`clk_fabric`) | signoff-6 | met |
| Clock-pin slew at TT | 60 ps | 32.6 ps | signoff-6 | met |
| Slew, capacitance, port buffers | Liberty and SDC | worst slew 254.4 ps of 320 ps at SS, capacitance 13.5 of 23.0 fF, every port buffered | signoff-6 | met |
| Static IR drop at the workload's power (estimate) | 3% | 2.29% (16.0 mV) on VDD, 2.22% on VSS | signoff-6 | met |
| Power on the workload at 741 ps, TT (estimate) | recorded | 115.4 mW | signoff-6 | recorded |
| Throughput, core cycles per symbol | 34,000 | 28,904 | signoff-6 | met |
| Synthesized logic cells (guard of the plan) | 105,000 | 63,396 of 63,420 instances, the corrected planned size (`runs/synthesis_20_lanes.rst`) | route-12, `make synth` | met |
| SLVT share of instances | 32% | 5.2% (3,894 of 74,823) | route-12, `make check_routed` | met |
| Utilization at the floorplan | 62% | 62.07% (65.34% routed) | route-12 | met |
| Outline | 1.2 wide by 1 high | die 275.400 x 229.500 um, 63,204.3 um2 | route-12 | frozen |
| Global route overflow before detailed routing | none | 0 | route-12 | met |
| Router violations | 0 | 0 | route-12 | met |
| DRC deck (sampled windows) | no class beyond a stock block's | no judged marker in 129 of 644 windows (88,601 markers in 15 rules that stock blocks break) | signoff-6 | met |
| LVS (metal and vias traced to pins) | every pin on its net | no open or short in 79,570 nets, 312 ports labelled | signoff-6 | met |
| Crossings, structure, equivalence, RTL match | listed schemes, proofs | 10 of 10, 7 of 7, 6 of 6, 7 of 7 items (51 of 37,339 compare points matched to the RTL on random cycles, the rest proved) | signoff-6 | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | bench 12 runs and 2 probe runs, gatesim 24 of 24, lines 99.7%, branches 99.6%, mutants 96.7% and 85% (90% and 80% by the own bench alone) | signoff-6 | met |
| Bench run time in Verilator | 40 s in all | 44 s to 60 s | sign-off and CI runs | open |
| Scan shift through every chain | every bit | 8 chains, 10,764 flops | route-12, `make scan_check` | met |
| Four-state reset check | no unknown control output | pass | `make xcheck` | met |
| Routed netlist against RTL | proved | proved | route-12, `make equiv_routed` | met |
| Kit update ECO (tried, not signed off) | no barred cell, under 5% others changed | 2,361 replaced, none left, 1.27% changed | kit-eco-2, `make check_eco` | tried |

The project's own checks (`make check_route`, `check_routed`,
`equiv_routed`, `scan_check`, `xcheck`, `four_state`, `bench_lanes`,
`probe_faults`, `check_eco`) cover what the sign-off command does not
measure, and CI runs them.

Open items:

- The bench's runs take 44 s to 60 s in Verilator depending on the
  machine's load, against 40 s aimed at. The time lies in the symbols that
  each run computes.
- Four mutants survive, each traced to a change that no port shows
  (`runs/mutants.rst`); both bars are met.
- A core reset drops the event counts that no status transfer has carried
  to the fabric, so events in the last 40 fabric cycles before a core
  reset may be missing from the counters (specification, section 2.6).
- Hold at FF is +3.9 ps at the tap inputs, where the flow's own timing
  reads +8.3 ps; the 4 ps between the flow's and sign-off's port
  reference is not explained (`runs/hold_by_corner.rst`). The flow's
  hold repairs before the ECO still pad ends that meet the margin.
- Zero global route overflow needs up to three full reroutes after
  repair (`runs/global_route_channels.rst`).
- The DRC deck runs on a sample of the die's windows, and the kit has no
  LVS deck, so LVS traces metal and vias to the cells' pins only. The SRAMs
  are black boxes in both.
- The kit update ECO has run on the 20-lane database (`runs/kit_eco.rst`),
  but `signoff/aoa_eco.toml` has only been validated, not run.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review findings, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its checks |
| `tb/` | self-checking testbench, its probe of the power map and clock gates, reset check and scan shift bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to fill and the routed hold ECO, with their settings |
| `eco/` | the kit update ECO on the frozen routed database |
| `tools/` | everything that names the implementation tools |
| `scripts/` | the project's own checks, the kit update builder and CI steps |
| `tests/cases/` | inputs that show the project's own checks failing |
| `signoff/` | sign-off configuration, the locked limits and the open list |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, the implementation tools listed
in `tools/README.rst`, and the sign-off command `signoff`, which judges the
design. Only its SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's own checks; the bench, coverage, mutants and the design
check through `signoff`; the four-state reset check and bench runs; the
probe runs at 16 lanes with 19 lanes refused, and five planted faults
that the probe must catch; synthesis with the cell guard and its
equivalence with the RTL; the layout flow at full size through detailed
routing and the hold ECO on the routed database; the routed check of
router violations and slack against `signoff/pending`; the floorplan,
keep-out, layer and scan check on the routed design; the routed netlist's
equivalence with the RTL; the scan shift through every chain; the early
sign-off of the placed design; and the kit update ECO on the routed
database with its change count. It prints `N passed, N failed` last.
A run of `.ci/run` from a clean clone with an empty HOME passed 15 of 15
steps in 29 minutes on commit 18cf72b, the last commit that changed
anything but documents and records.

`make route gds` builds the block from a clean checkout to GDS, and
`make signoff` builds it, runs the whole sign-off and the project's own
checks, and takes the kit update ECO to its GDS. `make kit` builds the
updated kit under `build/`, and `signoff/aoa_eco.toml` configures the
sign-off of the ECO. `build/` may be a link to a cache folder.
