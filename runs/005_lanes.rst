Run 005: lane count
===================

The sizing parameter ``LANES`` takes 64 (planned) or 32. To record the cell
count of the other value, the RTL was synthesized once at ``LANES = 32`` with
the flow's own synthesis script and the parameter override, into a separate
build folder::

   make synth BUILD=build/ci/lanes32 SYNTH_PARAMETERS=LANES=32

The planned value was synthesized from the same RTL in the same session by
the flow (``build/mds``). Only synthesis was run at 32 lanes, with the
functional constraints.

===================  ==========  ==========  ==========
Figure               Run 004     Run 005     Run 005
===================  ==========  ==========  ==========
LANES                64          64          32
cells                69,491      69,410      63,229
registers            17,658      17,802      17,523
cell area            31,600 um2  31,610 um2  30,897 um2
===================  ==========  ==========  ==========

The first lines of the two cell reports (``reports/synth_stat.txt``)::

   LANES = 64:    69410    31609.616 cells
   LANES = 32:    63229    30897.281 cells

Halving the lanes removes 6,181 cells (8.9%), far less than the third that
the requirements expected. The registers go from 17,802 to 17,523 only,
because at 32 lanes each lane serves two rows of a circulant
(``SLICES = ROWS / LANES`` in the decoder) and keeps the state of both.

``LANES = 64`` stays chosen. It is the value nearest the planned size of
about 80,000 cells, and it is the only one that decodes a track in one
revolution. Run 004's count came from an older RTL; run 005's two counts
are of one RTL and compare directly.
