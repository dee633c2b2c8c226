========================
Pterosaur-PIMD interface
========================

Pterosaur-PIMD has three interfaces: the capture bus from the digital front end
on clk_core, an APB3 slave on pclk, and a level interrupt. This document gives
what is seen at them, for the integrator and for the testbench. The arithmetic
behind every result is in the Pterosaur-PIMD specification, section Arithmetic.

This is release 1.1. It adds an interrupt enable (IRQ_ENABLE) and reads version
2 in the ID. Everything else, the ports, pins and outline included, is as in
release 1.0. Changes from 1.0, at the end, lists the differences.


Ports
=====

The top module is ``pimd`` with the parameter ``LANES`` (default 2, 2 to 5
accepted). Every input budget is the time left inside the block, from the pin to
the first register's setup, at the slow corner. Every output budget is the time
from the clock edge to the pin. The SDC drives every port from an sg13g2_buf_2
and loads it with 15 fF. Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 8 48

   * - port
     - dir
     - width
     - clock
     - edge
     - timing
   * - clk_core
     - in
     - 1
     -
     - south
     - 122.88 MHz (8.138 ns), 20 MHz in shift
   * - pclk
     - in
     - 1
     -
     - south
     - 50 MHz (20 ns), 20 MHz in shift, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - south
     - active low, asserted asynchronously, released in clk_core
   * - presetn
     - in
     - 1
     - async
     - north
     - active low, asserted asynchronously, released in pclk
   * - cap_tx_i, cap_tx_q, cap_rx_i, cap_rx_q
     - in
     - 16 each
     - clk_core
     - west
     - input delay 5.29 ns, 2.6 ns inside
   * - cap_valid, cap_trigger
     - in
     - 1 each
     - clk_core
     - west
     - input delay 5.29 ns, 2.6 ns inside
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - north
     - input delay 8 ns, 11.4 ns inside
   * - apb_paddr
     - in
     - 12
     - pclk
     - north
     - input delay 8 ns, 11.4 ns inside
   * - apb_pwdata
     - in
     - 32
     - pclk
     - north
     - input delay 8 ns, 11.4 ns inside
   * - apb_prdata
     - out
     - 32
     - pclk
     - north
     - output delay 9 ns, 10.4 ns inside
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - north
     - output delay 9 ns, 10.4 ns inside
   * - irq_done
     - out
     - 1
     - clk_core
     - south
     - output delay 3.7 ns, 4.2 ns inside
   * - test_mode
     - in
     - 1
     - static
     - south
     - 0 in functional use, 1 throughout scan test
   * - scan_en
     - in
     - 1
     - static
     - south
     - 0 in functional use, 1 in shift
   * - scan_in
     - in
     - 4
     - shift clock
     - south
     - one a chain, input delay 10 ns of the 50 ns shift period
   * - scan_out
     - out
     - 4
     - shift clock
     - south
     - one a chain, output delay 10 ns of the 50 ns shift period. Tied to 0
       in the RTL and driven by the chains after stitching

Every APB output and irq_done comes from a register, and no path runs from an
input port to an output port without a register.


APB transfers
=============

The slave follows APB3 with apb_pready and apb_pslverr. It takes one transfer at
a time, and apb_paddr is a byte address of a 32-bit word. apb_pready and
apb_pslverr count only in the access phase, and apb_pslverr is 0 whenever
apb_pready is 0.

Local registers (ID, the four settings and MEM_ADDR) live in the pclk register
file. Their transfers complete with no wait state in every core state, also while
the core is in reset. Every other address is a core address. Its transfer crosses
into clk_core and back, and apb_pready stays low until the answer returns. The
number of wait states depends on the phase of the two clocks and is not fixed. At
the nominal clock rates a core transfer completes within 16 pclk cycles counted
from its setup phase, so with at most 14 wait states. A transfer that ends in an
error may complete with or without wait states.

A transfer completes with apb_pslverr high, and has no effect, in these cases:

* The address is not in the register map. This includes every address with
  apb_paddr[1:0] not 0.
* A write goes to a read-only register.
* A MEM_DATA read has a reserved memory select or index, or the sequencer is not
  in IDLE or DONE.
* A CTRL write is refused by the command rules below.
* A core address is accessed while the core is in reset or during the two pclk
  cycles after (see Reset of one domain). Such a transfer completes at once.
* The core domain shows a reset while a core transfer waits for its answer.

apb_prdata has no meaning in a transfer that ends in an error. Writes to CTRL
and IRQ with no bit set complete without error and have no effect. Reserved bits
read as 0, and writes to them are ignored. A write to IRQ_ENABLE always sets
DONE_ENABLE to its bit 0.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 8 14

   * - address
     - name
     - access
     - kind
     - reset value
   * - 0x000
     - ID
     - R
     - local
     - 0x504902NN (0x504913NN from release 2.2)
   * - 0x004
     - CTRL
     - W, reads 0
     - core
     - 0x00000000
   * - 0x008
     - STATUS
     - R
     - core
     - 0x00000000
   * - 0x00C
     - IRQ
     - R, W1C
     - core
     - 0x00000000
   * - 0x010
     - COARSE_CYCLES
     - R
     - core
     - 0x00000000
   * - 0x014
     - MEM_DATA
     - R
     - core
     -
   * - 0x018
     - IRQ_ENABLE
     - RW
     - core
     - 0x00000001
   * - 0x020
     - COARSE_THRESHOLD
     - RW
     - local
     - 0x00000000
   * - 0x024
     - FINE_THRESHOLD
     - RW
     - local
     - 0x00000000
   * - 0x028
     - ENERGY_FLOOR
     - RW
     - local
     - 0x00000001
   * - 0x02C
     - VELOCITY
     - RW
     - local
     - 0x00000000
   * - 0x030
     - MEM_ADDR
     - RW
     - local
     - 0x00000000
   * - 0x100 + 16k
     - SOURCE k, word 0 (k = 0 to 7)
     - R
     - core
     - 0x00000000
   * - 0x104 + 16k
     - SOURCE k, word 1
     - R
     - core
     - 0x00000000
   * - 0x108 + 16k
     - SOURCE k, word 2
     - R
     - core
     - 0x00000000
   * - 0x10C + 16k
     - SOURCE k, word 3
     - R
     - core
     - 0x00000000
   * - 0x200 + 8i
     - CANDIDATE i, word 0 (i = 0 to 15)
     - R
     - core
     - 0x00000000
   * - 0x204 + 8i
     - CANDIDATE i, word 1
     - R
     - core
     - 0x00000000

NN in the ID value is LANES, so the default of two lanes reads 0x50490202. Every
other address is unmapped.

Identification and control
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 60

   * - register
     - bits
     - field
   * - ID
     - [31:16]
     - 0x5049
   * -
     - [15:8]
     - version, 0x02; from release 2.2 the grade in [15:12] and the revision
       in [11:8] (section Release 2.2)
   * -
     - [7:0]
     - LANES
   * - CTRL
     - [0]
     - START (write 1)
   * -
     - [1]
     - RERUN (write 1)
   * -
     - [2]
     - ABORT (write 1)
   * - STATUS
     - [2:0]
     - sequencer state: 0 IDLE, 1 ARMED, 2 CAPTURE, 3 COARSE, 4 FINE,
       5 SUBTRACT, 6 DONE, 7 RESTORE
   * -
     - [3]
     - busy, 1 in every state but IDLE and DONE
   * -
     - [4]
     - capture valid, a complete capture is stored
   * -
     - [5]
     - overflow, a lane accumulator saturated in the coarse or fine pass since
       START or RERUN
   * -
     - [6]
     - low energy, the search ended on a source below the energy floor
   * -
     - [7]
     - capture gap, from release 2.2 (section Release 2.2); 0 before
   * -
     - [11:8]
     - sources reported, 0 to 8
   * -
     - [23:16]
     - coarse hits, 0 to 128
   * - IRQ
     - [0]
     - done pending, cleared by writing 1. It reads the pending bit whatever
       DONE_ENABLE holds
   * - IRQ_ENABLE
     - [0]
     - DONE_ENABLE. irq_done is the done-pending bit AND DONE_ENABLE
   * - COARSE_CYCLES
     - [15:0]
     - clk_core cycles spent in COARSE by the last coarse pass

The commands act as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 24 50

   * - command
     - accepted in
     - effect
   * - START
     - IDLE, DONE
     - clears the results, the candidate file (every field 0), the hit count,
       the capture valid, overflow and low-energy bits and the interrupt, copies
       the settings and enters ARMED
   * - RERUN
     - IDLE, DONE, with capture valid set
     - as START, but keeps the capture valid bit and enters RESTORE, which
       copies the full-rate receive into the residual before the coarse pass
   * - ABORT
     - every state
     - enters IDLE and clears the interrupt. A capture in progress stays
       incomplete (capture valid 0). Results already reported stay readable.

START or RERUN outside the states above, RERUN without a stored capture, and
START together with RERUN are refused with PSLVERR and no effect. ABORT written
together with START or RERUN wins, and the others are ignored without error.
Capture valid is set when a capture completes and cleared by START and by a core
reset. An abort outside CAPTURE leaves it as it is, so a measurement aborted
after its capture can be rerun.

The hit count reads 0 from START or RERUN until the coarse pass begins. The
coarse cycle counter is cleared on entering COARSE and holds its value after the
pass.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 58

   * - register
     - bits
     - field
   * - COARSE_THRESHOLD
     - [31:0]
     - a coarse lag is a hit when its power is above this value (unsigned)
   * - FINE_THRESHOLD
     - [31:0]
     - a fine round continues the search when its best power is above this
       value (unsigned)
   * - ENERGY_FLOOR
     - [31:0]
     - a source whose basis energy is below this value is reported without
       subtraction
   * - VELOCITY
     - [15:0]
     - distance of one sample of lag, in the unit the distance is wanted in

The core copies all four when it accepts START or RERUN.

Memory access
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 64

   * - register
     - bits
     - field
   * - MEM_ADDR
     - [18:16]
     - memory: 0 full-rate basis, 1 full-rate receive, 2 residual, 3 decimated
       basis, 4 decimated receive, 5 coarse list, 6 and 7 reserved
   * -
     - [9:0]
     - index of a 32-bit word
   * - MEM_DATA
     - [31:0]
     - the word at MEM_ADDR

In the five 512x64 memories index n is sample n. It sits in word n[9:1], in the
low half [31:0] for n[0] = 0 and in the high half [63:32] for n[0] = 1. A sample
reads as I in [15:0] and Q in [31:16], with 12-bit basis values sign-extended.
In the coarse list index n is list word n[7:0], and n[9:8] must be 0.

After a MEM_DATA read without error, MEM_ADDR[9:0] goes up by one and wraps from
1023 to 0. The memory select does not change. A run of reads therefore walks a
512x64 memory from sample 0 to 1023. In the coarse list the read after word 255
has index 256 and is refused. A refused read leaves MEM_ADDR as it was.

The memories are not reset. Words not written since power-up are undefined, and
the coarse list beyond the hit count holds words of earlier passes.

Results
-------

Source k is the k-th source reported in the measurement.

.. list-table::
   :header-rows: 1
   :widths: 12 10 68

   * - word
     - bits
     - field
   * - 0
     - [9:0]
     - fine lag L in full-rate samples
   * -
     - [16]
     - subtracted, 0 for a source below the energy floor
   * -
     - [31]
     - valid
   * - 1
     - [15:0]
     - amplitude A_i, signed
   * -
     - [31:16]
     - amplitude A_q, signed
   * - 2
     - [25:0]
     - distance, L x VELOCITY
   * - 3
     - [31:0]
     - fine power P

Every source register is cleared by START, RERUN and a core reset.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 12 10 68

   * - word
     - bits
     - field
   * - 0
     - [9:0]
     - lag of entry i (coarse centre, 4 x coarse lag)
   * -
     - [29:16]
     - power of entry i (fp14 code, 0 for an empty or retired entry)
   * - 1
     - [7:0]
     - amplitude I of the snapshot, signed
   * -
     - [15:8]
     - amplitude Q of the snapshot, signed

A read of word 0 takes the whole of entry i into the snapshot register and
returns its lag and power. A read of word 1 returns the snapshot's amplitude,
whatever entry word 0 last took, so the index in a word 1 address is not used.
To read entry i, read word 0 and then word 1. The snapshot is 0 after a core
reset; START and RERUN leave it as it is.


Capture interface
=================

The capture bus is sampled on every clk_core edge. A sample is valid in a cycle
with cap_valid high. START puts the block in ARMED, and the capture begins with
the first valid sample that has cap_trigger high while the block is ARMED. That
sample is sample 0. From it on the block takes exactly 4,096 valid samples,
sample 0 included, and ignores cap_trigger. Gaps in cap_valid may come at any
time and are not counted.

The exact cycle in which ARMED begins depends on the crossing, so the front end
(or the testbench) must not raise the trigger before STATUS reads ARMED. After
the 4,096th valid sample, and in every state other than ARMED and CAPTURE,
cap_valid and cap_trigger are ignored. A capture that stops short (cap_valid low
for good) waits until ABORT.


Interrupt
=========

The done-pending bit is set on entering DONE and cleared by writing 1 to IRQ bit
0, by START, RERUN and ABORT, and by a core reset. IRQ bit 0 reads it. DONE_ENABLE
(IRQ_ENABLE bit 0) masks it at the port: irq_done is the pending bit AND
DONE_ENABLE, as a level from a clk_core register. It follows both on the same
clk_core edge, so a write of 0 to IRQ_ENABLE drops irq_done at once and leaves
the pending bit set, and a write of 1 raises irq_done if the pending bit is set.
Software that polls IRQ can keep irq_done low with DONE_ENABLE at 0.

DONE_ENABLE is a core register like IRQ. A core reset sets it to 1, and a
presetn reset leaves it as it is. An access to IRQ_ENABLE while the core is in
reset, and for two pclk cycles after, completes with PSLVERR and no effect, as
for every core address.


Reset of one domain
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - behaviour
   * - rst_core_n alone
     - The measurement stops and the sequencer returns to IDLE. Core requests in
       flight are dropped. STATUS, IRQ, COARSE_CYCLES, the sources, the candidate
       file and the snapshot return to 0, IRQ_ENABLE returns to 1, and irq_done
       falls at once. The memories
       keep their contents and can be read in IDLE, but RERUN is refused until a
       new capture completes. The register file keeps its contents. While the
       core is in reset, and for two pclk cycles after rst_core_n rises, every
       access to a core address completes with PSLVERR and no effect. It
       completes at once if its setup phase ends at the second pclk edge after
       rst_core_n falls or later, and after one or two wait states if it ends
       at the first. Local registers work throughout.
   * - presetn alone
     - The register file returns to its reset values and a pending request is
       dropped. apb_pready is low while presetn is low and until the pclk reset
       synchronizer releases, two pclk edges after presetn rises. A transfer in
       that time waits and is then handled as one that begins at the release.
       The core finishes a running measurement with the settings it copied at
       START or RERUN, irq_done and IRQ_ENABLE are unchanged, and the results
       can be read after the release.
   * - cap_valid while the core is in reset or not armed
     - ignored

Both resets may be asserted together or in any order, and each may be released
at any time. Each clock must run for the release to take effect.


Where requests meet
===================

The table gives the outcome, or says that the order is free, wherever two
requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - resource
     - requests
     - outcome
   * - candidate file
     - W0 insert and W1 update
     - Never in the same cycle. W0 acts only in COARSE, W1 only in FINE and
       SUBTRACT, and an assertion checks it. The clear of START and RERUN wins
       over both.
   * - candidate file
     - read during an insert or update
     - A read sees the file as of one clock edge, never half an insert. An index
       presented in cycle t reads the entries as they are after the edge that
       ends cycle t, including any write presented in cycle t.
   * - candidate file
     - APB read of an entry during the coarse pass or a fine round
     - Allowed in every state. Word 0 returns the entry at index i at the edge
       when the core takes the snapshot, and word 1 returns the same snapshot,
       so both words belong to one entry even if an insert comes between them.
       Which entry sits at index i depends on timing, so the order is free.
   * - coarse list
     - peak unit writes and MEM_DATA reads
     - Never meet. The list is written only in COARSE, and MEM_DATA is refused
       outside IDLE and DONE.
   * - residual
     - subtraction's read-modify-write and MEM_DATA reads
     - Never meet. MEM_DATA is refused in SUBTRACT, as in every state but IDLE
       and DONE.
   * - any memory
     - a unit and MEM_DATA
     - The state decides, in clk_core, when the request arrives. IDLE and DONE
       are left only by a command or a core reset, and the single crossing
       carries one transfer at a time, so a read never meets a unit.
   * - core registers
     - APB read of STATUS, COARSE_CYCLES or a source during a measurement
     - The value at the clk_core edge when the core takes the request. The words
       of one source are written together, but a run of reads can straddle a
       report, so the order against the measurement is free. Results are
       complete in DONE.
   * - core addresses
     - APB access during a core reset
     - PSLVERR and no effect, at once or after one or two wait states, as listed
       under Reset of one domain.
   * - core addresses
     - core reset while a transfer waits
     - The transfer completes with PSLVERR if rst_core_n falls before the pclk
       edge that raises apb_pready. A command that the core had already
       accepted was carried out before the reset, and the reset then returns
       the core to IDLE.
   * - core addresses
     - presetn while a transfer waits
     - The transfer is abandoned. A command or candidate word-0 read that had
       passed the core's reset guard is carried out (a START runs with the
       settings it copied, and the read loads the snapshot), and one that had
       not is dropped. Read STATUS afterwards to find out.
   * - settings
     - write during a measurement
     - Accepted, used from the next START or RERUN.
   * - CTRL
     - START or RERUN in a busy state
     - Refused with PSLVERR, as given under Identification and control.
   * - CTRL
     - ABORT with START or RERUN in one write
     - ABORT wins, as given under Identification and control.
   * - sequencer
     - ABORT and the entry into DONE on one clk_core edge
     - ABORT wins. The block goes to IDLE and irq_done stays low.
   * - IRQ
     - a clearing write and the entry into DONE on one clk_core edge
     - The entry wins and the pending bit stays set.
   * - IRQ_ENABLE
     - a write and the entry into DONE on one clk_core edge
     - Both take effect. The pending bit is set, and irq_done follows the value
       written on that edge.
   * - IRQ_ENABLE
     - a write and an IRQ clear on one clk_core edge
     - Never meet. The core takes one register access at a time, so the two
       writes act on different edges, each in the order the transfers came.
   * - capture bus
     - cap_valid outside CAPTURE, cap_trigger outside ARMED
     - Ignored.


Integration notes
=================

The block goes into the chip as one hard macro. The figures in this section
come from the routed layout of run R4 and from the partial sign-off run P4 on
that layout, as each table says. Release 1.1 (layout X4) keeps them: its
outline, pins, straps, keep-outs and abstract are 1.0's, its clock tree is
1.0's with two leaf buffers added, and sign-off run S6 measured the same slack
(+1.002 ns setup, +0.073 ns hold) and IR drop (0.127%) on it. The integrator
takes the 1.1 views from ``build/views_1_1``. The slow corner is 1.08 V and 125 C with
maximum RC, and the fast corner is 1.32 V and -40 C with minimum RC (the SRAMs'
fast view is at -55 C).

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 64 10

   * - item
     - value
     - run
   * - die
     - 2,137.44 x 1,425.06 um (3.046 mm²), 1.5:1 with the long edges north and
       south, origin at the lower-left corner
     - R4
   * - core
     - 2,097.12 x 1,379.70 um (2.893 mm²), from (20.16, 22.68) to
       (2,117.28, 1,402.38)
     - R4
   * - margins
     - 20.16 um west and east, 22.68 um south and north
     - R4
   * - metal used
     - Metal1 to TopMetal1, with 59.6 mm of signal wire on TopMetal1
     - P4
   * - metal free
     - TopMetal2, which holds no shape of the block
     - P4

Supply pins
-----------

The supply pins are TopMetal1 straps that run north to south over the height of
the core. VDD and VSS alternate, 37.8 um apart. The abstract LEF and the DEF
give each strap as one shape of the VDD or VSS pin.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 10 10 16 26 10

   * - net
     - straps
     - layer
     - width
     - pitch
     - first and last centre
     - extent
     - run
   * - VDD
     - 28
     - TopMetal1, vertical
     - 3.2 um
     - 75.6 um
     - x 71.56 and 2,112.76 um
     - y 22.46 to 1,402.60 um or beyond
     - R4
   * - VSS
     - 28
     - TopMetal1, vertical
     - 3.2 um
     - 75.6 um
     - x 33.76 and 2,074.96 um
     - y 22.46 or below to 1,402.60 um
     - R4

The chip grid lands on these straps from TopMetal2, whose preferred direction is
horizontal, through TopVia2 where its straps cross them. A horizontal TopMetal2
strap anywhere over the core crosses all 28 straps of its net. The supply is
1.2 V nominal.

Keep-outs
---------

The abstract LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
over the whole outline, pin shapes included, and leaves TopMetal2 free. The chip
routes nothing on those six layers over the block. It reaches a signal pin from
outside the die edge on the pin's own layer, and a supply strap only from above
through TopVia2.

Inside the block the six SRAMs stand in three rows, at the places in the table
(lower-left corners in die coordinates, run R4). Each has a placement halo of
20 um on every side. The macros' own views obstruct Metal1 to Metal4 over them,
so only Metal5 and TopMetal1 cross an SRAM. Metal5 carries the SRAM supply
straps (2.4 um wide at a 12 um pitch) and signals, and TopMetal1 carries the
block's supply straps and signals. Soft placement blockages keep cells out of
the 110 um gap between the two macros of each row and out of its mouths
(x 954.64 to 1,104.64).

.. list-table::
   :header-rows: 1
   :widths: 36 14 18 20 12

   * - instance
     - macro
     - size (um)
     - lower left (um)
     - orientation
   * - u_core.u_full_receive.u_macro
     - 512x64
     - 784.48 x 191.34
     - (190.16, 1,211.04)
     - R0
   * - u_core.u_coarse_list.u_macro
     - 256x32
     - 416.64 x 118.78
     - (1,084.64, 1,283.60)
     - R0
   * - u_core.u_decimated_basis.u_macro
     - 512x64
     - 784.48 x 191.34
     - (190.16, 799.70)
     - R0
   * - u_core.u_decimated_receive.u_macro
     - 512x64
     - 784.48 x 191.34
     - (1,084.64, 799.70)
     - R0
   * - u_core.u_full_basis.u_macro
     - 512x64
     - 784.48 x 191.34
     - (190.16, 22.68)
     - MX
   * - u_core.u_residual.u_macro
     - 512x64
     - 784.48 x 191.34
     - (1,084.64, 22.68)
     - MX

Pins
----

Every signal pin is a rectangle on the die edge, 0.2 um wide and 0.72 um deep.
The north and south pins are on Metal2 and the west pins on Metal3, and no pin is
on the east edge. A span runs between pin centres, in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 10 24 10

   * - group
     - pins
     - edge
     - layer
     - span along the edge
     - run
   * - capture bus: cap_tx_i[15:4], cap_tx_q[15:4], cap_rx_i, cap_rx_q,
       cap_valid, cap_trigger
     - 58
     - west
     - Metal3
     - y 360.78 to 747.18 um
     - R4
   * - unread capture bits cap_tx_q[3:0]
     - 4
     - west
     - Metal3
     - y 2.10 to 4.62 um
     - R4
   * - unread capture bits cap_tx_i[3:0]
     - 4
     - west
     - Metal3
     - y 1,416.66 to 1,419.18 um
     - R4
   * - APB (apb_*) and presetn
     - 82
     - north
     - Metal2
     - x 1,522.08 to 1,599.84 um
     - R4
   * - clk_core
     - 1
     - south
     - Metal2
     - x 1,029.60 um
     - R4
   * - rst_core_n, irq_done, test_mode, scan_en, scan_in[3:0], scan_out[3:0]
     - 12
     - south
     - Metal2
     - x 979.68 to 1,079.52 um
     - R4
   * - pclk
     - 1
     - south
     - Metal2
     - x 1,889.76 um
     - R4
   * - VDD, VSS
     - 2
     - over the core
     - TopMetal1
     - 28 straps each, as above
     - R4

All south pins except pclk sit in the gap of the south SRAM row (x 974.64 to
1,084.64), with clk_core at its centre. pclk sits below the east strip, which
carries its tree up to the APB region. The APB pins lie over the north-east
corner, east of the coarse list memory.

The four low bits of each transmit component are not read, because the basis
takes only the top 12 bits. These eight pins have no load inside the block, and
the pin placer put them at the two ends of the west edge. They can be tied or
left open.

Clocks and resets
-----------------

clk_core is the front end's sample clock and pclk the APB clock. They need no
phase or frequency relation. pclk may stop between transfers, and a measurement
then runs on and raises irq_done without it. Both resets are asserted
asynchronously and released inside the block through its own synchronizers, so
no reset sequence between the two domains is needed. The constraints give
rst_core_n and presetn no port budget and bound only their travel from the pin
to the flops, at 8.138 ns.

irq_done is a clk_core level. An interrupt controller on another clock must
synchronize it.

The table gives the insertion delay of each clock, from the edge at its port to
the register clock pins, on the extraction of run P4. Each arrival is the mean
of the early and the late arrival, so the block's 5% derates cancel out. Clock
gates and SRAMs are not counted. The clk_core spread at the slow corner is the
block's clock skew of 0.233 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 12 12 10

   * - clock
     - corner
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
     - run
   * - clk_core
     - slow
     - 6,334
     - 1.647
     - 1.748
     - 1.880
     - P4
   * - clk_core
     - fast
     - 6,334
     - 0.670
     - 0.719
     - 0.777
     - P4
   * - pclk
     - slow
     - 199
     - 0.787
     - 0.789
     - 0.792
     - P4
   * - pclk
     - fast
     - 199
     - 0.341
     - 0.345
     - 0.347
     - P4

The port budgets are those in the table under Ports. The constraints count every
input and output delay from the clock edge as the block's registers see it,
which is the mean arrival in this table, not the edge at the clock port. The
Liberty models contain the trees, so their arcs count from the clock ports, and a
parent that times with them needs no clock latency of its own for the block.

For example, the capture bus arrives from an unregistered path-select mux on the
far side of the die. Its data must reach the west pins within 5.29 ns of the
clk_core edge at the block's registers, which at the slow corner comes 1.748 ns
after the edge at the clk_core pin. The block keeps the remaining 2.6 ns for its
own input buffer, wire and setup.

SRAM clock advance
------------------

The SRAM clock pins (A_CLK) hang on a point of the clk_core tree about 0.8 ns
ahead of their interface registers at the slow corner. The layout settings give
the target as SRAM_CLOCK_ADVANCE, and the clock tree script builds it after the
register tree with a buffer at the tap (sg13g2_buf_8) and one in front of each
clock pin (sg13g2_buf_4). We need it because the kit's models ask for up to
1.05 ns of hold on A_DIN and A_BM at the slow corner, and a register clocked
together with the macro gives only about 0.4 ns of clock-to-output and wire. The
advance is real clock skew and no timing exception stands for it. It is part of
the Liberty models. A chip flow that resizes or rebuffers the block's netlist
must keep both buffers of each branch (they are dont_touch in the layout),
because no constraint asks for the advance.

The advance is the mean clock arrival at a memory's interface registers less the
arrival at its A_CLK, on the extraction of run P4.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 10

   * - instance
     - A_CLK, slow (ns)
     - advance, slow (ns)
     - advance, fast (ns)
     - run
   * - u_core.u_full_receive.u_macro
     - 1.000
     - 0.763
     - 0.328
     - P4
   * - u_core.u_coarse_list.u_macro
     - 0.916
     - 0.852
     - 0.386
     - P4
   * - u_core.u_decimated_basis.u_macro
     - 0.959
     - 0.806
     - 0.347
     - P4
   * - u_core.u_decimated_receive.u_macro
     - 0.843
     - 0.928
     - 0.401
     - P4
   * - u_core.u_full_basis.u_macro
     - 1.201
     - 0.546
     - 0.240
     - P4
   * - u_core.u_residual.u_macro
     - 0.919
     - 0.854
     - 0.370
     - P4

The full-rate basis memory gets the least advance. The worst hold slack of the
block is +0.073 ns at the fast corner, at A_DIN[18] of the decimated basis memory
(P4). It rests on the kit's SRAM model and is an estimate.

Power
-----

The block's static IR drop counts against the specification's limit of 3% per
rail, which covers the chip grid down to the TopMetal1 straps and the block's
grid below them together, because the two drops add. P4 analysed the block at
1.2 V with each rail held ideal along all 28 of its straps, and with the power of
the workload run at the typical corner (36.34 mW, of which 9.44 mW is in the
clock network).

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 10

   * - rail
     - drop in the block
     - left to the chip grid (of 36 mV)
     - run
   * - VDD
     - 1.52 mV (0.127%)
     - 34.5 mV (2.87%)
     - P4
   * - VSS
     - 0.654 mV (0.055%)
     - 35.3 mV (2.95%)
     - P4

Because the analysis holds each strap at the supply over its whole length, the
drop along a strap between two TopVia2 landings of the chip grid falls in the
chip grid's share.

Scan
----

test_mode is 0 in functional use and held at 1 throughout scan test, in shift
and in capture. With test_mode at 1 every reset synchronizer passes its reset
pin straight through, so rst_core_n and presetn reset their flops directly and
asynchronously. They must be held high (deasserted) during shift. scan_en is 0
in functional use and 1 in shift. It is the test enable of all four clock gates
(sg13g2_slgcp_1), so every gate passes the clock while scan_en is high. In
capture the gates follow their own enables, which are scan flops. Sign-off holds
scan_en and test_mode constant in each mode, so their changes are not timed, and
scan_en must settle between shift and capture while both clocks are low.

The four chains were stitched by location in the layout. Chain i runs from
scan_in[i] to scan_out[i]. Chain 0 holds all pclk flops first and then clk_core
flops, and a lockup latch (sg13g2_dllrq_1, instance scan_lockup_0_0) joins the
two parts. The latch is transparent while pclk is low, so the first clk_core
flop takes the last pclk flop's bit half a shift period later. The other chains
hold clk_core flops only. Each chain ends on a clk_core flop with a reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 12 14 14 12

   * - chain
     - scan_in
     - scan_out
     - flops
     - lockup latches
     - inverters
     - run
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 1,634
     - 1
     - 66
     - R4
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 1,633
     - 0
     - 16
     - R4
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 1,633
     - 0
     - 106
     - R4
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 1,633
     - 0
     - 70
     - R4

The chains hold all 6,533 flops, 199 of them on pclk. The inverters are
inverter cells and inverted flop outputs on the scan path. Their number is even on
every chain, so scan_out carries the bit that entered scan_in, but flops inside
a chain may hold it inverted. No chain order file is handed off, so the pattern
generator traces the chains in the netlist. The project's scan shift simulation
of R4's netlist shifted every chain with no unknown or wrong bit.

In shift the tester drives clk_core and pclk in phase at 20 MHz. At the slow
corner the clk_core registers are then clocked about 0.96 ns after the pclk
registers, which the lockup latch absorbs. In the shift mode P4 finds a worst
setup or recovery slack of +2.046 ns at the slow corner and a worst hold slack
of +0.073 ns at the fast corner.

Scan capture is not timed in any mode. The patterns must pulse only one of the
two clock ports in each capture cycle and hold the other low. A capture cycle
that pulsed both would let a pclk register change early in the cycle and race the
clk_core register it feeds, which is clocked later through the deeper tree.

The SRAMs are on no chain, and their BIST inputs are tied to 0. The read data
registers capture A_DOUT, so a pattern generator that does not model the
memories must take those captures as unknown.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - view
     - contents
   * - GDS
     - the routed block
   * - LEF
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - timing models at the slow and fast corners, each from its own extraction
   * - netlist
     - scan-inserted Verilog netlist
   * - SPEF
     - parasitics at the slow corner (maximum RC) and at the fast corner (minimum RC)
   * - SDC
     - one set of constraints for each mode (func and shift)
   * - per-port report
     - worst slack of each of the candidate file's six ports at the slow corner

A parent times each Liberty model with propagated clocks and with the block's
derates of 5% early and late on cell delays. The model's clock-to-output arcs
are written without the derate, while its setup and hold arcs at the inputs
already contain it, so a parent without the derates reads the outputs 5% early.
Where the block is timed flat, each corner takes the SPEF of its own name.

The models are written in the func mode. The shift mode and the typical corner
have no model, so the chip takes shift timing from the block's own sign-off or
times the block flat with the netlist, the SPEF and the shift constraints.

Not checked
-----------

* The block has no metal fill, and its DRC runs without the kit's density rules,
  so metal density is left to the chip.
* The SRAMs are the kit's black boxes in DRC and LVS. Only their pins and the
  spacing and shorts of the block's metal to theirs are checked.
* Timing that rests on the kit's SRAM models is an estimate. This covers the
  SRAM read, setup and hold paths, the hold that the clock advance is built for
  and the worst hold slack given above.
* P4 left out DRC, LVS, the RTL check, the bench and the gate-level simulation.
  The whole sign-off run S4 rebuilt layout R4 byte for byte and passed them
  all.
* The IR drop is static. Dynamic drop and electromigration are not checked.
* The power comes from a workload run without cell delays, so glitch power is
  left out.
* The extraction has nothing above TopMetal1. Chip wires on TopMetal2 over the
  block add coupling that the SPEF and the models do not contain.
* Scan capture is not timed, and sign-off does not search the shift mode for
  crossings. The equivalence check of P4 compares the netlists with scan_en and
  test_mode at 0 and leaves out scan_out, so the scan paths rest on the scan
  shift simulation.


Changes from 1.0
================

Release 1.1 differs from release 1.0 in these points only:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.0
     - release 1.1
   * - 0x018
     - unmapped, PSLVERR
     - IRQ_ENABLE, a core register, reset value 0x00000001
   * - irq_done
     - the done-pending bit
     - the done-pending bit AND DONE_ENABLE, still from a clk_core register
   * - IRQ bit 0
     - the done-pending bit, equal to irq_done
     - the done-pending bit, whatever DONE_ENABLE holds
   * - ID
     - 0x504901NN
     - 0x504902NN
   * - reset-state flags
     - fall at once with the other domain's reset
     - fall at a clock edge of the receiving domain (Pterosaur-PIMD
       specification, The reset guard), so a core access whose setup phase
       ends at the first pclk edge after rst_core_n falls gets PSLVERR after
       one or two wait states, and a core transfer may take one pclk cycle
       more

With DONE_ENABLE at its reset value of 1, software written for 1.0 sees no
difference but the ID and the timing of core transfers. The ports, the pins and
their order, the outline, the supply straps and keep-outs, and the abstract are
those of 1.0. The hand-off views of 1.1 are built by ``make views`` beside those
of 1.0 and have the same names.

Release 2.0
===========

Release 2.0 is the 153.6 MHz grade of release 1.1 for radios that sample at
153.6 MHz. Software and the front end see the same ports, registers, ID
(0x504902NN), results and order of events as in 1.1, and the chip sees 1.0's
die, pins and abstract. Its reset-state flags fall at once, as in 1.0 (the
release notes of 2.0, known limitations). It differs from 1.1 in these points
only:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.1
     - release 2.0
   * - clk_core
     - 122.88 MHz (8.138 ns)
     - 153.6 MHz (6.510 ns)
   * - capture bus and irq_done budgets
     - 5.29 ns in, 3.7 ns out
     - unchanged (the front end's flop, mux and wire do not get faster)
   * - APB and scan budgets
     - 8 ns in and 9 ns out on pclk, shift at 20 MHz
     - unchanged
   * - COARSE_CYCLES after a pass without a hit at lag 126 or 127 (2 lanes)
     - 49,181 or 49,182, by the phase of START or RERUN
     - 49,183, whatever the phase; one more with a coarse hit at lag 126 and
       two more with one at lag 127
   * - coarse pass
     - about 400 us
     - about 320 us
   * - delay range, 512 samples
     - 4.17 us, about 550 m of feeder at a velocity factor of 0.88
     - 3.33 us, about 440 m
   * - VELOCITY for millimetres at a velocity factor of 0.88
     - 1,073
     - 859 (0.88 x c x 6.510 ns / 2 = 0.8587 m a sample)
   * - capture latency inside the block
     - started one cycle after the trigger sample
     - started one cycle later, the memory writes three cycles later (not
       visible at the ports, since a measurement waits for the capture)
   * - hand-off views
     - build/views_1_1
     - build/views_2_0, the same file names; timing models at 6.510 ns

Software must program VELOCITY for the sample period it runs at: with 1,073 on
a 153.6 MHz part every distance reads 25% long. The 1.x bench cases program
1,074 (0x432), one above the millimetre value, so their distances read 0.05%
long. The block multiplies lag by whatever value is programmed, and the cases
check that product. A measurement at 153.6 MHz
takes about a fifth less time than at 122.88 MHz, so a driver that waits a
fixed time for DONE may keep its 1.1 value.

Integration notes of 2.0
------------------------

The die, pins, supply straps, keep-outs and layers are 1.0's, and the 2.0
abstract equals 1.0's in size and pins (make grade-check-abstract, and
sign-off's frozen check of ports, pins, pin order and outline against the 1.0
routed layout), so the chip floorplan needs no change. The block's clock
inputs must now meet 153.6 MHz with the chip's own uncertainty.

Clock insertion on the routed layout (run H6 after closure, the layout flow's
extraction; late arrivals at the slow corner and early ones at the fast corner,
with the 5% derates, clock gates and SRAMs not counted):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 12 12

   * - clock
     - corner
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
   * - clk_core
     - slow
     - 7,463
     - 1.607
     - 1.738
     - 2.231
   * - clk_core
     - fast
     - 7,463
     - 0.632
     - 0.678
     - 0.863
   * - pclk
     - slow
     - 199
     - 0.812
     - 0.815
     - 0.819
   * - pclk
     - fast
     - 199
     - 0.322
     - 0.323
     - 0.325

The clk_core maximum is the SRAM read registers, which take their clock 0.38 ns
after the mean (0.15 ns at the fast corner) from chains of buffers on their leaf
nets. The macro clocks hang on the root of the tree. Both are clock skew that
the design needs, no exception stands for them, and both are in the Liberty
models; a chip flow that rebuffers the block must keep the buffers, which are
dont_touch in the layout.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - instance
     - A_CLK, slow (ns)
     - advance, slow (ns)
     - advance, fast (ns)
     - skew to read registers, slow (ns)
   * - u_core.u_full_receive.u_macro
     - 0.828
     - 1.082
     - 0.412
     - 1.346
   * - u_core.u_coarse_list.u_macro
     - 0.801
     - 1.103
     - 0.425
     - 1.391
   * - u_core.u_decimated_basis.u_macro
     - 0.742
     - 1.154
     - 0.459
     - 1.397
   * - u_core.u_decimated_receive.u_macro
     - 0.768
     - 1.125
     - 0.444
     - 1.337
   * - u_core.u_full_basis.u_macro
     - 0.677
     - 1.151
     - 0.469
     - 1.348
   * - u_core.u_residual.u_macro
     - 0.678
     - 1.227
     - 0.491
     - 1.413

The capture bus still must reach the west pins within 5.29 ns of the clk_core
edge at the block's registers (1.738 ns after the edge at the clk_core pin, at
the slow corner). The block keeps the remaining 1.03 ns for its input buffer,
wire and setup, and the capture inputs are its tightest paths: +0.051 ns of
setup at the slow corner and +0.024 ns of hold at the fast corner against the
0 ns minimum input delay (run P9). A chip that brings the capture bus any later
than 5.29 ns, or earlier than the clk_core edge, breaks the grade.

Everything else in the integration notes above holds for 2.0 as for 1.1.

Release 2.1
===========

Release 2.1 is release 2.0 with 63 groups of spare cells in its free sites, for
later changes in the metal and via layers alone. Registers, ID, ports, timing
and function are 2.0's, and so is everything in this document. The hand-off
views are 2.0's set, built from the 2.1 layout in build/views_2_1 under the
same names, plus the spare map (pimd_spare_map.tsv).

Each group holds two scan flops with reset (sg13g2_sdfrbpq_1), a clock buffer
of the tree's leaf cell (sg13g2_buf_4), a buffer (sg13g2_buf_4), a 2:1 mux, two
NAND2, two NOR2, an XOR2, an a21oi, an o21ai, two inverters and its own four
tie-low and one tie-high cells. Every instance is named
``spare_<group>_<cell>``, for example ``spare_g17_flop_0``, and every tie net
``spare_<group>_low_<n>`` or ``spare_<group>_high_<n>``. Each input is tied
(RESET_B high, all others low) and each output is open, so a spare gate's
output is constant and a spare flop's output is unknown from power-up.

Spare map
---------

The spare map is written from the routed database, one corner to a session, by
``make views`` (spare/spare_map.tcl and spare/spare_map.py). It has one row for
each item of each group. Distances are measured from the group's centroid
along x and y, as the new wires will run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - row
   * - cell
     - a spare cell: name, master and place
   * - centroid
     - the group's centroid and the distance to its farthest cell
   * - unit
     - the nearest unit and its nearest cell
   * - clock
     - for clk_core and for pclk, the nearest clock net ahead of every clock
       gate with fewer than eight loads, neither a capture register's leaf nor
       an SRAM read register's late leaf: its driver, loads, and latency (the
       mean arrival at its loads) at the slow and fast corners
   * - reset
     - for each clock domain, the nearest net into flops' RESET_B with fewer
       than eight loads
   * - scan_enable
     - the nearest net into flops' SCE with fewer than eight loads
   * - stitch_0 to stitch_3
     - for each chain and each clock domain, the chain's nearest flop of that
       domain that is not a synchronizer's, and the chain's length

The file's header names the database and its checksum, the chain lengths and
the mean clock arrival of each clock's registers at both corners, against which
a listed net's latency is read.

Making a metal-only change
--------------------------

A change picks the group nearest the logic it changes and uses the group's
cells in place of new ones. The base layers stay as they are, and the change is
made and routed in the metal and via layers.

1. Gates: move each used input off its tie net onto the new logic, and leave
   the unused inputs tied. A tie net that loses all its loads stays with its
   tie cell.
2. Clock of a spare flop: connect its CLK to the group's ``clock`` net of its
   domain from the map, whose latency says how far the flop is from the
   registers' mean (the clk_core nets with a free slot lie one level up the
   tree, 0.2 to 0.3 ns ahead of the leaves). Where that is too early or too
   far, move two or more loads of the nearest full leaf onto the group's clock
   buffer, whose input joins that leaf's parent net, and hang the flop on the
   buffer. A flop never goes behind a clock gate it does not belong to, and
   never on a capture register's leaf or an SRAM read register's late leaf.
3. Reset: connect RESET_B to the group's ``reset`` net of the flop's domain,
   or keep it tied high for a flop without reset.
4. Scan: stitch the flop into the shortest chain right after that chain's
   ``stitch`` flop of the same domain. The net from the stitch flop's Q to the
   next element's SCD is cut there: the stitch flop's Q then drives the spare
   flop's SCD, and the spare flop's Q drives that next SCD. The chains stay
   within two flops of each other and no lockup latch is needed. Its SCE goes to the ``scan_enable`` net,
   or, where that is far, to the nearest scan-enable net through the group's
   buffer, with two of that net's loads moved onto the buffer so that neither
   net passes eight loads.
5. Re-time the changed layout at both corners, run the floorplan and scan
   check (which then counts the used flop on its chain and no longer as a
   spare) and the scan shift check, and prove the routed netlist equal to the
   changed RTL.

Used cells keep their names, since sign-off's frozen check compares cells by
name and place, and the project's checks take the change's record of the cells
it used. Release 2.2 is made this way; its section below gives the details.

Integration notes of 2.1
------------------------

The die, pins, supply straps, keep-outs and layers are 1.0's, and the 2.1
abstract equals 1.0's in size and pins (make spare-check-abstract, and
sign-off's frozen check of ports, pins, pin order, outline, placement and the
clock tree against the routed 2.0 layout). Every 2.0 cell stands where it stood
with its size, every 2.0 net keeps its wiring, and the spare cells take free
sites only, none in the capture strip. Clock insertion and the timing of every
port are 2.0's within the 10 ps that the tie wires may cost: the worst endpoint
loses 9.7 ps of setup at the slow corner and 2.7 ps at the fast corner against
2.0 (run SP6), and the capture inputs' figures are given in runs/spare_21.rst.
Power changes only by the spares' leakage.

Everything else in the integration notes of 2.0 holds for 2.1.

Release 2.2
===========

Release 2.2 is release 2.1 with three changes to its function, laid out again
from its sources as 2.1 was, with spare groups of its own. Everything in this
document not named below holds for 2.2 as for 2.1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - release 2.1
     - release 2.2
   * - ID
     - 0x504902NN
     - 0x504913NN: ID[15:12] is the grade, ID[11:8] the revision
   * - STATUS[7]
     - reserved, reads 0
     - capture gap
   * - reset-state flags
     - 1.0's, falling at once
     - 1.1's, falling at a clock edge of the receiving domain
   * - everything else
     - 2.0's
     - 2.1's

Identification
--------------

From 2.2 on, ID[15:8] holds two fields: ID[15:12] is the grade, the sample
clock that the part is built for, and ID[11:8] is the revision. A driver reads
the grade to choose VELOCITY and its time-outs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - release
     - ID
     - grade, ID[15:12]
     - revision, ID[11:8]
   * - 1.0
     - 0x504901NN
     - 0, 122.88 MHz
     - 1
   * - 1.1
     - 0x504902NN
     - 0, 122.88 MHz
     - 2
   * - 2.0, 2.1
     - 0x504902NN
     - reads 0, but the part is 153.6 MHz
     - 2
   * - 2.2
     - 0x504913NN
     - 1, 153.6 MHz
     - 3
   * - 2.3
     - 0x504914NN
     - 1, 153.6 MHz
     - 4

2.0 and 2.1 parts can't be told from 1.1 parts by their ID: that is their
limitation, and a driver must learn the grade of such a part from the board.
A driver tells the grade as follows: revision 3 or more, take the grade field;
revision 2 or less, the part is 122.88 MHz unless the board says it is a 2.0 or
2.1 part. NN is LANES as before, so the default of two lanes reads 0x50491302.

Capture gap
-----------

The capture takes 4,096 valid samples and skips every cycle without cap_valid
(section Capture interface). At one sample a clock, a cycle without cap_valid
is a missing sample, so a capture with gaps is not contiguous in time and the
lags across a gap are wrong without any other sign. STATUS[7] shows it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - STATUS[7]
   * - a cycle without cap_valid after sample 0 and before sample 4,095 of a
       capture
     - set to 1. Cycles before sample 0 (waiting for the trigger) and after
       sample 4,095 don't count.
   * - START
     - cleared to 0, before any later access can read STATUS
   * - a core reset (rst_core_n)
     - cleared to 0
   * - RERUN
     - kept: it describes the stored capture that RERUN searches again
   * - ABORT
     - kept. After an abort during CAPTURE it shows the gaps among the samples
       taken before the abort; whether a cycle without cap_valid in the last two
       clk_core cycles before the abort takes effect is counted depends on the
       crossing, so a test must not rely on it
   * - presetn alone
     - kept (it is a core register)

The bit is one register in the capture front, on the ungated clk_core. It sees
cap_valid through the capture front's two registers, so it is set two clk_core
cycles after the port cycle without cap_valid; a STATUS read crosses into
clk_core and takes longer than that, so a read that starts after the capture's
sample 4,095 has been presented sees every gap. A complete capture without gaps
leaves it at 0. Capture valid (STATUS[4]) and the gap bit are independent: a
capture with gaps is still stored and searched, and software decides whether to
use its results.

Where requests meet, in 2.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - meeting
     - result
   * - START after a capture with gaps
     - STATUS[7] reads 0 from START on, also while ARMED, and is set again only
       by a gap of the new capture
   * - RERUN after a capture with gaps
     - STATUS[7] stays 1 through RESTORE and the passes to DONE
   * - ABORT during CAPTURE after a gap
     - STATUS[7] stays 1 in IDLE; capture valid is 0
   * - ABORT after DONE, or in IDLE
     - STATUS[7] as before
   * - core reset after a gap
     - STATUS[7] is 0, with the rest of STATUS
   * - a gap in the cycle of sample 4,095
     - impossible: sample 4,095 is a valid sample. A cycle without cap_valid
       right after it doesn't count.

Integration notes of 2.2
------------------------

The die, pins, supply straps, keep-outs, layers and abstract are 2.1's, so 2.2
drops into 2.1's place with no change to the chip (make metal-check-abstract).
Its cells are placed and routed anew, so its masks are its own and its port
timing is that of its own timing models. The hand-off views of 2.2 are 2.1's
set, in build/views_2_2, with the spare map of its own 63 groups.

Software that must run on every part reads the ID first. On 2.2, STATUS[7]
after DONE tells whether the capture behind the results was contiguous. A
driver that gates the front end's cap_valid without gaps sees it stay 0.

Release 2.3
===========

Release 2.3 is the 153.6 MHz grade laid out again with clock gates for lower
power. Its function is 2.2's and only the revision in the ID changes. The die,
pins, abstract, port budgets, scan chains and timing budgets are 2.0's, so a
2.3 part drops into a 2.2 part's place with no change to the chip. The spare
groups of 2.1 are laid again on the 2.3 layout, and its spare map is one of the
hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - release 2.2
     - release 2.3
   * - ID
     - 0x504913NN
     - 0x504914NN (revision 4)
   * - power on the workload, typical corner
     - 50.9 mW
     - 16.6 mW (goal: at most 35.0 mW; run S24)
   * - everything else
     - 2.1's
     - 2.2's

Most registers that hold settings, results and candidates now sit behind clock
gates that open only in the cycles in which they load. Nothing of this shows
at the ports. In scan shift every gate passes the clock, since its test enable
is on scan_en, so the chains shift as in 2.2.
