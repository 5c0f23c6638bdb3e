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

![Routed layout of the base revision (make picture): the four 512x32 in the north band, the accumulators in the south band, the straight channel between them and the pocket under u_acc0 between the sample store's read ports. Cells are coloured by unit; grey cells are synthesis logic without a unit name, black cells were added by the layout, and the 46 spare-cell groups are framed in magenta.](doc/layout.png)

**Release 1.4.** The base revision carries 344 spare cells in 46 groups
(2,003 um2 and 0.023 mW, the clock pins of six spare flops): full groups beside the flag's pin, the
ingress count, the sequence control and the bridge registers, buffer groups on
the lines between them and a grid at a 230 um pitch (specification, Spare
cells). The ECO revision is laid on them by metal and vias alone: its patch
takes 22 spares (20 gates and both flip-flops), 9 spare buffers carry its long
wires and one spare diode cures an antenna, and the sign-off's frozen check
finds every cell of the base, fill included, where it was, with no cell
added, removed or moved. The masks that differ from the base's are li1,
mcon, met1 to met4 and via to via3. A clock trim on extracted wires after
routing brings the sign-off skew to 0.376 ns (0.444 ns without it). The base
places 49,560 cells (48,901 in release 1.3), with 628,333 um2 of cells
(632,006), 111.8 mW (112.1), clock latency 3.30 ns and skew 0.376 ns, and
+0.375 ns of setup slack left (run 24). One `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 2cb6871 rebuilt both
revisions and gave SIGNOFF PASS on each: base 30 checks passed, ECO
31 with its frozen check. With the release bars (`signoff run
--release`) each gives SIGNOFF PASS, its record check included (base 31
passed, ECO 32), and `make ci` passed on a clean clone with an empty HOME.
Release 1.4 is commit c3b203f, which records these figures; the commits
after 2cb6871 change documents and records only.
The previous release, 1.3, is commit 3bb7873 (built from 7609696), and stays
buildable from its commit; release 1.2 is 0404418, release 1.1 fdde9c4 and
release 1.0 202e967.

**RTL freeze.** The base RTL is frozen from commit c2c5f5f on. The ECO
revision is that RTL with `eco/vfe_eco.patch` applied by make to a copy.

## Targets and results

Figures come from the whole sign-off of each revision in the clean run of
release 1.4 (run 24), recorded in `runs/signoff.csv`, and the project's own
scripts on the same builds. The SRAMs have typical-corner Liberty views only, so every figure
marked (est.) rests on them and is an estimate.

| Target | Specification | Base revision (run 24) | ECO revision (run 24) | Source |
|---|---|---|---|---|
| Emission time, sustained workload | at most 8,700 cycles | 8,192 cycles | 8,192 cycles | sign-off `bench`, `test=workload` |
| Emission time, steepest line in the record | at most 8,700 cycles | 8,544 cycles and waits of 22 (W 263; at most 8,561 for any line in the record); 16,392 and 271 at `DELAY_STEP` 0xFFFF, which describes no line (integration rule) | same (`test=crossing_steep`) | bench `test=steep`, `test=edges`, specification's Throughput, run 20 |
| Main clock at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.12 ns; +0.30 ns kept from release 1.3 | setup slack +0.375 ns | setup slack +0.375 ns | sign-off `slack`, extracted |
| Hold at ff, 50 ps uncertainty | no negative slack | +0.015 ns, both modes | +0.015 ns, both modes | sign-off `slack` |
| SRAM paths (est.) | no negative slack | setup +2.395 ns at ss (SRAM to flop), hold +0.056 ns at ff (flop to SRAM) | setup +2.396 ns at ss (SRAM to flop), hold +0.056 ns at ff (flop to SRAM) | `make timing-record` |
| Ring clock | 40 ns, asynchronous | met in both modes; crossings listed | same | sign-off `slack`, `crossings` |
| Shift mode | 40 ns on both clocks | setup +0.557 ns at ss (`rst_n` into the peak unit's resets) | setup +0.515 ns at ss | sign-off `slack` |
| Outline | about 1.6:1, long side west to east | 2,433.40 x 1,528.64 um, 1.59:1 | same, frozen | sign-off `placement`, `frozen` |
| Die area | at most 3,720,000 um2 | 3,719,793 um2 | same | sign-off `goals` |
| Starting utilization | 45% | 45.0% | 45.0% | `make floorplan-check` |
| Channel | worst cut 10% under its track bound | 977 nets against 1,045 in the east section (x = 1,808 um), 971 in the west one (x = 408 um) | not counted on the ECO | `make channel-cuts`, run 24 |
| Global route | no overflow | no overflow | incremental route of the touched nets only | flow log, run 24 |
| Routing | met1 to met4; met5 for power | no router violation, DRC and LVS clean, 3.44 m of signal wire | no router violation, DRC and LVS clean, 3.45 m; 180 nets of the base with new wiring | sign-off `routing`, `drc`, `lvs`, `frozen` |
| Clock | designed structure, built tree; 3.4 ns insertion and 0.4 ns skew at ss | latency 3.30 ns, skew 0.376 ns, port registers within 0.126 ns of the mean; `clk` insertion 2.82 ns (an SRAM clock pin) to 3.52 ns and SRAM clock pins within 0.206 ns of their port's pin flops (est.) | frozen; no sink added; latency 3.30 ns, skew 0.375 ns | sign-off `clocks`, `make layout-figures` |
| Static IR drop | at most 3% per rail, 4 mW a macro | 0.86% (15.5 mV) | 0.86% (15.5 mV) | sign-off `ir` |
| Power, sustained workload | reported | 111.8 mW, of which macros 77.4 mW (est.) and clock 10.9 mW; the 344 spare cells 0.023 mW (release 1.3: 112.1 and 11.1) | 111.9 mW | sign-off `power`, `make buffer-census` |
| Cells | about 39,000 placed; about 49,000 in the specification's Sizing | 49,560 placed (41,247 from synthesis, 8,313 added: 344 spare cells and 101 hold cells among them); cell area 628,333 um2, 2,003 um2 of it spare cells (release 1.3: 48,901 and 632,006 um2) | 49,560 placed, the same cells | sign-off `placement`, `make buffer-census` |
| ECO size | under 60 gates and two flip-flops; at most 200 cells added or moved | | 11 gates and 2 flip-flops by synthesis; 22 spares used for them (20 gates, 2 flip-flops), 9 spare buffers and one spare diode; 0 cells added, removed, resized or moved by the sign-off's count | `make eco-count`, sign-off `frozen`, `goals`, `reports/eco_spares.txt` |
| ECO equivalence | ECO netlist equals the patched RTL | | proved | `make eco-equivalence`, sign-off `equiv`, `rtl` |
| Frozen design | macros, pins, outline, power grid, clock tree; base layers for a metal-only ECO | | unchanged, base layers included (every cell and fill cell in place); supply wiring on met1 to met5 unchanged; masks that differ: li1, mcon, met1 to met4, via to via3 | sign-off `frozen`, `make eco-grid-check`, `make eco-mask-diff` |
| Scan | full scan, eight chains | 1,524 and 6 x 1,525 on `clk` (six spare flops among them), 576 on `ring_clk`; flush passes | the same chains; flush passes | `make scan-flush`, `make eco-scan-flush` |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist | `make reset-x` |
| Coverage | 90% lines and branches | 99.7% lines, 98.3% branches | 99.9% lines, 98.5% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| Clock gating | every gate opens only in its load cycles | 68 of 159 gates checked, no miss | base RTL only | `make clock-gate-check` |
| ECO equal to base with the flag low | every output port in every cycle | | 1,109,790 `clk` and 336,259 `ring_clk` cycles equal over eleven runs (run 24) | `make eco-cycle-equal` |
| Planted faults | each project check fails on its fault | 4 of 4 caught | 5 of 5 caught | sign-off `faults` |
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
coverage and mutant checks, the clock gate check and the ECO's cycle
comparison with the base, each with its failing case, synthesis, the layout flow through legalization,
the equivalence proof, the early sign-off on the placed DEF, the floorplan
check and both simulation checks, each with its failing case.

| Target | What it does |
|---|---|
| `make gds` | synthesis, floorplan, placement with the spare cells, clock structure and tree, routing, clock trim, slew and hold ECO, fill and the GDS of the base revision |
| `make signoff` | `make gds`, the check that the sign-off's power sources are the final DEF's, the base's scan flush, reset check, layout figures, whole sign-off and timing record, then the same for the ECO revision (`make eco-signoff`) |
| `make eco-layout` | the ECO's RTL, synthesis and the scripted metal-only ECO on the spare cells of the base's routed database |
| `make spare-plan` | the spare buffers' reach, the spare grid's pitch and the spare groups of the placed base with their area and leakage |
| `make eco-equivalence`, `make eco-count`, `make eco-grid-check` | the ECO's proof against the patched RTL, its gate and flop count, and its supply wiring against the base; each has a `-bad` target with its failing case |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC files and the routed database of both revisions |
| `make layout-figures`, `make buffer-census`, `make channel-cuts`, `make timing-record` | utilization and clock figures, the added cells by what they serve, the nets across the channel with the pins that face each gap and a picture of where each unit was placed, and the worst paths of a sign-off run |
| `make clock-gate-check`, `make eco-cycle-equal` | the clock gates' enables against their stated load cycles over the bench's runs, and the ECO revision against the base in every cycle; each has a `-bad` target with its failing case |
| `make picture` | the routed layout picture above |

## Open items

- The metal-only ECO script judges slew, setup and hold on its own
  extraction, which reads setup about 0.12 ns under the sign-off's: the base
  itself reads +0.250 ns there. Where the base is under the kept +0.30 ns the
  script only asks that the ECO be no worse than the base, less 0.005 ns of
  coupling noise from the rerouted neighbours (run 24, trial E7: a base path
  without an ECO pin read 0.001 ns less); the sign-off's `slack` check itself
  asks only for no negative slack, and the +0.30 ns kept stands on its figure
  for the ECO revision, +0.375 ns. The fallback that adds cells where the spares
  lack them was not needed and is not written.
- The spares serve this ECO and a late fix of a few gates: four full groups,
  three buffer groups and a grid of 39 small groups at a 230 um pitch. A fix
  that needs more of one kind than a group holds, a flop away from the three
  sites that have them, or a strong driver elsewhere than the full groups'
  `buf_8`, could not be laid by metal alone; no second patch was tried on
  them. The six spare flops are clocked every
  cycle (0.023 mW in all).
- The clock trim after routing works on the layout's own extraction, which
  read the skew 0.029 ns under the sign-off (0.347 against 0.376 ns, run 24);
  its aim of 0.36 ns leaves 0.024 ns under the target at sign-off. The
  balance before routing still works on estimated wires, and the arm that
  feeds the window slots drives 1,340 um of wire to the west gate feed.
- Register settings that describe no line of the image (segments that jump
  back, points more than a record apart, such as `DELAY_STEP` 0xFFFF) take up
  to 16,392 cycles an emission, keeping every beat and every result. Every
  table of a line within the record keeps the 8,700 cycles (run 20), and the
  interface states keeping to lines as an integration rule.
- Two base mutants survive the sign-off's check. The correlator's point
  counter without its reset changes no port or read register, because every
  cycle that uses it follows a load (specification, Verification notes). The
  peak unit's upper gate opened too often changes only power: the project's
  clock gate check catches it, but the sign-off's port-only check cannot.
- The clock gate check covers the 68 gates whose load cycles the
  specification states (peak unit, divider, result FIFO, weights); the other
  91 have no stated load cycle, and a gate of theirs that opens too often
  would go unseen. Three needless loads of the peak unit are stated as the
  design has them, and no run reaches a tie of two lags equally near 0.
- The ECO bench cannot see a void's end that holds the beamformer for less
  than its four-cycle drain, and it places the clear in the cycle of the
  count by its own timing, shown by the planted faults rather than from the
  ports.
- Placed cells are 49,560 in release 1.4, 344 of them spare cells (48,901 in
  release 1.3, 52,226 in release 1.2), against the 47,000 aimed at and about
  39,000 in the requirements. Three kinds of change
  and the trials of runs 21 to 23 miss 47,000; the rest is held by the
  0.75 ns slew limit (repeaters on long wires, the image bus, the SRAM pins
  and fan-outs, about 4,800), the clock tree (1,486 cells) and the hold cells
  (181), `make buffer-census` in run 23 and the specification's Sizing
  section. The best count of the attempts was 48,794 (run 22): the balance's
  0.05 ns share of the skew target (run 23) costs hold cells on the paths
  into the latest branches, 148 of which the census finds the final routes
  no longer need. The signal wire grew from 3.32 m to 3.44 m.
- Hold keeps +0.015 ns at the fast corner in release 1.4, on the
  `chan_data` inputs into `u_ingress.skid_data` (+0.006 ns in release 1.3, on
  the ring inputs): the flow repairs hold to just under zero on its own
  estimates (run 11), and the worst hold slack at sign-off ranged from
  +0.006 to +0.048 ns over the trials of run 23.
- Antenna diodes at the SRAM clock pins and on clock nets are decided by
  OpenROAD's check, the one the sign-off runs, because the layout tool's own
  check credited a buffer's drain on two nets where OpenROAD's did not (run
  22). Why the two checks differ there was not found. The clock pins that face
  the core's edge have their nearest rows about 400 um away, and diodes there
  lengthen the net they protect: in release 1.3's base `u_acc5` `clk1` ends
  within the rule but not the 30% margin of the signal nets after three rounds
  (ratio 10,004 against 10,306, run 23).
- The clock structure meets its derived targets (3.30 ns of insertion and
  0.376 ns of sign-off skew against 3.4 and 0.4 in release 1.4) only with the
  trim after routing, which slows tap 2's tree towards the window slots;
  without it the base with spares read 0.444 ns (run 24). The window-slot
  registers sit about 1 ns below their gates, and the trunk takes 1.2 to
  1.4 ns to the taps at the slow corner (run 23). The arm feeds that serve the
  wide gates add 0.22 mW of clock power.
