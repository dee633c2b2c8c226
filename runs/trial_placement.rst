Trial placement and the lane count
==================================

Runs P1 to P3, on the RTL of commit a4a8a58 with the flow of commit 8090d0b,
synthesis through detailed placement (``make flow-ci``, with
``LANES`` set for synthesis). The lane count is the sizing parameter of the
block, and the plan aims at about 33,000 placed cells. The first synthesis
already showed that the units are larger than the plan's estimates, so we
placed all three candidate counts and took the one that comes nearest.

============ ============ ========= =========== ============ ================
run          ``LANES``    synthesis placed      utilization  clk_core WNS
                          cells     cells       (placed)     (slow, placed)
============ ============ ========= =========== ============ ================
P1           4            46,419    53,733      54.3%        +0.618 ns
P2           3            42,819    49,891      54.3%        +0.679 ns
P3           2            39,264    45,928      54.1%        +0.680 ns
============ ============ ========= =========== ============ ================

Placed cells include the scan flops, 1,775 to 1,866 tie cells (most of them on
the SRAMs' mask and BIST inputs), port buffers and the placer's repair
buffers. The clock trees and hold buffers will add a few percent more.

Each lane costs about 3,460 cells in synthesis and 3,900 once placed. The
rest of the block is larger than the plan's estimate of 21,000 cells: the
candidate file has 6,400 cells (four 16-way 40-bit read trees and the
one-cycle insert), the subtraction unit 6,900 (four 16x12 multipliers for one
residual sample a cycle, and the divider), the capture front 5,500 and the
feeder 4,200 (three sample FIFOs). No lane count comes near 33,000, and two
lanes come nearest, so ``LANES`` is 2. The coarse pass then takes about
49,180 cycles, and coarse cycles times lanes stays within the limit of 100,270
(98,366 in the engine bench).

Utilization here is the flow's (cells, taps and macros over the core, after
the placer's repair). The outline follows from 52% of the measured area before
repair: a core of 2,077 x 1,387 um for two lanes. Timing is the flow's own
report at the slow corner with 5% derates and 3% uncertainty, with ideal
clocks, scan flops and clock gates in.

Not judged in these runs: hold, global-route overflow and anything after
placement.
