r07: incremental global route after the repairs
===============================================

At the global-route stage the repairs reach positive slack (+55 ps setup, +7 ps hold in r05), and
the full global route that follows them moves many unrepaired nets, so the stage ends far worse
(-30 ps in r05, -168 ps on an egress net in a later run). This run kept the routes of untouched nets
by wrapping the repairs in ``global_route -start_incremental`` and ``-end_incremental``.

Timing at global route held (+27.3 ps setup, +7.1 ps hold), but the incremental guides squeezed the
new buffers into full gcells and detailed routing no longer closed: 5,938 markers were left after
6 rounds, and the count fell too slowly for the router to go on.

=============================  ==========  ==========
figure                         full route  incremental
=============================  ==========  ==========
setup after the stage (ps)     -168.3      +27.3
detailed-route markers left    0           5,938
detailed-route time (s)        23          80
=============================  ==========  ==========

A second try (run r09, on the netlist of r08) kept the full route and then repaired setup once
more inside an incremental session, so that only the nets of that repair moved. The stage ended at
+20.9 ps setup and -0.3 ps hold, but detailed routing still had 7,514 markers at its fifth
iteration, and the run was stopped there.

Reverted: the stage routes all nets again after the repairs, and the ECO stage repairs what the new
routes cost on extracted wires.
