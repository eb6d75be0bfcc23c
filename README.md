# Sotkamo-MDS

Sotkamo-MDS is the media defect scanner of a disk-drive controller. It decodes
every codeword that the read channel delivers with a 64-lane layered offset
min-sum LDPC decoder (18,432-bit quasi-cyclic code, five iterations on 6-bit
posteriors), counts unsatisfied checks and low-magnitude posteriors, forms runs
of weak segments along each track, merges them with the adjacent track's runs
and sends the buffer manager a list of defective regions in physical order. It
returns no user data. The block is one level, `mds` (top module `mds_top`),
built flat on ASAP7 with 27 SRAM macros, with a core clock of 1.2 GHz at SS
(0.63 V, 100 C) and a 900 MHz read-channel clock.

<img src="doc/layout.png" alt="placed and routed layout of mds" width="480">

## Targets and results

This is release 1.0 of the block, commit `e1c7eb3`, at the outline frozen
with the RTL. The figures come from run 017, recorded in `runs/`: `make
signoff` and the sign-off command's release run (`make release`) on a clean
clone of that commit, which rebuilt the layout of runs 014 to 016 byte for
byte and gave SIGNOFF PASS in both. Run 016 passed `make ci` on a clean clone
of the same commit, 7 of 7 steps in 23 minutes. Later commits change only
records and documents.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock at SS, functional mode | 833.3 ps with 25 ps uncertainty and 5% OCV | sign-off on extracted parasitics: setup +50.1 ps (SS), hold +12.1 ps (FF) | run 017 |
| Shift mode, 250 MHz in four phases | setup and hold met | setup +285.3 ps, hold +12.1 ps | run 017 |
| Throughput | codeword cycles x lanes at most 307,200 (4,800 at 64 lanes) | 4,737 x 64 = 303,168 | `test=workload`, run 017 |
| Size | about 80,000 cells; LANES 64 or 32 | 69,383 cells synthesized at LANES 64 (69,271 as the size check counts them); 63,229 at LANES 32 (run 005); LANES 64 chosen | runs 005, 017 |
| Utilization | 56% at RTL freeze | 56.09% of a 60,970 um2 core, held within half a point by the floorplan check | run 017 |
| Outline | 1.6:1; die at most 63,400 um2 | die 317.95 x 198.72 um, 63,183 um2, 1.600:1 | run 017 |
| SLVT share | at most 25% of cells | 2.6% of placed cells (1,981 of 76,827), 13.6% after routing | run 017 |
| Scan chains | 24 in four phase groups, balanced within 2% | 24 chains of 741 to 742 flip-flops; every chain shifts in the netlist simulation; every scan register on its group's root multiplexer | run 017 |
| Clock trees | insertion at most 380 ps, skew within 60 ps | clk 304.3 ps and 29.3 ps, rc_clk 223.4 ps and 4.5 ps, at SS over every register and SRAM clock pin | run 017 |
| Hold buffers | under 7% of cell area | 3.70% (6,271 buffers) | run 017 |
| Signal layers, routing | M1 to M7, no overflow, no router violation | no signal wire above M7, no global-route overflow, 0 violations, 0 opens; the kit has no antenna rules, so antennas are not judged | runs 014, 017 |
| Static IR drop | 2.4% at each workload's power | functional 1.93% VDD, 1.70% VSS at 111.9 mW; shift 0.28% and 0.33% at 33.1 mW; SRAMs at 3 mW and 0.3 mW | run 017 |
| Equivalence | final netlist equal to the RTL | equivalent with scan held off, in CI and by the sign-off command's equiv and rtl checks | run 017, `make equiv` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 10 runs pass; 99.01% lines, 97.35% branches; 29 of 30 and 18 of 20 caught | run 017 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, die-area goal met, committed views equal to the built ones; release run SIGNOFF PASS with 30 checks and nothing open | run 017 |

The macros have typical-only timing views, so every timing figure above is an
estimate, and their power is the specification's figure.

<img src="doc/ir_func_VDD.png" alt="static VDD drop in the functional workload" width="480">

## Status

Release 1.0 is commit `e1c7eb3`. On a clean clone of it `make signoff` gives
SIGNOFF PASS at the frozen outline, every own check of the project passes, the
hand-off set builds and passes its check, and the release run passes with
nothing open (run 017). The RTL is frozen. `make handoff` builds the hand-off
set in `build/handoff/`, and `make check-handoff` checks it.

Done: the specification (`doc/spec.rst`) with the interface, unit, algorithm,
decoder, grading, floorplan and integration documents; the design review table
(`doc/design_review.rst`); the code and schedule generator; the bit-exact
reference model and its cases; the RTL of every unit at full size with all 27
macros behind wrappers; the self-checking testbench with ten runs; constraints
for the functional and shift modes; the flow from synthesis through scan
insertion, the clock tree, routing and the GDS at the frozen outline; the
hand-off set (GDS, LEF, timing models for each mode at SS and FF, netlists with
and without supply ports, SPEF at each corner, the constraints of each mode,
the scan chain and phase description, IR maps of both workloads, and a
manifest), with the LEF, the timing models and the scan description committed
in `views/`; the integration notes (`doc/integration.rst`); the project's own
checks of the floorplan, clock trees, hold buffers, scan chains, shift, scan
clocks, hand-off views and four-state reset behaviour; and CI, which runs the
bench, coverage and mutants and the flow through the GDS with those checks.

RTL freeze: the RTL (`rtl/`) is frozen at commit `2863629`, its last change.
The runs since then called for no RTL change. The SRAM models in `macros/`,
which only simulation reads, later gained an optional stuck data bit for the
memory BIST test, because two mutants survived for want of a failing macro;
without its plusarg they behave as before.

Open:

* three surviving mutants that no test at the ports can see, listed with their
  reasons in the verification document;
* the SRAMs' timing and power rest on the kit's typical-only views, so the
  figures that involve them are estimates;
* antennas are not judged, because the ASAP7 kit defines no antenna rules.

Known limits of the design as built: LANES 32 elaborates and synthesizes but is
not verified, and removes only 9% of the cells rather than a third, because
each lane keeps the state of two rows; a track longer than one revolution gives
regions out of order.

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

It checks the generated files against their generators, runs the reference
model's self-test, runs the sign-off command's lock, design, bench, coverage
and mutant checks, the four-state check after reset and the histogram
saturation run on the RTL, takes the full design through the layout flow to
the GDS, and runs the floorplan, flow, equivalence, early sign-off,
clock-tree, scan-clock, scan-chain, shift-simulation and hand-off-view checks
on the result. Each of the project's own checks also runs on a bad input that
it must refuse. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow through that stage, in `build/mds/` |
| `make bench` | the sign-off command's lock, design and bench checks |
| `make signoff` | the flow to the GDS, the views, every sign-off check in both modes, the shift-mode power and IR run, the project's own checks, and the hand-off set with its check |
| `make release` | the sign-off command's release run on the built layout, after `make signoff` |
| `make views`, `check-views` | the hand-off views in `build/views/`, and their check |
| `make handoff`, `check-handoff` | the whole hand-off set with its manifest in `build/handoff/`, and its check |
| `make views-commit` | the committed LEF, timing models and scan description in `views/`, refreshed from the final layout |
| `make check-clocks`, `check-scan-clocks`, `scan-chains`, `shift-sim` | the project's own checks on the final layout and netlist |
| `make saturation` | the histogram saturation run on the RTL, with a bin preloaded inside the design |
| `make picture`, `picture-congestion`, `ir-pictures` | `doc/layout.png`, `doc/congestion.png` and the IR maps in `doc/` |
| `make cases` | `tests/cases/` from the reference model |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a folder elsewhere. `FLOW_THREADS` (default 4) sets the threads of each
layout run, and runs repeat exactly at a fixed thread count.

## Tools

The sign-off command `signoff` is required; it judges the design against the
specification's limits in `signoff/mds.limits.toml`. Synthesis, layout,
simulation and equivalence run through the make include `tools/tools.mk`;
`tools/README.rst` names the tools, their versions and the step that each one
runs. OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
sign-off bench, and Python 3 with NumPy runs the generator and the reference
model.

## Contents

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, units, algorithms, decoder, grading, floorplan, verification, model, code, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; `mds_schedule_pkg.sv` is generated |
| `macros/` | behavioural models of the four SRAM macros, for simulation |
| `gen/` | the code and schedule generator |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench, and the shift testbench of the netlist in `tb/scan/` |
| `views/` | the LEF, the four timing models and the scan chain and phase description, generated from the final layout |
| `tests/cases/` | generated stimulus and expected results |
| `flow/` | constraints by mode and one layout script a stage |
| `tools/` | everything that names a tool |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
