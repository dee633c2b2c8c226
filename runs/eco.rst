Release 1.1 ECO
===============

Release 1.1 (IRQ_ENABLE and ID version 2) is an ECO on the routed database of
release 1.0, layout R4. The method is in the Pterosaur-PIMD specification,
section Release 1.1. This record gives the size of the change, the targets
derived from it before the sign-off runs, the results, and what failed on the
way. Runs X1 to X4 are ECO layouts, P5 and P6 partial sign-off runs on X4.

Size of the change
------------------

``make eco-patch`` (eco/changed_registers.py, then eco/cones.py) on the RTL of
eco/rtl.patch:

.. code-block:: text

   74 changed, 3 added, 0 removed
   changed registers: 38
   added registers: 3
     u_core.answer_irq_enable_q
     u_core.done_enable
     u_core.irq_done
   registers that synthesis removed from both netlists: 35
   cells to add: 189
   register inputs rewired: 38
   output ports rewired: 1
   1.0 gate outputs read by new logic: 25
   1.0 netlist gates left without a load: 119

The 38 changed registers are the APB state machine (``apb_state_q``,
``pready_q``, ``pslverr_q``, ``request_q``), the held request fields
(``hold_address_q``, ``hold_write_q``, 16 bits of ``hold_memory_address_q`` and
3 of ``hold_write_data_q``, whose load now also takes 0x018), ID bits 8 and 9
of ``prdata_q``, the core's ``request_error_q`` and bit 0 of
``register_word_q``. The 35 registers that synthesis removed from both netlists
are the bits of the held write data and memory address that nothing reads. The
irq_done port moves from the sequencer's flop to the core's new one.

The 189 patch cells are 186 gates and the three new flops. The patch reads 25
gate outputs of the 1.0 netlist, one of them the next state of the sequencer's
pending flop, and 119 gates of the 1.0 netlist are left with no load.

Targets
-------

The targets were set from these figures before the first sign-off run, as goals
in signoff/pimd_eco.toml:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - figure
     - bound
     - derivation
   * - cells_added
     - 378
     - twice the 189 patch cells, since repair may buffer each new net once
   * - cells_removed
     - 149
     - the 119 gates left without a load, and a quarter more for the layout's
       own buffers in those cones (layout R4 has 48,286 cells from a netlist
       of 39,823, a fifth more)
   * - cells_moved
     - 0
     - no 1.0 cell may move
   * - nets_rerouted
     - 946
     - twice the 473 nets that the patch touches (315 nets that its cells
       connect, 39 rewired pins and 119 nets cut by removed gates), for repair
       buffers and the router's repair of neighbouring wires

Result
------

Run X4 (commit 4b568b7, ``make eco-layout``, 51 s on four threads):

.. code-block:: text

   ECO: 189 cells created
   ECO: 38 register inputs and 1 output ports rewired, 124 cells removed as dead
   ECO: clock: u_core.answer_irq_enable_q$_DFFE_PN0P_ on eco_clock_leaf_0, a twin of clkbuf_leaf_104_clk_core
   ECO: clock: u_core.done_enable$_DFF_PN1_ on leaf eco_clock_leaf_0_clock
   ECO: clock: u_core.irq_done$_DFF_PN0_ on eco_clock_leaf_1, a twin of clkbuf_leaf_80_clk_core
   ECO: 2 clock leaf buffers added
   ECO: 10 new pins moved to a nearer branch of their net's buffer tree
   ECO: scan: u_core.answer_irq_enable_q$_DFFE_PN0P_ in chain 1 between u_core.u_sequencer.coarse_start$_DFF_PN0_ and u_core.u_peak_unit.r1_index\[0\]$_DFF_PN0_
   ECO: scan: u_core.done_enable$_DFF_PN1_ in chain 2 between u_core.u_sequencer.coarse_cycles\[6\]$_DFFE_PN0P_ and u_core.u_sequencer.coarse_cycles\[11\]$_DFFE_PN0P_
   ECO: scan: u_core.irq_done$_DFF_PN0_ in chain 3 between u_core.u_capture.decimated_receive_low_q\[5\]$_DFFE_PP_ and u_core.u_capture.decimated_receive_data\[4\]$_DFFE_PP_
   ECO: 225 cells added in all, 124 removed
   ECO: scan chains: chain 0: 1634 flops, 1 lockup latches, ...; chain 1: 1634 flops, 0 lockup latches, ...;
        chain 2: 1634 flops, 0 lockup latches, ...; chain 3: 1634 flops, 0 lockup latches, ...

The 225 added cells are the 186 patch gates, the three flops (sg13g2_sdfrbpq_1,
SCE on the nearest scan-enable branch), two clock leaf twins and 34 buffers from
repair of the new nets (19 rebuffer, 10 fanout, 5 slew). Detailed routing
ended with no violation, and the antenna check found none. The 124 removed cells
are the 119 netlist gates and five of the layout's buffers in the same cones.
The chains were 1,634, 1,633, 1,633 and 1,633 flops in 1.0 and are 1,634 each.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0 (S4)
     - release 1.1 (P5)
     - bound
   * - cells added, removed, resized
     - --
     - 225, 124, 0
     - 378, 149, --
   * - 1.0 cells moved
     - --
     - 0
     - 0
   * - nets rerouted
     - --
     - 642
     - 946
   * - frozen: ports, pins, pin order, outline
     - --
     - equal
     - equal
   * - setup slack, func, slow
     - +1.002 ns
     - +1.002 ns
     - 0
   * - hold slack, fast
     - +0.073 ns
     - +0.073 ns
     - 0
   * - irq_done port, setup (slow) and hold (fast)
     - +2.688, +0.358 ns
     - +2.687, +0.353 ns (P6)
     - 0
   * - clock skew, port skew
     - 0.233, --
     - 0.233, 0.102 ns
     - --, 0.5 ns
   * - scan chains
     - 1,634, 1,633, 1,633, 1,633
     - 1,634 each
     - differ by 2 at most

The irq_done port now starts at the core's new flop, which sits on a twin of a
clock leaf (eco_clock_leaf_1); its slacks are those of ``make report-paths``
on the parasitics of P6, against S4's for 1.0.

P5 is ``signoff run signoff/pimd_eco.toml --only slack,electrical,clocks,frozen,goals``
on X4: frozen, electrical, slack and clocks passed; the goals could not be
judged in a partial run, since the locked goals need the bench and the layout
checks.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 111 s
           note: placement: frozen.except allows 124 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        39 of 39 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 243 s

The own checks on X4 (``make eco-checks eco-check-floorplan eco-check-views
check-abstract``) passed: four-state on the patched RTL, the ECO's synthesized
netlist and its routed netlist; scan shift through all four chains; the
candidate file's per-port report; equivalence of the routed netlist with the
patched RTL (12 s); the floorplan and scan-target check on the routed
placement (53.30% before repair, chains 1,634 each); the views check of the 1.1
views; and the abstract check (164 pins, size and shapes equal to 1.0's).

What failed on the way
----------------------

* X1. The first patch matched the new netlist against the old one net by net,
  by structure. Synthesis of the patched RTL restructured logic far from the
  change (the capture front's write enables came out as or/nand where 1.0 has
  and/nor), and 5,201 register inputs differed. The changed registers are now
  found on the RTL, elaborated without optimization, where unchanged code gives
  unchanged gates.
* X2. With the pending bit as a new flop and ``irq_done`` as the changed one,
  the pending bit's next state (the sequencer's state decode and the fine
  threshold compare) had to be copied: 297 patch cells, and after repair
  -0.675 ns of setup at the new pending flop (-2.093 ns before repair, from
  ``fine_threshold[0]``). The RTL now keeps the pending bit in the 1.0 flop
  and takes its next value, which the patch reads from the 1.0 database.
* X3. Port references went to the port's own net, so ten APB address ports met
  logic with no buffer (sign-off electrical, port_buffers), and the new flops'
  clock pins stayed on the clk_core root, 1.45 ns of port skew at the slow
  corner (sign-off clocks). Inputs are now taken behind their buffer, and
  clock pins go to a register leaf.
* X3 also moved one 1.0 cell (``_66525_``, 0.48 um) when the antenna repair
  legalized its diode, so 1.0 cells now stay locked to the end of the script;
  and the three new flops all joined chain 2, which the floorplan check's
  balance rule failed (1,634, 1,633, 1,636, 1,633).
* The frozen check's exception list first held ``eco_*``, which matches no
  change (added cells are not placement changes), and sign-off fails an
  exception that matches nothing. It now lists the five new clock-tree cells
  and the 124 removed gates. The comparison of that list with the ECO's record
  (``make eco-check-except``) was seen to fail with one name changed.
* The clock twin's net first had the twin's own name, which the netlist reader
  of the frozen check refused.

Whole runs
----------

Run B2 passed the patched bench, coverage, mutants and the gate-level simulation
on X4, and run S6 (``make signoff`` in a clean checkout of commit 7ee9cf5)
rebuilt X4 byte for byte from the committed files and signed it off with
``signoff/pimd_eco.toml``: SIGNOFF PASS, 31 checks, goals and frozen check
included (runs/signoff_runs.rst).
