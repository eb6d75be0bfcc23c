# Sotkamo-MDS

Sotkamo-MDS is the media defect scanner of a disk-drive controller. It decodes
every codeword that the read channel delivers with a 64-lane layered offset
min-sum LDPC decoder (18,432-bit quasi-cyclic code, five iterations on 6-bit
posteriors), counts unsatisfied checks and weak posteriors, and sends the
buffer manager the defective regions of each track in physical order. It
returns no user data. The block is one level, `mds` (top module `mds_top`),
built flat on ASAP7 with 27 SRAM macros and a 900 MHz read-channel clock. It
comes in two speed grades with one outline, pin list and power grid, with the
core clock at 1.2 GHz or 1.333 GHz at SS (0.63 V, 100 C). Each grade ships as
base layers with spare cells and as metal revision 1 on those layers.

<img src="doc/layout_small.png" alt="routed layout of metal revision 1 of the 1.2 GHz block (doc/layout_metal.png, scaled by make readme-picture)" width="320">

This is release 1.4, commit 1726ff0. It gives the 1.333 GHz grade base
layers with spare cells and a metal revision 1, as release 1.3 did for the
1.2 GHz grade, and tests the back-pressure guarantee (Interface,
Back-pressure). Earlier releases are described in the release notes in
`doc/`. The two bases are signed off. The two revisions are not, because the
sign-off command counts the free tie cells that they connect as added cells
(see Open).

## Targets and results

Every figure comes from the release run, run 043, on a clean clone of the
release commit, unless it names another run. The SRAMs have typical-only
views, so every timing figure that involves them is an estimate, and their
power is the specification's figure, scaled with the clock at 1.333 GHz.

| Target | Specification | 1.2 GHz base | 1.2 GHz revision 1 | 1.333 GHz base | 1.333 GHz revision 1 |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | PASS, 29 checks | 27 checks pass; `cells_added` fails, gate-level run timed out (Open) | PASS, 29 checks | 27 checks pass; `cells_added` fails, gate-level run timed out (Open) |
| Functional setup (SS) / hold (FF) | 833.3 ps or 750 ps clock, 3% setup uncertainty, 8 ps hold, 5% OCV | +50.7 / +11.4 ps | +50.7 / +11.4 ps | +30.5 / +11.1 ps | +30.3 / +11.1 ps |
| Shift setup / hold | 250 MHz in four phases | +285.2 / +11.4 ps | +285.2 / +11.4 ps | +275.4 / +11.1 ps | +275.4 / +11.1 ps |
| Throughput | codeword cycles x lanes at most 307,200 | 4,737 x 64 | 4,737 x 64 | 4,738 x 64 | 4,738 x 64 |
| Static IR drop, VDD / VSS | 2.4% at each workload's power | 1.93% / 1.70% at 112.0 mW; shift 0.28% / 0.33% at 33.3 mW | 1.93% / 1.70% at 112.0 mW; shift 0.28% / 0.33% at 33.3 mW | 2.12% / 1.84% at 122.6 mW; shift 0.31% / 0.31% at 34.1 mW | 2.12% / 1.84% at 122.6 mW; shift 0.31% / 0.31% at 34.1 mW |
| Die | 1.6:1, at most 63,400 um2 | 317.95 x 198.72 um, 63,183 um2 | the same | the same | the same |
| Cells | about 80,000 | 69,592 synthesized, 2,645 spares | 69,660 synthesized, 59 spares used | 69,592 synthesized, 2,806 spares | 69,660 synthesized, 77 spares used |
| Clock tree, insertion / skew at SS | at most 380 / 60 ps | 304.4 / 38.9 ps | the base's | 314.0 / 35.4 ps | the base's |
| Scan chains | 24, balanced within 2% | 741 to 749 flip-flops | the base's | 743 to 744 flip-flops | the base's |
| SLVT share, hold buffers | at most 25% of cells, under 7% of cell area | 6.0%, 3.63% | the base's | 6.4%, 3.17% | the base's |
| Masks remade | M1 to M4, V1 to V3 (Metal-only changes) | full set | M1 to M7, V1 to V6 | full set | M1 to M6, V1 to V5 |

## Open

* Neither metal revision 1 is signed off under the release bars. The
  sign-off command counts the five free tie cells that each connects as added
  cells (5 against 0), while its frozen item `base_layers`, the same cells in
  the same places, passes. The mask checks (`make check-masks`, `make
  fast-check-masks`) stand in (pending `mds-*metal:goals:cells_added`, runs
  035, 038, 042 and 043).
* In run 043 one gate-level run of each revision gave no verdict within the
  sign-off command's 20 minutes, with CI started beside it; run alone in the
  same clone, both passed 24 of 24. The revisions' longest gate-level runs take
  18 to 19 minutes of one core, so a loaded machine makes them time out.
* The revisions remake 13 masks (1.2 GHz) and 11 masks (1.333 GHz) against
  the plan's M1 to M4 and V1 to V3, because nets of the change reach above M4
  in the base and the router routes such a net anew (pending `metal_masks`,
  runs 030 to 033 and 041).
* A `bm_ready` stall beyond about 80,000 cycles can lose a codeword's
  descriptor, counted in `SKIPPED` but named in no SKIP record; found by hand
  and not in CI (Verification, Back-pressure guarantee).
* Three mutants survive that no test at the ports can see (Verification,
  Mutants).
* The SRAM figures are estimates, and antennas are not judged, because the
  ASAP7 kit defines no antenna rules.
* LANES 32 is not verified, and at 32 lanes a visit grades the codewords of
  one parity only.
* A skipped sector read again later in the same visit is not graded, so
  firmware ends the track before it retries the sector.
* The bench's runs take 87 to 111 s against the sign-off command's aim of
  40 s (142 s with metal revision 1's sequences).

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

On a clean clone of `e71e84c` it passed 16 of 16 steps in 24 minutes. It
checks the generated files against their generators, runs the reference
model's self-test, and on the RTL runs the sign-off command's lock, design,
bench, coverage and mutant checks, the four-state check after reset, the
histogram saturation run, the speed grade's comparison assertion, the base
layers' answer at metal revision 1's new addresses and the back-pressure runs
at both clock periods. Beside them, other
lines take release 1.0 and its ECO, the speed grade, and each spare base
with its metal revision through the layout flow to the GDS. Each layout gets
the floorplan, flow and equivalence checks, release 1.1's layout also early
sign-off and the clock, scan, shift and view checks, the speed grade's early
sign-off and the check of its abstract, and each revision the mask check.
Each of the project's own checks also runs on a bad input that it must
refuse.

`make signoff` rebuilds every layout from a clean checkout; it took 158
minutes in run 043. The four layouts
that ship are signed off by the sign-off command with the release bars (the
functional configuration times both modes, and the shift configuration adds
that workload's power and IR), and each gets the project's own checks and its
hand-off set (GDS, LEF, timing models, netlists, SPEF, SDC, scan chain
description and IR maps). Releases 1.0, 1.1 and 1.2 are rebuilt and their
routed DEFs compared with the committed checksums. Their SIGNOFF PASS stands
in runs 017 and 022 (release 1.0), 022 and 038 (release 1.1), and 027, 028
and 038 (release 1.2). The Makefile has a target for each flow stage and for
each layout's checks and hand-off set.

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a folder elsewhere. `FLOW_THREADS` (default 4) sets the threads of
each layout run, and runs repeat exactly at a fixed thread count.

## Tools

The sign-off command `signoff` is required. It judges the design against the
specification's limits in `signoff/mds.limits.toml`, and the 1.333 GHz grade
against `signoff/mds_fast.limits.toml`. Synthesis, layout, simulation and
equivalence run through the make include `tools/tools.mk`, and
`tools/README.rst` names the tools, their versions and the step that each
one runs. OpenROAD draws the pictures, KLayout merges the GDS and its Python
module compares the masks of two GDS files, Verilator runs the sign-off
bench, and Python 3 with NumPy runs the generator and the reference model.
`.ci/run` installs NumPy and the KLayout module with pip where they are
missing, and fails when a tool is missing.

The documents are in `doc/`, and the run table and run records in `runs/`.
