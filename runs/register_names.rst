Register names and the RTL check
================================

Runs N1 and N2. The sign-off RTL check pairs every register of the RTL with a
register of the final netlist by name, proves the next state of each pair, and
runs random cycles on what it can't prove. Until run S3 the configuration took
the feeder, the lane array and the sequencer out of that pairing with a
``[[retimed]]`` entry, although synthesis had moved none of their registers. The
entry said that these modules' registers drive module outputs and were named
after them. N1 and N2 show what the real difference was.

N1: the check without the entry
-------------------------------

N1 ran the RTL check alone (``signoff run --only rtl``) on the routed layout of
run R3 with the entry deleted. It failed after 729 s:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 729 s
           fail registers: 545 of 6438 registers' next states differ from the RTL
           note: 97 registers of the RTL have no partner: u_core.group_lanes[0],
                 u_core.u_feeder.stream_next_q[15], u_core.u_feeder.stream_next_q[16], ...
           note: 77 registers of the final netlist have no partner:
                 u_core.u_feeder.g_stream_reader[0].read_q[0], ...

=================================== ================= =====================
where                               RTL registers     netlist registers
                                    without partner   without partner
=================================== ================= =====================
feeder                              78                75
lane array                          12                2
core nets group_lanes, group_entry  7                 --
sequencer                           0                 0
=================================== ================= =====================

Most of the misses are unpacked register arrays. The check's RTL reader counts
the bits of an array over the whole array (``stream_next_q[15]`` for element 1,
bit 6 of a 9-bit array) unless the array holds a memory, while synthesis named
them by element and bit. The rest are registers whose only RTL name is the
parent's net. The sequencer had no miss at all. The 545 differing next states
follow from the unpaired registers, whose values the proof then takes as free.

Fix
---

Synthesis now reads the RTL with array bits named as that reader names them
(by word and bit in a memory, over the whole array elsewhere), which also names
a register that drives a module output after the parent's net. A register list
taken from the reader's flattened design was tried first. It renamed 72
registers of the capture front to local copies that the check had paired by
their own names before, so it was dropped. The entry is deleted, and no
``[[retimed]]`` entry is left.

The new names reached three of our own scripts. The scan stitcher found each
synchronizer's second stage by the name ``stage2_q`` and now finds it by the D
pin that the first stage drives. The candidate file's port report found the
readers' data registers by the name ``r0_data_q`` to ``r3_data_q`` and now takes
the registers outside the file that both the index register and the entries
reach, and it reads the entry bit from the flat index. Four ``[[crossing]]``
entries name the settings registers by their new names
(``u_apb_regs.settings_coarse_threshold`` and the others).

N2: the check after the fix
---------------------------

N2 ran the RTL check alone on the routed layout of run R4, synthesized with the
new names. It passed in 535 s:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 535 s
           note: not a full proof: 303 of 21208 compare points rest on 20000 random cycles

=========================== ================= =================
item                        S2 (with entry)   N2 (no entry)
=========================== ================= =================
registers paired            6,525 (RTL side)  6,533 of 6,533
next states proved          6,222             6,230
clocks and edges proved     6,515             6,533
resets and sets proved      6,515             6,533
on random cycles            303 points        303 points
random runs                 64 x 20,000, 0    64 x 20,000, 0
=========================== ================= =================

The 303 points that rest on random cycles are the same in both runs. They are
the product and sum registers whose next state is a multiplier or a squarer,
which the proof leaves undecided: the four products of each lane (144 bits),
the capture front's partial products (72) and squares (10), the peak unit's
power sum ``s2_power`` (25) and the subtraction unit's ``sum_x`` and ``sum_y``
(52). The equivalence run of our own (``make check-equivalence``) proves the
netlist equal to the RTL in full, these registers included.
