Run 036: CI with the spare and metal line, and the rebuild of both layouts
==========================================================================

``.ci/run`` (``make ci``) ran on a clean clone of ``835eb2f`` with an empty
home folder. Its first try on ``3fd90a0`` failed in the ECO line at
``mv: cannot stat 'build/eco/src.sum.new'``, and a second on ``c01b313`` in
the new line at ``build/eco/1_synth.sum.new``: the four lines evaluated the
same content hashes at once through one temporary file. Each hash now goes
through a temporary file of its own, and the layout of release 1.1 is built
under a lock that both lines take::

   ci: ci-function pass in 575 s
   ci: eco-ci-flow pass in 1220 s
   ci: fast-ci-flow pass in 893 s
   ci: metal-ci-flow pass in 1297 s
   ci: 11 passed, 0 failed

The metal line built release 1.1's layout (or found it built), the spare base
and metal revision 1, and passed the floorplan, flow and equivalence checks of
both, the mask check and its run on a moved cell. The clean clone's routed
DEFs of the spare base and of metal revision 1 equal those of runs 029 and 035
byte for byte (SHA-256 ``2e4ec25a...`` and ``036f5792...``), so the recorded
figures belong to the layouts that the committed flow builds. ``make
spare-handoff`` and ``make metal-handoff`` built the two hand-off sets (21 and
22 files, the revision's with ``masks.txt``), and their checks and the check
of each abstract against release 1.1's passed.

Not run: ``make signoff`` on a clean clone with the release bars on the spare
base and the revision, which release 1.3 still needs.
