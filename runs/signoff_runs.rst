Whole sign-off runs
===================

Run S1: the first whole run
---------------------------

``signoff run signoff/pimd.toml`` on the layout of run R1 (RTL of commit
053d052, flow of commit 63a3cda). 27 checks passed: bench, coverage, mutants,
gatesim, size, structure, equiv, placement, macros, grid, routing, antenna,
power, IR drop, DRC, LVS and every timing check. Three failed.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 258 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_apb_regs.prdata_q[19] (pclk) to scan_out[3] (clk_core).
   FAIL  rtl          5 of 6 items passed, 1245 s
           fail registers: 544 of 6447 registers' next states differ from the RTL:
           u_core.u_lane_array.retire_entry_q[0], ... and 539 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pimd

The crossing came from the scan chains. Chain 3 ran from clk_core flops into
pclk flops and so ended on a pclk flop, while the scan_out budgets count from
clk_core. The stitching now puts each chain's pclk flops first, so every chain
ends in clk_core, and the lockup latch sits where pclk hands over to clk_core.

The RTL check failed on register names, not on logic. Synthesis names a
register that drives a module output after its own instance
(``u_core.u_feeder.group_entry``), while the check's reading of the RTL names
it after the parent's net (``u_core.group_entry``). 97 RTL registers and 70
netlist registers found no partner, and everything they feed then differed. The
equivalence checker proves the same routed netlist equal to the RTL in 8 s
(``make check-equivalence`` on the views' netlist), so the feeder, lane array
and sequencer registers are listed under ``[[retimed]]`` in
``signoff/pimd.toml``. With that entry the check passed on the same layout
(``--only rtl``, 614 s), with 303 of 21,164 compare points left to 20,000
random cycles (the capture front's split multipliers).

The record check needs a first run with ``--record``, which S2 is.

============================= ===================================
figure (S1)                   value
============================= ===================================
setup slack (func, slow)      +0.921 ns
hold slack (all modes)        +0.071 ns
clock skew / latency          0.187 / 1.591 ns
power (workload)              36.1 mW
IR drop                       0.11% (1.35 mV)
mutants caught                93% of all, 80% of control
lines / branches covered      99.2% / 98.2%
router markers                0
============================= ===================================

Run S2: signed off
------------------

``signoff run signoff/pimd.toml --record`` on the layout of run R3 (RTL of
commit 4194d73, flow of commit 5c2d292 with the new floorplan and chain order,
the ``[[retimed]]`` entry of S1 in the configuration). A rebuild from commit
5d76e4d gives a DEF and netlist byte-identical to R3's.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 188 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed, 868 s
   PASS  lvs          11 of 11 items passed, 1236 s
   PASS  rtl          7 of 7 items passed, 1406 s
           note: not a full proof: 303 of 21164 compare points rest on 20000
           random cycles (u_core.u_capture.partial_high_i_q[10], ...)
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================= =============== ===============
figure                        S1 (layout R1)  S2 (layout R3)
============================= =============== ===============
setup slack (func, slow)      +0.921 ns       +1.279 ns
setup slack (shift, slow)     --              +2.399 ns
hold slack (worst, fast)      +0.071 ns       +0.076 ns
hold slack (slow)             --              +0.207 ns
clock skew / latency          0.187 / 1.591   0.139 / 1.514 ns
clock slew (typical)          60.7 ps         52.9 ps
power (workload)              36.1 mW         36.9 mW
IR drop                       0.11%           0.12% (1.45 mV)
placed cells                  48,244          48,025
cell area                     799,728 um²     797,013 um²
wire length                   2.80 m          2.77 m
mutants caught (all, control) 93%, 80%        97%, 80%
lines, branches covered       99.2%, 98.2%    99.6%, 98.7%
============================= =============== ===============

What S2 does not cover: the SRAMs are the kit's black boxes in DRC and LVS,
and their timing rests on the kit's Liberty views. IR drop is static, with the
supplies ideal at every TopMetal1 pin shape of the block (27 for VDD, 28 for
VSS), where the chip grid's TopMetal2 will join them. The block uses 0.12% of
the 3% budget, and the rest is the chip grid's. Power comes from the workload
run without cell delays, so glitch power is left out. Five mutants survive,
and tb/survivors.rst explains why no port can show them. The RTL check rests
on random cycles for 303 compare points in the capture front's split
multipliers, which the equivalence run proves.

Run S3: make signoff from a fresh clone
---------------------------------------

``make signoff`` in a fresh clone of commit 66371ad: synthesis to GDS, the
hand-off views and their read-back, the project's own checks on the routed
layout (four-state reset on the RTL, the synthesized and the routed netlist,
scan shift through the four chains, the candidate file's ports, equivalence of
the routed netlist with the RTL), then the whole sign-off. The rebuilt DEF is
byte-identical to run R3's, every own check passes, and sign-off ends with
``SIGNOFF PASS pimd: 30 passed``, now including the record check against
runs/signoff.csv (18 of 18 figures within their bounds).
