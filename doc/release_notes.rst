Rodingite-IPU release notes
===========================

Release 1.4.1
-------------

Release 1.4.1 is the design at commit f8dd797. The chip database top-run-29 was built by ``make
signoff`` from an empty build folder and signed off with ``--record`` at that commit as
top-signoff-19, and the element's database in the same run as pe-signoff-21. The project's
checks pass on it with the figures of release 1.4. ``make handoff`` and ``make bonding`` were
run on top-run-29 and on top-run-30, the second build below, whose hand-off manifest names
commit f8dd797 with 27 views. The bonding diagram came out unchanged.

.. list-table:: Sign-off state
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Open
   * - ``pe``
     - pe-signoff-21
     - SIGNOFF PASS
     - none
   * - ``rodingite``
     - top-signoff-19
     - SIGNOFF PASS
     - none

Changes from release 1.4:

- The core ring's TopMetal2 pair is 5 um apart, where it was 3 um. It runs the width of the
  core on the north and south edges, so at 3 um it broke the PDK's TM2.bR, 5 um of space beside
  a TopMetal2 line wider than 5 um over more than 50 um, at (1389.84, 338.04) and (1389.84,
  2440.26). The kit's deck runs that rule shielded and does not report the pair, so sign-off
  passed release 1.4. The chip's DRC now also runs a deck of the project's own for the rule,
  which gives four markers on a ring 3 um apart and none on the release
  (``runs/topmetal2_ring.rst``). The element has no TopMetal2.
- The bench's ``lockstep`` run ends with sixteen passes in which element 0 waits with
  ``WAITRDY`` on a bank that the host refills, while the words before and after the
  ``WAITRDY`` name ready banks. A ``wait_bank`` that is loaded in every cycle except the
  ``WAITRDY``'s issue cycle now fails the run at four to seven elements, where every run passed
  before (``runs/waitrdy_bank.rst``). The RTL is unchanged.

The logic is release 1.4's, so ``ID`` still reads revision 0x03. Every figure that sign-off
records (runs/signoff.csv) came out equal to release 1.4's at both levels: setup +0.116 ns and
+0.069 ns, hold +0.120 ns and +0.045 ns, power 122.8 mW, wire length 2.057 m, IR drop 0.78% and
0.030%, clock slew 119.7 ps, and ``make checks`` gives skew 0.467 ns and insertion 2.709 ns
over every sink again. The chip's routed picture is identical to release 1.4's.

A second build of commit f8dd797 from a fresh clone with an empty build folder (top-run-30)
gave final databases identical to top-run-29's at both levels, and a chip GDS that differs only
in 331 BGNLIB and BGNSTR date records. Its sign-off against the recorded figures passed at both
levels (pe-signoff-22, record 17 of 17, and top-signoff-20, record 18 of 18), and so did
``make checks``.

Release 1.4
-----------

Release 1.4 is the design at commit 9a0547a. The chip database top-run-26 was built by ``make
signoff`` from a fresh clone with an empty build folder at that commit, and signed off with
``--record`` as top-signoff-18; the element's database was built and signed off in the same run
(pe-signoff-20). ``make handoff`` and ``make bonding`` were run on top-run-26, and the bonding
diagram came out unchanged.

.. list-table:: Sign-off state
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Open
   * - ``pe``
     - pe-signoff-20
     - SIGNOFF PASS
     - none
   * - ``rodingite``
     - top-signoff-18
     - SIGNOFF PASS
     - none

The project's checks pass too: flat timing 8 of 8, flat ``core_clk`` skew 0.467 ns and
insertion 2.709 ns over 5,372 sinks (5,363 registers and the clock pins of the nine SRAMs),
scan shift at both levels, the four-state reset and the eleven targets.

Changes from release 1.3:

- A ``PE_STATUS`` read right behind ``PE_START`` showed each started element as before the
  start, halted and with its old error flag, so a host that polled for the end of a program
  took the first read as the end. The configuration unit now holds the next packet's header for
  two cycles after a start, so every packet behind it is judged on a status that shows the
  start, whatever its length.
- The flat clock check judges insertion and skew over every ``core_clk`` sink. Release 1.3 left
  the SRAM clock pins out, and its element clocked the microcode SRAM 0.24 ns after its clock
  pin, against registers at 0.72 to 1.08 ns. The element now clocks the SRAM from its tree like
  a register (0.855 ns), and the top's clock ECO balances the line-buffer SRAMs with the
  registers.
- ``ID`` reads revision 0x03 (0x5249_03NN).

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (top-run-24)
     - Release 1.4 (top-run-26)
   * - Synthesized cells, top and element
     - 7,544 and 4,627
     - 7,611 and 4,627
   * - Function cells, top and element
     - 14,922 and 5,769
     - 14,966 and 5,814
   * - Cell area, top and element
     - 350,183 and 108,151 um2
     - 350,410 and 109,006 um2
   * - Setup, top and element
     - +0.354 and +0.066 ns
     - +0.116 and +0.069 ns
   * - Hold at the fast corner, top and element
     - +0.164 and +0.039 ns
     - +0.120 and +0.045 ns
   * - Flat ``core_clk`` skew
     - 0.476 ns over the registers, SRAMs not judged
     - 0.467 ns over every sink
   * - Chip clock slew, typical corner
     - 100.8 ps
     - 119.7 ps
   * - Chip static IR drop
     - 0.77%
     - 0.78%
   * - Power, bench workload (estimate)
     - 122.0 mW
     - 122.8 mW
   * - Top wire length
     - 2.047 m
     - 2.057 m

The top's two added registers hold the header, and ABC maps the changed configuration unit
with 65 more logic cells. The chip's worst setup path is the one of release 1.3, from
``u_core.u_lb_arbiter.gen_elem[3].held_reg`` to the address of bank 1, and its margin fell from
+0.354 to +0.116 ns. top-run-25, built before the clock ECO took in the line-buffer SRAMs, gave
+0.120 ns on the same path, so the fall comes with the new netlist and its placement. Its cause
was not analysed further.

Release 1.3
-----------

Release 1.3 is the design at commit e642b89. The chip database top-run-24 was built by ``make
signoff`` from a fresh clone with an empty build folder at that commit, and signed off with
``--record`` as top-signoff-16; the element's database was built and signed off in the same run
(pe-signoff-17). ``make handoff`` and ``make bonding`` were run on top-run-24, and the bonding
diagram came out unchanged.

.. list-table:: Sign-off state
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Open
   * - ``pe``
     - pe-signoff-17
     - SIGNOFF PASS
     - none
   * - ``rodingite``
     - top-signoff-16
     - SIGNOFF PASS
     - none

The project's checks pass too: flat timing 8 of 8, flat ``core_clk`` skew 0.476 ns and
insertion 2.742 ns over 5,361 registers, scan shift at both levels, the four-state reset and
the eleven targets.

Changes from release 1.2:

- A host strip write that loses its line-buffer bank to a lockstep load raises ``lock_hold``
  until it is done. In release 1.2 a lockstep program that loaded that bank in every cycle held
  the write off for ever, and with it ``PE_HALT``, soft reset and every other host command. The
  write now waits at most eight cycles (nine beside an AFE write), and no lockstep load is lost
  to it. The interface description gives every point where requests meet its longest wait.
- ``ID`` reads revision 0x02 (0x5249_02NN) from eight tie cells, each with a tie cell of the
  other value beside it, so that a metal change can set any revision.
- Both levels carry spare cells in groups of ten, about 2% of their cells, placed by region
  after global placement, and decap cells in the placement gaps before detailed routing. The
  integration guide tells you how to use them.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (top-run-18)
     - Release 1.3 (top-run-24)
   * - Function cells, top and element
     - 15,094 and 5,769
     - 14,922 and 5,769
   * - Spare cells, top and element
     - 0 and 0
     - 158 and 90
   * - Decap cells, top and element
     - 0 and 0
     - 25,060 and 6,267
   * - Cell area, top and element
     - 348,954 and 106,961 um2
     - 350,183 and 108,151 um2
   * - Starting utilization, top and element
     - 51.7% and 51.8%
     - 51.7% and 51.8%
   * - Setup, top and element
     - +0.269 and +0.085 ns
     - +0.354 and +0.066 ns
   * - Hold at the fast corner, top and element
     - +0.176 and +0.042 ns
     - +0.164 and +0.039 ns
   * - Flat ``core_clk`` skew
     - 0.463 ns
     - 0.476 ns
   * - Chip static IR drop
     - 0.78%
     - 0.77%
   * - Power, bench workload (estimate)
     - 122.4 mW
     - 122.0 mW
   * - Top wire length
     - 2.052 m
     - 2.047 m

Release 1.2
-----------

Release 1.2 is the design at commit 2914703. The chip database top-run-18 was built by ``make
signoff`` from a fresh clone with an empty build folder at that commit, and signed off with
``--record`` as top-signoff-12; the element's database was built and signed off in the same run
(pe-signoff-10). A second build from its own empty folder beside it (top-run-19) gave an
identical final database and the same sign-off figures; the two chip GDS files differ only in
the date records of their libraries and structures. ``make handoff`` and ``make bonding`` were
run on top-run-18. The RTL is unchanged from release 1.0.

.. list-table:: Sign-off state
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Open
   * - ``pe``
     - pe-signoff-10
     - SIGNOFF PASS
     - none
   * - ``rodingite``
     - top-signoff-12
     - SIGNOFF PASS
     - none

The chip's setup slack is +0.269 ns at the slow corner, its hold slack +0.176 ns at the fast
corner and +0.358 ns in ``shift`` at the slow one; DRC and LVS pass with a bond pad on every
pad, and antennas, electrical rules (clock slew 136.9 ps at the typical corner), IR drop
(0.78%) and the clock checks pass. The project's checks pass too: flat timing 8 of 8, flat
``core_clk`` skew 0.463 ns and insertion 2.583 ns over 5,300 registers, scan shift through all
nine chains, the four-state reset and the eleven targets.

Changes from release 1.1, each recorded in the chip timing closure runs:

- Synthesis repeats exactly: ABC maps from the Liberty files rather than its on-disk cache,
  the RTL is read on one thread and the top is sorted after ``splitnets``. Two builds from empty
  folders had given two netlists, and so two different chips.
- Clock nets are estimated with the mean of Metal3 and Metal4, the element's register clock
  arrivals come from its own flow, and the tree centres the elements' register spans on the
  top's registers.
- A clock ECO on the extracted layout delays every group of registers, element or the AFE
  cluster lying more than 0.40 ns before the latest register, by buffers after its driver. Each
  buffer is timed with its group's routed wire and kept to a clock slew of 0.20 ns at the slow
  corner.
- The setup rounds buffer the slow drivers of long routed wires, time every buffer they add
  with its wire's extracted capacitance, and route pin swaps again. An electrical round with a
  10% margin runs first and another runs after the hold rounds. A stage stops if it leaves a
  supply pin on no net.
- Every pad carries the platform's 70 um bond pad, placed once the chip is routed and joined to
  its bond pin's net; fill keeps clear of it, and the bonding diagram reads the bond pads'
  centres from the final database.

Release 1.1
-----------

Release 1.1 is the design at commit 311eb4a, whose flow (that of commit ea87c78) built the chip
database top-run-10, signed off as top-signoff-8, and the element database signed off as
pe-signoff-5. The element was built by make from an empty build folder. The chip was built
from an empty folder as top-run-9 up to its clock trunk, and top-run-10 was built on from the
clock tree in a copy of that folder, after the tree stage changed. The RTL is unchanged from
release 1.0.

.. list-table:: Sign-off state
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Open
   * - ``pe``
     - pe-signoff-5
     - SIGNOFF PASS
     - none
   * - ``rodingite``
     - top-signoff-8
     - SIGNOFF PASS
     - none

The chip's setup slack is +0.015 ns at the slow corner, its hold slack +0.136 ns at the fast
corner and +0.120 ns in ``shift`` at the slow one; DRC, LVS, antennas, electrical rules, IR
drop (0.76%) and the clock checks pass. The project's checks pass too: flat timing across
both levels (8 of 8 items), flat ``core_clk`` insertion 2.700 ns and skew 0.583 ns over 5,300
registers, scan shift through all nine chains, the four-state reset and the eleven targets.

Changes from release 1.0, each recorded in the chip timing closure runs:

- The flat timing check reads the flow's cell Liberty, which sign-off reads; with the kit's
  later revision it had read 0.091 ns worse on the same layout.
- Legalization joins each cell that stands in a region to the region's group, and the seam
  between the back-to-back line buffers is blocked while the clock tree is built, so the
  tree's buffers stay where the tree builder put them (304 had been moved over 20 um).
- The first ECO stage sizes up every driver over its capacitance or slew limit and buffers an
  input pad's core-side pin at the core's edge; the setup ECO repairs to 0.25 ns, three times.
- Hold repair at global route runs outside incremental routing, whose legalizer could not
  place a delay cell by a pad.
- The element's synthesis and floorplan read the platform's cell Liberty that the rest of the
  flow and sign-off read; its netlist and views are unchanged by it.

Release 1.0 (commit 3fa8a77, top-signoff-6) was SIGNOFF OPEN on one pin over its capacitance
limit, and missed flat timing (-0.051 ns) and flat clock skew (0.716 ns).

Hand-off
--------

``make handoff`` builds, from the final databases, each level's GDS (the chip's with seal ring
and fill), LEF abstract, Liberty at the slow, typical and fast corners (one OpenROAD session a
corner), final Verilog netlist, SPEF at each corner and SDC of the ``func`` and ``shift``
modes, and copies in the AFE's own views. It writes them into ``build/handoff`` with
``manifest.csv``, which names each file's level, corner or mode, source and commit. The
element's views are the ones the chip was built on. ``make bonding`` writes the bonding
diagram, and the integration guide describes the pins, clocks, resets and views.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Clock ECO reach
     - 2,420 cells and 7,261 nets routed again after the clock ECO (top-run-18)
     - Every net on a cell whose clock net changed is routed again, which is most of the
       registers' data nets. The setup rounds then repair what that routing moved.
   * - Clock estimates
     - tree stage 0.655 ns, extracted 0.680 ns, with the earliest register 0.29 ns earlier once
       routed; clock ECO estimate 0.497 ns, routed 0.523 ns (top-run-18)
     - The tree stage does not hold the 0.6 ns budget by itself. The clock ECO on the extracted
       layout does, and it times its buffers with lumped wire capacitance, without the wire's
       resistance.
   * - AFE figures
     - pin positions, data valid 1.0 to 4.0 ns after ``sclk``, 4 mA from the core grid,
       3.3 V pads
     - These are the specification's assumptions, which the analog team must confirm.
   * - Droop within a cycle
     - 1.85 nF of decap cells hold 13% of a cycle's charge within a 60 mV budget (top-run-26)
     - No check measures the droop. The specification's Decoupling section derives the amount.
   * - Element 0's lockstep fetch hold
     - three cycles after a branch or loop, stated in the interface description
     - No RTL assertion holds it, because one changed the element's synthesized netlist. The
       lockstep sections of the bench run its branch and loop corners.
   * - Element load wait
     - 2N - 1 cycles stated outside ``LB_FREE``, 4N - 1 asserted
     - The RTL assertion checks the looser bound everywhere.
   * - Spare flip-flops
     - one ``sg13g2_dfrbp_1`` in each spare group, clocked from its level's clock
     - A tied clock pin makes the timer count the flop as unclocked, which the constraint
       check refuses. Their data and reset inputs are tied low, and they are clock sinks.
   * - Reference model
     - ``LD`` keeps ``ra[15:13]`` in the RTL and clears them in the model; the model frees a
       ready bank only at a release, not when ``LB_USERS`` is narrowed
     - The model disagrees with the RTL and the specification there, so the bench cannot check
       either behaviour. The bench passes, so no case reaches them in a way that it judges.
   * - The kit's TM2.bR
     - 0 markers from the kit's deck on a core ring 3 um apart, 4 from the own deck (top-run-28)
     - The kit's deck checks the rule shielded, so a wide line's own edge hides its neighbour.
       The chip's own deck checks the rule without shielding and stands in for it. Other
       rules of the kit's deck were not examined for the same weakness.
   * - ``WAITRDY`` cases not in the bench
     - a ``WAITRDY`` that a sensor line ends, and one right after a taken branch, a loop end
       or a ``lock_hold`` bubble
     - In the last three the word in decode before the issue is the instruction register, not
       the word before the ``WAITRDY``. The host refills the waited bank 60 core cycles after
       each start, so a resume much later in the wait would not be seen.
   * - Excepted endpoints
     - 1,564 at the top (top-signoff-19), against 1,546 in release 1.3
     - The cause of the rise was not read.
