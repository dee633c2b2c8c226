============================
Pterosaur-PIMD specification
============================

Pterosaur-PIMD finds passive-intermodulation (PIM) sources on the feeder of a
four-path multi-carrier macro radio. It sits in the radio unit's companion ASIC
beside the digital front end, and one instance serves the antenna paths in turn.
The block captures a burst of the transmit composite and of the receive stream,
forms the third-order basis x|x|² from the transmit side and correlates it
against the receive capture over 512 samples of delay, which is about 550 m of
feeder. It reports up to eight sources, each with its lag, complex amplitude,
power and distance.

The block is closed flat in IHP SG13G2. Everything but the APB register file
runs on clk_core, the front end's 122.88 MHz sample clock (8.138 ns). The
register file runs on pclk (50 MHz), which is asynchronous to clk_core. Captured
data sits in six single-port SRAMs, and a 16-entry candidate file in standard
cells holds the best delays between the passes.

The ports, the register map and what software and the front end see at them are
given in the companion document, Pterosaur-PIMD interface.


How a measurement runs
======================

Software programs the coarse and fine thresholds, the energy floor and the
velocity constant, and writes START. The core copies these settings into its own
registers when it accepts the command, so they hold for the whole measurement
whatever happens on the APB side afterwards. The sequencer then waits in ARMED
for the front end's trigger.

**Capture.** The front end re-centres the transmit composite so that the
intermodulation band under test lands at the receive band's zero frequency. From
the trigger on, the capture front takes 4,096 valid samples of both streams. It
forms the basis from every transmit sample and writes full-rate copies of the
first 1,024 basis and receive samples. It also writes 4:1 integrate-and-dump
copies of both streams, 1,024 decimated samples each. The receive stream is
written twice at full rate, once as the untouched full-rate receive and once as
the residual, which subtraction modifies later.

**Coarse pass.** The lanes correlate the decimated receive against the
decimated basis at the 128 lags 0 to 127 over 768 decimated samples. A
decimated lag is four samples, so the pass covers 512 samples of delay. The peak
unit compares each lag's power against the coarse threshold. Every hit is
written to the coarse list in SRAM and offered to the candidate file, which
keeps the 16 strongest sorted by power.

**Fine rounds.** A round visits every live entry of the candidate file in index
order. For each entry the lanes correlate the residual at full rate over 480
samples, at the nine lags centred on the entry's coarse lag. The peak unit keeps
the best lag of each entry and writes its power and amplitude back into the
entry. It also keeps the strongest result of the round in a best-peak register.

**Subtraction.** If the strongest result of the round is above the fine
threshold, the subtraction unit reports it as a source. It divides the fine
correlation by the basis energy to get the complex amplitude, scales the basis by
it and subtracts it from the residual. The entry is retired, and the next round
searches the cleaned residual. This is what lets a weak source be found next to a
strong one, if one of the 16 candidates covers its lag. The strong source's
coarse sidelobes compete for those entries, so a source near their level can be
missed.

**Report.** The search ends after eight sources, when no live entry is left, when
the strongest result of a round is at or below the fine threshold, or after a
source that lies below the energy floor and so cannot be subtracted. The
sequencer then enters DONE and raises irq_done, unless software has masked it in
IRQ_ENABLE. Software reads the sources, and
if it wants them, the candidates, the coarse list and the memories.

RERUN repeats the search on the stored capture, usually with new settings. It
first copies the full-rate receive back into the residual.


Units and pipelines
===================

.. list-table:: Units, with the cell estimate at four lanes
   :header-rows: 1
   :widths: 22 38 12

   * - unit
     - modules
     - cells
   * - capture front
     - ``pimd_capture``
     - 3,500
   * - lane array
     - ``pimd_lane_array``, ``pimd_lane``
     - 3,000 a lane
   * - peak unit
     - ``pimd_peak_unit``
     - 2,200
   * - candidate file
     - ``pimd_candidate_file``
     - 5,000
   * - subtraction unit
     - ``pimd_subtract``, ``pimd_divider``
     - 4,000
   * - sequencer and feeder
     - ``pimd_sequencer``, ``pimd_feeder``
     - 1,500
   * - APB registers and crossings
     - ``pimd_apb_regs``, ``pimd_sync2``, ``pimd_reset_sync``
     - 3,500
   * - SRAM wrappers
     - ``pimd_sram_512x64``, ``pimd_sram_256x32``
     - 1,200

The top module ``pimd`` holds the ports, the reset synchronizers, the register
file and ``pimd_core``. The core holds every clk_core unit, the six memories with
their port multiplexers, the restore copy, the result registers and the decode of
core-side register accesses. The estimate comes to about 21,000 cells plus 3,000
a lane, before scan, ties, port buffers, the clock and scan-enable trees and hold
buffers. The synthesized and placed counts are recorded in runs/.

Capture front
-------------

The 66 capture inputs go straight into flops on the free clock, with no logic in
front, and these flops sit within 150 um of their pins. The datapath after them
runs on the capture front's gated clock. The basis takes three to four stages
(the squares, their sum, the products with the sample, and the rounding with
saturation), and the receive path is delayed to match.

The front takes 4,096 valid samples from the trigger on, by the rule in
Pterosaur-PIMD interface, section Capture interface. Two samples share a memory
word, so each memory sees at most one write every two valid samples. The
decimated copies accumulate four samples and write one word every eight. The
front signals ``started`` at sample 0 and ``done`` after the last word of all
five memories is written.

Lane array
----------

The array holds ``LANES`` complex multiply-accumulate lanes. A lane has four
stages: operand registers, four 12x12 products, the complex sum, and the 32-bit
I and Q accumulators. Each lane has its own clock gate, opened only while it
holds work.

The basis walks a shift chain, one register a lane, while the receive sample is
broadcast to every lane. A basis sample presented in cycle t reaches lane k in
cycle t+k, where it meets the receive sample presented in cycle t+k. So if the
feeder presents basis sample j and receive sample L0+j in the same cycle, lane k
accumulates lag L0+k. The lanes that work together on one window of basis
samples form a group.

Groups overlap. Lane 0 finishes a window LANES-1 cycles before the last lane
does, and starts the next group's window in the cycle after its last sample. For
those LANES-1 cycles two groups run at once, and each needs its own receive
sample. The array therefore takes two receive streams, and each group names the
stream (its parity) that it uses. Groups alternate between the two.

A group may use fewer lanes than the array has (``group_lanes``). Lanes beyond it
neither accumulate nor retire. This covers the last coarse group at three or five
lanes, whose upper lanes would otherwise compute lags 128 and 129, and the short
fine groups at the edges of the nine fine lags.

Each group carries an entry tag and a final flag, which come back with its
results. Results retire one lane a cycle in lane order, so a group retires in
LANES cycles, a fixed number of cycles after each lane's last product. The array
reports ``busy`` while any lane holds or computes a result and keeps a sticky
``overflow`` flag for any accumulator that saturated.

Feeder
------

The feeder owns the address generators of both passes. It reads the decimated
memories in the coarse pass, and the residual and full-rate basis in the fine
pass, unpacks two samples a word and presents them to the lanes. It rounds every
receive sample to 12 bits (``r12``) on the way, so the streams are 12-bit I/Q. A
memory that streams one sample a cycle needs a read only every other cycle, and
the spare slot fetches the first word of the next group early.

In the fine pass the feeder reads each live entry through R0 to get its centre
lag, and then runs the groups that cover the entry's lags.

Peak unit
---------

The peak unit takes the retiring results one a cycle. Two stages form the power
P from the top 16 bits of each accumulator.

In the coarse pass it compares P with the coarse threshold. A hit is written to
the coarse list, one word a cycle at most, and offered to the candidate file
through W0 in the same cycle. The hit count goes to the STATUS register.

In the fine pass it keeps the best lag of the entry whose results are retiring,
and reads that entry through R1 for its stored centre lag. After the entry's
last result it writes the whole entry back through W1, with the centre lag it
read and the new power and amplitude. It also holds the best-peak register,
which keeps the strongest entry result of the round (entry index, fine lag, P
and both 32-bit correlations) for the subtraction unit. The register is cleared
at the start of each round.

Candidate file
--------------

The file holds 16 entries of 40 bits in flops:

.. list-table::
   :header-rows: 1
   :widths: 12 12 60

   * - bits
     - field
     - contents
   * - [39:30]
     - lag
     - coarse centre in full-rate samples (4 x coarse lag)
   * - [29:16]
     - power
     - fp14 code of P, 0 for an empty or retired entry
   * - [15:8]
     - amplitude Q
     - signed 8-bit
   * - [7:0]
     - amplitude I
     - signed 8-bit

An entry is live while its power is not 0. The file has four read ports and two
write ports, and each has one user:

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 30

   * - port
     - use
     - state
     - reader register
   * - R0
     - lane seeding (centre lag of the next entry)
     - FINE
     - ``r0_data_q`` in ``pimd_feeder``
   * - R1
     - centre lag for the fine write-back (entry whose results retire)
     - FINE
     - ``r1_data_q`` in ``pimd_peak_unit``
   * - R2
     - subtraction window and retire (best entry of the round)
     - SUBTRACT
     - ``r2_data_q`` in ``pimd_subtract``
   * - R3
     - APB readback (snapshot of one entry)
     - any
     - ``r3_data_q`` in ``pimd_core``
   * - W0
     - sorted insert of a coarse hit
     - COARSE
     -
   * - W1
     - whole-entry write, fine write-back (peak unit) or retire (subtraction
       unit)
     - FINE, SUBTRACT
     -

A read port registers its index (``rN_index_q``) in the file, and the addressed
entry comes out of a 16-way, 40-bit multiplexer to the reader's register. An
index presented in cycle t gives data in cycle t+1, held by the reader's register
in cycle t+2.

The sorted insert takes one cycle. The new power is compared with all 16 stored
powers at once, the slot is selected and the entries below it move down. W1
writes one whole entry. The peak unit writes back the lag it read through R1 and
the subtraction unit the lag it read through R2, so the lag field keeps the
coarse centre. The core's multiplexer gives W1 to the peak unit in FINE and to
the subtraction unit in SUBTRACT. START and RERUN clear every field of all 16
entries, so an empty entry reads back as zero. The file exports ``live``, one
bit an entry. What a read sees during a write, and how the write ports and the
clear meet, is given in Pterosaur-PIMD interface, section Where requests meet.

Subtraction unit
----------------

The subtraction unit starts on the best-peak register after a round whose best
power is above the fine threshold. It reads the best entry through R2 for its
centre lag. It then runs these steps, one after the other:

1. Basis energy over the 480 basis samples of the entry's window, read from the
   full-rate basis.
2. Comparison with the energy floor. Below it the source is reported without
   subtraction, the entry is retired and the search ends.
3. Two divisions in ``pimd_divider``, the scaled magnitude of each correlation
   component by the energy. The divider is serial and produces one quotient bit
   a cycle. The quotient is rounded and saturated into a signed amplitude.
4. The report of the source to the result registers.
5. Read-modify-write of the residual from the source's lag to sample 1023. Every
   word is read, reduced by the scaled basis and written back, so the residual
   memory is busy in every cycle of this step.
6. Retire of the entry through W1 (the lag read through R2, power 0,
   amplitude 0).

The datapath runs on its own gated clock, and the unit signals ``done`` after the
last residual write and the retire.

Sequencer
---------

.. list-table::
   :header-rows: 1
   :widths: 6 12 50 32

   * - code
     - state
     - activity
     - leaves for
   * - 0
     - IDLE
     - nothing runs, memories readable over APB
     - ARMED on START, RESTORE on RERUN
   * - 1
     - ARMED
     - capture front waits for the trigger
     - CAPTURE at sample 0
   * - 2
     - CAPTURE
     - capture front writes the five sample memories
     - COARSE after the last write
   * - 3
     - COARSE
     - coarse pass, coarse list and candidate inserts
     - FINE when the pass has drained
   * - 4
     - FINE
     - one fine round over the live entries
     - SUBTRACT if the best P is above the fine threshold, else DONE
   * - 5
     - SUBTRACT
     - report, subtraction and retire of one source
     - DONE if the search is over, else FINE
   * - 6
     - DONE
     - results readable, the done-pending bit set on entry
     - ARMED on START, RESTORE on RERUN
   * - 7
     - RESTORE
     - copies the full-rate receive into the residual (512 words)
     - COARSE after the last word

ABORT returns to IDLE from any state. The command rules, and what each command
clears, are given with the CTRL register in Pterosaur-PIMD interface.

The sequencer counts every cycle spent in COARSE. The counter is cleared on
entering COARSE and keeps its value after the pass. A pass or round ends when
the feeder, the lanes and the peak unit have drained.

APB registers and crossings
---------------------------

``pimd_apb_regs`` is the APB3 slave. Its pclk half holds the local registers
(ID, the four settings and MEM_ADDR), which work in every core state, even while
the core is in reset. Every other address is forwarded to the core through one
request crossing, one access at a time.

For a core access the pclk side holds the address, write data, write flag and
MEM_ADDR in registers and raises a request, which passes ``pimd_sync2`` into
clk_core. The core samples the held data when the synchronized request arrives,
applies the reset guard and handles the access within ten clk_core cycles. Its
answer (read data and an error flag) is held in clk_core registers, and an
acknowledge passes ``pimd_sync2`` back into pclk, where the pclk side samples the
answer, applies its own reset guard and completes the transfer. The held data is
stable for at least two destination cycles before it is sampled, and the
constraints bound its wires to one clk_core period to keep it that way.

The settings cross the same way. They stay stable while a CTRL write is pending,
and the core copies them when it accepts START or RERUN.

The done interrupt has two core registers. The sequencer's flop ``irq_done``
holds the done-pending bit, which IRQ reads, and keeps its release 1.0 name and
logic. The core holds DONE_ENABLE and the port's flop, which it loads with the
AND of the pending bit's next value and DONE_ENABLE's next value, so that the
port equals the AND of the two registers in every cycle.

SRAM wrappers and cell wrappers
-------------------------------

``pimd_sram_512x64`` and ``pimd_sram_256x32`` wrap the kit's single-port macros
(instance ``u_macro``). A_DLY is tied to 1, the bit mask to all ones and the BIST
inputs to 0. A_MEN is the enable, A_WEN the enable with write and A_REN the
enable without write. The read data is registered in the wrapper straight from
A_DOUT, with no logic between. Inputs presented in cycle t are sampled by the
macro at the edge that ends cycle t, and the read data shows in cycle t+2. A word
is never read in the cycle in which it is written.

Clock gates (``pimd_clock_gate`` around sg13g2_slgcp_1), reset synchronizers
(``pimd_reset_sync``) and two-flop synchronizers (``pimd_sync2``, stages
``stage1_q`` and ``stage2_q``) are wrappers too, so that the flow finds them by
name.


Arithmetic
==========

All arithmetic is two's complement and exact on integers. The Python model
(model/pimd_model.py) implements every rule below bit-exactly and is the
reference for the RTL and the testbench.

Two operators do all the narrowing:

* ``rhe(x, s)`` is x / 2^s rounded to the nearest integer, with ties to the even
  one. ``rhe(x, 0)`` is x. For example ``rhe(40, 4) = 2`` (2.5 goes to 2),
  ``rhe(24, 4) = 2`` and ``rhe(-24, 4) = -2``.
* ``sat(x, n)`` clamps x to [-2^(n-1), 2^(n-1)-1].

Every narrowing rounds with ``rhe``. Saturation is applied only where a rule
below says so.

Sample packing
--------------

A 32-bit sample holds I in [15:0] and Q in [31:16]. A 12-bit value is
sign-extended to 16 bits. Word w of a 512x64 memory holds sample 2w in [31:0] and
sample 2w+1 in [63:32].

Capture
-------

The basis uses the top 12 bits of the transmit sample, x = (tx_i[15:4],
tx_q[15:4]), as signed values::

    p  = xi^2 + xq^2                      (unsigned, at most 2^23)
    bi = sat(rhe(xi * p, 22), 12)
    bq = sat(rhe(xq * p, 22), 12)

For example tx_i = 0x4000 and tx_q = 0 give x = (1024, 0), p = 2^20 and
bi = rhe(2^30, 22) = 256. A full-scale sample, tx_i = tx_q = 0x7FF0, gives
x = (2047, 2047), and rhe(xi * p, 22) = 4,090 saturates to bi = bq = 2,047.

The full-rate memories keep samples 0 to 1023. The full-rate basis holds
(bi, bq). The full-rate receive and the residual both hold (rx_i, rx_q) as
captured, 16 bits each.

Decimated sample d (0 to 1023) comes from samples 4d to 4d+3, per component::

    decimated basis   = sat(rhe(b[4d] + b[4d+1] + b[4d+2] + b[4d+3], 2), 12)
    decimated receive = sat(rhe(rx[4d] + rx[4d+1] + rx[4d+2] + rx[4d+3], 2), 16)

For example four basis values 100, 101, 102 and 103 sum to 406, and
rhe(406, 2) = 102, since 101.5 goes to the even 102.

Correlation
-----------

Every receive sample that enters a lane is first rounded to 12 bits::

    r12(x) = sat(rhe(x, 4), 12)

so r12(32,760) = sat(2,048, 12) = 2,047.

A lane multiplies the receive sample r by the conjugate basis b. The two products
of each component are summed exactly, and the sum is added to the accumulator
with saturation::

    acc_i = sat(acc_i + (ri*bi + rq*bq), 32)
    acc_q = sat(acc_q + (rq*bi - ri*bq), 32)

A saturation of a lane accumulator, in either pass, sets the sticky overflow bit
in STATUS.

The coarse pass computes, for l = 0 to 127 over n = 0 to 767, with rxd the
decimated receive and bd the decimated basis::

    acc(l) = sum of r12(rxd[n + l]) * conj(bd[n])

The terms are added in ascending n (k in the fine pass), each with its own
saturation.

Power
-----

The power of an accumulator pair, in both passes, is::

    a16 = sat(rhe(acc, 16), 16)           (per component)
    P   = a16_i^2 + a16_q^2               (unsigned 32-bit, at most 2^31)

Coarse hits and the coarse list
-------------------------------

Lag l is a hit when P > coarse threshold, compared as unsigned 32-bit numbers.
Hits are written in lag order, word k of the list being the k-th hit::

    word[31:25] = l
    word[24:0]  = pow25 = min(rhe(P, 7), 2^25 - 1)

Since P is at most 2^31, pow25 is at most 2^24 and the clamp never acts. The hit
count runs from 0 to 128.

Every hit is also offered to the candidate file with::

    lag       = 4 * l
    power     = fp14(P)
    amplitude = (sat(rhe(acc_i, 24), 8), sat(rhe(acc_q, 24), 8))

The fp14 code
-------------

fp14 turns the 32-bit power into a 14-bit code with a 5-bit exponent and a 9-bit
mantissa that compares as an unsigned integer in the order of P:

* P = 0 gives 0, and P < 512 gives P.
* Otherwise s = floor(log2 P) - 9 and q = rhe(P, s), which lies in 512 to 1024.
  If q = 1024, s goes up by one and q becomes 512.
* The code is (s + 1) * 512 + (q - 512).

A nonzero P always gives a nonzero code. Below 1,024 the code equals P. Some
values:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - P
     - steps
     - code
   * - 1,025
     - s = 1, q = rhe(1025, 1) = 512 (512.5 goes to even)
     - 1,024
   * - 2,047
     - s = 1, q = 1,024, so s = 2 and q = 512
     - 1,536
   * - 1,000,000
     - s = 10, q = rhe(1000000, 10) = 977
     - 6,097 (0x17D1)
   * - 2^31
     - s = 22, q = 512
     - 11,776 (0x2E00)

A worked hit
------------

Take coarse lag 37 with acc = (1,200,000,000, -350,000,000). Then
a16 = (18,311, -5,341) and P = 363,819,002. With a coarse threshold below P this
is a hit:

* The list word holds lag 37 and pow25 = rhe(P, 7) = 2,842,336, so it reads
  0x4A2B5EE0.
* The candidate lag is 148. For fp14, floor(log2 P) = 28, s = 19 and
  q = rhe(P, 19) = 694, so the code is 20 * 512 + 182 = 10,422 (0x28B6).
* The amplitude is (rhe(1.2e9, 24), rhe(-3.5e8, 24)) = (72, -21), since 71.53
  rounds to 72 and -20.86 to -21.
* The entry is 0x25_28B6_EB48. The APB reads it as 0x28B60094 (word 0) and
  0x0000EB48 (word 1).

Sorted insert
-------------

The new entry goes to position = number of stored entries whose power is at
least the new power. If the position is below 16, entries from the position to 14
move down by one, the new entry takes the position and entry 15 falls out.
Otherwise the hit is not kept. Empty entries have power 0, so they always move
down. Hits are inserted in lag order, and an equal power therefore lands below
the stored ones. For example a file holding powers 900, 700, 700 and then
empties puts a new 700 at index 3.

Fine pass
---------

A round visits the live entries in index order 0 to 15. For entry i with lag
field c (always the coarse centre 4l), the lags and the window are::

    L = max(c - 4, 0) .. min(c + 4, 515)        (nine lags, five for c = 0)
    w = 540 - c
    facc(L) = sum over k = 0..479 of r12(res[w + k + L]) * conj(bf[w + k])

where res is the residual, bf the full-rate basis, and the sum uses the same
product, sum and saturation as the coarse pass. The receive samples used always
lie in 536 to 1023. For example c = 100 gives lags 96 to 104 and w = 440, so the
window uses basis samples 440 to 919 and receive samples 536 to 1023.

The window starts at 540 - c so that every candidate correlates only receive
samples that a subtraction can clean. A source at lag L can be removed only from
samples L and later, and the largest fine lag is 512.

The fine power P is formed as in the coarse pass. The best lag of an entry is the
one with the largest P, the lowest lag on ties. After the entry's last result, W1
writes the entry back with power = fp14(P) and amplitude =
(sat(rhe(facc_i, 24), 8), sat(rhe(facc_q, 24), 8)) of the best lag. Its lag is
the centre read through R1, so the lag field keeps the coarse centre and the
next round searches the same nine lags. A best P of 0 writes power 0 and
so retires the entry.

The best-peak register keeps the strongest entry result of the round by its
32-bit P, the earlier entry on ties. It holds the entry index, the fine lag L,
P, facc_i and facc_q. The subtraction unit takes the centre c from the entry
itself. The round ends the search if no entry was live or if the best P is at or
below the fine threshold. The fine threshold is separate from the coarse one
because the passes sum different numbers of samples at different rates.

Subtraction
-----------

With L from the best-peak register, c from the best entry (read through R2) and
w = 540 - c, the basis energy is::

    E = sum over k = 0..479 of (bi^2 + bq^2) of bf[w + k]

as an unsigned 32-bit number. It cannot overflow, since 480 * 2 * 2048^2 is below
2^32.

The source is reported with its lag L, its amplitude A, its power P, a subtracted
flag and::

    distance = L * velocity              (unsigned, 26 bits)

If E < energy floor or E = 0, then A = (0, 0), the subtracted flag is 0, the
low-energy status bit is set, the entry is retired and the search ends after
this report. Ending here keeps a source that cannot be removed from being
reported again by a neighbouring entry in the next round.

Otherwise each component of A is::

    mag = |facc| * 2^15
    q   = mag div E,  r = mag mod E
    q   = q + 1 if 2r > E, or if 2r = E and q is odd
    q   = min(q, 32767)
    A   = sign(facc) * q                 (signed 16-bit, -32,767 to 32,767)

For example facc_i = -123,456,789 with E = 400,000,000 gives mag =
4,045,432,061,952, q = 10,113 rounded up to 10,114 (10,113.58), and
A_i = -10,114.

A is in receive units with 11 fractional bits. The factor 2^15 is 2^11 times the
16 that r12 took off the receive samples. The residual is then updated for
m = L to 1023, with b = bf[m - L]::

    t_i = Ai*bi - Aq*bq
    t_q = Ai*bq + Aq*bi
    res[m] = (sat(res_i - rhe(t_i, 11), 16), sat(res_q - rhe(t_q, 11), 16))

Samples below L are unchanged. The entry is retired and the source count goes
up. The search ends after eight sources or when no live entry is left, and
otherwise the next round starts.

The velocity constant sets the distance unit. For a feeder with velocity factor
0.88, one sample of round-trip delay is 0.88 * c * 8.138 ns / 2 = 1.073 m, so a
velocity of 1,073 reports millimetres, and lag 500 reads 536,500. The bench
cases of 1.0 and 1.1 (tests/cases) program 1,074 (0x432) instead, so their
distances read 0.05% longer than millimetres (1,073.47 exactly): lag 500
reads 537,000. The distance is the product of lag and VELOCITY
whatever value is programmed, and the model and the bench use the same value,
so the cases check the product exactly. The grade's cases program 859.


Memories
========

All six memories are IHP single-port macros with one access a cycle. The core
gives each memory to one user at a time, chosen by the sequencer state, so two
requests never meet on a memory.

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 20 28

   * - memory
     - macro
     - contents
     - written by
     - read by
   * - full-rate basis
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - basis samples 0 to 1023
     - capture front
     - feeder (FINE), subtraction unit, APB
   * - full-rate receive
     - same
     - receive samples 0 to 1023 as captured
     - capture front
     - restore copy (RESTORE), APB
   * - residual
     - same
     - receive less the sources subtracted so far
     - capture front, restore copy, subtraction unit
     - feeder (FINE), subtraction unit, APB
   * - decimated basis
     - same
     - decimated basis samples 0 to 1023
     - capture front
     - feeder (COARSE), APB
   * - decimated receive
     - same
     - decimated receive samples 0 to 1023
     - capture front
     - feeder (COARSE), APB
   * - coarse list
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one word a hit, at most 128
     - peak unit (COARSE)
     - APB

APB reads go through MEM_DATA and are served only in IDLE and DONE, when no unit
uses the memories. In any other state they are refused, because every memory may
be busy in every cycle (the residual's read-modify-write is one example).

While streaming, a 512x64 memory sees one access every two cycles, since a word
holds two samples. The residual during subtraction is the exception.


Operation and cycle budget
==========================

Coarse pass
-----------

With overlapping groups the coarse pass takes::

    ceil(128 / LANES) * 768 + LANES - 1 cycles, plus a fixed pipeline fill

which is 24,579 cycles plus fill at four lanes. The fill covers the memory
latency, the lane stages, the retire of the last group, the peak unit and the
drain. The cycle counter counts all of it.

The specification's throughput limit is coarse_cycles x lanes at most 100,270,
which is 2% over 128 x 768 = 98,304. The workload run of the testbench prints
both figures. The limit leaves this much room for the fill:

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 22 16

   * - LANES
     - groups
     - cycles without fill
     - largest count within the limit
     - fill allowed
   * - 2
     - 64
     - 49,153
     - 50,135
     - 982
   * - 3
     - 43
     - 33,026
     - 33,423
     - 397
   * - 4
     - 32
     - 24,579
     - 25,067
     - 488
   * - 5
     - 26
     - 19,972
     - 20,054
     - 82

Note that five lanes leave only 82 cycles of fill. Without overlap a group would
cost 768 + LANES - 1 cycles and four lanes would need 24,672 cycles.

Fine rounds and subtraction
---------------------------

An entry needs ceil(9 / LANES) groups of 480 cycles (ceil(5 / LANES) at
c = 0), so 1,440 cycles at three or four lanes, 960 at five and 2,400 at two.
Groups of consecutive entries overlap as in the coarse pass.

A subtraction takes about 480 cycles for the energy, about 100 for the two
divisions and up to 1,024 for the residual's read-modify-write, so about 1,600
cycles.

A whole measurement
-------------------

The longest search has 16 live entries in the first round and one fewer in each
of eight rounds, so it visits 16 + 15 + ... + 9 = 100 entries. At four lanes
this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - phase
     - basis of the estimate
     - cycles
   * - capture
     - 4,096 valid samples, without gaps
     - 4,096
   * - coarse pass
     - 24,579 plus fill
     - 24,600
   * - fine rounds
     - 100 entries x 1,440
     - 144,000
   * - subtraction
     - 8 x 1,600
     - 12,800
   * - total
     -
     - about 186,000 (1.5 ms)

RERUN replaces the capture by the restore copy of 512 words. The same estimate
gives about 194,000 cycles at three lanes, 306,000 at two and 133,000 at five.
The measured figures of the workload run are recorded in runs/.


Resets and crossings
====================

Each reset is asserted asynchronously and released through a two-flop
``pimd_reset_sync`` in its own domain. Every flop resets asynchronously to a
defined value, except pure data (the SRAM read registers and the lane products),
and no control output is unknown after reset.

Each domain also sees the other's reset through a reset-state synchronizer, a
``pimd_reset_sync`` with SYNC_ASSERT set, in which only the first flop clears
at once and the second takes it at the next clock edge:

* ``pclk_domain_ready`` is on clk_core and fed by presetn. It falls at the first
  clk_core edge after presetn falls (the second, if presetn falls inside that
  edge's setup and hold window) and rises two clk_core edges after presetn rises.
* ``core_domain_ready`` is on pclk and fed by rst_core_n, with the same timing
  in pclk edges.

Several flops of the receiving domain decide on a flag in the same cycle, so
the flag must change only at that domain's clock edges. A flag that fell
between edges could reach some of those flops before the edge and others after
it, and leave the crossing in a state that no sequence of events gives (an
acknowledge raised with the core side idle, say, which stalls every later core
access). Releases 1.0, 2.0 and 2.1 take the flags from the plain synchronizer,
which falls at once, and have that fault (Pterosaur-PIMD release notes, known
limitations).

The pclk side also keeps ``core_domain_ready_async``, a plain
``pimd_reset_sync`` on pclk fed by rst_core_n, which falls at once. Only the
flop of apb_pslverr takes it, in the last cycle of the pclk guard, so that a
core reset asserted up to the edge that raises apb_pready still ends the
transfer with PSLVERR.

A reset of one domain alone leaves the other running. The core keeps a running
measurement going through a pclk reset, because it works from its own copy of the
settings. The register file keeps its contents through a core reset. While
``core_domain_ready`` is low, every core-side access is refused at once. What
each reset does at the ports is listed in Pterosaur-PIMD interface, section Reset
of one domain.

The reset guard
---------------

A reset can arrive while the other domain samples crossing data, for example
presetn falling just as the core copies the settings, or rst_core_n clearing the
candidate snapshot as the pclk side samples it. So, after sampling crossed data,
the receiving side waits before it acts, until its reset-state synchronizer
shows any reset of the sender that was asserted at the sampling edge. The reset
pins reach the synchronizers within one clk_core period (the constraints bound
that travel), so a reset asserted at the sampling edge has cleared the first
flop before the next edge, and the flag is low one edge later. The receiver
acts only if it still shows no reset:

* The core waits three more clk_core cycles after it samples a request's held
  data, and the sequencer three more after it samples a command, whose
  settings it copies at the sample (one cycle after it in the 153.6 MHz
  grade). The core issues the request, and the sequencer starts the command
  and keeps the settings copy, only if ``pclk_domain_ready`` stayed high in
  all four cycles. Otherwise the request or command is dropped.
* The pclk side waits two more pclk cycles after it samples the core's answer.
  It raises apb_pready with the answer only if ``core_domain_ready`` stayed
  high and ``core_domain_ready_async`` is high at that last edge. Otherwise it
  returns PSLVERR.

The candidate snapshot
----------------------

A candidate entry is 40 bits and is read as two APB words, five or more clk_core
cycles apart. An insert in between could shift another entry into the slot. The
read of word 0 therefore takes the whole entry through R3 into ``r3_data_q``,
and the read of word 1 returns that register. Memory reads through MEM_DATA take
one word a request and need no snapshot.


Clocking
========

clk_core (8.138 ns) clocks the whole datapath, and pclk (20 ns) only the pclk
half of the register file and the pclk stages of the synchronizers. The two are
asynchronous, and the only paths between them go through ``pimd_sync2`` or
through held data qualified by a synchronized request or acknowledge.

clk_core enters at the centre of the south edge, through the gap of the south
macro row, and is distributed from the lower channel, where most registers and
four of the six SRAM clock pins are. pclk runs up the east side to the APB region
in the north-east. Clock gates sit on each lane, on the capture front's datapath
and on the subtraction unit. Their enables come from registers, because the
latch in the gate samples the enable while the clock is low.

SRAM clock advance
------------------

The six macros' A_CLK pins hang on a point of the clk_core tree about 0.8 ns
(slow corner) ahead of their interface registers. The kit's input hold at the
slow corner is 0.85 ns on A_ADDR and up to 1.05 ns on A_DIN and A_BM, at the
sharpest clock slew. It grows with the slew at A_CLK, to about 1.0 and 1.1 ns at
0.19 ns, so the tree must keep the macro clock sharp. A register clocked
together with the macro has only its clock-to-output and wire, about 0.4 ns,
against that hold, and over 400 macro inputs would miss it by about 0.6 ns. With
the 0.8 ns advance the hold need falls to about 0.3 ns, which the register meets
on its own. The same advance gives the read path 0.8 ns
more and takes 0.8 ns from the address, data and control setup, which has room
for it. The advance is real clock skew built by the clock tree script, and no
timing exception is used for it.

At the fast corner the kit's hold is about 0.34 ns on A_ADDR and 0.41 ns on
A_DIN, and the advance shrinks with the tree delay. Both corners are checked in
the routed timing runs.


Timing budgets at the slow corner
=================================

The slow corner is 1.08 V and 125 C, with 5% OCV. Setup uncertainty is 3% of each
period (0.244 ns on clk_core, 0.6 ns on pclk, 1.5 ns in shift) and hold
uncertainty is 50 ps. Every port is driven by an sg13g2_buf_2 and loaded with
15 fF.

The SRAM figures come from the kit's Liberty models of the macros (slow 1.08 V
125 C, fast 1.32 V -55 C). They are model figures, and budgets that rest on them
are estimates. Note that the macros' fast view is at -55 C while the standard
cells' is at -40 C, and the kit offers no closer pair.

.. list-table::
   :header-rows: 1
   :widths: 18 48 24

   * - path
     - derivation
     - budget
   * - capture input
     - 8.138 - 5.29 (input delay) - 0.244
     - 2.6 ns for the input buffer, wire and setup
   * - SRAM read (512x64)
     - 8.138 + 0.8 (advance) - 7.07 (clock to A_DOUT, 6.73 before the 5%
       derate) - 0.244
     - 1.6 ns for wire and setup, about 1.5 ns after clock-path derates
   * - SRAM read (256x32)
     - 8.138 + 0.8 - 5.71 (5.44 before the derate) - 0.244
     - 3.0 ns
   * - SRAM address, data, control
     - 8.138 - 0.8 - 0.244 - up to 0.97 (kit setup on A_WEN and A_MEN)
     - about 5 ns for logic and wire
   * - SRAM hold
     - 1.05 (kit hold on A_DIN) + 0.05 - 0.8
     - clock-to-output and wire above 0.3 ns
   * - register to register
     - 8.138 - 0.244 - 0.45 (clock to output) - 0.3 (setup) - 0.34 (5% derate)
       - 0.18 (scan multiplexer) = 6.6
     - about 6.3 ns of logic, the rest for wire
   * - candidate file read
     - index register, 16-way 40-bit multiplexer, wire, reader register
     - one cycle, register to register
   * - candidate file insert
     - 16 parallel 14-bit compares, slot select, shift
     - one cycle, register to register
   * - APB inputs
     - 20 - 8 (input delay) - 0.6
     - 11.4 ns to the first register
   * - APB outputs
     - 20 - 9 (output delay) - 0.6
     - 10.4 ns from the clock
   * - irq_done
     - 8.138 - 3.7 (output delay) - 0.244
     - 4.2 ns from the clock, through its register (the core's flop from
       release 1.1)

One register-to-register stage holds one 12x12 multiplier, one 32-bit adder, the
16-way multiplexer of a read port or the sorted insert. The SRAM read data goes
only into the wrapper's register, which sits at the macro pins. The per-port
report gives the worst slack of each of the six candidate file ports, from
``rN_index_q`` to ``rN_data_q`` for the reads and from the insert and update
registers to the entries for the writes. It is recorded in runs/.

The first runs must reach placed slow-corner timing within 5% of the period,
with scan flops, clock gates, OCV and uncertainty in, and long paths are fixed in
the RTL.


Floorplan
=========

Areas
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 20

   * - item
     - count
     - each
     - area
   * - 512x64 macro
     - 5
     - 784.48 x 191.34 um
     - 750,512 um²
   * - 256x32 macro
     - 1
     - 416.64 x 118.78 um
     - 49,488 um²
   * - scan flops
     - 4,500
     - 64 um²
     - 288,000 um²
   * - other cells
     - 28,500
     - 8.5 um²
     - 242,250 um²
   * - total
     -
     -
     - 1.33 mm²

The macros take 0.80 mm² and the standard cells an estimated 0.53 mm². The 64 um²
is the kit's scan flop (sg13g2_sdfrbpq_1, 63.5 um²). Utilization is standard-cell
plus macro area over core area, measured by the project's own script on the
placed, scan-inserted netlist before the clock tree and repair. The measured
figure is recorded in runs/.

At 52% utilization the core needs 1.33 / 0.52 = 2.56 mm². The chip places the
die, so the 1.5:1 ratio, with the long edges north and south, holds for the die,
and the core is the die less margins of at least 20 um. With the die width
W = 1.5 H and margins mx and my, the core area A / u gives
(1.5 H - 2 mx) (H - 2 my) = A / u, which for this estimate is a die of about
2,000 x 1,333 um. The outline is recomputed from measured areas at RTL freeze
and then fixed.

At RTL freeze the frozen two-lane netlist, with every flop counted at its scan
twin's size, measured 1,504,331 um². At 52% and with margins of 20.16 um in x
and 22.68 um in y (whole sites and rows), the die comes to
2,137.44 x 1,425.06 um, with its height rounded to whole rows of 3.78 um and
its width to whole sites of 0.48 um. Its ratio is 1.49989, 0.15 um short of
1.5 in width, and its area is 3,045,980 um². The core is 2,097.12 x 1,379.70 um
(365 rows), at 51.99%.

Macro rows
----------

The macros' pins lie on one long edge in Metal2 (the south edge in R0), so every
macro stands horizontal in R0 or MX. They form three rows, and the macros of each
row are aligned in x. All coordinates below are lower-left corners in die
coordinates, at the fixed outline (a core of 2,097.12 x 1,379.70 um in a die of
2,137.44 x 1,425.06 um, with margins of 20.16 um in x and 22.68 um in y on the
site grid).

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 24 22

   * - row
     - macros at (x, y) um
     - orient.
     - pins face
     - used by
   * - north, on the core edge
     - full-rate receive (190.16, 1211.04), coarse list (1084.64, 1283.60)
     - R0
     - south, into the upper channel
     - restore copy, peak unit, APB
   * - middle
     - decimated basis (190.16, 799.70), decimated receive (1084.64, 799.70)
     - R0
     - south, into the lower channel
     - coarse pass
   * - south, on the core edge
     - full-rate basis (190.16, 22.68), residual (1084.64, 22.68)
     - MX
     - north, into the lower channel
     - fine pass, subtraction

The two macros of every row leave a 110 um gap between them (x 974.64 to
1084.64) for vertical routing and the south pins. The middle row stands 220 um
below the north row (the upper channel and two halos), and the lower channel
takes the rest of the height. Both sizes are derived below.

Channels and regions
--------------------

The macros block Metal1 to Metal4, so logic lives in the channels between rows:

* The west column (x 20 to 190, about 150 um usable after the halo) is free of
  macros over the full height and holds the capture front beside its pins.
* The lower channel (y 234.02 to 779.70, 546 um usable) holds the lane array,
  peak unit, candidate file, feeder and subtraction unit, between the coarse
  pair above and the fine pair below. Both rows' pins face into it.
* The upper channel (y 1011.04 to 1191.04, 180 um usable) and the north-east
  corner (east of x 1521, above the middle row) hold the sequencer, the APB
  register file, the result registers and the crossings, beside the north row's
  pins and the APB pins.
* The east strip (x 1889 to 2117, 228 um) runs the full height beside the middle
  and south rows. It carries pclk and takes cells that do not fit
  in the channels, much of the lane array and part of the peak unit.

Every macro has a halo of at least 20 um. Soft placement blockages keep logic
out of the macro gaps and their mouths, so that the routes through the gaps are
not crowded. The placer spreads cells over about half the rows of each channel.
At global route the standard cells (0.80 mm²) fill 42% of all rows, 52% in the
lower and upper channels, 30% in the east strip and 11% in the west column.

Crossing the middle row
-----------------------

The middle row is the wall that most wires must cross, because the units of the
lower channel talk to the north row's memories, the APB register file and the
result registers in the upper channel. About 630 global-route tracks cross it.
Over the macros only TopMetal1 runs north to south, and it takes about 100
tracks over each macro. The rest goes through the west column, the gap and the
east strip, and the gap, in the middle of the die, is the shortest way for most
of them.

The gap is sized from the global router's own counts. A 7.2 um column of
gcells in the gap has 5 tracks on Metal2 (0.48 um pitch, 65% held back for pin
access), 12 on Metal4 (15% held back) and up to 2 on TopMetal1, so Metal2 and
Metal4 give about 2.4 tracks a micron. At 50, 70 and 90 um the router filled
the gap to exactly that capacity (113, 170 and 218 tracks across it) and
overflowed by a track here and there at its ends. At 110 and 130 um it stopped
filling at 253 and 244 tracks, so about 250 tracks want to cross there. That
needs about 105 um of full gcell columns, and with the part columns at the two
macro edges the gap is 110 um. The south and north rows keep the same columns,
so the south gap lines up with it for the clock entry.

No placement rows are left in the gaps. A strip of rows between the halos of
two macros gets its own power strap, with via stacks from Metal1 to TopMetal1 at
every rail, and in the first layouts that strap took a third of the tracks in
the two gcell columns it crossed. The flow removes these rows after
they are cut around the macros.

The upper channel is sized for the logic that belongs north of the middle row:
the APB register file, the result registers, the sequencer and the north
macros' wrappers, about 0.16 mm² of cells. At half of the rows that needs about
0.31 mm², which the channel gives at 180 um over its length of about 1,720 um.
The lower channel takes the rest of the core's height. In the first layouts it
was fixed at 410 um. The candidate file, most of the peak unit and part of the
subtraction unit were then placed north of the middle row, and their wires
crossed back through the gap.

The global-route adjustments by layer are kept. Holding back less of Metal2
(60%) or nothing of TopMetal1 was tried on the same placements, and in both
cases the router drew more wires into the gap and overflowed more.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - edge
     - pins
     - placement
   * - west
     - cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q, cap_valid, cap_trigger (66)
     - the 58 read bits spread beside the lower channel, about 6.7 um apart,
       and the eight unread low bits of cap_tx_i and cap_tx_q at the two ends
   * - north
     - APB and presetn (82)
     - over the north-east corner, clear of the north row
   * - south
     - clk_core, pclk, rst_core_n, irq_done, test_mode, scan_en, scan_in,
       scan_out (14)
     - clk_core at the centre of the gap, rst_core_n, irq_done, test_mode,
       scan_en and the scan pins beside it in the gap, pclk below the east
       strip

South pins sit only where no macro row touches the core edge, which is the west
column, the gap and the east strip.


Power grid
==========

The grid uses Metal1 to TopMetal1. TopMetal2 belongs to the chip grid and
carries nothing of the block.

* Metal1 followpins run along every standard-cell row.
* TopMetal1 vertical straps cross the whole core, macro rows included. They are
  also the block's supply pins, on which the chip grid lands from TopMetal2.
  Via stacks join them to the Metal1 rails in the channels.
* Metal5 horizontal straps run over each macro row, across the macros' Metal4
  VDD!, VDDARRAY! and VSS! pins, and join them to the TopMetal1 straps.
  VDDARRAY! is tied to VDD.

Signals and clocks route on Metal1 to TopMetal1, so only Metal5 and TopMetal1
cross a macro row.

The static IR-drop limit is 3% of the supply per rail. Drops at the block and
chip levels add, so the 3% covers the chip grid down to the block's TopMetal1
pins and the block grid below them together. The block is analysed from its
pins, and its measured drop, recorded in runs/, tells chip integration how much
of the 3% is left for the chip grid. Strap width and pitch are set in the power
grid script.


Test
====

The block has full scan on four balanced chains. The chains are stitched by
location after the first global placement, and each keeps to one clock domain
where it can. Where a chain changes domain, a lockup latch (sg13g2_dllrq_1) joins
the two parts. No chain ends on the first stage of a synchronizer. At the
estimate a chain holds about 1,125 flops.

test_mode is held at 1 throughout scan test, in shift and in capture. The reset
synchronizers, the reset-state synchronizers included, then pass the reset pins
straight through, so the tester controls every reset. The clock gates take
scan_en as their test enable, so they pass the clock while scan_en is high and
shift reaches every flop. In capture the gates follow their own enables, which
are scan flops. In functional use test_mode and scan_en are 0.

In shift mode the tester drives both clock ports in phase at 20 MHz, and the
lockup latches absorb the skew between the two trees. Scan capture is tested on
the tester at the shift clock and is not a sign-off mode. Because no mode times a
path from one clock domain into the other during capture, each capture cycle
pulses only one of the two clock ports and holds the other low. Otherwise a pclk
register that changes early in the cycle would race the clk_core register it
feeds, which is clocked later through the deeper tree.

A scan shift simulation through every chain and a short four-state simulation
(no control output unknown after reset) are the project's own checks.


Sizing parameter LANES
======================

``LANES`` is the one sizing parameter of ``pimd``, with 2 to 5 accepted. The
plan's first guess was 4, and the trial placement chose 2, which is the default.
The ID register reports it. The specification's size is 33,000 placed cells, and
a placed design adds scan, tie cells on the SRAM pins, port buffers, the clock
and scan-enable trees and hold buffers to the synthesized count, perhaps 10%.
LANES is therefore chosen from a trial placement with scan, ties and port
buffers, plus an allowance for the trees and hold buffers, as the value that
comes nearest 33,000 placed cells.

.. list-table:: Estimate before the trial placement
   :header-rows: 1
   :widths: 10 22 22

   * - LANES
     - synthesized estimate
     - with 10% added
   * - 2
     - 27,000
     - 29,700
   * - 3
     - 30,000
     - 33,000
   * - 4
     - 33,000
     - 36,300
   * - 5
     - 36,000
     - 39,600

The trial placement gave 45,928 placed cells at two lanes, 49,891 at three and
53,733 at four. Every count is well above the estimate, because the units
outside the lanes came out larger than planned. Two lanes come nearest 33,000,
so ``LANES`` is 2. The runs are recorded in runs/. Every accepted value meets
the throughput limit if the coarse fill stays within the table in Operation and
cycle budget.


Verification
============

The Python model is bit-exact with the RTL and has its own tests
(model/test_model.py). A generator in model/ writes the bench vectors into
tests/cases/, and each case says in one line what it holds. The self-checking
testbench tb/pimd_tb.sv drives the ports as Pterosaur-PIMD interface gives them,
and compares every register and memory word it reads with the model's values.
Its workload run measures the throughput and gives the switching activity for
power.


RTL freeze
==========

The RTL is frozen at commit 4194d73. From then on every change to rtl/ carries
its reason (a sign-off report, a review case or a failing test) in its commit
message and in a run record in runs/. The outline is fixed at the same point,
from the utilization measured on the frozen netlist (see runs/).


Release 1.1
===========

Release 1.0 was signed off from the frozen RTL and handed to chip integration.
Release 1.1 adds the interrupt enable and ID version 2 that integration asked
for, as given in Pterosaur-PIMD interface, section Changes from 1.0, and takes
the reset-state flags and guards of section The reset guard, where 1.0 takes
the flags as they fall. It is laid out with 1.0's flow, settings and
constraints, and its pins take their placed locations from 1.0's layout, so
the ports, pins, outline and abstract are 1.0's and the chip's floorplan needs
no change.

The sources of 1.0 are not edited. The RTL change, the testbench change and the
four-state check's change are patches in eco/, which make applies to a copy of
the sources in build/eco/src. ``make layout`` still rebuilds the 1.0 database,
and signoff/pimd.toml still signs it off, while signoff/pimd_eco.toml signs off
1.1 with the same locked limits. ``make eco-layout`` runs 1.0's flow rules in
a second make with 1.1's folder (build/eco/layout), sources and settings
(eco/config.mk).

The RTL change keeps every 1.0 register that it can. The pending bit stays in the
sequencer's flop ``irq_done`` with its 1.0 logic, and the sequencer gives its
next value to the core. The core gets three new flops: DONE_ENABLE, the port's
irq_done and the read select of IRQ_ENABLE. The APB block forwards 0x018 to the
core, and its ID reads version 2. The reset guard's change (eco/reset_guard.patch)
gives the two reset-state synchronizers SYNC_ASSERT, adds the pclk side's
unregistered copy of the core reset state, and lengthens the core-side and
sequencer guards by a cycle, with a flop for each guard's last cycle, a fourth
stage in the core's response pipeline and a flop for the MEM_ADDR step.

The ECO that first made 1.1 on the routed 1.0 database (eco/eco_only.mk and
the ECO scripts in eco/) is kept in the tree and ran at commit 63b4ff8; the
build no longer uses it.

Release 2.0: the 153.6 MHz grade
================================

A second radio family samples at 153.6 MHz (5 x 30.72 MHz), and release 2.0 is
the same search for it with clk_core at that sample clock (6.510 ns). It keeps
the function, results, registers, ID and ports of release 1.1 and the die, pin
placement and SRAM rows of release 1.0, so it drops into the same place in the
chip floorplan. The one register value that differs is COARSE_CYCLES, which
grows by the stages that the grade adds. Releases 1.0 and 1.1 are built and
signed off as before.

The grade's RTL is the 1.1 RTL with the patch grade_153/rtl.patch, applied by
make to a copy in build/grade_153/src, and its testbench is the 1.1 testbench.
Its constraints are 1.0's, read with PIMD_CORE_PERIOD = 6.510, which sets the
period, a setup uncertainty of 3% (0.195 ns) and the reset and crossing bounds.
Its flow settings (grade_153/config.mk) are 1.0's with the changes given below,
its pins take the locations that 1.0's flow placed, and it builds in
build/grade_153. signoff/pimd_153.toml signs it off against the locked limits
of the grade.

Budgets at 6.510 ns
-------------------

The budgets were derived from the 1.0 layout (run S4) timed at the new period.
A register path ends at the latest 6.510 - 0.195 = 6.315 ns after the clock
edge, counting clock-to-output, setup, the scan multiplexer and the derates, so
a 1.0 path meets 6.510 ns only if it had at least 8.138 - 6.510 = 1.628 ns less
0.049 ns of the smaller uncertainty, about 1.58 ns of slack at 8.138 ns. 704
endpoints in 47 registers had less, and they are the list that the RTL
changes answer (runs/grade_153.rst).

.. list-table::
   :header-rows: 1
   :widths: 18 48 24

   * - path
     - derivation
     - budget
   * - capture input
     - 6.510 - 5.29 (input delay, unchanged) - 0.195
     - 1.03 ns for the input buffer, wire and setup, where 1.0 used 1.34 ns
   * - SRAM read (512x64)
     - 6.510 + skew - 6.74 (clock to A_DOUT with the late derate) - 0.195
     - the skew between the macro's clock pin and its read registers must
       be about 0.5 ns more than 1.0's 0.54 to 0.89 ns
   * - SRAM address, data, control
     - 6.510 - advance - 0.195 - up to 0.97 (setup on A_WEN and A_MEN)
     - about 3.9 ns with the macro clock 1.4 ns early
   * - register to register
     - 6.510 - 0.195 - 0.45 - 0.3 - 0.18 (scan multiplexer) - 0.27 (derates)
     - about 5.1 ns of logic and wire
   * - candidate file insert
     - 1.0's insert took about 6.36 ns
     - 0.05 ns over, taken by structure and placement, the insert staying one
       cycle
   * - irq_done
     - 6.510 - 3.7 (output delay, unchanged) - 0.195
     - 2.62 ns from the clock, where 1.0 uses 1.5 ns

Pipeline of the grade
---------------------

Every change is a register stage or a faster structure inside a unit. None
changes a result or the order of the events that the specification gives.

**Lanes.** The operand stage registers the radix-4 Booth digits of the basis,
the four 12x12 products are carry-save trees, and the complex sums are
carry-select adders. The lane keeps its four stages and its latency. The 32-bit
saturating accumulators stay one-cycle loops, because a clamp resolved a cycle
late gives another result near full scale: from 2^31 - 10, adding +20 and then
-20 must end at 2^31 - 21 with the overflow bit set, not at 2^31 - 10. Each
accumulator is a carry-select adder of 5-bit blocks whose clamp decision is
ready before the last carry, and a clamped accumulator stores only its top bits
and a flag for the low 25 bits.

**Capture front.** The capture registers feed only a plain register stage, with
valid and trigger delayed alike, so that their clock could come late. As built,
they take the registers' mean clock (Clocking of the grade). The
squares and the products with the sample are carry-save trees with a stage of
their own. ``started`` comes one cycle later and every memory write and
``done`` three cycles later than in 1.1.

**Peak unit and candidate file.** The power takes three stages (rounding, a
carry-save sum of the squares, the two halves of the add), and the best peak
of a round is tracked on the fine retires, which picks the same winner, ties
included. The list write comes two cycles and the insert three cycles later
than in 1.1, and the write-back of a fine entry two cycles later. The insert
into the candidate file stays one cycle. The peak unit sends the power of the
next insert one cycle ahead, and every entry registers its compare with it and
with whatever the other write of that edge leaves in the entry, so at the
insert each entry only picks its registered result.

**Subtraction unit.** The multiply-adds of the amplitude, the residual subtract
and the distance product are cut into registered parts of 8 to 16 bits. The
energy sum cannot overflow (480 x 2^23 < 2^32), so it accumulates in carry-save
form and is resolved after the last sample. The divider's steps take three
cycles each, so a divide takes 57 cycles instead of 19 (9 when saturated). A
subtracted source takes about 80 cycles more than in 1.1.

**Sequencer and feeder.** The settings copies load from a registered enable,
one cycle after the command is sampled and still before it acts, and the
best-peak compare with the fine threshold is registered. The feeder's two
stream readers take turns on a phase flop, which in 1.1 ran freely from reset,
so a pass that began on an odd cycle took one cycle more. In the grade the phase
starts at 0 with every pass.

Cycle counts
------------

A coarse pass at two lanes takes 49,183 cycles in the grade: 1.1's 49,181 and
the two cycles of the peak unit's power stages, whatever the phase. A pass
with a coarse hit at lag 126 takes one cycle more and one with a hit at lag 127
two more, because these lags retire in the last two cycles and the peak unit
stays busy through a hit's list write and the candidate insert a cycle later.
COARSE_CYCLES x LANES is 98,366 to 98,370, within the limit of 100,270, and the
pass takes 320 us where 1.1 takes 400 us at 122.88 MHz. A fine round takes two
cycles more and a subtraction about 80 more, which is under 1% of a
measurement.

Range and velocity
------------------

The search spans the same 512 samples of delay, which at 6.510 ns are 3.33 us
of round trip, about 440 m of feeder at a velocity factor of 0.88 (550 m at
122.88 MHz). Keeping 550 m would take 160 coarse lags, 122,882 lane-cycles, an
8-bit coarse lag and fine reads past the 1,024-sample memories. Software
programs the velocity constant for the shorter sample period: one sample of lag
is 0.88 x c x 6.510 ns / 2 = 0.8587 m, so VELOCITY = 859 reports millimetres
(1,073 at 122.88 MHz), and lag 511 reads 438,949 mm.

Clocking of the grade
---------------------

The macro clocks are hung on the tree as in 1.0 with a target advance of
1.3 ns, which the tree cannot give: each hangs on the root net, 0.7 to 1.0 ns
ahead of its registers. The SRAM read registers (the flops that the macros'
A_DOUT pins reach) then take their clock 0.4 ns after the registers' mean,
from a chain of buffers on each of their leaf nets (flow/late_clocks.tcl),
since their own fan-out has more than 2 ns to give. The skew between each
macro's clock pin and its read registers is then 1.34 to 1.41 ns at the slow
corner on the routed layout, against 0.54 to 0.89 ns in 1.0 (run H6).

The capture registers take their clock at the registers' mean, not later. The
capture bus has a minimum input delay of 0 ns, and every picosecond that the
capture clock comes later at the fast corner must be bought back with hold
delay, which costs about 2.8 times as much at the slow corner. Trials with the
capture clock 0, 0.2 and 0.4 ns late confirmed it (runs/grade_153.rst). The
flow's hold margin is 0.05 ns, since the macros' input hold is easier with
their clocks earlier.

The layout flow repairs hold with both corners in one session, where the
capture budgets read 0.04 ns worse at the fast corner than sign-off times
them. A closure stage on the routed database (grade_153/closure.tcl) therefore
removes or shrinks the capture inputs' delay cells as the fast corner alone
allows, keeping 0.03 ns of hold, and repairs any setup endpoint under 0.05 ns
and hold endpoint under 0.02 ns. Only the nets it touches are routed again.

Floorplan and judging the RTL
-----------------------------

The die, core, macro rows and pins are 1.0's. The grade's netlist fills 56.8%
of the core before repair (1.0: 52%), and the floorplan check holds it within a
point of that and under 60% with repair. The placed slack at the slow corner,
with scan flops, clock gates, OCV and uncertainty in and without the SRAM reads
(whose skew comes only with the tree), must lie within 5% of the period
(-0.326 ns). CI holds the grade's placement to it.

Release 2.1: spare cells in the 153.6 MHz grade
===============================================

Release 2.0 holds no spare cells, so a later change to its function would need
new base layers. Release 2.1 is the routed 2.0 database with groups of spare
cells in its free sites, so that such a change can be made in the metal and
via layers alone. Its function, registers, ID, ports, pins, timing and
abstract are 2.0's. No 2.0 cell moves or changes size and 2.0's own wiring is
kept as it is. The sources and RTL are 2.0's, so 2.1 has no patch of its own.

Group mix
---------

The 1.1 ECO is our measure of a small change to control logic. It changed 38
register inputs and one output port and added 225 cells: 3 scan flops, 57
inverters, 43 two-input NAND and NOR gates, 35 a22oi (two-way selects), 19
a21oi, o21ai and a21o, 23 buffers from repair and 45 other gates of three and
four inputs. That is about five gates a changed bit, mostly inverters,
two-input gates and AND-OR gates, and the three- and four-input ones can be
built from two levels of the two-input ones.

A group is sized for a change of one or two register bits:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - use
   * - sg13g2_sdfrbpq_1
     - 2
     - new register bits, the design's own scan flop with reset
   * - sg13g2_buf_4
     - 1
     - clock buffer: the tree's leaf cell, to split a full leaf (S-1)
   * - sg13g2_mux2_1
     - 1
     - a select, in place of the ECO's a22oi pairs
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - enables and decodes, and wider gates in two levels
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - AND-OR and OR-AND terms
   * - sg13g2_xor2_1
     - 1
     - a compare or a toggle
   * - sg13g2_inv_1
     - 2
     - polarity
   * - sg13g2_buf_4
     - 1
     - a long wire or a fanout
   * - sg13g2_tielo, sg13g2_tiehi
     - 4 and 1
     - the group's own ties

The 14 gates and flops have 33 inputs. Reset (RESET_B) is tied high and every
other input (data, select, scan enable, clock and the clock buffer's input)
low, so 31 inputs take four tie-low cells and two take one tie-high cell, none
over the eight loads that the kit's fanout limit allows. Outputs are left open.
The group is 19 cells, 74.88 um of row and 283.0 um2.

The spare flops are on no scan chain and off the clock tree, so 2.0's chains
(1,916, 1,915, 1,916 and 1,915 flops) and tree stay as they are. Their state
after power-up is unknown, which does no harm while they drive nothing.

Pitch and count
---------------

The core is cut into 200 um tiles from its lower left corner, and each tile
into four 100 um subtiles. A subtile with at least 1,000 um2 of cells, half of
them from the APB register file, the sequencer or the peak unit, where register
and control changes land, is a dense tile and gets a group at its centre. The
other subtiles of a tile share one group at the tile's centre if at least half
of the tile (as far as it lies in the core) is outside the macros and their
halos. The cells of tiles that are mostly macro are reached from the tiles
beside them, and a cell that no group reaches gets a group of its own.

Every point of a tile lies within 141 um of its centre, and every point of a
subtile within 71 um. A group lands off the centre where the centre lies in a
macro, a halo or the capture strip, and its cells spread over the free sites
around it, so the project's spare check allows 200 um and 100 um from every
standard cell to the centroid of the nearest full group.

On the 2.0 layout this gives 15 dense tiles, 47 tiles with a group and one
group for a cell in the south-east corner: 63 groups and 1,197 cells. That is
2.2% of 2.0's 53,559 placed cells and 17,832 um2, 0.62% of the core.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - check
     - limit
     - 2.0
     - 2.1
   * - utilization before repair (the grade's window)
     - 55.8% to 57.8%
     - 57.02%
     - 57.57%
   * - utilization of every cell but fill
     - 60.0%
     - 59.28%
     - 59.90%
   * - placed cells
     - 66,000
     - 53,559
     - 54,756
   * - farthest standard cell from a group
     - 200 um
     - --
     - 154.6 um
   * - farthest cell of a dense tile from a group
     - 100 um
     - --
     - 77.7 um

The window leaves room for 73 groups, so the count sits 10 groups below it.

The spare stage
---------------

The groups go in by a scripted stage on 2.0's database after its closure
(spare/spare.mk, spare/place_spares.tcl). It finds every free site by query:
a site holding nothing or only fill, outside every macro halo, every placement
blockage (the soft ones at the channel mouths too, since they bind only the
placer) and the capture strip. The capture strip is the box from the core's
west edge to the capture registers, over the capture pins in use (the four low
bits of each transmit word are unread and placed at the corners) and the
registers: x 20.16 to 56.16 um, y 360.68 to 1,024.38 um. A free site must
also be clear of 2.0's Metal1 wiring, and each signal pin of a cell placed
there needs a Metal2 track over it that no 2.0 wire holds in that row, since
the router may not move 2.0's wires to reach it.

Each cell of a group goes to the free place nearest the group's point,
counting 1 um more for each 2.0 wire on Metal2 or Metal3 over it. The 33 tied
inputs are then taken eight at a time in order along the rows, and each batch
gets its tie cell at its centroid. Fill under a spare is removed, the gaps are
filled again, and each cell is named ``spare_<group>_<cell>``. The stage's
record lists every cell with its place and the fill it displaced.

Only the tie nets are routed (spare/route_ties.tcl). The router also moves
neighbouring wires and clock trunks in an incremental route, whatever their
wire type, so the tie nets are routed in a session of their own opened from the
placed DEF, in which every 2.0 net is held as special wiring with exactly its
shapes. Their wiring is then spliced into the placed DEF, and the flow's final
report and GDS steps run on the result. Every 2.0 net keeps its wiring word for
word, which ``make spare-check-nets`` checks on the two DEFs.

Effect on timing
----------------

A tie wire runs beside and across 2.0 wires and adds coupling to them. No 2.0
endpoint may lose more than 10 ps of setup or hold slack, and weak gates with
slow inputs lose about 10 ps for 0.7 fF. The tie nets therefore keep three
times the usual spacing, run on Metal2 and Metal3 only, and are kept short by
the tie placement above, and the stage places and routes in two rounds. The
first round is timed against 2.0, and the 2.0 nets on the worst paths of its
endpoints that lost more than 7 ps, whose capacitance grew by 0.2 fF or more,
are kept 5 um away from every spare cell in the second round. The second
round's layout is release 2.1.

Both layouts are extracted at each RC corner and timed one corner and one mode
to a session, as sign-off times them. Of 18,421 endpoints the worst loses
9.7 ps of setup at the slow corner and 2.7 ps at the fast one (run SP6). Static
IR drop and power change only by the spares' leakage.


Release 2.2: the capture gap, the grade ID and the reset guard
==============================================================

Release 2.2 adds the capture-gap bit STATUS[7], reads the grade and revision
in the ID (Pterosaur-PIMD interface, section Release 2.2) and takes 1.1's
reset guard (section The reset guard). The RTL, bench and four-state changes
are patches in eco/ (rtl_2_2.patch, reset_guard.patch, comments_2_2.patch for
the sequencer's comments, tb_2_2.patch, four_state_2_2.patch), applied after
2.0's to a copy in build/metal_22/src.

The RTL change
--------------

The gap register sits in the capture front, on the ungated clock, with the core
reset. It is set in a cycle of the capture window in which the capture is not
killed and the registered valid (bus_valid_q, two registers after the port) is
low, and cleared when the registered arm rises, which happens only at START:

.. code-block:: text

   gap_next = (capturing_q & !kill & !bus_valid_q) | (gap_q & !(arm_q & !arm_delayed_q))

The clear and the set can't meet, because the clear needs arm_delayed_q low,
which kills the capture. The core reads the bit into STATUS[7] through its
register word, and the APB block's ID word takes grade 1 and revision 3 where
version 2 stood.

Layout
------

The reset guard's change needs about 470 gates and nine flops in the APB
block, the sequencer and the core's response pipeline (the size of the 1.1
ECO's patch), far more than the spare groups near them hold, so 2.2 is laid
out again from its sources the way 2.1 was made: the grade's flow
and closure stage with 2.0's settings and 1.0's pins, then 2.1's spare stage,
with the same plan, mix, pitch, reach and tie layers, on the closed layout
(make metal-layout, which runs the grade's and the spare stage's rules with
2.2's folders below build/metal_22). The stage gives 63 groups, as on 2.1.
The spare map of the hand-off views lists them all.

The metal-only change that first made 2.2 on 2.1's routed database
(metal_22/metal_only.mk with the plan and stage scripts in metal_22/) is kept
in the tree and ran at commit 63b4ff8; the build no longer uses it.

Release 2.3: the low-power respin of the 153.6 MHz grade
========================================================

Release 2.3 is the 153.6 MHz grade laid out again for power. It keeps 2.2's
function, with revision 4 in the ID (0x504914NN), 2.0's clocks, port budgets,
scan, throughput and candidate-file ports, and 1.0's die, pins and SRAM rows.
Its power on the workload must be at most 35.0 mW at the typical corner, 30%
below 2.2's 50.4 mW. Every layer is new, so 2.3 is a respin rather than a
metal change, and 2.1's spare plan is laid again on its routed database so
that later metal-only changes keep their spare cells.

The sources are 2.2's with two patches of their own in power_23/, applied by
make to a copy in build/power_23/src: id.patch raises the revision, and
rtl.patch adds the clock gates with their checks. The bench and four-state
patches of 2.3 (eco/tb_2_3.patch, eco/four_state_2_3.patch) change only the
expected revision, so the workload run is the one that 2.2 was measured on.

Where the power goes
--------------------

A scan flop takes about 4.3 uW at 153.6 MHz whether or not its value changes,
nearly all of it in the clock pin. In 2.2 most flops sit on ungated branches
of clk_core and load in well under 1% of the workload's cycles: the candidate
file's entries, the sources' results, the peak unit's stages, the settings
copies, the snapshot and answer registers, the feeder's stream entries and the
SRAM read registers. Their clock pins and the tree that drives them are most of
2.2's power. Memories and logic leave little to gain, so the lever is the
clock. The split of 2.2's and 2.3's power by unit and class is recorded in
runs/power_23.rst.

Clock gates
-----------

Every bank of eight or more flops that loads in fewer than half of the
workload's cycles gets a clock gate, the latch-based sg13g2_slgcp_1 of the
``pimd_clock_gate`` wrapper, with its test enable on scan_en like the four
gates of 1.0. All gates of 2.3 are instantiated in the RTL. The enable of a
gate is true in every cycle in which 2.2's bank can take a new value, and a
synchronous clear or load (START, the core reset's release, RERUN, ABORT, a
settings copy) is part of it.

The gate sits at the root of its bank's subtree, so the tree below it stops
with it. The clock therefore reaches the gate 0.6 to 1.0 ns before it reaches
the bank, and the enable has the period less that latency and the gate's
setup, about 4.4 ns at the slow corner. An enable is a register output or a
short decode of registers. Where 2.2's load condition is deeper logic, it is
computed a cycle early into an enable register that resets closed, as the
lanes' gates have always been. A pipeline stage that loads every cycle in 2.2
is opened by the registered enable of the stage that feeds it, so it opens in
exactly the cycle after its inputs changed.

Three banks follow rules of their own:

* The candidate file's entry gates open on a registered write condition (the
  search clear, the insert valid qualified by COARSE and the update valid,
  which are registers in 2.2 already), never on the insert's slot select. The
  slot select stays in the entries' data path, so 2.0's tightest internal path
  gains no gate setup.
* The SRAM read registers are gated by their macro's read enable. The read
  enable of cycle t, registered once, opens the gate in cycle t+1, so that the
  register loads at the edge that ends t+1, as in 2.2. Nothing stands between
  A_DOUT and the register, and the registers keep their late clock branch
  (Clocking of the grade) below the gate.
* The capture registers stay on an ungated branch at the registers' mean
  latency, as 2.0 builds them.

The APB settings registers on pclk are gated by their write decode. That
decode comes straight from the APB inputs, which have 8 ns of input delay at
20 ns, so it is a short path rather than a register.

ENERGY_FLOOR and the sequencer's copy of it reset to one, where every other
gated bank resets to zero. Their gates also open while their reset is
asserted, so that the reset value is taken at a clock edge as well, as in
2.2. Without that term the bench's simulator, which starts in reset and sees
no falling edge of the reset, left bit 0 of ENERGY_FLOOR at zero.

The feeder's basis and stream entries each sit in their own generate block
(``g_basis_entry[k].entry_q``), not in one register array, because an array
written from 16 gated clocks reads as a memory with 16 write clocks to the
RTL check of sign-off.

Gated banks
-----------

Every gated bank is listed below with the workload's enable duty (make
power-duty, 247,074 clk_core cycles at 6.510 ns). There are 91 gates in all:
the four of 1.0 (capture, lanes, subtraction datapath) and 87 new ones on
4,257 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - bank
     - flops
     - enable
     - workload duty
   * - eight source slots (power, distance, amplitude, lag, subtracted)
     - 8 x 101
     - result write to the slot (decode of registers)
     - 0.0004% (one write each)
   * - six SRAM read registers
     - 5 x 64, 32
     - read enable of the cycle before, registered, and the reset window
     - 0.01% (coarse list) to 10.4% (decimated copies)
   * - feeder basis and stream entries
     - 12 x 48
     - the entry's write from the read in flight (decode of registers)
     - 2.1% to 4.2%
   * - settings copies and coarse count
     - 112, 16
     - settings load (register); COARSE, CAPTURE or RESTORE state
     - 0.0004%; 22.0%
   * - request, snapshot, source word, register word, answer, restore
     - 34, 40, 32, 32, 33, 40
     - request stage registers; snapshot load; RESTORE or its window
     - 0 to 2.1%
   * - APB settings and memory pointer (pclk)
     - 112, 13
     - write decode of each register; pointer increment
     - 0.001%; 6.4% of pclk cycles
   * - APB request copy and answer (clk_core)
     - 64, 33
     - synchronized request in the idle state; core response
     - 2.1%
   * - candidate file entries
     - 16 x 40
     - search clear, insert valid (COARSE) or update valid to this index
     - 6 to 10 cycles each
   * - peak unit stages 1, squares, power halves, 2, 3 and 4
     - 111, 143, 112, 111, 129, 73
     - retire valid or retire seen, then each stage's open flag registered
     - 0.16% to 0.17%
   * - peak unit tracker power, best peak, kept code and amplitude
     - 32, 111, 30
     - 2.2's load conditions (fine item and take, round start, fine done)
     - 0.01% to 0.02%
   * - peak unit hit count, list address and data, write-back index and
       lag, power and amplitude out, insert registers
     - 8, 40, 14, 30, 37
     - 2.2's load conditions (coarse hit, fine last, list write)
     - under 0.01%
   * - lane array chain tags (input stage and stage 1)
     - 19, 19
     - first sample of a window, then its registered copy
     - 0.05%
   * - lane array chain samples (input stage and stage 1)
     - 24, 24
     - basis valid, then its registered copy, and the reset window
     - 33.5%
   * - lane array stream copies
     - 24, 24
     - the stream's window from its first basis sample to LANES-1 cycles
       after its last, and the reset window
     - 17.0%, 16.6%
   * - lane array retire register
     - 79
     - a lane done, or the cycle after a retire
     - 0.16%
   * - subtraction slots, control, entry lag, residual words, distance step
     - 22, 44, 10, 27, 15
     - request or slots busy; START or not IDLE; 2.2's load conditions
     - 0.00% to 1.44%

Two of the chains open on more than 2.2's load condition, because 2.2 loads
those banks in every cycle:

* The peak unit's stages have no reset and take the lane array's retire
  register in every cycle. That register reads zero between retires, so a
  retire changes each stage twice, once with the item and once with the zeros
  behind it. Stage 1 opens on retire_valid or a registered copy of it
  (retire_seen), and each later stage on the registered open flag of the stage
  before. The open flags reset to one, so the stages take the idle zeros
  during reset as in 2.2.
* The lane array's samples and stream copies follow the feeder, which changes
  them only with basis_valid or within a stream's window.

Banks without a reset that 2.2 loads during reset (the lane array's samples
and streams, the six SRAM read registers) keep their gates open through reset
and one cycle after it. A register reset_done, which resets to zero and sets
at the first edge after reset, is the extra enable term, so these enables do
not reset closed as the others do.

These enables are exact only in the states that the design reaches, which the
assertions check in every run. The other enables are 2.2's own load
conditions.

Some banks stay on the free clock. The candidate file's look-ahead compares
(16 and 16 flops) follow insert_next_power in every cycle, and an enable for
them would be a change detect as deep as the compare. The peak unit's copies
of the file's read port (r1_data and the stage 4 centre, 10 flops each)
follow the file, which the search clear also changes. The coarse threshold
compare flags follow a setting. The lanes' valid flags, the subtraction
unit's strobes and the other banks of fewer than eight flops are not gated.

Checking the enables
--------------------

A gated bank cannot change while its gate is closed, so a check on the bank's
own value proves nothing. Instead the power patch keeps 2.2's next value of
each gated bank as a named signal, and an RTL assertion fails in any cycle in
which the gate's enable is low and that next value differs from the bank's
value. A clear left out of an enable (RERUN's clear of the candidate file, for
example) fails it in the first run that exercises the clear. The assertions
are live in every bench and gap run. Each is seen to fail once on an enable
with one term removed (make power-mutants, one run per row of
power_23/enable_mutants.tsv).

The 2.3 netlist must also be proved equal to 2.2's RTL with the ID patch, with
each gate taken as its bank's enable, in the functional mode with scan held
off and both resets named (make power-equivalence-synth before layout and
power-equivalence on the routed netlist). Three jobs have ended inconclusive,
so this item is open and stands in signoff/pending.

Scan and test enable
--------------------

In shift every gate must pass the clock, so every gate's test enable is on
scan_en. The scan swap step of the flow touches only flops, so 2.3's flow adds
a step after it that finds every clock gate by query and connects its test
enable to scan_en, and the floorplan and scan check fails on a gate whose test
enable is on any other net. For the four gates of 1.0 to 2.2 nothing changes.
The scan shift simulation runs through the four chains of the routed 2.3
netlist.

Placement
---------

The grade's flow, constraints and closure stage are used as they are, with
two additions for 2.3. A step after the floorplan connects every clock gate's
test enable to scan_en. After global placement, any capture port register
that lies east of the west column (60 um from the core's edge) goes back
beside its pin, and detailed placement legalizes it. With the gates in, the
placer had pulled the single-bit registers of cap_valid and cap_trigger to
287 um, and the capture strip that the spare stage keeps free of groups then
covered 1,300 cells out of any group's reach.

What stays
----------

Setup and hold in both modes at both corners with 5% OCV, the capture, APB and
irq_done budgets, the candidate file's six ports at 6.510 ns, four scan chains
within two flops with every flop on a chain, the crossings, the resets, static
IR drop, the die and the pins are as in 2.0. Gating adds no cycle, so
coarse_lane_cycles stays 98,366.

Idle power
----------

Idle power is measured with both clocks running after a measurement and the
APB quiet. The project's own script (make power-idle) simulates the routed
netlist through a short measurement, records the activity of a window of idle
cycles after irq_done, and reads it into the same power engine, corner and
parasitics as sign-off's workload figure. 2.3's idle power must be at most
half of 2.2's.
