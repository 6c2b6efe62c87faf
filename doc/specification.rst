Rodingite-IPU specification
===========================

Rodingite-IPU is the image processor of a contact-image-sensor (CIS) scanner. It sits between
the sensor with its analog front end (AFE) and the printer SoC, on IHP SG13G2, in a 64-lead
package whose pinout is kept from the previous scanner chip. The core runs at 120 MHz at the
slow corner (1.08 V, 125 C).

Samples from the AFE and image strips from the host are written into four line buffers. A ring
of ``NUM_PE`` programmable processing elements reads the line buffers, processes the stream and
hands results to the formatter, which sends 8-bit samples to the SoC. The host configures the
chip with in-band packets on the same port that carries strips.

This page is the plan of the design: its units, programming model, memories, clocks, resets,
floorplan and budgets. What the SoC and the host see at the pins and registers, with host packets, output packets,
the register map and every outcome where requests meet, is in the Rodingite-IPU interface
description.


Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Host port
     - ``host_port``
     - Registers the host pads on ``host_clk``, frames packets and writes tagged words into the
       host FIFO
   * - Host FIFO
     - ``host_fifo``
     - Gray-pointer FIFO from ``host_clk`` to ``core_clk``, 16 entries of 18 bits in flip-flops
   * - Configuration
     - ``cfg_regs``
     - Executes packets, holds the control and status registers, writes microcode and strips,
       sends readback records, times the soft reset, drives ``irq``
   * - AFE interface
     - ``afe_if``
     - Makes ``afe_clk`` and the sensor timing, paces line starts, captures AFE samples and writes
       them into the fill bank
   * - Line buffers
     - ``lb_bank`` (x4), ``lb_arbiter``, ``lb_xbar``
     - Four 512x64 banks with their state, per-bank arbitration, read registers at the SRAM pins,
       crossbar and transport registers to the elements
   * - Processing element
     - ``pe`` (x ``NUM_PE``)
     - Sequencer, 16x16 multiplier, shift-and-clip ALU, sixteen 16-bit registers, 256x32
       microcode SRAM, ring link, load unit
   * - Lockstep broadcast
     - ``lock_bcast``
     - Delivers element 0's instruction stream to every element with a fixed latency
   * - Formatter
     - ``formatter``
     - Sits on the wrap hop, routes words by their exit bit, converts results to 8-bit samples,
       makes ``out_clk`` and sends image packets and readback records
   * - Test control
     - ``test_ctrl``
     - Scan pad multiplexing, reset and clock-gate bypass in test mode

A pixel is one 64-bit line-buffer word with channels R, G and B in lanes 0 to 2 (bits 15:0,
31:16 and 47:32). Lane 3 is unused by scanned lines and used by lockstep blocks. A line holds up
to 512 pixels. The AFE delivers one 16-bit sample of one channel per sample clock, so the ring
must sustain one sample every four core cycles (30 Msample/s). Every element issues one
instruction per cycle, so a program of four instructions per sample holds this rate at any
element count.

Samples are 16-bit two's complement throughout. The AFE delivers black level near 0 and full
scale at 32767.


Processing element
------------------

Element count
~~~~~~~~~~~~~

``NUM_PE`` is 5. The first synthesis at the slow corner gave 4,403 cells for an element
(buffers left out) and about 8,000 for the top's own logic with six elements. Five elements
bring the two levels together to about 29,700 cells, nearest the planned 30,000, where six
would give about 34,400. Every element runs four instructions per sample, so the throughput of
one sample every four cycles holds at any count. The north row holds elements 0 to 2 and the
south row elements 3 and 4.

Programming model
~~~~~~~~~~~~~~~~~

An element has sixteen 16-bit registers ``r0`` to ``r15``, an 8-bit program counter, one loop
(start, end and count registers), a two-entry ring input FIFO, a ring output register, a load
unit and 256 words of microcode. ``r0`` is an ordinary register.

Instructions are 32 bits. Fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:27
     - ``op``
   * - 26:23
     - ``rd``
   * - 22:19
     - ``ra``
   * - 18:15
     - ``rb``
   * - 14:0
     - ``imm`` (``simm`` is ``imm`` sign-extended to 16 bits)
   * - 15:0
     - ``imm16`` (``LDI`` only)

``sat16`` clamps a signed value to -32768..32767. Shifts by ``sh`` take ``imm[4:0]`` for ``MUL``
and ``imm[3:0]`` for the others. Branch and loop targets are ``imm[7:0]``.

.. list-table::
   :header-rows: 1

   * - Op
     - Mnemonic
     - Operation
   * - 0x00
     - ``NOP``
     - nothing
   * - 0x01
     - ``HALT``
     - stop fetching; the element is halted once earlier instructions have completed
   * - 0x02
     - ``LDI rd, imm16``
     - ``rd = imm16``
   * - 0x03
     - ``ADD rd, ra, rb``
     - ``rd = ra + rb`` modulo 2^16
   * - 0x04
     - ``SUB rd, ra, rb``
     - ``rd = ra - rb`` modulo 2^16
   * - 0x05
     - ``ADDI rd, ra, simm``
     - ``rd = ra + simm`` modulo 2^16
   * - 0x06
     - ``AND rd, ra, rb``
     - bitwise
   * - 0x07
     - ``OR rd, ra, rb``
     - bitwise
   * - 0x08
     - ``XOR rd, ra, rb``
     - bitwise
   * - 0x09
     - ``ADDS rd, ra, rb``
     - ``rd = sat16(ra + rb)``, signed
   * - 0x0A
     - ``MUL rd, ra, rb, sh``
     - ``p = ra * rb`` (signed, 32 bits); ``rd = sat16((p + h) >>> sh)`` with ``h = 2^(sh-1)``
       for ``sh > 0`` and 0 otherwise
   * - 0x0B
     - ``SHR rd, ra, sh``
     - ``rd = ra >>> sh`` (arithmetic)
   * - 0x0C
     - ``SHL rd, ra, sh``
     - ``rd = sat16(ra << sh)``, signed
   * - 0x0D
     - ``CLIP rd, ra, imm``
     - ``rd = min(max(ra, 0), imm)``, signed ``ra``, ``imm`` 0..32767
   * - 0x0E
     - ``MIN rd, ra, rb``
     - signed minimum
   * - 0x0F
     - ``MAX rd, ra, rb``
     - signed maximum
   * - 0x10
     - ``RECV rd``
     - ``rd`` = word at the head of the ring input FIFO, which is removed
   * - 0x11
     - ``SEND ra, x``
     - ring output register = ``ra`` with exit bit ``imm[0]``
   * - 0x12
     - ``LD rd, ra, i``
     - ``rd`` = line-buffer sample at address ``ra[12:0]``; if ``imm[0]`` then ``ra`` = next
       sample address
   * - 0x13
     - ``LOOP ra, end``
     - loop start = this address + 1, loop end = ``imm[7:0]``, count = ``ra`` (0 runs forever)
   * - 0x14
     - ``BZ ra, t``
     - branch to ``t`` if ``ra == 0``
   * - 0x15
     - ``BNZ ra, t``
     - branch to ``t`` if ``ra != 0``
   * - 0x16
     - ``BLT ra, t``
     - branch to ``t`` if ``ra < 0``
   * - 0x17
     - ``JMP t``
     - branch to ``t``
   * - 0x18
     - ``ID rd``
     - ``rd`` = element index
   * - 0x19
     - ``REL b``
     - release line-buffer bank ``imm[1:0]``
   * - 0x1A
     - ``WAITRDY b``
     - wait until bank ``imm[1:0]`` holds a ready line
   * - 0x1B to 0x1F
     - reserved
     - executes as ``NOP`` and sets the element's error flag

A line-buffer sample address is ``{bank[1:0], word[8:0], lane[1:0]}``. The next sample address
steps the lane through 0, 1 and 2 and then moves to lane 0 of the next word, so lane 3 is
skipped. The word wraps from 511 to 0 within the bank. ``LD`` keeps ``ra[15:13]``, and from
lane 3 it also steps to lane 0 of the next word. In lockstep mode each element steps its own
``ra``.

The loop body runs from the instruction after ``LOOP`` to the end address, inclusive, and must
hold at least two instructions. When the program counter reaches the end address with a count
other than 1, the next fetch is the loop start and the count falls by one. A count of 0 never
runs out. There is one loop. A ``LOOP`` inside a body replaces the running loop, and a branch
inside the body leaves the loop armed. A taken branch at the end address goes to its target,
and the count still falls by one. A start disarms the loop.

Program rules
~~~~~~~~~~~~~

The hardware runs instructions in order and keeps the following promises. A program that
breaks one of these rules gets an undefined value, never a hang.

* The result of an instruction can be read by the third instruction after it. The two
  instructions directly after it read either the old or the new value.
* In pipelined mode, an instruction that reads or writes the destination of an outstanding
  ``LD`` waits for the load's response. At most four loads are outstanding, and a fifth waits.
* In lockstep mode, nothing waits. The destination of an ``LD`` can be read by the eighth
  instruction after it. A word sent by ``SEND`` can be taken by a ``RECV`` issued four or more
  instructions later on the receiving element. Every element must take each word before its
  neighbour sends the third word after it.

Taken and untaken branches hold the program's order. A taken branch costs the fetch latency:
at most two cycles in pipelined mode, and two more in lockstep mode for the broadcast stages.
``LOOP`` costs what a taken branch costs.

Pipelined and lockstep modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In pipelined mode every element fetches and runs its own program. ``RECV`` waits while the
input FIFO is empty, ``SEND`` waits while the output register still holds an untaken word,
``WAITRDY`` waits for its bank, and loads wait at their bank as below. A wait holds the whole
pipeline of that element, so the order of register writes never depends on waits.

In lockstep mode (``CTRL.LOCK_MODE``) element 0 fetches and every element executes element 0's
instruction stream, each in the same cycle, on its own registers. ``PE_START`` must name every
element, because an element that was not started does not execute the stream. Elements differ
only by their register contents and their element index. Element 0 decides branches and loops
from its own registers. Element 0 holds its fetch, and sends bubbles into the broadcast, in
three cases: while the formatter asks for a hold (``lock_hold``), after fetching a conditional
branch until it is decided, and while a ``WAITRDY`` finds its bank not ready. No element ever
waits in lockstep mode. ``RECV`` on an empty FIFO leaves ``rd`` unchanged and sets the error
flag, and ``SEND`` over an untaken word replaces it and sets the error flag.

A lockstep ``LD`` is issued once, with element 0's address. The line buffer reads one word, and
element k receives lane ``(lane + k) mod 4`` of it. Lockstep loads never contend, so each takes
exactly five cycles at the element's ports.

The mode can only change while every element is halted with an empty input FIFO, an empty
output register and no load outstanding (``halted`` and ``drained`` in ``pe_status``). A write
that changes ``CTRL.LOCK_MODE`` at any other time is refused, leaves the mode unchanged and
sets ``IRQ_STATUS.MODE_REFUSED``.

Control
~~~~~~~

An element starts at the program counter given in ``PE_START`` and runs until it executes
``HALT`` or the host writes ``PE_HALT``. Start clears the element's error flag. Microcode and
register writes are taken only while the element is halted. A write to a running element is
refused and sets ``IRQ_STATUS.UCODE_REFUSED``.

.. list-table:: ``pe_status``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``halted``
     - the sequencer is stopped and every issued instruction has completed
   * - 1
     - ``drained``
     - the input FIFO is empty, the output register holds no word and no load is outstanding
   * - 2
     - ``reset_released``
     - the element has left reset
   * - 3
     - ``error``
     - a reserved opcode or a lockstep rule was broken since the last start

Pipeline
~~~~~~~~

The microcode SRAM is read every cycle. The next fetch address comes from the program counter
and the loop registers alone, so a loop back costs no cycle. The SRAM's read data goes straight
into the instruction register at its pins. The following stage decodes and reads the registers,
then the multiplier takes one stage and shift, clip and write-back the next. In lockstep mode
element 0's instruction register drives ``lock_instr_out``, ``lock_bcast`` adds two register
stages, and every element takes ``lock_instr_in`` into a register at its boundary before
decoding it.

Every output of ``pe`` comes straight from a register, and every input goes into a register
with at most one gate in front, so the top has about 4.8 ns of each cycle for its wiring. An
output is at the element's port within 1.5 ns of the clock, and an input must arrive 1.2 ns
before it. The input's share holds the port buffer, the gate and the scan flop's setup. The
plan gave inputs 1.0 ns, which the routed element missed by 0.030 ns on the ring input
registers (run pe-signoff-1).

Element interface
~~~~~~~~~~~~~~~~~

The element has no parameters. Edges are for the R0 orientation.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
   * - Clock and reset
     - ``clk``, ``rst_n``
     - south
   * - Ring in
     - ``ring_in_data[15:0]``, ``ring_in_exit``, ``ring_in_valid``, ``ring_in_ready`` (out)
     - west
   * - Ring out
     - ``ring_out_data[15:0]``, ``ring_out_exit``, ``ring_out_valid``, ``ring_out_ready`` (in)
     - east
   * - Load
     - ``lb_req_valid``, ``lb_req_addr[12:0]``, ``lb_req_ready`` (in), ``lb_rsp_valid`` (in),
       ``lb_rsp_data[15:0]`` (in)
     - south
   * - Bank state
     - ``lb_release[3:0]``, ``lb_line_ready[3:0]`` (in)
     - south
   * - Configuration
     - ``cfg_valid``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``, ``pe_status[3:0]`` (out)
     - south
   * - Lockstep
     - ``lock_mode``, ``lock_hold``, ``lock_instr_in[31:0]``, ``lock_instr_in_valid``,
       ``lock_instr_out[31:0]`` (out), ``lock_instr_out_valid`` (out)
     - south
   * - Identity
     - ``elem_id[2:0]``
     - south
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (out)
     - south

The ring link transfers a word in every cycle in which ``valid`` and ``ready`` are both high.
``valid``, ``data`` and ``exit`` come from the sender's output register, which holds them until
the transfer. ``ready`` comes from a register in the receiver and is high while the input FIFO
can take a word in that cycle.

A load request is taken in every cycle in which ``lb_req_valid`` and ``lb_req_ready`` are both
high, and the element holds the request until then. ``lb_req_ready`` is low while an earlier
request of the element waits at its bank. Responses return in request order, as one-cycle
pulses of ``lb_rsp_valid`` with the sample on ``lb_rsp_data``. An uncontended response is at
the element's ports in the fourth cycle after the request was taken, and is in the element's
response register at the end of that cycle: five cycles in all.

``lb_release[b]`` is a one-cycle pulse for each ``REL b``. ``lb_line_ready[b]`` is high while
bank b holds a ready line.

Configuration writes are one-cycle pulses of ``cfg_valid``:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Write
   * - 0x000 to 0x0FF
     - microcode word, ``cfg_wdata[31:0]``, taken while halted
   * - 0x100 to 0x10F
     - register ``r0`` to ``r15``, ``cfg_wdata[15:0]``, taken while halted
   * - 0x200
     - start at program counter ``cfg_wdata[7:0]``, taken while halted
   * - 0x201
     - halt: stop fetching now


Line buffers
------------

Each bank is one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``lb_ram``. Its read data goes
straight into the read register at the SRAM's pins. A bank is in one of four states:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Entered when
     - Left when
   * - 0
     - ``FREE``
     - reset, all users released it, or ``LB_FREE``
     - the host writes it or ``afe_if`` claims it for a line
   * - 1
     - ``HOST_FILL``
     - a strip segment addresses a free bank
     - ``LB_COMMIT`` names it
   * - 2
     - ``AFE_FILL``
     - ``afe_if`` starts a line in it
     - the line's last sample is written
   * - 3
     - ``READY``
     - committed, or its AFE line is complete
     - every element in ``LB_USERS`` has released it since it became ready. The rule is judged
       in every cycle, so narrowing ``LB_USERS`` can free a bank, and with ``LB_USERS`` at 0 a
       bank is ready for one cycle and then free again.

``lb_line_ready[b]`` is high in ``READY``. A release by an element outside ``LB_USERS``, or of
a bank that is not ready, has no effect. Loads are served in every state.

At each bank, a write wins over loads, and loads from different elements are served
round-robin, one a cycle. The AFE and the host never write one bank at once, because a bank
is filled by one of them at a time. A lockstep load never meets a write, because lockstep reads
ready banks and the host writes only a free or host-filled bank. Should a program break this,
the lockstep load wins over a host write and loses to an AFE write. A lockstep load cannot wait,
so a host write that loses to one raises ``lock_hold`` for as long as it waits, and element 0
stops fetching until the write is done. The write waits at most eight cycles however often the
program loads its bank (nine with an AFE write after ``LB_FREE``), and no lockstep load is lost
to it, so the program still computes on the words it loads. The host port keeps taking
packets, so ``PE_HALT`` and a soft reset always reach the elements. A lockstep load that loses
to an AFE write is never answered, so every element keeps a load outstanding and reports itself
not drained until a soft reset.

.. list-table:: Load stages
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - L1
     - element, then top
     - request register in the element, wire to the bank, arbitration, SRAM address
   * - L2
     - bank
     - SRAM read into the read register at the SRAM pins
   * - L3
     - channel
     - crossbar bank and lane select into the crossbar register
   * - L4
     - near each element
     - transport register
   * - L5
     - element
     - response register at the element's boundary

Every element has the same five stages, whatever its distance.

In pipelined mode, line n of a scan goes into bank n mod 4 while the elements read the other
three. In lockstep mode the host writes 8x8 blocks of one channel into a free bank, commits it,
and the elements read committed banks. Block k (0 to 31) of a bank holds row r, column c
(each 0 to 7) at word 16k + 2r + c/4, lane c mod 4. Scanned lines are processed in pipelined
mode only, because four banks cannot hold eight lines of 512 pixels.


Floorplan
---------

Every level starts at 52% utilization, counting its synthesized cells and macros over its
core area, and the top counts each element by its outline.

.. list-table:: Element
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells (4,428 cells without buffers)
     - 78,899
   * - Microcode SRAM, 416.64 x 118.78 um
     - 49,488
   * - Core at 52%
     - 247,666, 524.16 x 472.50 um
   * - Outline with the pin margin
     - 539.52 x 495.18 um

The microcode SRAM lies along the element's north edge in R0 with its pins facing the logic.
The ring input is on the west edge, the ring output on the east edge, and everything else on
the south edge, so in the chip every element's logic and load port face the line buffers.

.. list-table:: Top
   :header-rows: 1

   * - Item
     - Area (um2)
   * - The top's own cells (7,565 cells without buffers)
     - 172,589
   * - Four line buffers, 784.48 x 191.34 um each
     - 600,406
   * - AFE, 400 x 300 um
     - 120,000
   * - Five element outlines
     - 1,335,800
   * - Core at 52%, square
     - 4,286,146, 2,070.3 um a side
   * - Die
     - 2,780 um a side

The die follows from the core: each edge adds 180 um of pad cell, 70 um of bond pad, 70 um of
seal-ring offset and 30 um of margin for the core ring, 350 um in all, and the side is rounded
up to 10 um: 2,070.3 + 2 x 350 = 2,770.3, so 2,780 um. The areas above are those of the RTL
at its freeze, measured by synthesis (the element's 78,899 um2 of cells without buffers and
ties, the top's 172,589 um2) and by the macros' outlines. The die, 2,780 um square, is fixed
from them.

The line buffers stand in one column in the middle, as two pairs facing a channel each (LB0 R0
and LB1 MX around channel A, LB2 R0 and LB3 MX around channel B). The bank controllers and read
registers sit in the channels at the SRAM pins. Elements 0 to 2 form the north row in R0 and
elements 3 and 4 the south row in R180, so the ring runs west to east on top, east to west
below, and back up the west side through the formatter by the output pads. The southwest
element stands 150 um clear of the west core edge, which leaves the channel for the
``core_clk`` trunk. ``afe_if`` sits between the column and the AFE, which is flush with the
east core edge with a 40 um standard-cell keep-out and routing blockages over it. The host
port and the configuration unit sit by the north pads.

The supply grid runs on TopMetal1 and TopMetal2 with Metal5 straps over every SRAM. The
element's supply pins are on TopMetal1 and the top joins them from TopMetal2. Signals use
Metal1 to Metal5. The core supply enters through four pad pairs, one on each edge. The core
ring is a VDD and VSS pair of 8 um lines on each layer, 4 um outside the core. Its TopMetal2
pair runs the whole width of the core on the north and south edges, so it is 5 um apart, the
space that the PDK asks beside a TopMetal2 line wider than 5 um over more than 50 um (TM2.bR).
The TopMetal1 pair is 3 um apart.

Clock structure
~~~~~~~~~~~~~~~

The ``core_clk`` trunk is placed by script, from a root buffer beside the southwest pad
through three ``sg13g2_buf_16`` 753 um apart, about 2,260 um in all, to a tap at the centre of
the core. It is routed on Metal4 and Metal5 at double width and spacing. The tree builder
works only below the tap, and each element's clock pin hangs on a buffer of its own. The
AFE's divider register, clock buffer and capture registers form one cluster within 100 um of
the AFE's ``sclk`` pin under one branch buffer, whose leaves drive at most eight registers.

The flat skew is held over every ``core_clk`` sink: the registers and the clock pins of the
nine SRAMs. It is held in three steps. The tree stage estimates clock wires with the mean of
Metal3 and Metal4, which the routed register tree follows on average, and centres each element's
sink span (0.73 to 1.10 ns after its clock pin, from the element's own flow) on the middle of
the top's registers. The element's microcode SRAM is a sink of its tree like any register, and
its clock pin lies inside that span. Routing then scatters the registers by about 0.05 ns each about that
estimate. Last, an ECO on the extracted layout delays every group of sinks, or element,
that lies more than 0.40 ns before the latest sink, by buffers after the group's driver.
Each buffer is sized with the group's routed wire and keeps its registers' clock slew at
0.20 ns or less at the slow corner, which stands for about 125 ps at the typical corner, where
the limit is 150 ps. That leaves 0.2 ns of the 0.6 ns limit for what the setup and hold rounds and the final
extraction move.

Spare cells
-----------

Spare cells let you make a later fix by a change of the metal layers alone. They stand in
groups of ten, which a stage of their own places at each level right after global placement,
beside the logic that a fix is likely to touch. Each group contains the following cells.

.. list-table:: Spare cell group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_1``
     - 2
     - tied low
   * - ``sg13g2_nand2_1``
     - 1
     - tied high
   * - ``sg13g2_nor2_1``
     - 1
     - tied low
   * - ``sg13g2_a21oi_1`` in control logic, ``sg13g2_mux2_1`` in data paths
     - 1
     - tied high
   * - ``sg13g2_buf_2`` and ``sg13g2_buf_8``
     - 1 each
     - tied high
   * - ``sg13g2_dfrbp_1``
     - 1
     - data and reset tied low, clock on the level's clock
   * - ``sg13g2_tiehi`` and ``sg13g2_tielo``
     - 1 each
     - none, they drive the others

Every input is tied to the group's own tie cells, each of which drives at most seven pins,
within the kit's fanout of 8. The gates and ties are held (dont_touch), so that no repair
resizes or removes them. The flop is not held, because the clock tree builder must reconnect its
clock pin, and a held flop stops it (ODB-0370). Its clock pin is on the level's clock rather than
on a tie cell, because the timer counts a register whose clock pin is tied as unclocked, which
the constraint checks refuse. With its data and reset held low it starts and ends no timed
path. A spare flop has no scan twin and is in no scan chain. The floorplan check and the scan
shift check list the spare flops as left out of the chains.

Count and mix
~~~~~~~~~~~~~

The spares take about 2% of each level's cells. The element has 4,627 cells by sign-off's count,
so 2% is 93 cells, or nine groups (90 cells). The top has 7,616 cells, so 2% is 152 cells, or
fifteen groups (150 cells).

The sizing case is the fix of the host-write wait in the line-buffer arbiter (release 1.3). It
adds one register, which raises ``lock_hold`` while a host write waits in lockstep mode, and one
input to the hold request of the lockstep broadcast. Synthesized alone with the platform's slow
Liberty at five elements, the arbiter takes 933 cells with the fix against 901 before. It has
one flop more, and the rest of the difference comes from ABC, which maps the whole module anew.
As a change of the metal layers, the fix takes five cells: the flop, a NAND2 of ``lock_mode``
and the pending write, a NOR2 of that and the write's grant, and a NOR2 with an inverter for the
OR into the hold request. One group holds all but the second NOR2, so two groups in reach of the
arbiter make the fix.

Every region gets at least one group, the line buffers four (twice what the sizing case takes)
and the formatter, the top's largest data path, two. Each further group goes to the region
whose farthest register lies farthest from its groups. The test and reset region has few
registers of its own, so its group goes at the core edge by the ``rst_n``, ``scan_en`` and
``test_mode`` pads. Within a region, the groups stand at farthest-point centres of its
registers, each moved to the median of the registers nearest it and then to the middle of their
span while that brings the farthest one nearer, on the nearest two free rows. The stage reports each region's groups and the farthest
register from its nearest group.

.. list-table:: Regions
   :header-rows: 1

   * - Level
     - Region
     - Found by instance name
     - Gate
     - Groups
   * - ``pe``
     - data path
     - ``u_register_file``, ``u_execute``, ``u_ring_in``, ``u_ring_out``, ``u_load``,
       ``ring_out_data``, ``load_data``
     - multiplexer
     - 9
   * - ``rodingite``
     - host and configuration
     - ``u_host_port``, ``u_host_fifo``, ``u_cfg``
     - AND-OR
     - 5
   * - ``rodingite``
     - line buffers
     - ``u_lb_arbiter``, ``u_lb_xbar``, ``gen_bank``
     - AND-OR
     - 6
   * - ``rodingite``
     - formatter
     - ``u_formatter``
     - multiplexer
     - 2
   * - ``rodingite``
     - AFE interface
     - ``u_afe_if``, outside the AFE's 40 um keep-out
     - AND-OR
     - 1
   * - ``rodingite``
     - test and reset
     - the pads ``u_pad_rst_n``, ``u_pad_scan_en``, ``u_pad_test_mode``
     - AND-OR
     - 1

Revision byte
~~~~~~~~~~~~~

Bits 15:8 of ``ID`` come from the eight tie cells of ``u_revision`` in ``cfg_regs``. Global
placement holds them, so that tie repair keeps their names, and the top's revision stage places
each beside the first configuration register that reads it, with a held tie cell of the other
value beside it whose output is open. To set a new revision, you cut a bit's net from its tie
and join it to the other tie, in the metal layers alone. The stage stops when it finds other
than eight such tie cells.


Decoupling
----------

At the signed-off power a cycle draws 122.8 mW / (1.2 V x 120 MHz) = 0.85 nC (run
top-signoff-19, bench workload). The pad cells take 45.9 mW of that power, most of it from the
3.3 V I/O supply, so the figure bounds the core's charge from above.

The slow corner is timed at 1.08 V, 120 mV under the nominal 1.2 V. The static drop may take 3%
(36 mV). The droop within a cycle is budgeted at 5% (60 mV), which leaves 2% (24 mV) to the
board's regulation. For the die alone to supply a whole cycle's charge within
that budget, it would need 0.85 nC / 60 mV = 14.2 nF.

The kit's decap cells are MOS capacitors between the rails. The Liberty files give them leakage
but no capacitance, so their capacitance comes from the kit's SPICE netlist of the standard
cells, simulated in ngspice with the kit's typical models at 1.2 V and 25 C (AC analysis at
1 MHz).

.. list-table:: Decap cells
   :header-rows: 1

   * - Cell
     - Width (um)
     - Capacitance (fF)
     - Leakage, typical Liberty (pW)
   * - ``sg13g2_decap_8``
     - 3.36
     - 35.5
     - 791.2
   * - ``sg13g2_decap_4``
     - 1.92
     - 17.9
     - 395.6

14.2 nF would take 400,000 ``sg13g2_decap_8``, 5.1 mm2 of rows, more than the whole core
(4.3 mm2). Decap cells can therefore not hold a cycle's charge on their own. The four core
supply pairs deliver the mean current, 102 mA, through the cycle, and the burst after each
clock edge draws first on the die's own capacitance: the decap cells, and the logic and SRAM
arrays that do not switch in that cycle, which the flow does not measure. The decap cells
therefore take every placement gap near the logic, where they cost no area: every gap in the
element, and every gap within 6 um of a logic cell at the top, whose open rows stay empty for
the chip's Activ fill. Narrow gaps get ``sg13g2_fill_2`` and ``sg13g2_fill_1``.

Decap cells are placed before detailed routing, so that the router keeps its Metal1 off their
supply shapes. Placed as fill after routing, they broke the kit's Metal1 spacing (M1.b) against
the router's wires and Via1 pads in the gaps, and a second detailed route left those violations
as they were (run exp-7). So no stage after detailed routing places a decap cell anew. The
antenna rounds and the top's ECO stages note every decap cell, take the fill out to give new
cells room, and put each decap cell back in its own place where no cell stands now, with plain
fill in the rest.

.. list-table:: Decap placed
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance
     - Leakage, typical Liberty
     - Run
   * - ``pe``, each
     - 5,266
     - 924
     - 203 pF
     - 4.53 uW
     - pe-signoff-21
   * - ``rodingite``, own
     - 21,383
     - 4,123
     - 833 pF
     - 18.5 uW
     - top-run-29
   * - chip, top and five elements
     - 47,713
     - 8,743
     - 1.85 nF
     - 41.2 uW
     - pe-signoff-21, top-run-29

Within the 60 mV budget the 1.85 nF placed holds 111 pC, 13% of a cycle's charge. The rest of
the burst must come from the die's own capacitance and the pads within the cycle. The decap
leakage, 41 uW, is negligible against the signed-off power. Sign-off judges the static drop
alone, so the droop within a cycle is not verified.


Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - Clock insertion, pad to any ``core_clk`` sink
     - 3.5 ns limit, planned 2.8 ns: pad 0.2, top tree to an element's clock pin 1.6, element
       tree 1.0
   * - Clock skew over every ``core_clk`` sink (registers and SRAM clock pins), flat
     - 0.6 ns limit: element's own sinks 0.36, clock ECO budget 0.40
   * - AFE capture
     - divider clock to output 0.42, ``afe_clk`` buffer 0.6, AFE 4.0, wire 0.2, setup 0.2,
       uncertainty 0.25, 5% OCV 0.26, leaf skew 0.1, about 2.3 ns to spare
   * - Ring hop, element register to element register
     - 8.333 ns less 0.25 uncertainty, element output 1.5, element input 1.2, skew 0.6, leaves
       about 4.8 ns of wire
   * - Host port
     - input data 12 ns after ``host_clk``, 2 ns hold; ``host_ready`` between 2 ns and 12 ns
       after ``host_clk``, which at the fast corner needs about 0.5 ns of delay cells ahead of
       its pad
   * - Asynchronous paths
     - 8.0 ns maximum delay: host FIFO pointers and words, core reset state into ``host_clk``,
       ``rst_n``, ``out_ready``, ``irq``
   * - Static IR drop
     - 3% of each core rail: top 2.0%, element 1.0%

AFE interface and sensor timing
-------------------------------

``afe_clk`` is ``core_clk`` divided by 4 (30 MHz) and drives the AFE's ``sclk``.
``sensor_clk`` is ``core_clk`` divided by 12 (10 MHz), high for six core cycles. While ``en``
is high, the AFE delivers one sample after each rising edge of ``sclk``, in the channel order
R, G, B, with ``chan`` giving the channel. Data is valid 1.0 to 4.0 ns after ``sclk`` rises at
the AFE's pin and is captured on the next ``core_clk`` edge.

While ``CTRL.SCAN`` is set, ``afe_if`` starts line n when it is due and bank n mod 4 is free.
A line is due ``LINE_PERIOD`` sensor clock periods after the previous line started. At the
start, ``afe_if`` claims the bank, drives ``sensor_start`` high for one ``sensor_clk`` period,
turns on the enabled LEDs, and then holds ``en`` high for 3 x ``LINE_WIDTH`` samples. Sample
i of the line goes to word i / 3, lane i mod 3. After the last sample the bank becomes ready,
``IRQ_STATUS.LINE_DONE`` is set and the LEDs go off. If ``LB_FREE`` freed the bank during the
line, the bank stays as the host left it (free, host-filled if a strip claimed it, or ready if
the host committed it), and the line is still counted and sets ``LINE_DONE``.

If a due line has waited ``LINE_MAXWAIT`` sensor clock periods for its bank, the line is run
anyway so that the sensor keeps its exposure, and every sample of it is dropped and counted in
``DROP_COUNT``. The line count does not advance, so the next line goes to the same bank, and
``SAMPLE_DROP`` is set. A dropped line does not set ``LINE_DONE``. With ``LINE_MAXWAIT`` at 0 a
line waits for as long as it takes. ``LINE_PERIOD`` and ``LINE_MAXWAIT`` are compared in every
sensor clock period, so a change applies to a line that is already waiting.

The AFE's simulation model stands in for the sensor. Its line L is the L-th rising edge of
``en`` since power-up, counted from 0, and sample i of that line (from 0) has ``chan`` = i mod 3
and the value ((1031 L + 37 i + 3001 chan) mod 32768) - 256, delivered 3.0 ns after the rising
``sclk`` edge.

``sensor_start`` and the LED outputs change only in the core cycle in which ``sensor_clk``
falls. The dividers and the sensor-facing part of ``afe_if`` (divider registers, ``en``, sample
count of the running line, ``sensor_start`` and LEDs) are reset by ``rst_n`` alone. A soft
reset therefore never shortens a clock pulse. A line that is running when the soft reset comes
is run to its end at the sensor. Its remaining samples are counted in the samples field of
``DROP_COUNT``, not as a dropped line, and set ``SAMPLE_DROP``. The line buffer side starts
again at line 0. A soft reset does not restart the period count, so line 0 is due
``LINE_PERIOD`` periods after the last line start.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Clocks
   * - ``core_clk``
     - pad, southwest corner
     - 120 MHz
     - every core register and SRAM
   * - ``host_clk``
     - pad, north
     - 50 MHz, asynchronous
     - host port registers and the host FIFO's write side
   * - ``afe_clk``
     - divide by 4 in ``afe_if``, on the buffer after the divider register
     - 30 MHz
     - the AFE's ``sclk`` pin only
   * - ``out_clk``
     - divide by 2 in ``formatter``, on port ``out_clk``
     - 60 MHz
     - forwarded to the SoC
   * - ``sensor_clk``
     - divide by 12 in ``afe_if``, on port ``sensor_clk``
     - 10 MHz
     - forwarded to the sensor

No register is clocked by a divided clock. Logic at those rates uses enables from the divider
phase.

``rst_n`` is asserted asynchronously and released through a synchronizer in each clock domain.
It resets everything, and clears the element registers ``r0`` to ``r15`` to 0. Writing
``CTRL.SOFT_RESET`` starts a pulse of 16 core cycles, timed by ``cfg_regs``, that resets every
element (microcode SRAM contents are kept, and registers are cleared to 0),
the line-buffer logic (every bank free, SRAM contents kept), the line side of ``afe_if``,
``lock_bcast`` and the formatter. It never resets ``cfg_regs``, ``host_fifo`` or
``host_port``, so configuration registers keep their values. ``cfg_regs`` takes no word from the
host FIFO after the soft-reset write until every unit reports its reset released, and
``host_ready`` is low for that time. The formatter's clock divider and packet sequencer keep
running, so the packet under way is completed as the interface description's output-port
section says. No new packet
starts while the formatter is in reset, and a readback record waits until it has left reset. Resync realigns the host parser alone and resets nothing.

A reset of one clock domain alone is only the soft reset of the core. The host domain keeps
its parser state and the words in the host FIFO, which are executed after the soft reset.

.. list-table::
   :header-rows: 1

   * - STA mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``core_clk`` and ``host_clk`` at 25 MHz

Eight scan chains run from ``host_data[7:0]`` to ``out_data[7:0]`` in test mode. Chain k
(k < ``NUM_PE``) runs through element k and a share of the top's core registers, and chain 7
holds the ``host_clk`` registers, so no chain changes clock. Clock gates are ``sg13g2_slgcp_1``
behind ``clock_gate``, with the test enable on ``scan_en``. In test mode ``rst_n`` drives the
asynchronous resets directly.

``scan_en`` reaches 2,162 loads (every scan register of the top, the clock gates and the
elements) through a buffer tree built at scan stitching, like a clock net: leaves of at most
eight loads, then groups of four buffers, six levels in all, and a root buffer at the pad's
inner edge, so that the pad drives one short wire.
