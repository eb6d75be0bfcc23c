# Sotkamo-MDS

Sotkamo-MDS is the media defect scanner of a disk-drive controller. It decodes
every codeword that the read channel delivers with a 64-lane layered offset
min-sum LDPC decoder (18,432-bit quasi-cyclic code, five iterations on 6-bit
posteriors), counts unsatisfied checks and weak posteriors, and sends the
buffer manager the defective regions of each track in physical order. It
returns no user data. The block is one level, `mds` (top module `mds_top`),
built flat on ASAP7 with 27 SRAM macros and a 900 MHz read-channel clock. It
comes in two speed grades with one outline, pin list and power grid, with the
core clock at 1.2 GHz or 1.333 GHz at SS (0.63 V, 100 C). Each grade is one
layout with spare cells for later metal-only changes.

<img src="doc/layout_small.png" alt="routed layout of the 1.2 GHz block (doc/layout.png, scaled by make readme-picture)" width="320">

This is release 1.5, commit 20bdf2b, signed off in both grades by its release
run (run 048). It mends the BIST command, which a second
BIST_START answered before its test had run, and the descriptor queue, which
cut sectors or a stall after a command could fill and then lose codewords
silently. The back-pressure figures now hold for every stream whose changes of
track are a sector apart (Interface, Back-pressure). Both grades were laid out
again from the mended RTL, and `REVISION` reads 2. Earlier releases are
described in the release notes in `doc/`; their ECO and metal-change scripts
and patches (`eco/`, `flow/eco.mk`, `flow/metal.mk`, `flow/fast_spare.mk`) are
no longer built and run at commit 1668317.

## Targets and results

The figures come from run 048, the release run (`make signoff` on a clean
clone of the release commit), whose layouts are byte for byte those of the
record runs of run 045. The SRAMs have typical-only
views, so every timing figure that involves them is an estimate, and their
power is the specification's figure, scaled with the clock at 1.333 GHz.

| Target | Specification | 1.2 GHz | 1.333 GHz |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Functional setup (SS) / hold (FF) | 833.3 ps or 750 ps clock, 3% setup uncertainty, 8 ps hold, 5% OCV | +73.4 / +11.7 ps | +24.5 / +12.4 ps |
| Shift setup / hold | 250 MHz in four phases | +234.6 / +12.3 ps | +233.1 / +12.4 ps |
| Throughput | codeword cycles x lanes at most 307,200 | 4,737 x 64 | 4,738 x 64 |
| Power and IR drop (VDD / VSS), functional workload | drop at most 2.4% at the workload's power | 112.9 mW, 1.92% / 1.67% | 123.8 mW, 2.12% / 1.84% |
| Power and IR drop (VDD / VSS), shift workload | the same | 33.4 mW, 0.29% / 0.33% | 34.6 mW, 0.37% / 0.30% |
| Die | 1.6:1, at most 63,400 um2 | 317.95 x 198.72 um, 63,183 um2 | the same |
| Utilization at placement | 56% within 0.5 points (the project's bound) | 56.52% (Open) | 56.49% |
| Cells | about 80,000 | 71,579 synthesized, 109 spare groups (1.74%) | 71,326 synthesized, 111 spare groups (1.77%) |
| Clock tree, insertion / skew at SS | at most 380 / 60 ps | 296.3 / 38.5 ps | 326.7 / 38.9 ps |
| Scan chains | 24, balanced within 2% | 748 to 749 flip-flops | 748 to 749 flip-flops |
| SLVT share | at most 25% of cells | 5.7% | 6.8% |

## Open

* The 1.2 GHz layout places 56.52% of its core at placement against the
  project's bound of 56% within 0.5 points, because the mended queue adds
  about 240 um2 of cells inside the outline frozen at RTL freeze (pending
  `utilization`, run 045).
* The design review of the mend (Design review, Release 1.5) found three faults
  that the mend does not touch: a read-channel reset in the cycle after a cut
  codeword's successor starts loses a drop and can hang a later command (R1); a
  register read right after a one-word sector that cut the codeword before it
  does not wait for the new codeword (R4); and a lost descriptor shortens the
  wait of a read queued before it (R5).
* A codeword cut short by a header that no LLR word follows is not retired
  until the next LLR word arrives, so a read or END_OF_SCAN behind it waits
  until then (Verification, Release 1.5).
* Beyond the figures of Interface, Back-pressure, a codeword of a new track can
  be counted in `SKIPPED` but named in no SKIP record; the margins of each
  stream are in Verification, Release 1.5.
* Three mutants survive that no test at the ports can see (Verification,
  Mutants).
* The SRAM figures are estimates, and antennas are not judged, because the
  ASAP7 kit defines no antenna rules.
* LANES 32 is not verified, and at 32 lanes a visit grades the codewords of
  one parity only.
* A skipped sector read again later in the same visit is not graded, so
  firmware ends the track before it retries the sector.
* The bench's runs take 120 s (123 s at 1.333 GHz) against the sign-off
  command's aim of 40 s, and its longest gate-level run took 1,117 s of the
  command's limit of 1,200 s in run 048 (1,064 s in run 047).

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

On a clean clone of `705a5e4` with an empty home folder it passed 14 of 14
steps in 21 minutes (1,241 s). It checks the generated files against their generators, runs the reference
model's self-test, and on the RTL that ships (`rtl/`, with the bench of
`tb/` and the bench patches that `BENCH_PATCHES` in the Makefile lists, in
that order) runs the sign-off command's lock, design, bench, coverage and
mutant checks, the four-state check after reset, the histogram saturation run,
the speed grade's comparison assertion, the back-pressure runs and the repair
runs (`make repair`) at both clock periods. Beside them, two lines take each
grade through the layout flow and its spare stage to the GDS, with the
floorplan, flow and equivalence checks and early sign-off, the 1.2 GHz line
also the clock, scan, shift and view checks, and the speed grade's line the
check of its abstract. Each of the project's own checks also runs on a bad
input that it must refuse.

`make signoff` rebuilds both layouts from a clean checkout; it took 92 minutes
in run 048, with two lines side by side at six threads that used up to about
42 GiB of memory, so it needs the machine to itself. Both are signed off by the sign-off command with the
release bars (the functional configuration times both modes, and the shift
configuration adds that workload's power and IR), and each gets the project's
own checks and its hand-off set (GDS, LEF, timing models, netlists, SPEF, SDC,
scan chain description and IR maps). The Makefile has a target for each flow
stage and for each layout's checks and hand-off set.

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
module compares the masks of two GDS files of earlier releases, Verilator
runs the sign-off bench, and Python 3 with NumPy runs the generator and the reference model.
`.ci/run` installs NumPy and the KLayout module with pip where they are
missing, and fails when a tool is missing.

The documents are in `doc/`, and the run table and run records in `runs/`.
