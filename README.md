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

The routed block, from west to east: the tap RAM columns, the west
steering column, the MAC array, the east steering column, and the two
power-map columns with the power and peak units between them. The band
over the middle third is the M7 keep-out left to the SoC.

## Status

This is **release 1.0**, the design and flow of commit eef998e. `make
signoff` on a clean clone of that commit rebuilt the frozen block to GDS
and ended **SIGNOFF PASS** for `signoff/aoa.toml` (signoff-9, 29 checks),
took the kit update ECO to its GDS and hand-off views, and ended
**SIGNOFF PASS** for `signoff/aoa_eco.toml` (signoff-10, 31 checks, the
frozen table and the rebuilt views among them). Both ran with `--release`,
nothing is pending, and all 15 steps with the project's own checks passed
in 1 hour 49 minutes (`runs/release_1_0.rst`). Later commits change
documents and records only. Every figure below comes from those two runs
on the layout of run route-12 (netlist fca14477) and its ECO kit-eco-3.

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. `doc/integration.rst` describes the hand-off views for the SoC
top, and `runs/` keeps the record of every run.

The following table gives each target with its result on the frozen block
and on the ECO.

| Target | Limit | Frozen block | ECO, updated kit | State |
|---|---|---|---|---|
| Core clock `clk_core` at SS, setup | 741 ps, slack >= 0 | +34.5 ps | +19.9 ps | met |
| Setup at TT and FF, outputs included | slack >= 0 | +140.9 ps, +187.7 ps | +141.3 ps, +194.6 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +24.1, +13.2, +3.9 ps | +22.8, +13.6, +8.2 ps | met |
| Scan shift mode at 100 MHz, setup at SS | slack >= 0 | +0.63 ns | +0.53 ns | met |
| Port registers from the mean clock arrival | 37 ps `clk_core`, 111 ps `clk_fabric` | 27.8 ps, 4.0 ps | 29.8 ps, 4.3 ps | met |
| Clock-pin slew at TT | 60 ps | 32.6 ps | 33.8 ps | met |
| Slew and capacitance at SS | 320 ps, Liberty | 254.4 ps, 13.4 fF | 249.7 ps, 13.1 fF | met |
| Static IR drop per rail (estimate) | 3% | 2.29% VDD, 2.22% VSS | 2.31% VDD, 2.25% VSS | met |
| Power on the workload at TT (estimate) | recorded | 115.4 mW | 115.8 mW | recorded |
| Core cycles per SRS symbol | 34,000 | 28,904 | 28,904 | met |
| Synthesized logic cells (guard) | 105,000 | 63,396 | same netlist | met |
| SLVT share of instances | 32% | 5.2% | 2.1% | met |
| Outline, 1.2 wide to 1 high, 62% at the floorplan | die 63,204 to 63,205 um2 | 275.400 x 229.500 um, 62.07% | same outline | met |
| Signals on M1 to M7, supply on M8 and M9, middle third of M7 free | no wire in the keep-out | met | met | met |
| Global route overflow, router violations | 0, 0 | 0, 0 | 0, 0 | met |
| DRC (sampled windows), LVS to the cells' pins | no class beyond a stock block's | clean | clean | met |
| Crossings, structure, equivalence, RTL match | proved | pass | pass | met |
| Bench on RTL and netlists, coverage, mutants | pass, 90%, 85% and 70% | 99.7% lines, 93.3% and 80% | 99.7% lines, 93.3% and 80% | met |
| Bench run time in Verilator | 40 s | 40.1 s | 45.1 s | open |
| Scan shift through every chain | every bit | 8 chains, 10,764 flops | 8 chains, 10,764 flops | met |
| Barred cells left, other instances changed | 0, under 5% | | 0 of 2,361, 0.13% | met |
| Frozen ports, pins, outline, placement, clock tree, logic | unchanged | | unchanged, 26 resized cells moved and listed | met |
| Hand-off views against the database | `make check_handoff` | | 9 of 9 checks, 7 faults caught | met |

## Open items

- The bench's runs take 38 s to 60 s in Verilator, depending on the
  machine's load, against 40 s aimed at (40.1 s and 45.1 s in the
  release runs).
- Six mutants survive the release runs, which count the own bench alone,
  and the probe bench catches two of them. Five are traced to a change that
  no port shows; mutant 16 (the reset value of the peak unit's
  `word_valid`) is not traced and has no better test in the own bench
  (`runs/mutants.rst`). Both bars are met.
- A core reset drops the event counts that no status transfer has carried
  to the fabric, so events in the last 40 fabric cycles before a core
  reset may be missing from the counters (specification, section 2.6).
- The release-1.0 Liberty models give each output one clock-to-output
  arc, from its late path, so hold behind the block's outputs must be
  timed with the netlist and SPEF. `make handoff` now also writes an early
  model of each corner, whose arcs agree with the flat block within
  1.25 ps (run handoff-3). The early models come into `views/` with the
  next release's views. Under the written SDC's driving cells, 7 inputs
  read up to 4.2 ps pessimistic in setup and 25 up to 7.2 ps optimistic in
  hold against the flat block (`runs/handoff.rst`, section 8).
- The frozen flow's ECO stage reads its constraints before the parasitics,
  so it takes `u_peak.ue_id[0]` as the port reference at FF, 7.2 ps later
  than sign-off's, and reads `tap_data[20]` at +11.1 ps where sign-off
  reads +3.9 ps (`runs/hold_by_corner.rst`, section 6). The frozen flow
  stays as it is. The kit ECO reads the parasitics first.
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
| `make ci` | the test command that CI runs (`.ci/run`, about 30 minutes): model checks, bench, coverage and mutants through `signoff`, four-state and probe runs, synthesis and its equivalence, the layout flow to detailed routing with its own checks, scan shift, the early sign-off, and the kit ECO with its change count |
| `make route gds` | the frozen block from a clean checkout to GDS |
| `make kit kit_eco kit_eco_gds` | the updated kit and the ECO on the frozen routed database |
| `make handoff check_handoff` | the hand-off views of the ECO in `build/handoff/`, checked against its database |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of both configurations and every own check |

A run of `.ci/run` from a clean clone of commit e363303, which holds the
release's design and flow, with an empty HOME, passed 15 of 15 steps in 21
minutes.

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
| `scripts/` | the project's own checks, the kit builder, the hand-off writers and CI steps |
| `tests/cases/` | inputs that show the project's own checks failing |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
