# Blackbuck-VFE

Blackbuck-VFE (`vfe`) is the directional vector-flow velocity estimator of the
ultrasound acquisition chip. It takes one diverging-wave emission at a time
from the 32-channel front end, beamforms 64-point lines at eight candidate
angles into three rotating accumulator sets held in SRAM, correlates the two
newest sequences at every angle over lags of -8 to +8, and sends one velocity
result for each 16-point segment. It is one flat sky130hd block at 82.5 MHz
with ten SRAM macros.

![Routed layout of the block: two staggered macro bands and the middle channel](doc/layout.png)

**Status: signed off.** The whole sign-off command gives SIGNOFF PASS on the
routed block (29 checks passed, 4 not applicable: no frozen table, rebuilt
view, hardened block or planted fault), and the scan flush and four-state
reset check pass on the final netlist. The open items at the end are misses
against the plan that the sign-off does not judge.

**RTL freeze.** The RTL is frozen from commit c2c5f5f on, with the outline that
45% starting utilization gave on it: a die of 2,356.12 x 1,577.60 um
(3,717,015 um2, 1.49:1) and a core of 2,339.56 x 1,561.28 um. Placement starts
at 44.8% of the core less macros and halos (`make floorplan-check` on the
floorplan of run 10). The die area is a goal of the sign-off configuration.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from commit c2c5f5f (run 10 in `runs/`): the whole sign-off
(`make signoff`, which rebuilds from the sources and writes
`runs/signoff.csv`) and the project's own scripts on the same build. The block
is flat, so the sign-off command's flat timing is the block's timing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Emission time, sustained workload | at most 8,700 cycles | 8,192 cycles | sign-off `bench`, run `test=workload` |
| Main clock at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.12 ns | worst setup slack +0.849 ns | sign-off `slack`, extracted |
| Hold at ff, 50 ps uncertainty | no negative slack | worst hold slack +0.088 ns (both modes) | sign-off `slack` |
| Ring clock | 40 ns, asynchronous | met in both modes; crossings listed and proved by scheme | sign-off `slack`, `crossings` |
| Shift mode | 40 ns on both clocks | setup +2.161 ns at ss, hold +0.088 ns at ff | sign-off `slack` |
| Cells | about 39,000 placed | 56,707 placed: 41,515 synthesized (11,244 flip-flops), 12,464 repair buffers and inverters, 2,214 hold buffers, 1,494 tree cells (open) | sign-off `placement`, `size` |
| Outline | about 1.6:1, long side west to east | 2,356 x 1,578 um, 1.49:1 (open, runs/05) | sign-off `placement` |
| Starting utilization | 45% | 44.8% | `make floorplan-check` |
| Clock tree | built, skew read | `clk` insertion 2.91 to 3.74 ns at ss, skew 0.258 ns, port registers within 0.096 ns of the mean, clock-pin slew 118 ps at typical; macro clock pins up to 0.390 ns ahead of their pin flops | `make layout-figures`, sign-off `clocks` |
| Routing | met1 to met4, no overflow | no router violation, no antenna fault, DRC and LVS clean, 3.29 m of signal wire; the global route still ends 61 tracks over (open) | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Static IR drop | at most 3% per rail, 4 mW a macro | 0.77% (13.9 mV), fed at both ends of each met5 strap | sign-off `ir` |
| Power, sustained workload | reported | 110.9 mW at 82.5 MHz, of which macros 77.4 mW and clock 10.0 mW | sign-off `power` |
| Scan | full scan, eight chains | 7 x 1,524 on `clk`, 1 x 576 on `ring_clk`; flush passes on the final netlist | `make scan-flush` |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | `make reset-x` |
| Coverage | 90% lines and branches | 99.7% lines, 98.3% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence | netlists equal the RTL | proved | `make equivalence`, sign-off `equiv`, `rtl` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `vfe` |
| `tb/` | the top-level testbench, the scan flush and the four-state reset benches |
| `model/` | the bit-exact reference model and the delay-table generator |
| `tests/` | model self-tests, the case generator and its generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout flow's own mode file |
| `flow/` | settings and scripts of the layout flow, from the outline to the hand-off views |
| `scripts/` | the project's own checks, the power feed points and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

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

| Target | What it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock tree, routing, slew ECO, fill and the GDS |
| `make signoff` | `make gds`, then the scan flush and four-state reset check on the final netlist, the layout figures, and the whole sign-off command |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, and the SDC files, in `build/vfe/handoff` |
| `make layout-figures` | utilization, clock insertion delay and skew, and the skew between each macro's clock pins and its pin flops |
| `make picture` | the routed layout picture above |

## Open items

- Placed cells are 56,707 against about 39,000 planned. Synthesis alone gives
  41,515 with eight lanes (the specification's Sizing section). Timing-driven
  placement adds about 16% of area in buffers for slew, load and fanout, and
  hold repair on the scan paths 2,214 buffers. The cell limit of the
  specification (78,000) is met.
- The outline is 1.49:1 against about 1.6:1. The flatter die overflowed the
  middle channel on every seed (runs/05), and the outline is now frozen.
- The global route ends with 61 tracks of overflow on 59 edges in the middle
  channel. The detailed route is clean (runs/07).
- The clock tree is the tree builder's own topology under the project's
  bounds (skew, layers, spacing). A trunk placed by our own script was not
  tried (runs/06). The macros' clock pins arrive up to 0.390 ns before the
  flops at their pins, and no sign-off check misses on those paths.
- Three mutants survive: a prefetch mutant in the beamformer that only slows
  it, the lost reset of the correlator's point counter, which is loaded at
  every start, and a clock-gate enable in the peak unit stuck on. No run
  observes them.
