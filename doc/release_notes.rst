Rodingite-IPU release notes
===========================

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
   * - Setup margin
     - +0.015 ns at the slow corner, the arbiter's ``host_pending`` register into line
       buffer 3's ``A_ADDR``
     - Hold delay cells for the SRAM's address hold at the fast corner (up to 0.64 ns in its
       tables) sit on the same paths. Met, with little in hand.
   * - Flat clock skew
     - 0.583 ns against 0.6 ns
     - Met, with 0.017 ns in hand: the elements' registers are reached from 2.117 ns, the top's
       latest at 2.700 ns.
   * - Bond pads
     - none drawn
     - The kit's pad cells end at a bond pin and draw no bond pad. The bonding diagram gives
       the 70 um squares where the bond pads and their passivation openings must go.
   * - AFE figures
     - pin positions, data valid 1.0 to 4.0 ns after ``sclk``, 4 mA from the core grid,
       3.3 V pads
     - These are the specification's assumptions, which the analog team must confirm.
