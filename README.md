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

The layout and sign-off figures come from run 011, recorded in `runs/`: the
flow rebuilt from the power grid on, the whole sign-off with `--record`, the
shift-mode power and IR run, and the project's own checks, all on commit
`d171d6a`. Runs 012 and 013 repeated all of it with `make signoff` on clean
clones of commits `bb6af97` and `0b25061`, which gave the same layout and
SIGNOFF PASS; run 013 added the faulty-macro BIST run. `make ci` passed 7 of
7 steps on a clean clone of commit `0b25061`, in 28 minutes. Later commits
changed only records and documents.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock at SS, functional mode | 833.3 ps with 25 ps uncertainty and 5% OCV | sign-off on extracted parasitics: setup +41.3 ps (SS), hold +12.0 ps (FF) | run 011 |
| Shift mode, 250 MHz in four phases | setup and hold met | setup +94.4 ps, hold +12.0 ps, sign-off | run 011 |
| Throughput | codeword cycles x lanes at most 307,200 (4,800 at 64 lanes) | 4,737 x 64 = 303,168 | `test=workload`, run 011 |
| Size | about 80,000 cells; LANES 64 or 32 | 69,491 cells at the first synthesis (run 004), 69,383 now; 63,229 at LANES 32 (run 005); LANES 64 chosen | runs 004, 005, 011 |
| Utilization | 56% | 54.9% of a 62,327 um2 core | run 011 |
| Outline | 1.6:1 | die 321.41 x 200.88 um, 1.600:1 | run 011 |
| SLVT share | at most 25% of cells | 4.1% (3,148 of 76,789 placed cells) | run 011 |
| Scan chains | 24 in four phase groups, balanced within 2% | 24 chains of 741 to 742 flip-flops; every chain shifts in the netlist simulation; every scan register on its group's root multiplexer | run 011 |
| Clock trees | insertion at most 380 ps, skew within 60 ps | clk 302.6 ps and 40.8 ps, rc_clk 219.5 ps and 2.7 ps, at SS over every register and SRAM clock pin | run 011 |
| Hold buffers | under 7% of cell area | 3.83% (6,448 buffers) | run 011 |
| Signal layers, routing | M1 to M7, no overflow, no router violation | no signal wire above M7, 0 violations, 0 opens; the kit has no antenna rules, so antennas are not judged | run 011 |
| Static IR drop | 2.4% at each workload's power | functional 1.96% VDD, 1.79% VSS at 112.1 mW; shift 0.34% and 0.27% at 32.9 mW; SRAMs at 3 mW and 0.3 mW | run 011 |
| Equivalence | final netlist equal to the RTL | equivalent with scan held off, in CI and by the sign-off command's equiv and rtl checks | run 011, `make equiv` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 10 runs pass; 99.01% lines, 97.35% branches; 29 of 30 and 18 of 20 caught | run 013 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed and 5 with nothing to judge, record 18 of 18 within 2%; shift power and IR passed | runs 012, 013, `make signoff` on a clean clone |

The macros have typical-only timing views, so every timing figure above is an
estimate, and their power is the specification's figure.

<img src="doc/ir_func_VDD.png" alt="static VDD drop in the functional workload" width="480">

## Status

The sign-off command gives SIGNOFF PASS (runs 012 and 013), and every own check of the
project passes. The RTL is frozen.

Done: the specification (`doc/spec.rst`) with the interface, unit, algorithm,
decoder, grading, floorplan and integration documents; the design review table
(`doc/design_review.rst`); the code and schedule generator; the bit-exact
reference model and its cases; the RTL of every unit at full size with all 27
macros behind wrappers; the self-checking testbench with ten runs; constraints
for the functional and shift modes; the flow from synthesis through scan
insertion, the clock tree, routing and the GDS; the hand-off views (LEF, a
timing model for each mode and corner, SPEF, the scan chain and phase
description in `views/`, IR maps); the project's own checks of the clock
trees, hold buffers, scan chains, shift, scan clocks, views and four-state
reset behaviour; and CI, which runs the bench, coverage and mutants and the
flow through the GDS with those checks.

RTL freeze: the RTL (`rtl/`) is frozen at commit `2863629`, its last change.
The runs of the first full pass called for no RTL change. A later change needs
a reason from a report, a review or a failing test. The SRAM models in
`macros/`, which only simulation reads, later gained an optional stuck data
bit for the memory BIST test, because two mutants survived for want of a
failing macro; without its plusarg they behave as before.

Open:

* the limit `cells = 160000` states twice the specification's planned size of
  about 80,000 cells; it stands in `signoff/pending` as `limit_cells`;
* three surviving mutants that no test at the ports can see, listed with their
  reasons in the verification document;
* the SRAMs' timing and power rest on the kit's typical-only views.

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
| `make signoff` | the flow to the GDS, every sign-off check in both modes, the shift-mode power and IR run, the project's own checks, the views and the IR maps |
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
