# Blackbuck-VFE

Blackbuck-VFE (`vfe`) is the directional vector-flow velocity estimator of the
ultrasound acquisition chip. It takes one diverging-wave emission at a time
from the 32-channel front end, beamforms 64-point lines at eight candidate
angles into three rotating accumulator sets held in SRAM, correlates the two
newest sequences at every angle over lags of -8 to +8, and sends one velocity
result for each 16-point segment. It is one flat sky130hd block at 82.5 MHz
with ten SRAM macros.

![Placed layout of the block: two staggered macro bands and the middle channel](doc/layout.png)

**Status: not signed off.** The RTL, testbench, constraints and flow through
placement are complete and pass CI. The clock tree, routing, GDS and the whole
sign-off run are open work; the table says what each figure rests on.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Emission time, sustained workload | at most 8,700 cycles | 8,192 cycles | bench `test=workload`, `make bench` |
| Main clock at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.12 ns | placed: WNS 0, worst slack +1.05 ns (ideal clocks, estimated wires) | `make place`, runs/05 |
| Hold at ff | 50 ps uncertainty | open: needs the clock tree | |
| Ring clock | 40 ns, asynchronous | open: needs the clock tree | |
| Cells | about 39,000 placed | 41,525 synthesized (11,244 flip-flops) | `make synth`, runs/01 |
| Outline | about 1.6:1, long side west to east | 2,356 x 1,578 um, 1.49:1 (open: see runs/05) | `make place` |
| Starting utilization | 45% | 44.7% | runs/05 |
| Pins | west, east and north groups | held by the floorplan check | `make floorplan-check` |
| Routing layers | met1 to met4, met5 for power | held by the flow settings and the floorplan check | |
| Static IR drop | at most 3% per rail, 4 mW a macro | open | |
| Scan | full scan, eight chains | 7 x 1,524 on `clk`, 1 x 576 on `ring_clk`, flush passes | `make scan-flush` on the placed DEF |
| Coverage | 90% lines and branches | 99.7% lines, 98.3% branches | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make bench` |
| Equivalence | synthesized netlist equals the RTL | proved | `make equivalence` |

Figures come from commit 0f693ea and later runs on the same RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `vfe` |
| `tb/` | the top-level testbench, the scan flush and the four-state reset benches |
| `model/` | the bit-exact reference model and the delay-table generator |
| `tests/` | model self-tests, the case generator and its generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | settings and scripts of the layout flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the machine's EDA tools (see `tools/README.rst`), the sky130A
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off and is not part of this
repository. `build/` holds every result and is never committed.

The test command, which CI runs:

    make ci

It runs the model self-tests, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the layout flow through legalization,
the equivalence proof, the early sign-off on the placed DEF, the floorplan
check and both simulation checks, each with its failing case.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off.

## Open items

- Clock tree, routing, GDS and the whole sign-off run.
- The outline is 1.49:1 against about 1.6:1: the flatter die overflowed the
  middle channel on every seed (runs/05).
- Three mutants survive: a prefetch mutant in the beamformer that only slows
  it, the lost reset of the correlator's point counter, which is loaded at
  every start, and a clock-gate enable in the peak unit stuck on. No run
  observes them.
