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

The layout and sign-off figures come from runs 008 to 010, recorded in
`runs/`, made from commit `5cbfdcb`; no RTL file, constraint of the flow or
layout script that they depend on has changed since. The bench and mutant
figures come from the sign-off command's checks on commit `ab01adf`, and
`make ci` passed on a clean clone of that commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Core clock at SS, functional mode | 833.3 ps with 25 ps uncertainty and 5% OCV | setup WNS +29.4 ps placed (run 008); sign-off on extracted parasitics: setup +24.8 ps, hold +12.6 ps | runs 008, 009 |
| Shift mode, 250 MHz in four phases | setup and hold met | setup +100.7 ps, hold +13.0 ps routed | run 008 |
| Throughput | codeword cycles x lanes at most 307,200 (4,800 at 64 lanes) | 4,737 x 64 = 303,168 | `test=workload`, sign-off bench check |
| Size | about 80,000 cells; LANES 64 or 32 | 69,491 cells at the first synthesis (run 004), 69,410 now; 63,229 at LANES 32 (run 005); LANES 64 chosen | runs 004, 005 |
| Utilization | 56% | 54.9% of a 62,327 um2 core | run 008 |
| Outline | 1.6:1 | die 321.41 x 200.88 um, 1.600:1 | run 008 |
| SLVT share | at most 25% of cells | 3.9% | run 008 |
| Scan chains | 24, balanced within 2% | 24 chains of 741 to 742 flip-flops | run 008 |
| Signal layers | M1 to M7 | no signal wire above M7, 0 router violations | run 008 |
| Equivalence | final netlist equal to the RTL | equivalent, scan held off, in CI (run 008) and by the sign-off command's equiv and rtl checks (run 009) | runs 008, 009 |
| Bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 9 runs pass; 27 of 30 and 18 of 20 caught | sign-off command, `make ci-function` |
| Insertion delay, skew | at most 380 ps, within 60 ps | clk 316.8 ps and 31.0 ps, rc_clk 259.4 ps and 14.5 ps, at SS over every register and SRAM clock pin | run 010 |
| Hold buffers | under 7% of cell area | 3.76% (6,396 buffers) | run 010 |
| Static IR drop | 2.4% at each workload's power | functional: 3.12% VDD, 4.51% VSS, with the kit's SRAM power; shift: not run | open, run 009 |
| Power | | 72.25 mW on `test=workload` at TT, with the kit's SRAM power | run 009 |
| Sign-off | SIGNOFF PASS | first whole run: 22 checks pass, among them slack, clocks, electrical, DRC, LVS, gatesim, coverage and mutants; structure, crossings, grid, equiv and rtl pass after the configuration was completed; IR and record open | run 009, `signoff/pending` |

The macros have typical-only timing views, so every timing figure above is an
estimate.

## Status

The design is not signed off.

Done: the specification (`doc/spec.rst`) with the interface, unit, algorithm,
decoder, grading, floorplan and integration documents; the design review table
(`doc/design_review.rst`); the code and schedule generator; the bit-exact
reference model and its cases; the RTL of every unit at full size with all 27
macros behind wrappers; the self-checking testbench with nine runs; constraints
for the functional and shift modes; the flow from synthesis through scan
insertion, the clock tree, routing and the GDS; and CI, which runs the bench,
the mutants and the flow through detailed routing with the floorplan, flow,
equivalence, four-state and early sign-off checks.

Open:

* the sign-off items in `signoff/pending`: static IR drop over the limit with
  the kit's SRAM power, and the recorded figures;
* coverage in CI;
* the project's own shift simulation through every chain, the trace of each
  scan register's clock to its group's multiplexer, and the shift-mode IR
  drop;
* the hand-off views (LEF, Liberty, SPEF, the scan chain description, IR maps);
* five surviving mutants that no test at the ports can see, listed with their
  reasons in the verification document.

Known limits of the design as built: LANES 32 elaborates and synthesizes but is
not verified, and removes only 9% of the cells rather than a third, because
each lane keeps the state of two rows; a track longer than one revolution gives
regions out of order.

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

It checks the generated files against their generators, runs the reference
model's self-test, runs the sign-off command's lock, design, bench and mutant
checks, takes the full design through the layout flow, and runs the floorplan,
flow, equivalence and early sign-off checks on the result. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow through that stage, in `build/mds/` |
| `make bench` | the sign-off command's lock, design and bench checks |
| `make signoff` | every sign-off check on the last layout |
| `make picture` | `doc/layout.png` from the final DEF |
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
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected results |
| `flow/` | constraints by mode and one layout script a stage |
| `tools/` | everything that names a tool |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
