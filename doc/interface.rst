========================
Pterosaur-PIMD interface
========================

Pterosaur-PIMD has three interfaces: the capture bus from the digital front end
on clk_core, an APB3 slave on pclk, and a level interrupt. This document gives
what is seen at them, for the integrator and for the testbench. The arithmetic
behind every result is in the Pterosaur-PIMD specification, section Arithmetic.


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
the nominal clock rates a core transfer completes within 16 pclk cycles of its
setup phase. A transfer that ends in an error may complete with or without wait
states.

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
read as 0, and writes to them are ignored.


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
     - 0x504901NN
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

NN in the ID value is LANES, so the default of two lanes reads 0x50490102. Every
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
     - version, 0x01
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
     - overflow, an accumulator saturated since START or RERUN
   * -
     - [6]
     - low energy, the search ended on a source below the energy floor
   * -
     - [11:8]
     - sources reported, 0 to 8
   * -
     - [23:16]
     - coarse hits, 0 to 128
   * - IRQ
     - [0]
     - done pending, the value of irq_done, cleared by writing 1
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
reset.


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

irq_done is a level from a clk_core register. It is set on entering DONE and
cleared by writing 1 to IRQ bit 0, by START, RERUN and ABORT, and by a core
reset. A presetn reset does not touch it. IRQ bit 0 reads its value.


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
       file and the snapshot return to 0, and irq_done falls at once. The memories
       keep their contents and can be read in IDLE, but RERUN is refused until a
       new capture completes. The register file keeps its contents. While the
       core is in reset, and for two pclk cycles after rst_core_n rises, every
       access to a core address completes at once with PSLVERR and no effect.
       Local registers work throughout.
   * - presetn alone
     - The register file returns to its reset values and a pending request is
       dropped. apb_pready is low while presetn is low and until the pclk reset
       synchronizer releases, two pclk edges after presetn rises. A transfer in
       that time waits and then completes normally. The core finishes a running
       measurement with the settings it copied at START or RERUN, irq_done is
       unchanged, and the results can be read after the release.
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
     - PSLVERR at once, no effect, as listed under Reset of one domain.
   * - core addresses
     - core reset while a transfer waits
     - The transfer completes with PSLVERR. A command that the core had already
       accepted was carried out before the reset, and the reset then returns
       the core to IDLE.
   * - core addresses
     - presetn while a transfer waits
     - The transfer is abandoned. A command that had passed the core's reset
       guard is carried out (a START runs with the settings it copied), and one
       that had not is dropped. Read STATUS afterwards to find out.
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
     - The entry wins and irq_done stays set.
   * - capture bus
     - cap_valid outside CAPTURE, cap_trigger outside ARMED
     - Ignored.


Integration notes
=================

Clocks and resets
-----------------

clk_core is the front end's sample clock and pclk the APB clock. They need no
phase or frequency relation. Both resets are asserted asynchronously and
released inside the block through its own synchronizers. No reset sequence
between the two domains is needed.

irq_done is a clk_core level. An interrupt controller on another clock must
synchronize it.

The capture bus arrives from an unregistered path-select mux on the far side of
the die. Its arrival must stay within 5.29 ns of the clk_core edge at the west
pins, because the block keeps the remaining 2.6 ns for its own input buffer, wire
and setup.

Power
-----

The supply pins are the TopMetal1 straps, on which the chip grid lands from
TopMetal2. The block uses no TopMetal2. The static IR-drop limit is 3% per rail
for the chip grid down to the block's pins and the block's grid together,
because the two drops add. The block's own drop is recorded in runs/, and the
chip grid must stay within the rest.

Scan
----

The block has four scan chains between scan_in and scan_out, stitched in the
layout. test_mode is held at 1 throughout scan test, so every reset follows its
pin directly, and scan_en opens every clock gate during shift. In shift the
tester drives clk_core and pclk in phase at 20 MHz.

Scan capture is not timed in any mode. The patterns must pulse only one of the
two clock ports in each capture cycle and hold the other low. A capture cycle
that pulsed both would let a pclk register change early in the cycle and race the
clk_core register it feeds, which is clocked later through the deeper tree.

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
