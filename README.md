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

![Routed layout of the base revision: the four 512x32 in the north band, the accumulators in the south band and the straight channel with its pocket](doc/layout.png)

**Release 1.1.** Both revisions stand at a 1.59:1 outline, 2,433.40 x
1,528.64 um, on a floorplan chosen from a comparison of five arrangements
(the specification's Floorplan and Channel arithmetic, runs/16). One
`make signoff` on a clean checkout of commit @BUILDCOMMIT@ rebuilt both and gave
SIGNOFF PASS on each (runs/17): @RELEASELINE@ The previous release, 1.0, is
commit 202e967, with a 1.49:1 outline of 2,356.12 x 1,577.60 um.

**RTL freeze.** The base RTL is frozen from commit c2c5f5f on. The ECO
revision is that RTL with `eco/vfe_eco.patch` applied by make to a copy.

## Targets and results

Figures come from the whole sign-off of each revision in that clean run,
recorded in `runs/signoff.csv`, and the project's own scripts on the same
builds. The SRAMs have typical-corner Liberty views only, so every figure
marked (est.) rests on them and is an estimate.

@TABLE@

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
| `make signoff` | `make gds`, the check that the sign-off's power sources are the final DEF's, the base's scan flush, reset check, layout figures, whole sign-off and timing record, then the same for the ECO revision (`make eco-signoff`) |
| `make eco-layout` | the ECO's RTL, synthesis and the scripted ECO on the base's routed database |
| `make eco-equivalence`, `make eco-count`, `make eco-grid-check` | the ECO's proof against the patched RTL, its gate and flop count, and its supply wiring against the base; each has a `-bad` target with its failing case |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC files and the routed database of both revisions |
| `make layout-figures`, `make buffer-census`, `make channel-cuts`, `make timing-record` | utilization and clock figures, the added cells by what they serve, the nets across the channel with the pins that face each gap and a picture of where each unit was placed, and the worst paths of a sign-off run |
| `make picture` | the routed layout picture above |

## Open items

- The channel arithmetic keeps the worst cut of every section 10% under its
  track bound. The shipped base meets it with 2% to spare in the east section
  (1,026 nets against 1,045, run 16), but trials of the same arrangement with
  slightly different gaps reached 1,052 there (runs/16, design review F9):
  the correlator and peak unit fill that 426 um section, and it is where a
  later change runs out first.
- The clock targets derived for the 1.59:1 floorplan are 3.4 ns of insertion
  and 0.4 ns of sign-off skew. The designed structure met them on the
  comparison's placement (3.40 and 0.366 ns, against the builder's own tree
  at 4.08 and 0.755 ns), and on the final base gives 3.51 and 0.402 ns, just
  over both.
- Placed cells are @CELLS@ against about 39,000 in the requirements. The
  specification's Sizing section corrects the plan to about 52,000 at eight
  lanes, without padding or cutting function.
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
@RELEASEOPEN@