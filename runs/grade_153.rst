Release 2.0: the 153.6 MHz grade
================================

Release 2.0 runs clk_core at 6.510 ns in release 1.0's die and pins. The plan is
in the Pterosaur-PIMD specification, section Release 2.0. This record gives the
paths that failed at the start, the clock offsets, the RTL changes with what
each gained, the grade's layouts and the closure runs. Runs H0 to H9 belong to
the grade.

Starting paths (run H0)
-----------------------

The routed 1.0 database (layout R4, on the slow-corner parasitics of sign-off
run S6) was timed in the functional mode at both periods by
scripts/endpoint_slacks.tcl, and scripts/start_paths.py lists every endpoint
that fails at 6.510 ns with its slack at 8.138 ns (commit d921ebe):

.. code-block:: text

   PIMD_CORE_PERIOD=8.138 (then 6.510) PIMD_MODE=func STAGE_DB=.../6_final.odb \
       SPEF=.../slow_1p08V_125C.spef SLACK_MAX=2.5 ... scripts/endpoint_slacks.tcl
   python3 scripts/start_paths.py func_8.138.tsv func_6.510.tsv

704 endpoints fail, in 47 registers. Every one had less than 1.58 ns at
8.138 ns (the highest is 1.579 ns), as the plan's budget says. By unit:

============================== ========= ========== ==========================================
unit (endpoint)                endpoints worst slack registers
============================== ========= ========== ==========================================
SRAM reads (core read data)    270       -0.490     read_data of full basis, full receive,
                                                    decimated basis and receive, residual
peak unit                      142       -0.484     s2_power, best_*, entry_*
correlator lanes               133       -0.524     product_*_q, result_i/q, saturated
subtraction unit               91        -0.577     energy, sum_x/y, report_amplitude_q,
                                                    report_distance, divider bits, remainder,
                                                    state, energy_pair
capture front (from ports)     39        -0.313     port_tx_i/q_q, port_rx_i/q_q
capture front (internal)       15        -0.456     partial_high/low_*, sum_rx_q_q, sum_basis_q_q
sequencer                      11        -0.288     coarse_threshold, fine_threshold,
                                                    energy_floor, velocity
candidate file                 3         -0.044     entry_q (insert, from insert_power)
============================== ========= ========== ==========================================

The worst registers, with their slack at 6.510 and at 8.138 ns:

.. code-block:: text

   unit                register (endpoint)                         ends    6.510   8.138  worst start
   subtraction unit    u_core.u_subtract.energy                       9   -0.577   1.002  energy_pair
   correlator lanes    g_lane[*].u_lane.result_q                     42   -0.524   1.055  sum_first_q
   correlator lanes    g_lane[*].u_lane.product_qq_q                  7   -0.522   1.057  basis_q_q
   subtraction unit    u_core.u_subtract.sum_y                       10   -0.503   1.076  report_amplitude_i
   memory ports        u_core.u_full_basis.read_data                 64   -0.490   1.089  u_macro/A_DOUT
   peak unit           u_core.u_peak_unit.s2_power                    5   -0.484   1.096  s1_top_i
   correlator lanes    g_lane[*].u_lane.product_qi_q                  8   -0.456   1.123  basis_i_q
   capture front       u_core.u_capture.partial_high_i_q              3   -0.456   1.124  power_x_i_q
   subtraction unit    u_core.u_subtract.sum_x                        7   -0.454   1.125  report_amplitude_i
   capture front       u_core.u_capture.partial_low_q_q               3   -0.437   1.142  power_x_q_q
   subtraction unit    u_core.u_subtract.u_divider.bits              15   -0.426   1.154  u_divider.state
   ...
   capture front       u_core.u_capture.port_tx_q_q                  12   -0.313   1.266  cap_tx_q (port)
   ...
   candidate file      u_core.u_candidate_file.entry_q                3   -0.044   1.535  insert_power
   sequencer           u_core.u_sequencer.velocity                    1   -0.028   1.551  state

This list is the reason for each RTL change of the grade (below).

The capture ports show where 1.0's time goes: the capture registers take
their clock 0.27 ns before the port budget's reference (the early-derated
register clock against the late-derated mean), the scan flop's setup is
0.35 ns, and hold repair put a 0.62 ns delay cell on every input.

The locked testbench also failed on the unchanged 1.1 RTL at 6.510 ns: run
registers read COARSE_CYCLES 49,182 on RERUN and 49,181 on the first pass. The
feeder's stream readers take turns on a phase flop that ran freely from reset,
so a pass started on an odd cycle took one cycle more. In the grade the phase
starts at 0 with every pass, and every pass without a hit at lag 127 takes
49,181 cycles whatever the phase of START or RERUN.
