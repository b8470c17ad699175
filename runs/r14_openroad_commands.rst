r14 to r17: the flow on OpenROAD commands alone
===============================================

r14 was the first run with ``scan_en`` free and functional global placement. Sign-off passed the
electrical checks (13 of 13) and functional setup and hold at every corner, and failed only the
ring scan ports in shift mode (constraints, see r05).

Its ECO stage, the tree's slew and skew limits and the extraction for timing used commands and
options that only the project's router has. The flow scripts keep to OpenROAD's commands, so these
were replaced and the stages run again:

* ECO (r15, r17): ``remove_fillers``, ``global_route -start_incremental``, ``repair_design``,
  ``repair_timing`` for setup and hold, ``detailed_placement``, ``global_route -end_incremental``,
  ``detailed_route``, fill and ``global_connect``, in up to three rounds while setup, hold or a
  limit fails on extracted wires. Unlike the incremental route at the global-route stage (r07), the
  detailed router here goes on from the routed wires and closes.
* Tree (r16): ``set_max_transition -clock_path`` on the clocks in place of the tree's slew option,
  and no skew limit.
* Extraction: ``extract_parasitics``, then ``write_spef`` and ``read_spef``.

=====================================  =========  =========  =========
figure                                 r14        r15        r17
=====================================  =========  =========  =========
routed setup before the ECO (ps)       -84.5      -84.5      -79.7
setup after the ECO (ps)               +4.9       +10.3      +11.2
hold after the ECO (ps)                +5.2       +5.5       +5.6
pins over limits after the ECO         0          4          1
DRC markers after the ECO              0          0          0
=====================================  =========  =========  =========

Without the skew limit the ``clk`` tree has 31.3 ps of skew (28.6 ps with it) and 661 buffers, and
setup after the tree's repair was -8.9 ps (+7.7 ps with it). Later stages recover that.
