Run 026: the functional launch into scan_out held, and the first sign-off
=========================================================================

The speed grade's layout constraints (``fast/flow/constraints/mds_flow.sdc``)
became release 1.0's with one line more, an output delay of 0 against clk on
the chain outputs with ``-add_delay``, after the phase clocks' delays. The
layout tool then held the functional launch into ``scan_out`` to the period,
and the shift checks of the ports stayed. The flow at 4 threads gave a layout
that ``make fast-layout`` rebuilt byte for byte in ``build/fast``.

The flow check read +14.6 ps of setup at SS and +11.9 ps of hold at FF. The
scan outputs' functional bound, -145.4 ps in run 025, now passed with
+156.5 ps at sign-off. At the SRAM scale of run 024 the reads kept +41.5 ps,
but one SRAM write failed by 8.4 ps, because the layout scaled the SRAM arcs
and not their setup (an estimate).

The whole sign-off of ``mds-fast`` with ``--record`` passed::

   PASS  slack        36 of 36 items passed, 281 s
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=4738 bench_lanes=64 synth_cells=69592 ... power_mw=122.53 period_ns=0.75 setup_slack_ns=0.025771 hold_slack_ns=0.011506
   SIGNOFF PASS mds-fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst functional setup path at SS ran from ``u_llr.read_row[0][1]`` into
the address of ``u_llr.u_mem1`` (+25.8 ps), an SRAM write. The shift
configuration's power and IR run passed at 34.0 mW with 0.32% and 0.31% of
drop.

Because an SRAM write still failed at the scaled slow corner, the next layout
(run 027) also scales the SRAMs' setup in layout.
