Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. A second review of the plan followed, from the same documents. The
table keeps each fault that held for the plan, the fix now in the specification, and the test
or run that covers it. Bench runs are named by their plusarg (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lockstep load read in the bank being filled loses to the write there, so the elements
       served by that bank get their data a cycle late and compute on the previous response.
     - high
     - Lockstep works on host-written blocks. The host writes only a free or host-filled bank,
       lockstep loads read ready banks, and the crossbar gives each element its lane by
       element index.
     - ``test=lockstep``: host strips into free banks while lockstep loads run, one of them in the bank the loads read
   * - R2
     - A soft reset that holds ``host_ready`` low locks out the write that would clear it, and
       one that does not loses the microcode write that follows.
     - high
     - A self-timed pulse of 16 core cycles that never resets ``cfg_regs``, ``host_fifo`` or
       ``host_port``. No host word is taken until every unit reports its reset released.
     - ``test=soft_reset``: soft reset between strip segments and in mid-line, then a
       configuration write and a microcode write in the first cycle after the release
   * - R3
     - Output stalls leave the ring behind the AFE for good, and line n+1 overwrites line n-3
       unflagged once the stalls add up to one line.
     - high
     - ``afe_if`` starts a line only into a free bank. With ``LINE_MAXWAIT`` set, a line that
       waited too long is dropped, counted and flagged. The interface description states how
       long ``out_ready`` may stay low.
     - ``test=stall``: ``out_ready`` low for 1,200 cycles mid-line, no line lost and a later
       line delayed; ``test=drop``: a counted drop with ``irq``
   * - R4
     - ``lock_mode`` rises with a late pipelined load and words in an input FIFO, and an
       element takes a stale word in lockstep.
     - medium
     - A mode write is accepted only while every element is halted and drained, and is
       otherwise refused and flagged.
     - ``test=modes``
   * - R5
     - A fork fixed by configuration either sends nothing out or sends every exchanged word out.
     - medium
     - Every ring word carries an exit bit set by the sending instruction, and the formatter
       routes by it.
     - ``test=exits``
   * - R6
     - Four banks of one pixel per word cannot give a lockstep load eight rows of scanned data.
     - medium
     - Lockstep takes 8x8 blocks of one channel from host strips, 16 words a block and 32 a
       bank. Scanned lines are processed in pipelined mode.
     - ``test=lockstep`` against the model
   * - R7
     - A strip cut short is followed by resync and configuration words that are taken as
       pixels, and a resync matched anywhere fires inside a payload.
     - medium
     - At most 64 samples a packet, segments with a start address, resync only where a header
       is expected, 65 resync words in a row.
     - ``test=resync``: strips cut short after 20, 0, 63 and 1 samples, and a strip of samples
       equal to the resync code
   * - R8
     - The clock insertion budget had no margin, and a tree buffered every 200 um reaches the
       far element in 2.1 to 2.7 ns.
     - medium
     - A scripted ``core_clk`` trunk of ``sg13g2_buf_16`` every 600 to 800 um on Metal4 and
       Metal5 at double width and spacing, through a channel the southwest element leaves
       clear. Planned 2.8 ns.
     - ``make checks`` on the routed chip (top-run-18): flat insertion 2.583 ns from the
       pad and skew 0.463 ns over all 5,300 registers, against 3.5 ns and 0.6 ns, after the
       clock ECO on the extracted layout; the tree stage of top-run-18 estimated 0.655 ns
   * - R9
     - A loop back decoded from the instruction needs its address before the microcode read
       ends, which gives five cycles per sample.
     - low
     - The sequencer closes loops from the program counter and loop registers alone.
     - ``test=workload``, which prints ``FIGURE cycles_per_sample``
   * - R10
     - The host FIFO words and the core reset state into ``host_clk`` were not bounded and
       would be timed as synchronous paths.
     - low
     - Both bounded at 8.0 ns with ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold``, and listed as crossings.
     - Sign-off ``constrained`` and ``crossings`` at the top pass (top-signoff-4)
   * - R11
     - At the fast corner ``host_ready`` leaves its pad about 1.6 ns after ``host_clk``,
       against a 2 ns hold.
     - low
     - About 0.5 ns of delay cells ahead of the pad.
     - Sign-off timing at the fast corner on the routed chip, where ``func`` hold passes
       (top-signoff-4)
   * - R12
     - The AFE capture cluster has at least 19 clock pins against a fanout limit of 8, and the
       budget left out the divider's clock to output.
     - low
     - One branch buffer inside the cluster, leaves of at most eight sinks. About 2.3 ns remain.
     - ``make check-targets`` on the routed chip (top-signoff-4): all 18 capture paths one
       cycle after ``sclk``, 2.772 ns of setup slack at the slow corner, 1.226 ns of hold at
       the fast

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In lockstep mode an exit word leaves element 0 without a word, so its input FIFO runs
       dry while the others fill, and the ring jams or the mode switch back is refused.
     - high
     - For every exit word it takes in lockstep mode, the formatter passes a zero word to
       element 0 in the same cycle.
     - ``test=lockstep``: all results leave and the ring drains, so leaving lockstep is
       accepted
   * - S2
     - Readback bytes and image samples share ``out_data`` with nothing to tell them apart.
     - high
     - Every byte belongs to a packet that starts with a type and a length: image packets of
       1 to 16 samples and readback records of six bytes.
     - ``test=workload``: readbacks inside the image stream
   * - S3
     - Elements have no way to release a bank or to learn that a line is complete.
     - high
     - ``REL`` and ``WAITRDY`` instructions on new element ports ``lb_release`` and
       ``lb_line_ready``. A bank is freed once every element in ``LB_USERS`` has released it.
       In lockstep mode element 0 holds its fetch until the bank is ready.
     - ``test=banks``: release in both orders with ``WAITRDY``, and ``test=workload``
   * - S4
     - A strip for a bank in use either blocks the host FIFO, and with it the command that
       would free the bank, or overwrites a line in use.
     - medium
     - The segment is discarded and counted without blocking the FIFO, and ``STATUS`` shows
       the free banks.
     - ``test=banks``: a strip to a ready bank, then a configuration write that still executes
   * - S5
     - A soft reset clears the dividers of the forwarded clocks and cuts a ``sensor_clk`` or
       ``out_clk`` pulse short, breaking the sensor's hold time.
     - medium
     - The dividers and the sensor-facing outputs are reset by ``rst_n`` alone. A running
       line finishes at the sensor and its remaining samples are dropped and counted.
     - ``test=soft_reset`` and ``test=resets``: bench assertions on the forwarded clocks' pulse
       widths and edges, soft resets included

Review of a load-stage change
-----------------------------

After the first complete sign-off of the chip (top-signoff-5) missed setup by 0.631 ns on load
stage L1, a register was proposed between each bank's arbitration and its SRAM pins, with the
transport register near each element taken out so that a load still takes five cycles. A
reviewer who had no part in the change worked it through with the routed database of
top-signoff-5. The change was withdrawn on R-L1, so the other rows record what the
specification and budgets had wrong and stay open for any later restaging.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-L1
     - The worst L1 path, ``gen_elem[0].held_reg`` through arbitration and the wire round the
       line buffers, would end at the new register about 1.77 ns short. The SRAM's Liberty
       gives ``A_ADDR`` a setup of -0.74 to -0.20 ns at the slow corner, which the proposal
       had read as 0.71 ns against it, while a scan flop needs 0.35 to 0.5 ns.
     - high
     - Change withdrawn. L1 is closed by the flow instead: repair against sign-off's
       parasitics and a timing ECO on the routed database.
     - Sign-off setup in ``func`` at the slow corner
   * - R-L2
     - A register beside the SRAM pins would miss the SRAM's hold (about 0.94 ns on
       ``A_ADDR``, 1.05 ns on ``A_DIN`` and ``A_BM``) on up to 548 pins.
     - medium
     - Withdrawn with R-L1. Any register ahead of the SRAM must keep a wire or delay cells
       in front of its pins.
     - Sign-off hold at both corners
   * - R-L3
     - A soft reset in the cycle after an AFE write was granted cleared the new register, so
       the sample was neither written nor counted as dropped.
     - low
     - Withdrawn with R-L1.
     - none
   * - R-L4
     - The proposal's L1 budget left out the arbiter's own registers as start points and
       took 0.2 ns of register setup.
     - low
     - Withdrawn with R-L1. The specification's budgets are those of the frozen design.
     - none

Functional review of release 1.2
--------------------------------

A reviewer with the requirements, the interface description, the specification, the RTL and
the testbench worked cases through the RTL of release 1.2 and confirmed its finding by
simulation. It did not reach the sequencer's branch and loop corners, the lockstep broadcast
timing or the room under the formatter's ``lock_hold`` threshold. Every meeting point of
requests was then given a longest wait in the interface description (Where requests meet),
with an RTL assertion or a bench check of it, and those three areas were probed by new bench
sections, which found no further fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Element 0 alone in lockstep runs ``LOOP r0, 2; LD r1, r2, 0; LD r3, r2, 0`` on a free
       bank 0, and the host then sends a strip segment for bank 0. The arbiter serves the
       lockstep load ahead of the buffered host write in every cycle, so the write never
       completes, the configuration unit waits in its strip-data state, the host FIFO fills
       and ``host_ready`` falls. A later ``PE_HALT`` or soft reset never executes, and only
       ``rst_n`` recovers the chip.
     - high
     - A host write that loses its bank to a lockstep load raises ``lock_hold`` until it is
       done, so element 0 stops fetching and the loads already fetched drain. The write waits
       at most eight cycles, nine beside an AFE write after ``LB_FREE``, and no lockstep load
       is lost to it. ``ID`` reads revision 0x02.
     - ``test=lockstep``: the case with a bound on how long ``host_ready`` stays low and a
       deadline on ``PE_HALT`` and six ``ID`` reads, seen to fail on the release 1.2 RTL; an
       RTL assertion on the host write's wait

Review of the fix
-----------------

The first fix let a host write that had waited a cycle take its bank from the lockstep load,
which was then never answered. A reviewer who had no part in it worked cases through that RTL
with the requirements and the changed specification and interface description, and
confirmed the faults below by simulation. The fix was then changed to the hold of the table
above. The reviewer had the RTL without the bench's new case, and so also reported that no
test covered the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-R1
     - A lockstep load displaced by a host write is never answered, so every element's load
       destination queue stays one entry out, and every later lockstep load, legal loads of
       ready banks included, writes the wrong register until a soft reset. Nothing is
       flagged. The lockstep case with each row's two loads in adjacent instructions gave 20
       wrong results.
     - medium
     - No lockstep load is displaced. The host write holds element 0's fetch instead.
     - ``test=lockstep``: adjacent lockstep loads in the bank that a strip is writing, then
       loads from a ready bank, checked against the model; seen to fail on the first fix
   * - F-R2
     - With the F1 program and a segment of 10 to 15 samples, the lost loads wrap the load
       unit's count of outstanding loads, so every element reports itself halted and drained
       and a ``LOCK_MODE`` write is accepted, against the documents.
     - medium
     - As F-R1, since no load is lost to a host write.
     - ``test=lockstep``: segments of 10, 12 and 15 samples, then ``PE_HALT``,
       ``PE_STATUS`` and a ``LOCK_MODE`` write checked by readback; seen to fail on the
       first fix
   * - F-R3
     - No test covered the fix, and every run passed on the release 1.2 arbiter.
     - medium
     - The bench case of F1 (it was on the bench's own change, which the review did not
       have).
     - ``test=lockstep``
   * - F-R4
     - The top's tie repair deletes every tie cell and places new ones named after their
       loads, so the eight revision tie cells would not survive placement.
     - low
     - The revision tie cells are held (dont_touch) ahead of the tie repair, and placed by a
       stage of their own beside the configuration registers.
     - The revision stage, which stops unless it finds exactly eight tie cells
   * - F-R5
     - The specification gave the host write's wait as one cycle in every case, against the
       interface description's one or two.
     - low
     - Both now give the wait of the hold, eight cycles or nine.
     - none
   * - F-R6
     - The interface description left out ``PE_START`` for a running element, which is
       ignored without a flag, and ``LB_FREE`` in the cycle of a line end or the last
       release, which frees the bank.
     - low
     - Both are rows of Where requests meet.
     - none
   * - F-R7
     - The RTL assertion on an element load's wait checks 4N - 1 cycles everywhere, so a
       regression past the stated 2N - 1 outside ``LB_FREE`` would pass.
     - low
     - None. A probe at four to seven elements saw at most 2N - 1 cycles there, but no
       check holds that bound.
     - open
