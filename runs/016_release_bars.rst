Run 016: the release bars and CI at the frozen outline
======================================================

The sign-off command's release run (``--release``) runs every check and
allows nothing open. It ran on the layout of runs 014 and 015 in the working
build, with the figures that run 015 had just recorded, to learn before the
release whether any bar stood beyond those of the normal run. None did::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mds: 30 passed; not applicable: frozen, antenna, levels, faults

The run took 38 minutes with 8 threads. Against run 015 it adds the record
check, which compared the 18 main figures with ``runs/signoff.csv`` and found
each within 2%.

``make ci`` then passed on a clean clone of commit ``e1c7eb3`` with an empty
home folder, through ``.ci/run``, in 23 minutes (part of it beside the release
run)::

   ci: generated pass in 10 s
   ci: ci-function pass in 499 s
   ci: xcheck pass in 1 s
   ci: xcheck-bad pass in 1 s
   ci: saturation pass in 1 s
   ci: saturation-bad pass in 2 s
   ci: ci-flow pass in 891 s
   ci: 7 passed, 0 failed

An earlier attempt of the same CI run cleared the whole environment, which
removed the location of the flow's platform, and failed at its first flow
step. That was a fault of the attempt, not of the project, and it is not
counted.
