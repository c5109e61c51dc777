# Pamiers-AOA

Pamiers-AOA is an uplink angle-of-arrival and relative time-of-arrival
engine for NR positioning SRS. For every UE it beamforms a 64-antenna by
64-tap channel estimate into 128 beams with 16 complex MAC lanes,
accumulates beam power over up to four SRS symbols in a 128 by 64 map,
finds the joint delay-angle peak, the noise floor and the first path,
interpolates the peak in delay, azimuth and elevation, and sends one
128-bit measurement record per UE. Steering coefficients are loaded over
AHB-Lite. The block is one flat level, `aoa_top`, on ASAP7 with 24 SRAMs,
with a 1.35 GHz core clock and a 450 MHz fabric clock.

![Routed layout](doc/layout.png)

The picture shows the routed block with signal and clock wires, made by
`make doc_picture` from the routed DEF. The M7 keep-out is the band over
the middle third.

## Status

The block has been taken from RTL through synthesis, layout, a hold ECO
on the routed database and GDS, and through the whole sign-off. The RTL is
frozen (specification, section 8), with the outline below. Figures come
from the runs named in the table, all on netlist b39f6cfa, built from
commit 67c843d; `runs/runs.rst` lists every run. Timing rests on the
SRAMs' typical-only views, derated by 10%, and power and IR drop on their
Liberty and stated power, so those figures are estimates.

The last whole run of the sign-off command (signoff-3, 45 minutes, both
modes at SS, TT and FF with extracted parasitics) ended **SIGNOFF PASS**:
28 checks passed, and frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record had nothing to judge. No item is open
in `signoff/pending`, which therefore does not exist. The items listed as
open below are targets of the project's own practice that the command does
not judge.

The following table gives each target with its result.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock `clk_core`, setup at SS | 741 ps, slack >= 0 | +64.4 ps | signoff-3 | met |
| Hold, every mode and corner | slack >= 0 | +10.7 ps (FF), +15.5 ps (TT), +21.5 ps (SS) | signoff-3 | met |
| Setup at TT and FF | slack >= 0 | +174.7 ps (TT), +207.4 ps (FF); shift mode +4.45 ns at SS | signoff-3 | met |
| Port registers from the mean clock arrival | 37 ps (`clk_core`), 111 ps (`clk_fabric`) | 32.5 ps at SS, 27.6 ps at TT, 25.1 ps at FF (`clk_core`); 8.8 ps (`clk_fabric`) | signoff-3 | met |
| Clock-pin slew at TT | 60 ps | 26.2 ps | signoff-3 | met |
| Slew, capacitance, port buffers | Liberty and SDC | worst slew 300.5 ps of 320 ps at SS, capacitance 16.8 of 23.0 fF, every port buffered | signoff-3 | met |
| Static IR drop at the workload's power (estimate) | 3% | 2.49% (17.4 mV) on VDD, 2.01% on VSS | signoff-3 | met |
| Power on the workload at 741 ps, TT (estimate) | recorded | 108.9 mW, of which 82.3 mW in the SRAMs | signoff-3 | recorded |
| Throughput, core cycles per symbol | 34,000 | 33,003 | signoff-3 | met |
| Synthesized logic cells (R11 guard) | 105,000 | 53,039 of 53,049 instances | route-5, `make synth` | met |
| SLVT share of instances | 32% | 2.7% (1,671 of 61,385) | route-5, `make check_routed` | met |
| Utilization at the floorplan | 62% | 61.94% (64.8% routed) | route-5 | met |
| Outline | 1.2 wide by 1 high | die 271.512 x 226.260 um, 61,432 um2 | route-5 | frozen |
| Router violations | 0 | 0 | route-5 | met |
| DRC deck (sampled windows) | no class beyond a stock block's | no judged marker in 129 of 644 windows (84,261 markers in 15 rules that stock blocks break) | signoff-3 | met |
| LVS (metal and vias traced to pins) | every pin on its net | no open or short in 66,132 nets, 312 ports labelled | signoff-3 | met |
| Crossings, structure, equivalence, RTL match | listed schemes, proofs | 10 of 10, 7 of 7, 6 of 6, 7 of 7 items (55 of 9,111 registers matched to the RTL on random cycles, the rest proved) | signoff-3 | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | bench 10 runs, gatesim 20 of 20, lines 99.7%, branches 99.6%, mutants 93.3% and 85% | signoff-3 | met |
| Bench run time in Verilator | 40 s in all | 38.9 s to 54 s over nine runs, over 40 s under load | sign-off and CI runs | open |
| Global route overflow before detailed routing | none | 6 gcell edges, 1 to 2 tracks each | route-5 | open |
| Scan shift through every chain | every bit | 8 chains, 9,081 flops | route-5, `make scan_check` | met |
| Four-state reset check | no unknown control output | pass | `make xcheck` | met |
| Routed netlist against RTL | proved | proved | route-5, `make equiv_routed` | met |

The project's own checks (`make check_route`, `check_routed`,
`equiv_routed`, `scan_check`, `xcheck`, `four_state`) cover what the
sign-off command does not measure, and CI runs them.

Open items:

- Global routing ends with a few gcell edges over capacity at the steering
  RAM pin edges, each by one or two tracks, which detailed routing clears
  (`runs/global_route_overflow.rst`). The cure would widen channels in the
  frozen floorplan.
- The bench's ten runs took 38.9 s in one run and 41 s to 54 s in eight
  under load, against 40 s aimed at.
- Five mutants survive, each traced to a change that no port shows
  (`runs/mutants.rst`); both bars are met.
- The DRC deck runs on a sample of the die's windows, and the kit has no
  LVS deck, so LVS traces metal and vias to the cells' pins only. The SRAMs
  are black boxes in both.
- The flow's hold repair before the ECO times port budgets at FF against
  the slow corner's tree (`runs/hold_eco.rst`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review findings, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its checks |
| `tb/` | self-checking testbench, reset check and scan shift bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to fill, with their settings |
| `tools/` | everything that names the implementation tools |
| `scripts/` | the project's own checks and CI steps |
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
check through `signoff`; the four-state reset check and bench runs;
synthesis with the cell guard and its equivalence with the RTL; the layout
flow at full size through detailed routing and the hold ECO on the routed
database; the routed check of router
violations and slack against `signoff/pending`; the floorplan, keep-out,
layer and scan check on the routed design; the routed netlist's
equivalence with the RTL; the scan shift through every chain; and the early
sign-off of the placed design. It prints `N passed, N failed` last.

`make route gds` builds the block from a clean checkout to GDS, and
`make signoff` builds it and runs the whole sign-off and the project's own
checks. `build/` may be a link to a cache folder.
