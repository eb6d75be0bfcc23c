# Sotkamo-MDS

Sotkamo-MDS is the media defect scanner of a disk-drive controller. It decodes
every codeword that the read channel delivers with a 64-lane layered offset
min-sum LDPC decoder (18,432-bit quasi-cyclic code, five iterations on 6-bit
posteriors), counts unsatisfied checks and low-magnitude posteriors, forms runs
of weak segments along each track, merges them with the adjacent track's runs
and sends the buffer manager a list of defective regions in physical order. It
returns no user data. The block is one level, `mds` (top module `mds_top`),
built flat on ASAP7 with 27 SRAM macros, with a core clock of 1.2 GHz at SS
(0.63 V, 100 C), or 1.333 GHz in its speed grade, and a 900 MHz read-channel
clock.

<img src="doc/layout.png" alt="placed and routed layout of mds at 1.2 GHz, release 1.1" width="480">

## Targets and results

This is release 1.3 of the block: commit `8da8792`, tagged `v1.3`, with one
item of its sign-off open as a fault of the sign-off command (below). Release
1.3 makes the 1.2 GHz product ready for changes in metal alone (Metal-only
changes document). Its base layers, the database that a tape-out takes, are
release 1.1's routed layout with 2,645 spare cells (243.1 um2, 1.87% of
release 1.1's standard-cell area) in 115 groups placed in free sites, their
inputs tied and their ties routed, and nothing else changed. Metal revision 1
of that base adds clearing reads of the three loss counters and a `REVISION`
register (Interface) with 59 of the spares and new wiring alone: no cell is
added, removed, resized or moved, fill included, and 128 nets are rerouted.

`make signoff` on a clean clone of `8da8792` (run 038, 195 minutes) rebuilt
every layout byte for byte and gave SIGNOFF PASS with the release bars to the
ECO of release 1.1, to the speed grade and to the spare base; the project's
own checks, the mask check and all four hand-off sets passed. Metal revision 1
passed 28 checks under the release bars, goals 9 of 10, and failed on the
tenth: the command's count of added cells reads 5, the five free tie cells of
the base that the revision connects, which it counts as fill in the base
while its own frozen item `base_layers` (the same cells in the same places,
fill too) passes. That goal stands in `signoff/pending` with the reason
'tool:', the mask check (`make check-masks`, which fails on any base layer
that differs) stands in for it, and `make signoff` ends with
`signoff: failed: mds-metal` until the command counts those cells right. The
revision remakes 13 masks, M1 to M7 and V1 to V6, against the plan's target of
M1 to M4 and V1 to V3 (open, `metal:masks`). The figures of release 1.3 come
from run 038; those of the speed grade from run 027, which run 038 repeated,
and those of release 1.1 from run 022, which run 038 also repeated.

Release 1.2 (commit `04d3c1d`, tag `v1.2`) added the speed grade: release
1.1's function with the core clock at 1.333 GHz (750 ps at SS), a drop-in for
the 1.2 GHz block with the same outline, pins, pin order, bumps and power
grid, built again from synthesis in its own folder with its own constraints
and sign-off configurations (Speed grade document). It has no spare cells.
Release 1.1 (`v1.1`) is the 1.2 GHz product without spares, and release 1.0
(`v1.0`) its first version; both rebuild as before.

<img src="doc/layout_metal.png" alt="placed and routed layout of metal revision 1 of release 1.3 (make metal-check CHECK=picture)" width="480">

<img src="doc/layout_fast.png" alt="placed and routed layout of the 1.333 GHz speed grade" width="480">

| Target | Specification | 1.2 GHz, release 1.1 | 1.333 GHz, speed grade | 1.2 GHz, release 1.3 base layers | metal revision 1 | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, functional mode | 833.3 ps (1.2 GHz) or 750 ps (1.333 GHz), 3% uncertainty, 5% OCV | setup +50.6 ps (SS), hold +11.4 ps (FF) | setup +30.5 ps (SS), hold +11.1 ps (FF) | setup +50.7 ps (SS), hold +11.4 ps (FF) | setup +50.7 ps (SS), hold +11.4 ps (FF) | runs 022, 027, 038 |
| Shift mode, 250 MHz in four phases | setup and hold met | setup +285.5 ps, hold +11.4 ps | setup +275.4 ps, hold +11.1 ps | setup +285.2 ps, hold +11.4 ps | setup +285.2 ps, hold +11.4 ps | runs 022, 027, 038 |
| Throughput | codeword cycles x lanes at most 307,200 (4,800 at 64 lanes) | 4,737 x 64 = 303,168; 4.67 Gb/s | 4,738 x 64 = 303,232; 5.19 Gb/s | 4,737 x 64 = 303,168 | 4,737 x 64 = 303,168 | `test=workload`, runs 022, 027, 038 |
| Size | about 80,000 cells | 69,592 cells synthesized | 69,592 cells synthesized | 69,592 cells synthesized, 2,645 spares | 69,660 cells synthesized from its RTL; layout keeps the base's cells | runs 022, 027, 038 |
| Utilization | 56% at RTL freeze | 56.09% at release 1.0's placement | 56.09% at placement; +5.3% of cell area from tree, repair and hold buffers | as release 1.1; spares 243.1 um2 (1.87% of cell area) | as the base | runs 017, 027, 038 |
| Outline | 1.6:1; die at most 63,400 um2 | die 317.95 x 198.72 um, 63,183 um2 | the same, abstract equal to release 1.1's in size, pins, layers and shapes | the same, abstract equal to release 1.1's | the same, abstract equal to release 1.1's | runs 022, 027, 038 |
| SLVT share | at most 25% of cells | 6.2% (5,207 of 84,260) | 6.6% (5,511 of 83,733) | 6.0% (5,207 of 86,905 placed cells) | the base's | runs 022, 027, 038 |
| Scan chains | 24 in four phase groups, balanced within 2% | 741 to 749 flip-flops (1.1%) | 743 to 744 flip-flops (0.1%) | 741 to 749 flip-flops, release 1.1's chains; 115 spare flip-flops outside them | the base's chains | runs 022, 027, 038 |
| Clock trees | insertion at most 380 ps, skew within 60 ps | clk 304.4 / 38.9 ps, rc_clk 223.4 / 4.5 ps at SS | clk 314.0 / 35.4 ps, rc_clk 219.9 / 6.5 ps at SS | clk 304.4 / 38.9 ps at SS, as release 1.1 | the base's trees | runs 022, 027, 038 |
| Hold buffers | under 7% of cell area | 3.70% (6,283) | 3.23% (5,499) | 3.63% of a larger cell area | the base's | runs 022, 027, 038 |
| Signal layers, routing | M1 to M7, no router violation | no wire above M7, 0 violations | no wire above M7, 0 violations | no wire above M7, 0 violations | M1 to M7 and V1 to V6 remade, 0 violations | runs 022, 027, 038 |
| Static IR drop | 2.4% at each workload's power | functional 1.93% / 1.70% at 112.0 mW; shift 0.28% / 0.33% at 33.3 mW | functional 2.12% / 1.84% at 122.6 mW; shift 0.31% / 0.31% at 34.1 mW | functional 1.93% / 1.70% at 112.0 mW; shift 0.28% / 0.33% at 33.3 mW | functional 1.93% / 1.70% at 112.0 mW; shift 0.28% / 0.33% at 33.3 mW | runs 022, 027, 038 |
| Equivalence | final netlist equal to the RTL | equal, in CI and at sign-off | equal, in CI and at sign-off | equal to release 1.1's RTL | equal to its patched RTL | runs 022, 027, 038 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 99.31% / 97.64%; 29 of 30, 18 of 20 | 12 runs pass at 0.75 ns; 99.31% / 97.64%; 29 of 30, 18 of 20 | release 1.1's | 12 runs pass, with the new sequences; 99.31% / 97.65%; 29 of 30, 18 of 20 | runs 022, 027, 038 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | SIGNOFF PASS with the release bars, 29 checks; shift power and IR pass | SIGNOFF PASS with the release bars, 29 checks (lock not applicable outside the checkout, where it passes); shift power and IR pass | under the release bars 28 checks pass and goals fail on cells_added alone: 5 for the five free tie cells it connects, a 'tool:' row, with the mask check standing in; shift power and IR pass | runs 022, 027, 038 |

The SRAMs have typical-only timing views, so every timing figure that
involves them is an estimate, and their power is the specification's figure,
scaled with the clock for the speed grade (3.33 mW and 0.33 mW). At a slow
corner scaled from the kit's own flip-flops (1.46 times the typical arcs and
setup), the speed grade's SRAM reads keep +25.8 ps and its writes +22.6 ps
(estimates, run 027).

<img src="doc/ir_func_VDD.png" alt="static VDD drop in the functional workload of release 1.1" width="480">

## Status

Release 1.3 (commit `8da8792`, tag `v1.3`): the spare stage (`make
spare-layout`) puts 115 groups of 23 spare cells on release 1.1's routed
database by the plan of the Metal-only changes document, and the metal stage
(`make metal-layout`) maps metal revision 1 onto them, routes its nets on M2
to M4 in a scratch layout that holds every other wire, and times both modes.
`make spare-checks`, `metal-checks`, `check-masks`, `spare-handoff` and
`metal-handoff` run the project's own checks and build the hand-off sets (the
revision's with the list of masks it remakes). `make signoff` takes release
1.1, the speed grade, the spare base and metal revision 1 through sign-off in
both modes; on a clean clone of `8da8792` it ran 195 minutes (run 038) and
every run and check passed but metal revision 1's under the release bars,
which stops on the command's count of added cells (above). Release 1.0 is not
signed off again there: its DEF is rebuilt byte for byte and compared with
`eco/release_1_0.sha256`, and its SIGNOFF PASS stands in runs 017 and 022. The
review of the plan (findings M1 to M14) is in the design review. The commits
after `8da8792` add CI's run of the base's answer at the new addresses (`make
metal-base-answer`), correct two lines of `make signoff`'s summary, name the
spare and metal layouts' pictures, and add the records; CI passed on clean
clones of `fa5c9cf` and `532d5ae` (13 of 13 steps, 20 to 22 minutes).

Release 1.2 adds the speed grade to release 1.1. `make signoff` on a clean
clone builds release 1.0, the ECO of release 1.1 and the speed grade, runs
every sign-off check of each in both modes (the ECO's and the speed grade's
functional runs with the release bars), the project's own checks on the ECO's
and the speed grade's layouts, and the hand-off sets of both with their
checks. On a clean clone of `04d3c1d` it ended with every run and check
passed in about 126 minutes (run 028), and `make ci` passed 10 of 10 steps in
16 minutes. `make fast-handoff` builds and checks the speed grade's set in
`build/fast/handoff/`.

What the speed grade changes: the core clock (750 ps) and what follows from a
new layout, namely the clock arrival at the port registers, the timing
models, the chain order and the power (integration notes, Speed grades). Its
RTL and bench are release 1.1's, built in `build/fast/src/`. Its layout runs
release 1.0's scripts, linked from `fast/flow/`, with its own functional
constraints and its own layout constraints, which time the SRAMs 1.46 times
slower and hold the functional launch into `scan_out`. No RTL change, no
floorplan change and no change of a release 1.0 script was needed. A bench
assertion on the run detector's registered comparisons runs beside the
grade's bench (`make fast-compare`).

Release 1.0 stays rebuildable: its RTL (frozen at commit `2863629`),
testbench and layout scripts are unchanged in this tree, `make finish`
rebuilds its routed database in `build/mds/` byte for byte, and the ECO of
release 1.1 starts from that database only if its DEF matches the checksum in
`eco/release_1_0.sha256`. The tags `v1.0` and `v1.1` mark their own commits.
The RTL change and the test change of release 1.1 are the patches in `eco/`,
which make applies to copies in `build/eco/src/` and `build/fast/src/`.

Done: the specification with the interface, unit, algorithm, decoder,
grading, floorplan, ECO, speed-grade and integration documents; the design
review table, with the review rounds of release 1.1 and of the speed grade;
the code and schedule generator; the bit-exact reference model and its cases;
the RTL; the self-checking testbench with twelve runs; constraints for both
modes at both clocks; the flow from synthesis through scan insertion, the
clock tree, routing and the GDS; the ECO stage; the speed grade's layout; the
hand-off sets (GDS, LEF, timing models for each mode at SS and FF, netlists
with and without supply ports, SPEF at each corner, the constraints of each
mode, the scan chain and phase description, IR maps of both workloads, and a
manifest), with release 1.1's LEF, timing models and scan description in
`views/` and the speed grade's in `fast/views/`; the integration notes; the
project's own checks of the floorplan, clock trees, hold buffers, scan
chains, shift, scan clocks, hand-off views, four-state reset behaviour, the
speed grade's abstract against release 1.1's and the run detector's
comparisons; the Metal-only changes document with its spare plan, the spare
and metal stages, metal revision 1's RTL and bench patches, the mask check and
the base's answer at the new addresses; and CI.

Open:

* three surviving mutants that no test at the ports can see, listed with their
  reasons in the verification document;
* the SRAMs' timing and power rest on the kit's typical-only views, so the
  figures that involve them are estimates;
* antennas are not judged, because the ASAP7 kit defines no antenna rules;
* at 32 lanes a visit grades the codewords of one parity only, and LANES 32
  is not verified;
* a skipped sector read again later in the same visit is not graded (firmware
  ends the track first);
* the back-pressure guarantee of 5,400 cycles is derived for both grades but
  not tested;
* the bench's runs take 87 to 111 s against the sign-off command's aim of
  40 s (142 s with metal revision 1's sequences);
* metal revision 1 remakes M5 to M7 and V4 to V6 besides the plan's M1 to M4 and
  V1 to V3, because thirteen nets of the change reach above M4 in the base and
  the router routes such a net anew (runs 030 to 034);
* metal revision 1 is not signed off under the release bars: the sign-off
  command counts the five free tie cells that it connects as added cells
  (5 against a goal of 0) while its `base_layers` item passes, a 'tool:' row
  in `signoff/pending`, with the mask check standing in (runs 035 and 038);
* the speed grade has no spare cells, so any change of it needs a full mask
  set.

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

It checks the generated files against their generators, runs the reference
model's self-test, and on the patched RTL runs the sign-off command's lock,
design, bench, coverage and mutant checks, the four-state check after reset,
the histogram saturation run, the bench assertion on the run detector's
comparisons, and the revision's bench sequences on release 1.1's RTL, which
the base keeps, expecting the base's answer at the new addresses (`make
metal-base-answer`). Beside them a second line takes release 1.0 through the
layout flow to the GDS with its floorplan check, runs the ECO on that
database, and runs the floorplan, flow, equivalence, early sign-off,
clock-tree, scan-clock, scan-chain, shift-simulation and hand-off-view checks
on the ECO's layout. A third line takes the speed grade through the flow to
the GDS and runs its floorplan, flow and equivalence checks, its early
sign-off and the check of its abstract. A fourth line builds the spare base
and metal revision 1 on the ECO's layout and runs their floorplan, flow and
equivalence checks and the mask check. Each of the project's own
checks also runs on a bad input that it must refuse. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | release 1.0's flow through that stage, in `build/mds/` |
| `make eco-src`, `eco-synth`, `eco-layout` | the patched sources, their synthesis and the ECO on release 1.0's database, in `build/eco/` |
| `make eco-check CHECK=target` | one of the flow's targets below on the ECO's layout |
| `make fast-src`, `fast-layout`, `fast-views`, `fast-checks` | the speed grade's sources, its flow to the GDS, its views and its own checks, in `build/fast/` |
| `make fast CHECK=target` | one of the flow's targets below on the speed grade's layout |
| `make fast-compare`, `fast-check-lef`, `fast-handoff`, `fast-release` | the comparison assertion, the drop-in check of the abstract, the speed grade's hand-off set with its check, and its release run |
| `make spare-layout`, `spare-checks`, `spare-handoff` | release 1.3's base layers: spares on release 1.1's database, the flow's checks and the hand-off set, in `build/spare/` |
| `make metal-src`, `metal-synth`, `metal-layout`, `metal-checks`, `metal-handoff` | metal revision 1: its sources, their synthesis for equivalence, the change on the spares, the flow's checks and the hand-off set with its list of masks, in `build/metal/` |
| `make spare-check CHECK=target`, `metal-check CHECK=target` | one of the flow's targets below on the spare base or the revision |
| `make metal-base-answer`, `metal-base-answer-bad` | the revision's sequences expecting the base's answer at the four new addresses, on release 1.1's RTL, and the same on the revision's RTL, which must fail |
| `make check-masks`, `check-masks-bad` | the masks that the revision remakes, from its GDS and the base's, and the check on a copy with a moved cell |
| `make bench` | the sign-off command's lock, design and bench checks on the patched RTL |
| `make signoff` | release 1.0's layout rebuilt against its checksum, the layouts of release 1.1, the speed grade, the spare base and metal revision 1, every sign-off check of each in both modes with the release bars, the project's own checks on each, and their hand-off sets with their checks |
| `make release` | the sign-off command's release run on the ECO's layout, after `make signoff` |
| `make views`, `check-views` | the hand-off views in `build/views/`, and their check |
| `make handoff`, `check-handoff` | the whole hand-off set with its manifest in `build/handoff/`, and its check |
| `make views-commit` | the committed LEF, timing models and scan description in `views/`, refreshed from the final layout |
| `make check-clocks`, `check-scan-clocks`, `scan-chains`, `shift-sim` | the project's own checks on the final layout and netlist |
| `make saturation` | the histogram saturation run on the RTL, with a bin preloaded inside the design |
| `make picture`, `picture-congestion`, `ir-pictures` | `doc/layout.png`, `doc/congestion.png` and the IR maps in `doc/`, from the layout in `build/mds/` (`make eco-check CHECK=picture` draws the committed `doc/layout.png`, release 1.1's); `make metal-check CHECK=picture` draws `doc/layout_metal.png` and `make fast CHECK=picture` `doc/layout_fast.png` |
| `make cases` | `tests/cases/` from the reference model |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a folder elsewhere. `FLOW_THREADS` (default 4) sets the threads of each
layout run, and runs repeat exactly at a fixed thread count.

## Tools

The sign-off command `signoff` is required; it judges the design against the
specification's limits in `signoff/mds.limits.toml`, and the speed grade
against `signoff/mds_fast.limits.toml`. Synthesis, layout,
simulation and equivalence run through the make include `tools/tools.mk`;
`tools/README.rst` names the tools, their versions and the step that each one
runs. OpenROAD draws the pictures, KLayout merges the GDS and its Python module
compares the masks of two GDS files, Verilator runs the
sign-off bench, and Python 3 with NumPy runs the generator and the reference
model.

## Contents

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, units, algorithms, decoder, grading, floorplan, verification, model, code, ECO, speed grade, metal-only changes, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; `mds_schedule_pkg.sv` is generated |
| `macros/` | behavioural models of the four SRAM macros, for simulation |
| `gen/` | the code and schedule generator |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench, and the shift testbench of the netlist in `tb/scan/` |
| `views/` | the LEF, the four timing models and the scan chain and phase description, generated from the final layout |
| `tests/cases/` | generated stimulus and expected results |
| `flow/` | constraints by mode, one layout script a stage, the ECO stage, the spare and metal stages and the mask check |
| `eco/` | release 1.1's RTL and test patches, the changed registers, release 1.0's and release 1.1's checksums and the ECO's make rules; `eco/metal/` holds metal revision 1's RTL and test patches |
| `fast/` | the speed grade: its make rules, design description generator, layout scripts (links to `flow/`) and constraints, class timing, drop-in check, comparison assertion and committed views |
| `tools/` | everything that names a tool |
| `signoff/` | the sign-off configurations of release 1.0, the ECO, the speed grade, the spare base and metal revision 1, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
