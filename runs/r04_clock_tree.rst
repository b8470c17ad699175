r04: first clock trees and the SRAM clock taps
==============================================

The tree builder made a tree of 751 buffers for ``clk`` (6 levels, 14,941 sinks, latency 208 to
244 ps at the slow corner, 36 ps of skew, 49 ps of slew at the registers) and one of 14 buffers for
``ring_clk``. The SRAM clock pins were off the tree while it was built.

Two things failed. The first tap search climbed from the earliest launching register and, finding
no lead of 45 ps on the way, hung six of the SRAM buffers on the ``clk`` port net itself. That net
runs from the south-centre pin to the far SRAMs unbuffered, and SRAM 7's clock arrived at 172 ps at
the fast corner, later than its registers. The search now climbs from the launching register nearest
the SRAM's clock pin and stops at the root buffer's output.

Before repair, setup missed by 232 ps at clock-gate enables: the gates sit a level or two above the
registers, so an enable has about 120 ps less than a register path. Repair met those, and stopped
at -91.9 ps on ``scan_in[39]`` to the SI pin of a ring register, which is the constraint problem
listed in r05.

Hold was repaired with ``scan_en`` free (2,939 buffers), which covers the shift paths from QN to SI,
and the reports were first written in that mode as well, which showed the ``scan_en`` paths at
-1.8 ns. These are not timed in functional mode, where ``scan_en`` is held at 0, so the reports now
go back to functional mode.

=========================  ============  ============
figure                     r04 first     r04 last
=========================  ============  ============
SRAM lead, worst (ps)      5.8 (port)    -0.6 (root)
setup after repair (ps)    -91.9         +35.1
hold after repair (ps)     n/a           +5.7
=========================  ============  ============
