First routed layout
===================

Run R1, on the RTL of commit 053d052 (two lanes) with the flow of commit
63a3cda: synthesis to GDS in one ``make layout``, then sign-off's timing
groups (slack, electrical, clocks, sdc, constrained, exceptions) on the routed
layout with its own extraction.

Clock tree
----------

The SRAM clock pins are taken off clk_core before the tree is built, and each
macro is then hung on its own tap near the root, so that it is clocked ahead of
its interface registers. This is how the macros' input hold (0.85 ns on A_ADDR
and up to 1.05 ns on A_DIN and A_BM at the slow corner) is met without hundreds
of delay cells. The advance measured on the routed layout:

================== ============ ============
macro              slow (ns)    fast (ns)
================== ============ ============
coarse list        0.701        0.291
decimated basis    0.746        0.295
decimated receive  0.838        0.334
full-rate basis    0.989        0.396
full-rate receive  0.867        0.326
residual           0.798        0.315
================== ============ ============

The spread comes from the tree's levels, which are 0.15 to 0.2 ns apart at the
slow corner. The clk_core tree has 987 buffers in 8 levels, and the registers'
latency is 1.499 to 1.677 ns at the slow corner (mean 1.593 ns).

An earlier pass of the same run failed hold in the shift mode by 0.075 ns on
35 to 90 endpoints, all from pclk to clk_core (``u_apb_regs.request_q`` into the
first stage of its synchronizer, for example). The flow's own mode had switched
off hold between the two clocks, so repair never saw these paths, but in shift
one tester clock drives both ports. The layout mode now keeps those checks and
the func mode alone drops them.

Figures by stage
----------------

============== =============== ========== ================================================
stage          setup WNS (ns)  hold (ns)  notes
============== =============== ========== ================================================
placement      +0.589          --         ideal clocks
clock tree     +0.676          +0.100     270 hold buffers
global route   +0.878          +0.102     212 more hold buffers, overflow (below)
detailed route --              --         router markers 543, then 0 at iteration 5
final          +0.930          +0.072     799,711 um² of cells, 48,241 cells, 55%
============== =============== ========== ================================================

Sign-off's timing groups on the routed layout all pass: setup slack
+0.921 ns (func, slow corner), hold +0.071 ns (fast corner), clock skew
0.187 ns, port skew 0.067 ns and clock slew 60.7 ps at the typical corner.

Global routing still reported 966 tracks over the derated capacity on 254
edges after repair, nearly all of it in the 50 um gap between the two
middle-row macros. No edge was short of physical tracks and detailed routing
came out clean, but the overflow is the next fix (congestion.rst).

Not run here: drc, lvs, routing, antenna, power and IR drop, which the whole
sign-off run covers.
