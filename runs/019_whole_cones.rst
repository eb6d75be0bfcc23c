Run 019: whole cones on the reviewed patch
==========================================

The ECO stage ran on the patch as reviewed, in which codewords outside the
stored revolution are discarded: 35 new registers and new next states for
``state`` and ``skip_then_discard``. The stage copied the whole fan-in cone of
each, 381 gates, and repaired the new paths to a setup margin in the layout
tool's timer, once at 45 ps and once at 20 ps.

==============================  ============  ============
Figure                          Margin 45 ps  Margin 20 ps
==============================  ============  ============
cells added (logic, registers)  717           643
of them copied gates            374           374
of them rebuffers               189           139
of them hold buffers            119           95
gates removed                   42            42
nets routed again               1,128         1,017
router violations               0             0
setup, layout tool, func        +45.6 ps      +38.0 ps
chains                          741 to 755    741 to 755
==============================  ============  ============

Both runs missed the goal of at most 480 added cells, the first by 237 and the
second by 163, although the second already gave up setup margin. The cones
themselves were within the derivation (381 gates against 406 of the first
trial), and what the derivation had not foreseen was the repair: a cone
written by synthesis is deep, so most of it must be buffered again, and its
34 new hold paths from the codeword index need a few buffers each. Thirteen
new registers also went into one chain, which broke the stage's own rule of at
most seven.

The fix follows the method's intent more closely: a copied gate whose function
the database already holds adds nothing. The layout tool's netlist update
takes the start onto the edited netlist and proves such gates equal to gates
of the start, so they are not added. The stitching now stops at seven new
registers a chain.
