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

This is release 1.1 of the block, commit `60180cd`, tagged `v1.1`. It is
an ECO on the routed database of release 1.0: a track now stores at most one
revolution, so its REGION records ascend for any order of positions, which
release 1.0 promised but did not keep for a track read for more than one
revolution (ECO document). The figures come from run 022, recorded in
`runs/`: `make signoff` on a clean clone of that commit, which rebuilt
release 1.0's layout byte for byte, ran the ECO on it and gave SIGNOFF PASS
for both in both modes, the ECO's functional run with the release bars. Run
022 also passed `make ci` on a clean clone of the same commit, 7 of 7 steps in
about 20 minutes. Later commits change only records, documents, pictures and
the configuration of `make bench`, which now runs the patched bench.

| Target | Specification or ECO goal | Result | Source |
| --- | --- | --- | --- |
| Core clock at SS, functional mode | 833.3 ps with 25 ps uncertainty and 5% OCV; the ECO keeps +41.7 ps of setup and +10 ps of hold | sign-off on extracted parasitics: setup +50.6 ps (SS), hold +11.4 ps (FF) | run 022 |
| Shift mode, 250 MHz in four phases | setup and hold met; the ECO keeps +10 ps of hold | setup +285.5 ps, hold +11.4 ps | run 022 |
| Throughput | codeword cycles x lanes at most 307,200 (4,800 at 64 lanes) | 4,737 x 64 = 303,168 | `test=workload`, run 022 |
| Size | about 80,000 cells; LANES 64 or 32 | 69,592 cells synthesized from the patched RTL at LANES 64 (69,488 as the size check counts them) | run 022 |
| ECO size | at most 480 cells added, 400 removed and 1,100 nets rerouted (ECO document) | 315 cells added (37 of them registers), 9 removed, 498 nets rerouted; ports, pins, pin order, outline, placement and clock tree of release 1.0 kept but for those cells | run 022 |
| Utilization | 56% at RTL freeze | 56.09% of a 60,970 um2 core at release 1.0's placement, which the ECO keeps | run 017 |
| Outline | 1.6:1; die at most 63,400 um2 | die 317.95 x 198.72 um, 63,183 um2, 1.600:1, unchanged by the ECO | run 022 |
| SLVT share | at most 25% of cells | 6.2% of the cells of the final layout (5,207 of 84,260) | run 022 |
| Scan chains | 24 in four phase groups, balanced within 2% | 24 chains of 741 to 749 flip-flops (1.1%); every chain shifts in the netlist simulation; every scan register on its group's root multiplexer | run 022 |
| Clock trees | insertion at most 380 ps, skew within 60 ps | clk 304.4 ps and 38.9 ps, rc_clk 223.4 ps and 4.5 ps, at SS over every register and SRAM clock pin | run 022 |
| Hold buffers | under 7% of cell area | 3.70% (6,283 buffers) | run 022 |
| Signal layers, routing | M1 to M7, no router violation | no signal wire above M7, 0 violations, 0 opens; the kit has no antenna rules, so antennas are not judged | run 022 |
| Static IR drop | 2.4% at each workload's power | functional 1.93% VDD, 1.70% VSS at 112.0 mW; shift 0.28% and 0.33% at 33.3 mW; SRAMs at 3 mW and 0.3 mW | run 022 |
| Equivalence | final netlist equal to the RTL | the ECO's netlist equal to the patched RTL with scan held off, in CI and by the sign-off command's equiv and rtl checks | run 022, `make equiv` |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass on the patched RTL, 2 of them the revolution cases; 99.31% lines, 97.64% branches; 29 of 30 and 18 of 20 caught | run 022 |
| Sign-off | SIGNOFF PASS | release 1.0's layout: SIGNOFF PASS in both modes; the ECO: SIGNOFF PASS with the release bars and nothing open, 30 checks, goals 8 of 8, committed views equal to the built ones; its shift-mode power and IR run passed | run 022 |

The macros have typical-only timing views, so every timing figure above is an
estimate, and their power is the specification's figure.

<img src="doc/ir_func_VDD.png" alt="static VDD drop in the functional workload" width="480">

## Status

Release 1.1 is commit `60180cd`. On a clean clone of it `make signoff`
rebuilds release 1.0's layout, checks it against the released checksum, runs
the ECO on it, gives SIGNOFF PASS for both layouts in both modes, passes every
own check of the project on the ECO's layout, and builds the hand-off set from
the ECO's database with its check (run 022). `make handoff` and `make
check-handoff` build and check the set of release 1.0; `make eco-check
CHECK=handoff` and `make eco-check CHECK=check-handoff` those of release 1.1,
in `build/handoff/`.

What changed from release 1.0: the run detector keeps the first and last
stored codeword of each track and a flag, and discards the counts of a
codeword outside the stored revolution (Interface, Tracks). Such a codeword
counts in `DECODED` and the histograms but gives no region, no SKIP record and
no count in `SKIPPED`. A visit still gives one TRACK record, and the next track
is joined with it. Firmware changes `SECTORS_PER_WEDGE` only between tracks and
ends the track before it retries a skipped sector. Pins, outline, power grid
and bumps are those of release 1.0, and the port arcs of the timing models
moved by at most 0.5 ps (integration notes).

Release 1.0 stays rebuildable: its RTL (frozen at commit `2863629`),
testbench and layout scripts are unchanged in this tree, `make finish` rebuilds its routed database in
`build/mds/` byte for byte, and the ECO starts from that database only if its
DEF matches the checksum in `eco/release_1_0.sha256`. The tag `v1.0` marks
release 1.0's own commit, whose README and views are those of release 1.0.
The RTL change and the test change of release 1.1 are the patches in `eco/`,
which make applies to a copy in `build/eco/src/`.

Done: the specification (`doc/spec.rst`) with the interface, unit, algorithm,
decoder, grading, floorplan, ECO and integration documents; the design review
table (`doc/design_review.rst`), with the two review rounds of release 1.1;
the code and schedule generator; the bit-exact reference model and its cases,
ten of them for the revolution rule; the RTL of every unit at full size with
all 27 macros behind wrappers; the self-checking testbench with twelve runs;
constraints for the functional and shift modes; the flow from synthesis
through scan insertion, the clock tree, routing and the GDS at the frozen
outline; the ECO stage on the routed database; the hand-off set (GDS, LEF,
timing models for each mode at SS and FF, netlists with and without supply
ports, SPEF at each corner, the constraints of each mode, the scan chain and
phase description, IR maps of both workloads, and a manifest), with the LEF,
the timing models and the scan description of release 1.1 committed in
`views/`; the integration notes; the project's own checks of the floorplan,
clock trees, hold buffers, scan chains, shift, scan clocks, hand-off views and
four-state reset behaviour; and CI.

Open:

* three surviving mutants that no test at the ports can see, listed with their
  reasons in the verification document;
* the SRAMs' timing and power rest on the kit's typical-only views, so the
  figures that involve them are estimates;
* antennas are not judged, because the ASAP7 kit defines no antenna rules;
* at 32 lanes a visit grades the codewords of one parity only, and grading
  both needs a second visit or the runs of two revolutions merged into one
  order. LANES 32 elaborates and synthesizes but is not verified, and removes
  only 9% of the cells rather than a third, because each lane keeps the state
  of two rows;
* a skipped sector read again later in the same visit is not graded (firmware
  ends the track first).

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

It checks the generated files against their generators, runs the reference
model's self-test, and on the patched RTL runs the sign-off command's lock,
design, bench, coverage and mutant checks, the four-state check after reset
and the histogram saturation run. Beside them it takes release 1.0 through the
layout flow to the GDS with its floorplan check, runs the ECO on that
database, and runs the floorplan, flow, equivalence, early sign-off,
clock-tree, scan-clock, scan-chain, shift-simulation and hand-off-view checks
on the ECO's layout. Each of the project's own checks also runs on a bad input
that it must refuse. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | release 1.0's flow through that stage, in `build/mds/` |
| `make eco-src`, `eco-synth`, `eco-layout` | the patched sources, their synthesis and the ECO on release 1.0's database, in `build/eco/` |
| `make eco-check CHECK=target` | one of the flow's targets below on the ECO's layout |
| `make bench` | the sign-off command's lock, design and bench checks on the patched RTL |
| `make signoff` | both layouts to the GDS, every sign-off check of both in both modes (the ECO's with the release bars), the project's own checks on the ECO's layout, and its hand-off set with its check |
| `make release` | the sign-off command's release run on the ECO's layout, after `make signoff` |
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
| `flow/` | constraints by mode, one layout script a stage, and the ECO stage |
| `eco/` | release 1.1's RTL and test patches, the changed registers, release 1.0's checksum and the ECO's make rules |
| `tools/` | everything that names a tool |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
