Chip timing closure runs
========================

top-signoff-5 left the chip 0.631 ns short of setup on 18 endpoints of load stage L1, where
the arbiter's registers and the AFE write registers run through arbitration, a wire round the
line buffers and the address mux into ``A_ADDR``. The flow's own extraction of the same
layout had read -0.078 ns. These runs took the flow's figures to sign-off's, tried two changes
at the cause, and put a timing ECO on the routed database.

Flow and sign-off agreement
---------------------------

Sign-off reads the same cell, pad and SRAM Liberty as the flow (the SRAM's copy differs from
the kit's only in the unit of the ``A_DOUT`` capacitance limit), the same SDC and derates, and
extracts with the platform's rules, whose file is the same as the kit's OpenRCX rules. Two
things differed. Sign-off sets the via resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm a cut) and writes each corner's SPEF with its capacitance unit scaled, 1.12 at
the slow corner and 0.88 at the fast one::

   *C_UNIT 1.12 PF

The flow extracted at nominal capacitance and repaired on estimates at nominal too. The flow
now scales its estimates and its extraction the same way and writes one SPEF a corner. The
element's flow already did so.

Load stage L1: a register at each bank (withdrawn)
--------------------------------------------------

A register between each bank's arbitration and its SRAM pins was proposed, with the transport
register near each element taken out so that a load keeps its five cycles. The bench passed.
A review with the routed database of top-signoff-5 showed that the SRAM's Liberty gives
``A_ADDR`` a setup of -0.74 to -0.20 ns at the slow corner, which the report adds to the
required time::

    0.7065   11.2291   library setup time

A scan flop needs 0.35 to 0.5 ns, so the worst path would have ended about 1.77 ns short of the
new register, and the register would have missed the SRAM's hold on up to 548 pins. The change
was reverted before any layout was made from it. The review's findings are in the design
review.

Load stage L1: channel regions (dropped)
----------------------------------------

The arbiter's gates that only one channel's banks use (241 in channel A, 265 in channel B,
found by tracing back from ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN``) were put into a
region 400 um wide in the middle of their channel, at the address pins. Both variants were
taken to global route from the same netlist:

.. list-table::
   :header-rows: 1

   * - Variant
     - After the tree
     - Global route overflow
     - Routed, before repair
     - After repair at global route
   * - free placement (exp-6)
     - +0.021 ns
     - 0
     - -0.349 ns
     - +0.212 ns
   * - channel regions
     - -0.570 ns
     - 6,598
     - -8.296 ns, TNS -784 ns
     - not run

The regions packed the channels' pin edges, whose tracks the SRAM pins already take, and the
router detoured round them. The floorplan keeps free placement.

Timing ECO on the routed database
---------------------------------

The ECO stage was tried on the routed database of top-run-4 (the layout of top-signoff-5),
repairing setup on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair's own figure
     - Routed and extracted again
     - Note
   * - design rules with buffers, then sizing
     - +0.051 ns
     - -0.758 ns
     - 1,182 then 75 buffers, whose new nets the repair saw without wire (EST-0027)
   * - extraction in the same session before routing
     - +0.051 ns
     - not routed
     - the router refused the reordered wires (DRT-1010, non-orthogonal wire)
   * - sizing and pin swaps only
     - +0.051 ns
     - -0.253 ns, TNS -0.357 ns
     - 25 cells touched, 43 nets routed again, 3 endpoints left

The stage therefore sizes only, reads the previous stage's SPEF rather than extracting before
it routes, runs twice for setup, and then once for hold in ``shift`` at the slow corner. If the
router stops on a pin without access point (DRT-1231, which stopped the first version of this
stage), every signal net is routed again from its guide.

top-run-6 and its partial sign-off
----------------------------------

top-run-6 is the chip with the flow changes above, the scan enable tree and the first ECO
stages. Its routed setup read +0.133 ns in the flow's own extraction, and sign-off's timing
groups on its final database (run with ``--only timing,antenna,placement,routing,grid,macros``)
read +0.167 ns, within 34 ps. The same sign-off found:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix in top-run-8
   * - setup ``func`` slow and hold ``shift`` slow pass, the antenna net is gone
     -
     - their rows leave the open-item list
   * - 367 nets without parasitics
     - the scan enable tree's nets had their buffers' names
     - nets named ``scan_en_net_*``
   * - 3 clock nets open (trunk and element clock nets), 12 Min_Area markers on them
     - the ECO's routing of 22 touched nets shortened the double-width clock routes
     - the ECO routes every net with a non-default rule again from its guide
   * - hold ``func`` fast -0.031 ns on 2 endpoints, element ``pe_status`` into ``cfg``
     - the global route estimate read over 0.15 ns there
     - a hold margin of 0.25 ns in ``func`` at the fast corner at global route
   * - fanout 10 on six repair buffers
     - placement repair left each on 10 write data or mask pins of an SRAM
     - nets over 8 loads are split after placement repair
   * - capacitance up to 322.7 fF on 5 pins
     - routes up to 1.8 times the global route's estimate
     - a 50% capacitance margin at global route
   * - clock edge 202 ps at typical on 2 registers
     - the tree builder hung two crossbar registers on a branch buffer 750 um away
     - each such register gets a leaf buffer of its own after the tree

top-run-7 added the first three fixes and was stopped after its setup ECO, once the clock
nets were seen shortened in its database (the trunk net from 752.8 um to 689.8 um of wire).

top-run-8 and top-signoff-6
---------------------------

top-run-8 is the chip with every fix above, built by make from the flow of commit 3fa8a77.
Placement repair left six nets over 8 loads, which the split took, and the tree builder left
two registers far from their branch buffer, which got a leaf each. Its stages read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow
     - Hold
     - Note
   * - after the tree
     - +0.055 ns
     - +0.072 ns slow
     -
   * - global route, repaired
     - -0.071 ns
     - +0.139 ns slow
     - no overflow
   * - detailed route, extracted as sign-off does
     - -0.215 ns, TNS -0.401 ns
     - +0.562 ns slow
     - 0 antenna violations
   * - first setup ECO, extracted
     - +0.040 ns
     -
     - 15 cells sized or moved, 24 nets and the clock nets with a non-default rule routed again
   * - second setup ECO
     - passed through
     -
     -
   * - hold ECO, shift slow
     -
     - -0.009 ns to +0.276 ns
     - 5 cells
   * - hold ECO, func fast
     -
     - +0.167 ns, passed through
     -

The ECO kept the scripted clock nets whole: the trunk net has 752.8 um of wire before and
after it. Sign-off (top-signoff-6, ``make signoff-top``) read the same setup slack as the flow,
+0.040 ns, and passed 28 groups. Its only miss is one pin over its capacitance limit::

   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_lb_xbar._1453_/X 314 fF (at most 300)

DRC came out clean, so the denser Metal2 fill round the AFE cleared the window that top-run-6
left at 24.63%. The first pass failed only on the open-item row for DRC, which then had nothing
under it; the row was removed and the run repeated on the same layout::

   SIGNOFF OPEN rodingite (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
 The cell area rose from 308,800 um2 in top-run-6 to 340,700 um2, mostly in
hold delay cells from the wider func fast margin at global route.

An ECO that sizes up the driver of each pin over its capacitance limit was tried on the
database of the first setup ECO: it took ``_1453_`` from ``sg13g2_and4_1`` to
``sg13g2_and4_2`` and read +0.052 ns before routing, but -0.016 ns once the touched nets were
routed and extracted again, so it did not go into the flow.

The project's checks on the same layout (``make checks``) passed scan shift through all nine
chains, the four-state reset and the eleven targets, and failed flat timing (setup -0.051 ns on
4 endpoints in ``func`` at the slow corner, worst the formatter's ``read_ptr[0]`` into
``head_byte[2]``) and the flat clock skew (0.716 ns against 0.6 ns, element 2's registers at
2.164 ns and the crossbar's transport registers at 2.880 ns). Neither cause was run down.
