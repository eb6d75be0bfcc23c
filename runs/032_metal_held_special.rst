Run 032: held wires as special wiring of the same nets
======================================================

The wires above M4 of the nine nets went to special wiring under each net's
own name, cleared of the special flag after reading, and the rest of their
wiring stayed regular, for the router to extend on M2 to M4. The router did not
take the special wires as the net's own: it pruned the regular wires that led
to them and could not close the rest::

   metal route: 149 router violations on the revision's nets

The violations were shorts among the decode's nets near the read address and
Min Area on M4 islands under the held vias. The method was dropped.
