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

This is release 1.6, commit fdec1c1, signed off in both grades by its
release run (run 050). It mends two faults of release 1.5. A stall after
END_OF_SCAN in a scan of several tracks filled the descriptor queue and let a
lost descriptor release commands early, which split tracks and could stop the
block; the queue now holds 16 entries, and a packet never executes ahead of a
codeword queued before it. A codeword cut short by a header was withdrawn only
at the next LLR word, so packets behind a header with no codeword waited, and
a read-channel reset just after such a cut could stop the block; the cut now
takes effect at the header word. The back-pressure figures hold for every
stream within the bound of Interface, Back-pressure. Both grades were laid out
again from the mended RTL, and `REVISION` reads 3. Earlier releases are
described in the release notes in `doc/`; their ECO and metal-change scripts
and patches (`eco/`, `flow/eco.mk`, `flow/metal.mk`, `flow/fast_spare.mk`) are
no longer built and run at commit 1668317.

## Targets and results

The figures come from run 050, the release run (`make signoff` on a clean
clone of the release commit), whose layouts are byte for byte those of the
record runs of run 049. The SRAMs have typical-only
views, so every timing figure that involves them is an estimate, and their
power is the specification's figure, scaled with the clock at 1.333 GHz.

| Target | Specification | 1.2 GHz | 1.333 GHz |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Functional setup (SS) / hold (FF) | 833.3 ps or 750 ps clock, 3% setup uncertainty, 8 ps hold, 5% OCV | +46.3 / +11.8 ps | +26.1 / +12.5 ps |
| Shift setup / hold | 250 MHz in four phases | +146.2 / +11.8 ps | +235.6 / +12.5 ps |
| Throughput | codeword cycles x lanes at most 307,200 | 4,737 x 64 | 4,738 x 64 |
| Power and IR drop (VDD / VSS), functional workload | drop at most 2.4% at the workload's power | 112.6 mW, 1.92% / 1.66% | 123.2 mW, 2.12% / 1.84% |
| Power and IR drop (VDD / VSS), shift workload | the same | 34.2 mW, 0.32% / 0.28% | 35.3 mW, 0.30% / 0.30% |
| Die | 1.6:1, at most 63,400 um2 | 317.95 x 198.72 um, 63,183 um2 | the same |
| Utilization at placement | 56% within 0.5 points (the project's bound) | 56.96% (Open) | 57.09% (Open) |
| Cells | about 80,000 | 72,577 synthesized, 114 spare groups (1.78%) | 72,611 synthesized, 116 spare groups (1.80%) |
| Clock tree, insertion / skew at SS | at most 380 / 60 ps | 301.3 / 31.4 ps | 293.4 / 37.9 ps |
| Scan chains | 24, balanced within 2% | 774 to 775 flip-flops | 774 to 775 flip-flops |
| SLVT share | at most 25% of cells | 5.7% | 6.5% |

## Open

* Both layouts miss the project's bound on utilization at placement, 56%
  within 0.5 points: 56.96% at 1.2 GHz and 57.09% at 1.333 GHz, because the
  repairs of releases 1.5 and 1.6 add about 510 um2 of cells inside the
  outline frozen at RTL freeze (pending `utilization`, run 049).
* Beyond the figures of Interface, Back-pressure (a stall of 77,500 cycles at
  1.2 GHz, 86,000 at 1.333 GHz), a codeword that finds the descriptor queue full
  can be counted in `SKIPPED` but named in no SKIP record; the margins of each
  stream are in Verification, Repair cases. The figure is searched for stalls
  that begin at a command (run 051); that a stall beginning elsewhere fills
  the queue later rests on reasoning.
* Interface, Resets does not say how long before `rc_rst_n` falls a word must
  be sent to be taken: a word two `rc_clk` cycles or less ahead is cleared with
  the input FIFO (Verification, Repair cases).
* Three mutants survive that no test at the ports can see (Verification,
  Mutants).
* The SRAM figures are estimates, and antennas are not judged, because the
  ASAP7 kit defines no antenna rules.
* LANES 32 is not verified, and at 32 lanes a visit grades the codewords of
  one parity only.
* A skipped sector read again later in the same visit is not graded, so
  firmware ends the track before it retries the sector.
* The bench's runs take 137 s (146 s at 1.333 GHz) against the sign-off command's aim of 40 s,
  and its longest gate-level run took 1,119 s at 1.2 GHz and 1,177 s at
  1.333 GHz of the command's limit of 1,200 s in run 050.

## Building and testing

The test command, which continuous integration runs on a clean clone:

    make ci

On a clean clone of `0fd72cc` with an empty home folder it passed 16 of 16
steps in 28 minutes (1,687 s), `make repair-queue-fill` among them in 28 s. It checks the generated files against their generators, runs the reference
model's self-test, and on the RTL that ships (`rtl/`, with the bench of
`tb/` and the bench patches that `BENCH_PATCHES` in the Makefile lists, in
that order) runs the sign-off command's lock, design, bench, coverage and
mutant checks, the four-state check after reset, the histogram saturation run,
the speed grade's comparison assertion, the back-pressure runs, the repair
runs (`make repair`) and the runs of the stream that fills the descriptor
queue soonest (`make repair-queue-fill`) at both clock periods, and the repair runs again on the
RTL of release 1.5 and on that RTL without its own repair, where the runs of
their faults must fail. Beside them, two lines take each
grade through the layout flow and its spare stage to the GDS, with the
floorplan, flow and equivalence checks and early sign-off, the 1.2 GHz line
also the clock, scan, shift and view checks, and the speed grade's line the
check of its abstract. Each of the project's own checks also runs on a bad
input that it must refuse.

`make signoff` rebuilds both layouts from a clean checkout; it took 102 minutes
in run 050, with two lines side by side at six threads that used up to about
44 GiB of memory, so it needs the machine to itself. Both are signed off by the sign-off command with the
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
