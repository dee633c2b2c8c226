The reset guard's flags
=======================

These runs mended the reset guard in releases 1.1, 2.2 and 2.3 and rebuilt
the three layouts. The fault and its fix are described in Pterosaur-PIMD
specification, section The reset guard, and in the design review, row H-1.

The fault
---------

pclk_domain_ready and core_domain_ready came from plain reset synchronizers,
whose second flop clears at once with the other domain's reset. The flag
could therefore fall anywhere in the receiving clock's cycle, and it entered
the next state of several flops that decide on one edge: on the clk_core side
acknowledge_q, core_state_q and core_request_q at the end of the guard and of
CORE_BUSY, in the sequencer the three state bits, the start pulses, the
status bits and command_error, and on the pclk side pready_q, pslverr_q,
prdata_q, apb_state_q, request_q and MEM_ADDR. A zero-delay simulation gives
every flop the same flag value, so the bench and the unit benches passed.

Run GB1: the guard benches on the RTL as it was
-----------------------------------------------

The reset guard benches (tests/unit/reset_guard_tb.sv and
sequencer_guard_tb.sv) run two copies of the device from one stimulus. The
reset under test falls 0.1 ns before an edge in copy A and 0.1 ns after it in
copy B, and copy A then takes copy B's value on a subset of the bits in which
the two differ (every subset up to 8 bits, else single bits, their complements
and 64 random subsets). This is the state that a split of the flag at that
edge can leave. On the 1.0, 1.1 and 2.2 RTL as they were, both fail, with
mixing turned off (+mix=0) both pass:

.. code-block:: text

   reset_guard_tb: FAIL, 750 of 2368 runs failed
   presetn during a STATUS read, phase 0, edge 8 at 296.205 ns, subset 1 of 8
   {core_state_q[1]} of 3 differing bits: read of STATUS did not complete
   within 16 pclk cycles
   sequencer_guard_tb: FAIL, 306 of 750 runs failed
   START in IDLE, edge 2 (guard end), subset 1 of 64 {state_q[0]} of 6
   differing bits: ARMED entered without clear_search

The first change
----------------

A register of the receiving clock behind each flag, with the guards one cycle
longer, passed the guard benches but failed three runs of the locked bench on
1.1:

.. code-block:: text

   core_reset: STATUS read right after the two refused pclk cycles gave PSLVERR
   test_mode: STATUS read in the first pclk cycle after the core reset gave PSLVERR
   irq_enable: core reset in a masked DONE read of IRQ gave PSLVERR

The register delayed the flags' release by a cycle, and the interface gives
two refused pclk cycles after rst_core_n rises. With the register in the
synchronizer instead (SYNC_ASSERT: only the first flop clears at once, the
second samples it), the release keeps its two edges, but the core_reset run
then failed on its sweep of a core reset across a STATUS read:

.. code-block:: text

   STATUS read answered without PSLVERR at 83373.271 ns although rst_core_n
   fell at 83356.271 ns

The interface ends a transfer with PSLVERR if rst_core_n falls before the edge
that raises apb_pready, so the last pclk guard cycle must see the reset
unregistered. It now takes a second, plain reset-state synchronizer, and only
the PSLVERR flop reads it; MEM_ADDR steps in the next cycle from PSLVERR, so
no other flop decides on it. With this, the locked bench passes on 1.1, 2.2 and
2.3 (16 of 16 runs each), and the guard benches pass on all three copies at
6.510 ns (make guard-test), and on 1.1's also at 8.138 ns:

.. code-block:: text

   build/eco/src reset_guard: reset_guard_tb: PASS, 1066 runs
   build/eco/src sequencer_guard: sequencer_guard_tb: PASS, 396 runs

Runs X5 and X6: the 1.1 ECO, given up
-------------------------------------

The ECO scripts of 1.1 needed three changes for this patch. A register whose
pins change (the synchronizer's second flop loses its reset) was not listed as
changed, a reset that the RTL takes away could not be tied off, and a new pclk
flop found no chain position in the shortest chain, which holds no pclk flops
beside each other. X5 (commit bc6a838) then built the ECO: 476 patch cells, 91
changed registers and nine new ones, 774 cells added and 387 removed, 1,231
nets routed again, no router violation. Sign-off's parasitics check failed on
six nets of the new flop u_core.request_stage_q[3], whose name kept its
brackets bare, which the timing netlist reads as a bus bit. X6 (commit
6850989) escaped them, and parasitics and slack passed (+0.255 ns setup,
+0.073 ns hold), but sign-off's power and IR runs of the routed netlist hung:

.. code-block:: text

   the workload test=workload fails on the final netlist: BENCH FAIL
   workload: no irq_done within 250000 clk_core cycles, STATUS 0x0005001b
   (state COARSE)

The project's proof of the routed netlist against the RTL ended inconclusive
after 1,212 s, with the sequencer's state-entry flops (round_start,
subtract_start, irq_done) among the points that differ and the new drain
logic, which reads four 1.0 gates matched by structure, as the suspect. The
fault was not traced further: the ECO was given up for a new layout.

Run R5: 1.1 laid out again
--------------------------

1.0's flow, settings and constraints ran on the 1.1 sources in a second make
(make eco-layout, commit 9dba794), with the pins at their 1.0 locations
(164 ports). The project's proof of the routed netlist against the 1.1 RTL
passed in 16 s, and sign-off run S22 followed.

Runs L5 to L9: 2.2 laid out again
---------------------------------

The patch needs about 470 gates and nine flops, far more than 2.1's spare
groups near the APB block hold, so 2.2 is laid out again from its sources
with the grade's flow and 2.1's spare stage. In L5 the closure stage started
at +0.109 ns setup and +0.057 ns hold and resized five cells, and the spare
stage's slack table found two endpoints 10.3 and 11.6 ps slower than before
the groups, at 1.6 and 2.1 ns of slack. Lower round bounds (L6: 6 ps,
0.1 fF) only moved the loss, to 15.4 ps on u_core.core_read_data[22] at
2.05 ns. Since 2.2's closed layout protects no signed-off timing, an endpoint
may now lose more than 10 ps where it keeps 0.5 ns (L7). The spare check then
found 1,741 cells up to 345.6 um from a group:

.. code-block:: text

   SPARE CHECK FAIL: input6250 lies 345.6 um from the nearest full group (g38), over 200 um
   SPARE CHECK FAIL: ... 1736 more standard cells too far from a group

The placer had pulled capture port registers into the core, as in 2.3's run
L3, and the capture strip that the stage keeps free spread to 294 um. In L8
the stage covered the cells outside the strip first, but with so wide a strip
its cover step asked for 1,424 groups, and the run was stopped. L9 brings the
capture port registers back beside their pins after global placement, as 2.3
does, and the stage places 63 groups (17 at 100 um, 45 at 200 um and one for
the rest). The closure stage of L9 started at +0.209 ns setup and -0.003 ns
hold, with 16 hold endpoints under its margin, and trimmed 13 capture delay
cells. Three endpoints (in two modes each) lose more than 10 ps to the
groups, all SRAM address pins, the worst 18.2 ps at 2.78 ns of slack.

Run L10: 2.3 on the mended sources
----------------------------------

power_23/rtl.patch was rebased on the mended 2.2 sources, and the 2.3 flow,
closure and spare stage ran unchanged. The closure stage found nothing under
its margins (start +0.245 ns setup, +0.035 ns hold), and the spare stage placed
63 groups (16 at 100 um, 47 at 200 um), where L4 placed 68. One mutated enable
row named the answer gate's old line and was brought to the rebased one.

Sign-off
--------

The three releases were signed off in the working tree (Whole sign-off runs,
runs S22 to S24):

========================== ================ ================ ================
figure                     1.1 (R5, S22)    2.2 (L9, S23)    2.3 (L10, S24)
========================== ================ ================ ================
verdict                    SIGNOFF PASS     SIGNOFF PASS     FAIL on mutants
setup slack, func, slow    +1.265 ns        +0.121 ns        +0.237 ns
hold slack, fast           +0.090 ns        +0.033 ns        +0.028 ns
power on the workload      36.24 mW         50.89 mW         16.64 mW
placed cells               48,930           55,042           55,500
static IR drop             0.173%           0.296%           0.259%
mutants, all and control   93.3%, 85.0%     96.7%, 95.0%     83.3%, 100%
lines, branches covered    99.6%, 98.7%     99.7%, 98.9%     99.7%, 99.0%
========================== ================ ================ ================

Before the change, 1.1 (X4, S6) had +1.002 ns and +0.073 ns, 2.2 (M4, S16)
+0.051 ns and +0.024 ns, and 2.3 (L4, S19) +0.057 ns and +0.039 ns. The idle
check (W4) passed: 2.3 idles at 9.200 mW, 20.8% of 2.2's 44.172 mW.
