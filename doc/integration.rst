Rodingite-IPU integration guide
===============================

Rodingite-IPU is a 2,780 um square die on IHP SG13G2 with 64 pads, bonded into the previous
scanner chip's 64-lead package. It has two levels. The processing element ``pe`` is hardened
once and placed five times, and the chip ``rodingite`` holds the elements, the line buffers,
the pad ring, the seal ring and the fill. The analog front end (AFE, ``cis_afe``) is a black
box of 400 x 300 um whose layout comes from its own design.

Release 1.4.1 is signed off at both levels, the element as pe-signoff-21 and the chip as
top-signoff-19 on the chip database top-run-29, with setup +0.116 ns at the slow corner and
hold +0.120 ns at the fast corner. The project's own checks (``make checks``) pass on
top-run-29. The figures in this guide come from these runs, and the release notes list what is
left open.


Pinout
------

The pads follow the package's leads counter-clockwise from the southwest corner. The bonding
diagram gives each pad's lead number, its position on the die and its bond wire. Every pad
carries the platform's 70 um bond pad (``bondpad_70x70``, with its passivation opening) against
its bond pin, in the band between the pad ring and the seal ring, and the bonding diagram gives
each bond pad's centre as the final database places it.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Order
     - Pads
   * - South
     - west to east
     - ``core_clk``, VSS, VDD, ``rst_n``, ``scan_en``, ``test_mode``, ``irq``, IOVDD, IOVSS
   * - East
     - south to north
     - VSS, VDD, ``ana_bias``, ``ana_vref_n``, ``ana_vref_p``, AVSS, AVDD, AVSS, AVDD,
       ``ana_vin_b``, ``ana_vin_g``, ``ana_vin_r``, ``sensor_led_b``, ``sensor_led_g``,
       ``sensor_led_r``, ``sensor_start``, ``sensor_clk``
   * - North
     - east to west
     - ``host_data[0]`` to ``host_data[7]``, IOVSS, VSS, ``host_ready``, ``host_clk``,
       ``host_valid``, VDD, IOVDD, ``host_data[8]`` to ``host_data[15]``
   * - West
     - north to south
     - ``out_data[0]`` to ``out_data[3]``, IOVDD, VDD, ``out_valid``, ``out_clk``,
       ``out_ready``, VSS, IOVSS, ``out_data[4]`` to ``out_data[7]``

The pads are the kit's cells. The digital inputs are ``sg13g2_IOPadIn`` and the digital
outputs ``sg13g2_IOPadOut16mA``. The six analog signals and the four analog supply pads are
``sg13g2_IOPadAnalog``.

.. list-table:: Supply pairs
   :header-rows: 1

   * - Supply
     - Voltage
     - Pairs
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - four, one on each edge
     - the core grid on TopMetal1 and TopMetal2, with the elements, the line buffers and the
       AFE's 4 mA
   * - IOVDD, IOVSS
     - 3.3 V
     - three, on the north, west and south edges
     - the pad ring
   * - AVDD, AVSS
     - 3.3 V
     - two, on the east edge
     - the AFE alone, each pad wired straight to the AFE pin that faces it

The timing corners are 1.08 V at 125 C (slow), 1.20 V at 25 C (typical) and 1.32 V at -40 C
(fast) on the core supply, with 3.0 V, 3.3 V and 3.6 V on the pad supply.


Power-up and reset
------------------

Bring the chip up in this order:

#. Hold ``rst_n``, ``test_mode`` and ``scan_en`` low, and ramp the core, I/O and analog
   supplies. The specification sets no order among the supplies.
#. Start ``core_clk`` and ``host_clk``. ``rst_n`` is released through a synchronizer in each
   clock domain, so a domain without its clock stays in reset.
#. Release ``rst_n``. Each domain leaves reset on the second rising edge of its own clock.
   ``out_clk``, ``sensor_clk`` and the AFE's sample clock start at the end of ``rst_n``.
#. Wait for ``host_ready``. It stays low while either domain is held by ``rst_n`` and until the
   core's state has reached the host port. The host then configures the chip with packets as
   the Rodingite-IPU interface description, section "Host port", defines them.

``rst_n`` is asserted asynchronously and resets everything. The only reset of one clock domain
alone is the soft reset of the core, which the host starts by writing ``CTRL.SOFT_RESET``.

.. list-table:: Reset of each clock domain
   :header-rows: 1
   :widths: 16 28 56

   * - Clock
     - Reset by
     - What the soft reset does
   * - ``core_clk``
     - ``rst_n`` through the core synchronizer, and the soft reset
     - A pulse of 16 core cycles resets the elements (microcode kept), the line-buffer logic
       (every bank free, SRAM contents kept), the line side of ``afe_if``, ``lock_bcast`` and
       the formatter. ``cfg_regs`` and the FIFO's read side keep their state, so configuration
       registers keep their values.
   * - ``host_clk``
     - ``rst_n`` through the host synchronizer
     - Nothing. The parser state and the words in the host FIFO are kept and executed after the
       soft reset. ``host_ready`` is low from the soft-reset write until every unit has left
       the reset.
   * - ``afe_clk``, ``sensor_clk``
     - ``rst_n`` alone, at their dividers
     - Nothing. The dividers and the sensor side of ``afe_if`` keep running, so no clock pulse
       is shortened and a running line is completed at the sensor.
   * - ``out_clk``
     - ``rst_n`` alone, at its divider
     - Nothing. The divider and the packet sequencer keep running, and the packet under way is
       completed.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
     - Clocks
   * - ``core_clk``
     - board, pad at the southwest corner
     - 120 MHz
     - input
     - every core register and SRAM
   * - ``host_clk``
     - host, pad on the north edge
     - 50 MHz, asynchronous to ``core_clk``
     - input
     - the host port registers and the host FIFO's write side
   * - ``afe_clk``
     - ``core_clk`` divided by 4 in ``afe_if``
     - 30 MHz
     - none
     - the AFE's ``sclk`` pin only
   * - ``out_clk``
     - ``core_clk`` divided by 2 in the formatter
     - 60 MHz
     - output, west
     - forwarded to the SoC
   * - ``sensor_clk``
     - ``core_clk`` divided by 12 in ``afe_if``, high for six core cycles
     - 10 MHz
     - output, east
     - forwarded to the sensor

No register is clocked by a divided clock. In the shift mode ``core_clk`` and ``host_clk`` run
at 25 MHz. The chip is timed with a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold
on each clock. The ``core_clk`` insertion from its
pad to any sink is at most 3.5 ns with a skew of 0.6 ns, over the registers and the clock pins
of the nine SRAMs alike. Counted flat through the elements' own trees it is 2.709 ns with a
skew of 0.467 ns over 5,372 sinks, 5,363 registers and 9 SRAMs (``make checks`` on top-run-29
and pe-signoff-21).


Timing at the pins
------------------

Each figure holds at the chip's pins, against the rising edge of the named clock at its own pin.
The constraints drive every digital input from an ``sg13g2_buf_4`` and load every digital output
with 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Pins
     - Clock
     - Timing
   * - ``host_data[15:0]``, ``host_valid``
     - ``host_clk``
     - valid from 12 ns after the edge until 2 ns after the next edge
   * - ``host_ready``
     - ``host_clk``
     - changes between 2 ns and 12 ns after the edge
   * - ``out_data[7:0]``, ``out_valid``
     - ``out_clk``
     - 3 ns setup and 1.5 ns hold at the receiver's rising edge, changing only when ``out_clk``
       falls
   * - ``sensor_start``, ``sensor_led_r``, ``sensor_led_g``, ``sensor_led_b``
     - ``sensor_clk``
     - 10 ns setup and 10 ns hold at the sensor, changing only when ``sensor_clk`` falls
   * - ``rst_n``, ``out_ready``
     - none
     - asynchronous, synchronized inside
   * - ``irq``
     - none
     - asynchronous, active high, to be synchronized at the SoC

The host port is system-synchronous, so the host and the chip must see ``host_clk`` at their
pins with a skew that fits in these figures. The analog pins carry no digital timing. In
top-signoff-19 every port path of the functional mode meets these figures at the slow and the
fast corner.


Scan and test
-------------

In test mode the host data pads feed eight scan chains and the output data pads return them.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - In operation
     - In test mode
   * - ``test_mode``
     - low
     - high for the whole test
   * - ``scan_en``
     - low
     - high while the chains shift, low to capture
   * - ``host_data[k]``
     - host data
     - scan input of chain k
   * - ``out_data[k]``
     - output data
     - scan output of chain k
   * - ``out_valid``
     - output valid
     - held low, so that the SoC ignores shifted data
   * - ``rst_n``
     - through the synchronizers
     - drives every asynchronous reset directly, and must stay steady while the chains shift
   * - ``core_clk``, ``host_clk``
     - 120 MHz, 50 MHz
     - shift clocks, 25 MHz

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0 to 4
     - ``core_clk``
     - element k and a share of the top's core registers
   * - 5, 6
     - ``core_clk``
     - top core registers
   * - 7
     - ``host_clk``
     - the ``host_clk`` registers

Chains 0 to 4 are 755 registers long, chains 5 and 6 764 and chain 7 337, and the element's
own chain holds 696 of them (``make checks`` on top-run-29, whose scan shift check writes the
lengths to ``build/checks/scan_top.log``).

No chain changes clock. In the shift mode the scan inputs must change between 1 ns and 10 ns
after the rising edge of their chain's clock at the pin, and the scan outputs are timed for a
tester that samples them with 10 ns of setup and 1 ns of hold.


The analog front end
--------------------

Connection
~~~~~~~~~~

The AFE stands in R0 flush with the east core edge, halfway up, from (2029.28, 1236.06) to
(2429.28, 1536.06) um in die coordinates (top-run-29). Its signal pins face the core on its west
edge and its analog and 3.3 V supply pins face the east pads.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - AFE pin
     - Layer and edge
     - Connects to
   * - ``sclk``
     - Metal3, west
     - ``afe_clk``, from the clock buffer after the divider register in ``afe_if``
   * - ``en``
     - Metal3, west
     - ``afe_if``, changing only in the core cycle in which ``afe_clk`` falls
   * - ``data[15:0]``, ``chan[1:0]``
     - Metal3, west
     - the capture registers of ``afe_if``, within 100 um of ``sclk`` under one branch buffer,
       clocked by the next ``core_clk`` edge
   * - ``vin_r``, ``vin_g``, ``vin_b``, ``vref_p``, ``vref_n``, ``bias``
     - Metal3, east
     - the pads ``ana_vin_r`` to ``ana_bias``
   * - ``avdd``, ``avss``
     - Metal3, east, two pins each
     - the AVDD and AVSS pads, one straight Metal3 wire each
   * - ``VDD``, ``VSS``
     - TopMetal1 bars
     - the core grid's TopMetal2 straps

What the top provides
~~~~~~~~~~~~~~~~~~~~~

Around the AFE the chip keeps a standard-cell keep-out of 40 um, to keep the switching noise of
standard cells out of the ADC's substrate. No placement row runs through it. Over the AFE the chip blocks
Metal1 to Metal5 from 2 um inside its west edge to 5 um inside its east edge, so no core wire
crosses it and only the pin edges are open. The core straps on TopMetal2 reach the ``VDD`` and
``VSS`` bars over the AFE's west 34 um. The chip's own fill stops 1 um outside the AFE's
outline.

What the AFE's layout must bring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AFE's GDS replaces the empty black box in the chip's layout, so it must hold:

- its own fill on every layer inside its outline, so that every density window over it
  passes the kit's rules. With the box empty, the 800 um window that holds the AFE has Metal2
  and Metal3 below 25% (M2Fil.h, M3Fil.h) and an empty GatPoly area of 402 um against 400 um
  (GFil.i).
- its pins where the abstract puts them, and its other metal inside the abstract's
  obstructions.
- TopMetal2 free over its west 34 um, where the core straps cross to the supply bars.

Figures to confirm
~~~~~~~~~~~~~~~~~~

The figures in the AFE's abstract, Liberty and simulation model are estimates, not taken from a
layout or a characterization. The table lists those that the chip's design rests on, which the
AFE's design must confirm.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Figure
     - Value in the views
     - What depends on it
   * - Pin positions
     - ``sclk``, ``en``, ``data`` and ``chan`` on Metal3 along the west edge, between 101.81 um
       and 198.07 um above the AFE's origin. The analog pins and two ``avdd`` and two ``avss``
       pins on Metal3 along the east edge. ``VDD`` and ``VSS`` as TopMetal1 bars 4 to 14 um and
       20 to 30 um from the west edge.
     - the capture cluster, the places of the analog supply pads, the core straps
   * - Data valid window
     - ``data`` and ``chan`` valid 1.0 ns (fast) to 4.0 ns (slow) after ``sclk`` rises, 2.5 ns
       at the typical corner
     - the capture in one core cycle, about 2.3 ns to spare at the slow corner
   * - Core supply current
     - 4 mA from the 1.2 V grid in every mode
     - the core grid's IR drop and the chip's power
   * - Pad supply
     - 3.3 V on AVDD, with 3.0 V and 3.6 V at the slow and fast corners
     - the analog pads
   * - ``en`` and ``sclk`` limits
     - ``en`` setup 0.8 ns and hold 0.4 ns to ``sclk`` at the slow corner, ``sclk`` pulse
       width at least 5.0 ns
     - the ``en`` path from ``afe_if``

The simulation model delivers each sample 3.0 ns after the rising ``sclk``, inside that window.


IR drop
-------

The specification limits the static drop on each core rail to 3%, and shares it between the
levels because an element's drop adds to the top's drop at the element's supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each core rail
     - Static drop
     - Run
   * - ``rodingite``
     - 2.0%
     - 0.78% (VSS), 0.70% (VDD)
     - top-signoff-19
   * - ``pe``
     - 1.0%
     - 0.030% (VDD), 0.027% (VSS)
     - pe-signoff-21

The drops are taken at the power of the sustained workload. The AFE's 4 mA is drawn at
its ``VDD`` and ``VSS`` bars and is part of the top's figure. The specification gives the
AFE's own core wiring no share.


Changes in the metal layers
---------------------------

Both levels carry spare cells for a later fix that changes only the metal layers, and the
revision byte of ``ID`` can be changed the same way. The specification (Spare cells) derives
their count and mix.

Spare cells stand in groups of ten named ``spare_REGION_N_ROLE``: two inverters, a NAND2, a
NOR2, an AND-OR (``sg13g2_a21oi_1``) in control logic or a multiplexer (``sg13g2_mux2_1``) in
data paths, buffers of two strengths, a flop with reset (``sg13g2_dfrbp_1``) and one tie cell
of each value. Every input is tied to the group's own tie cells. The gates and ties are held
(dont_touch). The flop is clocked from its level's clock, with its data and reset held low, and
is in no scan chain. The top's groups stand by the host port and registers, round the line
buffers, by the formatter, by the AFE interface outside the AFE's keep-out and by the test and
reset pads; the element's stand along its data path. Each level's run writes the groups'
places and the farthest register from its nearest group into ``4_1_1_spares.txt`` beside its
reports.

To use a spare cell, you cut its input from the tie net, join its pins to the nets of the fix,
and route those nets again. A spare flop is taken off its level's clock only where the fix
needs another clock.

Bits 15:8 of ``ID`` come from eight tie cells, ``u_core.u_cfg.u_revision.gen_bit[k].gen_high.u_tie``
or ``gen_low.u_tie`` for bit 8 + k, each placed beside the readback register that takes its bit
(``u_core.u_cfg.rb_data[8 + k]_reg``). A held tie cell of the other value,
``spare_revision_k`` with its output open, stands beside each. To set a new revision, you move
a bit's net from its tie cell to the one beside it. The release sets 0x03.

Hand-off views
--------------

``make handoff`` writes every level's views into ``build/handoff`` from the final databases
that ``make signoff`` leaves. It stops before any work and lists the missing files when an
input is missing. ``HANDOFF_OUT`` names another output folder, and ``HANDOFF_PE_BUILD`` and
``HANDOFF_TOP_BUILD`` other build folders.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - View
     - ``pe/``
     - ``rodingite/``
     - ``cis_afe/``
   * - Layout
     - ``pe.gds``
     - ``rodingite.gds``, with seal ring and fill
     - from the AFE's own design
   * - Abstract
     - ``pe.lef``
     - ``rodingite.lef``
     - ``cis_afe.lef``
   * - Liberty
     - ``pe_CORNER.lib``
     - ``rodingite_CORNER.lib``
     - ``cis_afe_slow.lib``, ``cis_afe_typ.lib``, ``cis_afe_fast.lib``
   * - Netlist
     - ``pe.v``
     - ``rodingite.v``
     - ``cis_afe_model.sv``, the simulation model
   * - Parasitics
     - ``pe_CORNER.spef``
     - ``rodingite_CORNER.spef``
     -
   * - Constraints
     - ``pe_func.sdc``, ``pe_shift.sdc``
     - ``rodingite_func.sdc``, ``rodingite_shift.sdc``
     -

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. ``manifest.csv`` lists
every file with its level, view, corner or mode, the database or file it came from, the commit
of the checkout (marked ``-dirty`` when tracked files differ from it) and its SHA-256.

The views are made as follows:

- The element's GDS, abstract and Liberty are those that the chip was built on. Its Liberty
  comes from the element flow, which writes it in a mode that leaves scan free, times every
  input against its budget and puts no driver on the inputs.
- The chip's abstract is written from its final database with ``write_abstract_lef``, and its
  Liberty with ``write_timing_model`` in the functional mode, in one session for each corner.
  Its input arcs therefore hold the delay of the ``sg13g2_buf_4`` that the constraints put at
  every input.
- Both netlists are written from the final databases without supply pins, and without the
  cells that have no signal pin (fill, pad fillers, corners and supply pads).
- The parasitics are extracted as sign-off extracts them, with the kit's OpenRCX rules and cut
  resistances, and every capacitance scaled by 1.12 at the slow corner, 1.0 at the typical
  corner and 0.88 at the fast corner. The element's files hold the scaled values. The chip's
  files hold the nominal values and carry the scale in their capacitance unit
  (``*C_UNIT 1.12 PF`` at the slow corner), so a reader that takes only 1, 10 or 100 there
  must scale them itself.
- Each SDC is the committed constraints of one mode, read on the final database with the slow
  corner's parasitics and written back, so that it stands alone. Clocks are propagated. The
  element's port budgets count from the clock pin of the register nearest the mean clock
  arrival (``-reference_pin``). Library cells are named with any library (``*/``), so that
  the file reads at every corner.
- The AFE's views are copied unchanged.
