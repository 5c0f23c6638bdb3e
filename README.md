# Blackbuck-VFE

Blackbuck-VFE (`vfe`) is the directional vector-flow velocity estimator of the
ultrasound acquisition chip. It takes one diverging-wave emission at a time
from the 32-channel front end, beamforms 64-point lines at eight candidate
angles into three rotating accumulator sets held in SRAM, correlates the two
newest sequences at every angle over lags of -8 to +8, and sends one velocity
result for each 16-point segment. It is one flat sky130hd block at 82.5 MHz
with ten SRAM macros, delivered in two revisions: the base revision, and the
ECO revision, in which `chan_user[1]` is the emission-abort flag that voids a
sequence.

![Routed layout of the base revision: two staggered macro bands and the middle channel](doc/layout.png)

**Release 1.0.** Both revisions are signed off: the whole sign-off command
gives SIGNOFF PASS on the base revision (run 14, 29 checks passed) and on the
ECO revision (run 15, 30 checks passed, its frozen check among them),
and the scan flush, the four-state reset check, the grid check and the ECO's
equivalence proof pass. With the release bars (`signoff run --release`) both
give SIGNOFF PASS, their record checks included (base 30 passed, ECO 31). Release 1.0 is the
commit that records these figures.
Both layouts were built from the sources, flow and ECO scripts of commit
c624ed5, which later commits leave unchanged.

**RTL freeze.** The base RTL is frozen from commit c2c5f5f on. The ECO
revision is that RTL with `eco/vfe_eco.patch` applied by make to a copy.

## Targets and results

Figures come from the whole sign-off of each revision, recorded in
`runs/signoff.csv`, and the project's own scripts on the same builds. The
base ran as `make signoff`; the ECO's steps, which `make eco-signoff` chains,
were run one by one on the same files. The SRAMs have typical-corner Liberty
views only, so every figure marked (est.) rests on them and is an estimate.

| Target | Specification | Base revision (run 14) | ECO revision (run 15) | Source |
|---|---|---|---|---|
| Emission time, sustained workload | at most 8,700 cycles | 8,192 cycles | 8,192 cycles | sign-off `bench`, `test=workload` |
| Main clock at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.12 ns | setup slack +0.265 ns | setup slack +0.261 ns | sign-off `slack`, extracted |
| Hold at ff, 50 ps uncertainty | no negative slack | +0.026 ns, both modes | +0.026 ns, both modes | sign-off `slack` |
| SRAM paths (est.) | no negative slack | setup +2.306 ns at ss (SRAM to flop), hold +0.090 ns at ff (flop to SRAM) | setup +2.067 ns at ss (SRAM to flop), hold +0.090 ns at ff (flop to SRAM) | `make timing-record` |
| Ring clock | 40 ns, asynchronous | met in both modes; crossings listed | same | sign-off `slack`, `crossings` |
| Shift mode | 40 ns on both clocks | setup +2.354 ns at ss | setup +2.335 ns at ss | sign-off `slack` |
| Outline | about 1.6:1, long side west to east | 2,356.12 x 1,577.60 um, 1.49:1 (open) | same, frozen | sign-off `placement`, `frozen` |
| Die area | at most 3,720,000 um2 | 3,717,015 um2 | same | sign-off `goals` |
| Starting utilization | 45% | 44.8% | 44.8% | `make floorplan-check` |
| Global route | no overflow | 5 tracks over on 5 edges (open) | incremental route of 74 cells | flow log, runs/12 |
| Routing | met1 to met4; met5 for power | no router violation, DRC and LVS clean, 3.46 m of signal wire | no router violation, DRC and LVS clean, 3.47 m; 1,302 nets routed again | sign-off `routing`, `drc`, `lvs` |
| Clock | designed structure, built tree | `clk` insertion 3.08 to 3.83 ns at ss (est.), skew 0.398 ns, port registers within 0.162 ns of the mean, SRAM clock pins within 0.323 ns of their pin flops (est.) | frozen; two sinks added | `make layout-figures`, sign-off `clocks` |
| Static IR drop | at most 3% per rail, 4 mW a macro | 0.77% (13.9 mV) | 0.77% (13.9 mV) | sign-off `ir` |
| Power, sustained workload | reported | 112.6 mW, of which macros 77.4 mW (est.) and clock 11.0 mW | 112.6 mW | sign-off `power` |
| Cells | about 39,000 placed | 52,211 placed (41,241 from synthesis, 10,970 added, 100 of them hold buffers) (open) | 52,285 placed | sign-off `placement`, `make buffer-census` |
| ECO size | under 60 gates and two flip-flops; at most 200 cells added or moved | | 11 gates and 2 flip-flops by synthesis; 70 cells added and none moved by the sign-off's count (74 by the script's, with its antenna diodes) | `make eco-count`, sign-off `frozen`, `goals` |
| ECO equivalence | ECO netlist equals the patched RTL | | proved | `make eco-equivalence`, sign-off `equiv`, `rtl` |
| Frozen design | macros, pins, outline, power grid, clock tree | | unchanged; supply wiring on met1 to met4 unchanged | sign-off `frozen`, `make eco-grid-check` |
| Scan | full scan, eight chains | 7 x 1,524 on `clk`, 1 x 576 on `ring_clk`; flush passes | chains 0 and 2 at 1,525; flush passes | `make scan-flush`, `make eco-scan-flush` |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist | `make reset-x` |
| Coverage | 90% lines and branches | 99.7% lines, 98.3% branches | 99.9% lines, 98.5% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence | netlists equal the RTL | proved | proved | `make equivalence`, sign-off `equiv`, `rtl` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the base RTL, one module per file; top `vfe` |
| `eco/` | the ECO revision: the RTL patch, its make rules and the layout ECO script |
| `tb/` | the top-level testbench, the scan flush and the four-state reset benches |
| `model/` | the bit-exact reference model, with the revision as a switch, and the delay-table generator |
| `tests/` | model self-tests, the case generator and its generated cases, and the planted faults of the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout flow's own mode file |
| `flow/` | settings and scripts of the layout flow, from the outline to the hand-off views |
| `scripts/` | the project's own checks and reports, the power feed points and the pictures |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Building and testing

The build needs the machine's EDA tools (see `tools/README.rst`), the sky130A
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, `z3` for the layout
ECO, and the sign-off command `signoff`, which is the project's sign-off and
is not part of this repository. `build/` holds every result and is never
committed.

The test command, which CI runs:

    make ci

It runs the model self-tests, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the layout flow through legalization,
the equivalence proof, the early sign-off on the placed DEF, the floorplan
check and both simulation checks, each with its failing case.

| Target | What it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock structure and tree, routing, slew and hold ECO, fill and the GDS of the base revision |
| `make signoff` | `make gds`, the base's scan flush, reset check, layout figures, whole sign-off and timing record, then the same for the ECO revision (`make eco-signoff`) |
| `make eco-layout` | the ECO's RTL, synthesis and the scripted ECO on the base's routed database |
| `make eco-equivalence`, `make eco-count`, `make eco-grid-check` | the ECO's proof against the patched RTL, its gate and flop count, and its supply wiring against the base; each has a `-bad` target with its failing case |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC files and the routed database of both revisions |
| `make layout-figures`, `make buffer-census`, `make channel-cuts`, `make timing-record` | utilization and clock figures, the added cells by what they serve, the nets across the channel, and the worst paths of a sign-off run |
| `make picture` | the routed layout picture above |

## Open items

- The outline is 1.49:1 against about 1.6:1. Three attempts at 1.6:1 in the
  same area (runs/12) left the global route over capacity: holding units in
  the channel's wide section pushed the next unit out (416,753 and 21,263
  tracks over), and the unpadded placement's 9 tracks depended on the
  placer's thread count (838 at eight threads). What limits it is the spread
  of the beamformer, correlator and peak unit along the 349 um narrow
  sections.
- The global route of the base ends 5 tracks over on 5 edges at the mouth of
  the pin gap after `u_sample_hi` (vertical layers); the detailed route is
  clean. A wider pin gap left 5 and a wider still 65, at other places.
- Placed cells are 52,211 against about 39,000 planned. Synthesis alone gives
  41,515 with eight lanes (the specification's Sizing section); the 10,970
  added cells are accounted for in runs/11.
- The designed clock spreads register arrivals wider than the builder's own
  tree (skew 0.398 against 0.258 ns) and func setup slack fell from +0.849
  to +0.265 ns (runs/13, runs/14). Its trunk has no non-default rule.
- The specification says ingress waits for a free buffer at most 8 cycles a
  channel; in run `test=edges` it waits up to 18 (9.5 on average), while the
  emission stays within 8,700 cycles (8,496).
- Three base mutants survive. The beamformer's prefetch mutant delays seed
  reads by 4 to 6 cycles, hidden behind ingress, and no budget that the
  specification states sees it; the correlator's point counter is loaded at
  every start; the peak unit's clock-gate enable stuck on only reloads a
  value that the next lag update loads again.
- The ECO bench does not check cycle equality with the base revision, the
  clear in the cycle of a void, or that a void never holds the beamformer
  while results flow (only a hang with the results stalled would show).
- `make signoff` now chains the base and the ECO; that whole chain in one
  command, from a clean checkout, has not been run; its steps have.
