Rodingite-IPU interface
=======================

This is what the SoC, the host and the sensor see of Rodingite-IPU at its pins and registers.
You can verify the chip from it alone. The programming model of the processing elements is
in the Rodingite-IPU specification, section "Processing element".

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - south, at the southwest corner
     - 
     - 120 MHz core clock
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - chip reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - static
     - test controls, low in operation
   * - ``irq``
     - out
     - south
     - asynchronous
     - interrupt, active high
   * - ``host_clk``
     - in
     - north
     - 
     - 50 MHz host port clock, asynchronous to ``core_clk``
   * - ``host_data[15:0]``, ``host_valid``
     - in
     - north
     - ``host_clk``
     - host words
   * - ``host_ready``
     - out
     - north
     - ``host_clk``
     - the chip takes a word on this edge
   * - ``out_clk``
     - out
     - west
     - 
     - 60 MHz forwarded clock
   * - ``out_data[7:0]``, ``out_valid``
     - out
     - west
     - ``out_clk``
     - output bytes
   * - ``out_ready``
     - in
     - west
     - asynchronous
     - the SoC can take bytes
   * - ``sensor_clk``
     - out
     - east
     - 
     - 10 MHz sensor clock
   * - ``sensor_start``, ``sensor_led_r``, ``sensor_led_g``, ``sensor_led_b``
     - out
     - east
     - ``sensor_clk``
     - line start and illumination
   * - ``ana_vin_r``, ``ana_vin_g``, ``ana_vin_b``, ``ana_vref_p``, ``ana_vref_n``,
       ``ana_bias``
     - analog
     - east
     - 
     - video inputs, references and bias of the AFE
   * - ``AVDD``, ``AVSS``
     - supply
     - east
     - 
     - 3.3 V analog supply of the AFE

The core supply enters through one ``VDD``/``VSS`` pad pair on each edge, and the 3.3 V pad
supply through one ``IOVDD``/``IOVSS`` pair on the north, west and south edges.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Requirement
   * - Host inputs
     - rising ``host_clk`` at the pin
     - valid from 12 ns after the edge to 2 ns after the next
   * - ``host_ready``
     - rising ``host_clk`` at the pin
     - changes between 2 ns and 12 ns after the edge, into 10 pF
   * - ``out_data``, ``out_valid``
     - rising ``out_clk`` at the pin
     - 3 ns setup and 1.5 ns hold at the receiver, into 10 pF
   * - Sensor outputs
     - rising ``sensor_clk`` at the pin
     - 10 ns setup and 10 ns hold at the sensor, into 10 pF
   * - ``out_ready``, ``rst_n``
     - none
     - asynchronous, synchronized inside

``out_data`` and ``out_valid`` change only when ``out_clk`` falls, and ``sensor_start`` and the
LED outputs only when ``sensor_clk`` falls. The forwarded clocks run from the end of ``rst_n``
and are never shortened by a soft reset.

Host port
---------

The host port is system-synchronous on ``host_clk`` (50 MHz). The host drives ``host_data``
and ``host_valid``. A word is taken on each rising edge of ``host_clk`` with ``host_valid`` and
``host_ready`` high. ``host_ready`` comes from a register and is low while the FIFO is nearly
full, while either domain is held by ``rst_n``, and from a soft-reset write until every unit
has left the soft reset.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Payload
   * - 0x1000
     - configuration write
     - address, data[15:0], data[31:16]
   * - 0x2000
     - configuration read
     - address
   * - 0x3000 + (q << 6) + (n - 1)
     - strip segment of n samples, 1 to 64
     - start sample address, then n samples
   * - 0xFFFF
     - resync
     - none

The parser only looks for a header where one is expected, and ``q`` is one bit, so strip
headers run from 0x3000 to 0x307F. A header of any other value sets
``IRQ_STATUS.HOST_ERROR`` and is skipped as a single word. A strip segment with ``q`` = 0 steps
through lanes 0 to 2 as ``LD`` does. With ``q`` = 1 it steps through all four lanes, for
lockstep blocks. Bits 15:13 of a strip's address word are ignored. A segment with ``q`` = 0
that starts at lane 3 writes lane 3 and goes on at lane 0 of the next word. The longest packet
is 66 words, so 65 resync words in a row end any packet cut short and leave the parser at a
header. Resync words are never matched inside a payload.

A strip segment is checked against its bank when its address word is executed. A free or
host-filled bank is written. A segment for a bank in any other state is discarded without
stopping the FIFO, its samples are counted in ``DISCARD_COUNT``, and
``IRQ_STATUS.STRIP_DISCARD`` is set.


Registers
---------

Configuration addresses are 16 bits and data is 32 bits. A read of an unmapped or write-only
address returns 0. Each element has a window at ``0x8000 + (k << 10)``, and k = 7 writes every
element.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x5249_030N
     - 31:16 0x5249, 15:8 revision 0x03, 7:0 N = ``NUM_PE``. The revision is set by eight tie
       cells beside the configuration registers, which a metal-only change can rewire.
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - 0 ``SOFT_RESET`` (write 1 starts the pulse, reads 0), 1 ``LOCK_MODE``, 2 ``SCAN``
   * - 0x0002
     - ``STATUS``
     - R
     - 0x0000_0F00
     - 7:0 bank states (2 bits each, bank 0 lowest), 11:8 free banks, 27:16 AFE line count
   * - 0x0003
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - 0 ``SAMPLE_DROP``, 1 ``STRIP_DISCARD``, 2 ``UCODE_REFUSED``, 3 ``MODE_REFUSED``,
       4 ``HOST_ERROR``, 5 ``PE_ERROR``, 6 ``LINE_DONE``
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x0005
     - ``DROP_COUNT``
     - R, write clears
     - 0
     - 15:0 dropped samples, 31:16 dropped lines, both saturating
   * - 0x0006
     - ``DISCARD_COUNT``
     - R, write clears
     - 0
     - 15:0 discarded strip samples, saturating
   * - 0x0007
     - ``LINE_WIDTH``
     - RW
     - 512
     - 9:0 pixels per line, 1 to 512
   * - 0x0008
     - ``LINE_PERIOD``
     - RW
     - 0
     - 15:0 least ``sensor_clk`` periods from one line start to the next
   * - 0x0009
     - ``LINE_MAXWAIT``
     - RW
     - 0
     - 15:0 ``sensor_clk`` periods a due line waits for its bank, 0 for no limit
   * - 0x000A
     - ``AFE_CTRL``
     - RW
     - 7
     - 2:0 LED enables (bit 0 R, 1 G, 2 B), taken at each line start
   * - 0x000B
     - ``LB_USERS``
     - RW
     - all elements
     - 6:0 elements whose releases free a bank
   * - 0x000C
     - ``LB_COMMIT``
     - W
     - 
     - 3:0 host-filled banks to mark ready
   * - 0x000D
     - ``LB_FREE``
     - W
     - 
     - 3:0 banks to force free
   * - 0x000E
     - ``FMT_SHIFT``
     - RW
     - 7
     - 3:0 right shift of results before the 8-bit clamp
   * - 0x000F
     - ``PE_STATUS``
     - R
     - 
     - ``pe_status`` of element k at bits 4k+3:4k
   * - 0x0010
     - ``PE_START``
     - W
     - 
     - 6:0 elements to start, 15:8 start program counter
   * - 0x0011
     - ``PE_HALT``
     - W
     - 
     - 6:0 elements to halt
   * - 0x8000 + (k << 10) + w
     - microcode
     - W
     - 
     - word w (0 to 255) of element k
   * - 0x8100 + (k << 10) + r
     - registers
     - W
     - 
     - register r (0 to 15) of element k, bits 15:0

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. An event in
the cycle of a write-1-to-clear of its bit leaves the bit set, and a count cleared in the
cycle of an event restarts at 1. ``LB_USERS`` reads back only the bits of elements that exist.
``LINE_WIDTH`` is taken at each line start modulo 512, so 0 means 512.

A write to an element is refused while ``PE_STATUS`` does not yet show it halted, which takes
a few cycles after ``PE_HALT``. Poll ``PE_STATUS`` before you load microcode, or check
``UCODE_REFUSED`` afterwards.
``PE_ERROR`` is set when any element's error flag rises. ``SAMPLE_DROP`` and ``LINE_DONE``
come from ``afe_if``.

Output port
-----------

The formatter takes each ring word with the exit bit set from the wrap hop into its sample
FIFO. Words without the exit bit go on to element 0. Each sample is shifted right by
``FMT_SHIFT`` (arithmetic) and clamped to 0..255 as it is sent, so a write of ``FMT_SHIFT``
also applies to the samples already waiting in the FIFO. In lockstep mode, for every exit word
it takes, the formatter also passes a zero word to element 0 in the same cycle, so that every
element's input FIFO fills and drains alike.

``out_clk`` is ``core_clk`` divided by 2 (60 MHz), forwarded on its pad. The SoC samples
``out_data`` and ``out_valid`` on the rising edge of ``out_clk``. Both change only in the core
cycle in which ``out_clk`` falls, so each byte is centred on the receiver's rising edge.

Bytes are sent in packets:

.. list-table::
   :header-rows: 1

   * - First byte
     - Packet
     - Following bytes
   * - 0x00 + (n - 1)
     - image, n samples, 1 to 16
     - n samples in ring order
   * - 0x80
     - readback record
     - address[7:0], address[15:8], data[7:0], data[15:8], data[23:16], data[31:24]

An image packet is sent once 16 samples are waiting, or once at least one is waiting and no
sample has arrived for 32 cycles. A readback record goes out between packets, and no packet is
broken by another. After ``out_ready`` falls, at most four more bytes are sent. Sending resumes
after ``out_ready`` rises.

A soft reset never breaks a packet either. A readback record under way is sent whole. The
samples that an image packet still owes when a soft reset empties the sample FIFO are sent as
zeros, so the packet keeps the length its header gave, and the SoC discards them as the fill
of the packet that the reset cut. Only ``rst_n`` can stop a packet short.

In lockstep mode the formatter raises ``lock_hold`` while its sample FIFO (32 words) holds 16
or more words, which leaves room for every word already in flight.

Where requests meet
-------------------

The longest wait is counted in core cycles from the first cycle in which the request is
present. Where the wait has no bound, the table names what ends it. ``N`` is ``NUM_PE``.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Longest wait
   * - A write and a load at one bank in one cycle
     - The write is done and the load waits at least one cycle. The element's
       ``lb_req_ready`` is low until its load is served.
     - An AFE write never waits. A host write waits only as in the rows below. The load
       waits as in the next row.
   * - Loads from several elements at one bank
     - Served one a cycle, round-robin. Responses to one element return in request order.
     - 2N - 1 cycles (9 at five elements). Every other element is served at most once
       ahead of a load, and writes take the bank in at most every other cycle. While
       ``LB_FREE`` lets the host and the AFE fill one bank, writes can take three cycles
       in four, and a load there waits up to 4N - 1 cycles.
   * - AFE samples and a host strip for one bank
     - Never both: a bank is filled by one of them at a time. A strip segment for a bank that
       is being filled by the AFE, or is ready, is discarded and counted in ``DISCARD_COUNT``,
       and ``STRIP_DISCARD`` is set. The host FIFO does not stop. A line start and a segment
       that claim one free bank in the same cycle give the bank to the line, and the segment
       is discarded. Only after ``LB_FREE`` on a bank in use can both write it, and then the
       AFE write goes first.
     - The host write waits one cycle, because AFE samples come at most one in four cycles.
   * - A line start due while its bank is in use
     - The line waits for the bank. With ``LINE_MAXWAIT`` other than 0 it waits that long at
       most, then runs with every sample dropped and counted, and sets ``SAMPLE_DROP``.
     - ``LINE_MAXWAIT`` sensor clock periods, or with 0 until the elements release the bank.
   * - A lockstep load and a host write at one bank
     - Only when a program reads a free or host-filled bank. The load is served and the write
       waits. While it waits, ``lock_hold`` is raised, so element 0 stops fetching and the
       loads it has already fetched drain. No load is lost, and the program runs on once the
       write is done.
     - Eight cycles: three for the hold to reach element 0's fetch, then the five instructions
       already fetched. Nine when an AFE write also takes the bank after ``LB_FREE``.
   * - A lockstep load and an AFE write at one bank
     - Only when a program reads the bank that a sensor line fills. The write is done and the
       load is never answered, so the elements report themselves not drained until a soft
       reset.
     - None.
   * - A strip sample and the next host packet
     - The header of the next packet is taken once the last sample of the segment has gone
       to the line-buffer arbiter.
     - Four cycles, two for each of the last two samples.
   * - A host packet behind a configuration read
     - Taken once the readback record has been sent. While ``out_ready`` is low the host FIFO
       fills behind the read and ``host_ready`` falls.
     - As for the readback record below, without limit while ``out_ready`` is low.
   * - Microcode or register write to a running element
     - Refused. The element is unchanged and ``UCODE_REFUSED`` is set.
     - None.
   * - ``PE_START`` for an element that runs
     - Ignored by that element, which runs on from where it is. No flag is set, so halt the
       element and poll ``PE_STATUS`` before you start it at a new address.
     - None.
   * - ``PE_START`` followed by a ``PE_STATUS`` read or an element write
     - The next packet's header is taken two cycles after the start is executed, when the
       status copy has caught up. The read shows every started element not halted and its
       error flag clear until the element halts, and element writes and ``CTRL.LOCK_MODE``
       are judged on the same status.
     - Two cycles.
   * - ``LB_FREE`` and a line end or the last release at one bank in one cycle
     - The bank becomes free. The line end or release of that cycle is lost with it.
     - None.
   * - ``CTRL.LOCK_MODE`` changed while an element runs or holds a word or a load
     - Refused. The mode is unchanged, ``MODE_REFUSED`` is set, and the other bits of the
       write take effect.
     - None.
   * - A word on a ring link
     - The word moves when the receiving input FIFO has room. In pipelined mode a sender waits
       for it, and in lockstep mode a word still on the link when its sender sends again is
       replaced and sets the sender's error flag.
     - Until the receiving program takes a word with ``RECV``, without limit.
   * - A word on the wrap hop
     - With its exit bit set it goes to the output, otherwise to element 0. In lockstep mode
       each exit word also gives element 0 a zero word in the same cycle.
     - An exit word waits for room in the formatter's FIFO, so only while ``out_ready`` is
       low, and in lockstep mode also for room in element 0's input FIFO. Any other word
       waits for element 0's input FIFO, as on every link.
   * - Lockstep words and the formatter's FIFO
     - The formatter raises ``lock_hold`` at 16 words. Element 0 stops fetching two cycles
       later, and the instructions it has already broadcast still issue, three cycles after
       the broadcast. At any element count at most seven more words arrive, so the FIFO never
       holds more than 23 and no exit word waits for room.
     - The stream is held while ``out_ready`` keeps the FIFO at 16 words or more, without
       limit.
   * - A lockstep branch, loop or ``WAITRDY`` and element 0's next fetch
     - Element 0 fetches nothing more until its own decode has settled the word. Every element
       decodes a broadcast word three cycles after element 0 sent it.
     - Three cycles, or longer while ``lock_hold`` is raised. A ``WAITRDY`` waits until its
       bank is ready, without limit.
   * - A readback and image samples
     - The record goes out between two packets. Its place relative to samples produced in
       the same period is free, and the SoC tells the two apart by the first byte.
     - While ``out_ready`` stays high a record is sent by its 23rd byte slot (the rest of a
       16-sample packet, then its own seven bytes), and a due image packet waits for one
       record at most. While ``out_ready`` is low both wait without limit.
   * - ``out_ready`` falls in the middle of a packet
     - At most four more bytes follow. The packet resumes, unbroken, when ``out_ready`` rises.
     - Until ``out_ready`` rises.
   * - A host word during a soft reset
     - ``host_ready`` is low from the soft-reset write until every unit has left the reset.
       Words already in the FIFO are executed afterwards, in order.
     - 21 cycles from the execution of the soft-reset write, then the crossing of
       ``host_ready`` into ``host_clk``.
   * - Two configuration writes to one register
     - Executed in arrival order, one at a time.
     - None.

How long ``out_ready`` may stay low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output port carries 17 bytes per 16 samples in 34 core cycles, against 64 core cycles in
which the ring makes 16 samples, so the port is idle almost half the time. While ``out_ready``
is high and the ring runs at that rate, at most 16 samples wait in the formatter's 32-word
FIFO. A readback record that goes out ahead of a due image packet raises this to 20, because
four samples arrive during its seven bytes and the packet's header (16 cycles). A fall of
``out_ready`` therefore leaves at least 12 free words, which the ring fills in 48 cycles before
it is held. A ring that runs at four cycles per sample never catches up, so a stall of S cycles
delays every later sample of the page by at most S cycles less 48. A readback record that is
waiting when ``out_ready`` rises can go out ahead of the packet, which adds its 14 cycles.

The elements read the last complete line while the AFE fills the next, so two banks are spare
when a program keeps one line at a time. The AFE's next line start is delayed, rather than any
line lost, once the stalls since the ring was last idle add up to more than

   2 x 12 x ``LINE_WIDTH`` + G cycles,

where G is the idle time between lines (``LINE_PERIOD`` x 12 less the line's own 12 x
``LINE_WIDTH`` cycles, or 0). At 512 pixels this is 12,288 cycles (102 us) plus G. With
``LINE_MAXWAIT`` set, a line is dropped once it has waited ``LINE_MAXWAIT`` sensor clock
periods beyond that.
