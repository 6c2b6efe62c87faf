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

Causes of the last misses
-------------------------

Each miss that top-signoff-6 and its checks left was read down to its cause on that run's
databases and reports.

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause found
     - Fix
   * - flat timing, setup -0.051 ns (formatter ``read_ptr[0]`` into ``head_byte[2]``)
     - The flat check read the kit's cell Liberty, revision 0.1.4, where the flow and sign-off
       read the platform's copy, 0.1.3, whose pin capacitances and delays differ slightly.
       On the same netlist and SPEF, every net of the path carried 2 to 4% more load, and the
       path read 0.091 ns worse than sign-off's report of it.
     - The flat check takes the flow's cell Liberty from make. On the top-signoff-6 databases
       it then reads +0.040 ns, as sign-off does, and passes 8 of 8 items.
   * - flat clock skew 0.716 ns
     - The legalizer holds cells that are not in a region's group out of the region. The tree
       builder put leaf and branch buffers beside the formatter's registers, inside its
       region, and the legalization after the tree moved 304 cells over 20 um, up to 303.5 um.
       It also put the tap's root and two branch buffers in the 4 um seam between the
       back-to-back line buffers, which has no rows, and they were moved 208 um. The late
       crossbar registers (2.84 to 2.88 ns) hung on ``clkbuf_leaf_335``, 500 um from its
       branch buffer, whose net carried 0.449 pF.
     - Legalization joins every cell that stands in a region to its group first, and the seam
       is a placement blockage while the tree is built: in a trial on the top-run-8 tree stage
       one cell moved over 20 um (20.4 um), and the flat skew of the tree stage's estimate fell
       from 0.460 to 0.382 ns.
   * - electrical, ``_1453_/X`` 314 fF against 300 fF
     - The detailed route of the crossbar select net came out above the global route's
       estimate, after its 50% margin.
     - A first ECO stage sizes up each driver over its capacitance or slew limit, a step a
       time, before the setup rounds. On the top-run-8 database it took ``_1453_`` to
       ``sg13g2_and4_2``, left no core pin over its limit and kept setup at +0.040 ns once
       routed and extracted again (the third attempt at this class).

top-run-9: the first build from an empty folder
-----------------------------------------------

top-run-9 is the chip built by make from a fresh clone in an empty build folder, with the
element from an empty folder too (pe-signoff-5, below). It met three troubles on the way, each
fixed in the flow and the run taken up again from the stage that changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Trouble
     - Cause and fix
   * - 6_1_2, hold repair at global route in ``shift`` at the slow corner
     - stopped, DPL-0036 on ``hold4172``
     - The repair's incremental legalizer moves a cell at most 500 sites and 100 rows, and a
       delay cell put by the ``host_data[5]`` pad lay further than that from any row. The
       repair now runs outside incremental routing, the stage's own legalization placed the
       cell 415 um away, and the netlist is routed afresh after it, as before.
   * - detailed route, then two setup ECO rounds
     - -1.630 ns after detailed routing; the rounds read +0.051 and +0.066 ns by sizing and
       -0.256 and -0.157 ns once routed and extracted
     - Hold delay cells sit on the SRAM address paths, three on the worst one: the SRAM's
       ``A_ADDR`` hold at the fast corner is up to 0.64 ns in its tables. The setup rounds
       repair to 0.25 ns now, and there are three: the first round then read +0.155 ns once
       routed, and the others passed through.
   * - sign-off's electrical group on the final database (``--only``)
     - the capacitance miss gone; ``u_pad_test_mode/p2c`` slew 1.243 ns against 1.2 ns
     - The pad drove 459 fF of wire to two buffers 900 and 1,350 um away. The electrical ECO
       buffers an input pad's core-side pin at the core's edge beside it; a trial on the
       top-run-9 database cleared it with setup unchanged, and the rerun passed 19 of 19.

Its partial sign-off (``--only timing,electrical,clocks,antenna,placement,routing,grid,macros``)
passed every group on setup +0.155 ns and hold +0.064 ns, and flat clock skew read 0.681 ns:
the top's late tail was gone (latest register 2.622 ns, from 2.880 ns), but the elements' feeds,
which the tree stage had hung one trunk buffer earlier where its estimate put them 0.13 to
0.23 ns late, brought the elements' registers 0.1 to 0.3 ns before the top's median once
routed (earliest 1.942 ns in element 2). The feeds went back to the tap.

The whole sign-off of top-run-9 (top-signoff-7, ``make signoff-top`` without ``--record``)
passed 30 groups, DRC and LVS included, and failed only ``record``, since its wire length
(2.262 m) differs from the row of top-signoff-6 in the run table::

   FAIL  record       17 of 18 items passed
         fail wire_length_um: 2.262e+06, recorded as 2.4147e+06 (within 4.83e+04)
   SIGNOFF FAIL rodingite (not signed off): 30 passed; failed: record

top-run-10 and top-signoff-8
----------------------------

top-run-10 is top-run-9's database up to the clock trunk (stage 5_1), built on by make from the
tree stage on with the flow of commit ea87c78, in a copy of top-run-9's build folder. Its
stages read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow
     - Hold
     - Note
   * - global route, repaired
     - +0.255 ns
     - +0.205 ns slow
     - estimated flat skew 0.390 ns
   * - detailed route, extracted as sign-off does
     - -0.948 ns, TNS -2.239 ns
     - +0.524 ns slow
     - 0 antenna violations
   * - electrical ECO
     - -0.948 ns
     -
     - 2 drivers over their limits sized up (``sg13g2_sdfrbpq_1`` and ``sg13g2_or2_1``); no
       pad pin over its limit
   * - first setup ECO, extracted
     - +0.015 ns
     -
     - the second and third rounds passed through
   * - hold ECO, shift slow
     -
     - -0.009 ns to +0.064 ns
     -
   * - hold ECO, func fast
     -
     - passed through
     -

Sign-off (top-signoff-8, ``make signoff-top SIGNOFF_FLAGS=--record``) read the flow's setup
slack to the picosecond and signed the chip off::

   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rodingite: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.015 ns (func, slow), hold +0.120 ns (shift, slow) and +0.136 ns at the
fast corner, clock skew 0.433 ns with the elements at their clock pins, insertion 2.602 ns,
IR drop 0.76%, power 118.8 mW, cell area 342,548 um2. The project's checks on it
(``make checks``) all pass: four-state reset 15 of 15, scan shift through the element's chain
and the top's eight, flat timing 8 of 8 (setup +0.015 ns, hold +0.081 ns at the fast corner),
flat clock insertion 2.700 ns and skew 0.583 ns over 5,300 registers, and the targets 11 of 11.
The element's database is pe-signoff-5's: the element built from an empty folder with the flow
that reads the platform's cell Liberty from synthesis on, whose netlist, LEF, Liberty and DEF
came out byte for byte as pe-signoff-4's, SIGNOFF PASS with the same figures.

The setup margin is thin (+0.015 ns, the arbiter's ``host_pending`` register into line buffer 3's
``A_ADDR``, with two hold delay cells on it), and the flat skew is
0.017 ns inside its limit.

Two builds from empty: synthesis
--------------------------------

A clean rebuild of commit 530bce5 (``make signoff`` from a fresh clone and an empty build
folder) did not reproduce top-run-10: flat skew 0.839 ns, setup +0.064 ns, wire length
2.076 m against 2.256 m recorded. Two more builds from empty folders at that commit,
top-run-11 and top-run-12, were started side by side to find the first stage that differs.
Each stage's database was compared by checksum:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-run-9 and top-run-10
     - top-run-11
     - top-run-12
   * - ``1_synth.v``
     - 4c88e44f
     - 4c88e44f
     - 81dcdd1d
   * - ``4_place.odb``
     - fa21496b
     - fa21496b
     - 9ddb25c6
   * - ``5_2_cts.odb``
     - cc8898dd (top-run-10)
     - cc8898dd
     - differs
   * - ``6_1_global_route.odb``
     - fb191658 (top-run-10)
     - fb191658
     - differs

Every layout stage repeats exactly at eight threads, so top-run-11 matched top-run-10 byte for
byte through global routing. Synthesis of the top does not repeat. The two logs differ in one
line only, ``ABC: using cached merged SCL: /tmp/yosys-liberty-scl-cache-0/...``: Yosys keeps
the Liberty that ABC reads as a merged SCL file in the temporary folder, and the first build on
a machine maps its first unit from the Liberty itself while later builds map every unit from
the cache. With the cache disabled, six runs still gave two netlists. Dumps after each pass
showed the netlist equal up to ABC and different after ``splitnets``, which adds the bit wires
of split nets in an order that changes from run to run, and ``rename -enumerate`` then numbers
the private nets in that order (``u_core.u_formatter._0_`` to ``_10_`` permuted).

The fix maps with ``libcache -scl -disable``, reads the RTL on one thread and sorts the design
after ``splitnets``. Six runs side by side then gave one netlist (75402f...). The element's
netlist is the same with and without these settings, and it came out the same in all 14 builds
compared here, so
its script only gains the first two. The element's netlist changes with ``sort``, so that was
not added there.

Clock skew: what the tree's estimate missed
-------------------------------------------

The clean rebuild's tree stage read 0.553 ns of flat skew, global routing 0.705 ns and
extraction 0.838 ns. The registers' arrivals in top-run-10 were compared between the tree
stage (placement estimate) and the final extraction, and then split into wire and cell delays
along the tree:

.. list-table::
   :header-rows: 1

   * - Estimate of the clock wires
     - Registers, routed minus estimate
     - Scatter (s.d.)
     - Element feeds, routed minus estimate
   * - Metal4 (the flow so far)
     - +0.178 ns
     - 0.052 ns
     - -0.20 to -0.01 ns
   * - mean of Metal3 and Metal4
     - +0.012 ns
     - 0.046 ns
     - -0.40 to -0.14 ns
   * - global route (``-global_routing``)
     - +0.014 ns
     - 0.048 ns
     - -0.10 to +0.01 ns

The leaf nets were estimated to within 0.01 ns, and so were the cells; the error builds up along
the branch nets, which the router takes on Metal2 and Metal3 for about a third of their length,
against the Metal4 that the estimate assumed. The double-width trunk and feeds, on Metal4 and
Metal5, come out faster than Metal4's figures, by 0.14 ns at the tap. Even the global route
estimate scatters by 0.048 ns per register, so no estimate before detailed routing holds a
budget to better than about 0.25 ns end to end.

The element was also placed by its view's latest register alone (1.038 ns after its pin). Its
flow now writes its registers' arrivals beside the views: 696 registers from 0.732 to 1.090 ns
after the pin, mean 0.875 ns (the flat check read 0.749 to 1.107 ns in top-run-10, its pin edge
being slower than the view's ideal one). Hanging the element so that its latest register met
the top's mean left its registers 0.1 to 0.2 ns early.

The flow now:

- estimates every clock net with the mean of Metal3 and Metal4, so that the tree builder's
  balancing and the tree stage's figures track the routed ones on average;
- times each element's feed with Metal4's figures, and centres the element's register span on
  the middle of the top's registers;
- hangs again each leaf more than 0.1 ns from the registers' mean on a nearer net, when one does
  better;
- adds an ECO stage after the electrical one, on the extracted layout, that delays every group of
  registers (and every element) more than 0.40 ns before the latest one by buffers placed after
  their driver, each of the size that brings the group nearest the budget. They go after the
  driver because a net that the repair changes loses its extracted wires: placed ahead of an
  element's driver, the long feed read 0.2 ns fast and the first trial pushed the elements
  0.4 ns early.

Tried on top-run-10's electrical ECO database, the clock ECO delayed 20 groups by 22 buffers
and read, after routing the touched nets and extracting them again::

   eco: core_clk registers 2.088 to 2.700 ns, skew 0.613 ns, budget 0.400 ns
   eco: clock delayed 20 groups by 22 buffers, skew 0.402 ns (2.311 to 2.713 ns), 2 groups left outside
   clock: eco      flat core_clk insertion 2.307 to 2.717 ns, skew 0.411 ns

Setup there moved from -0.948 ns to -0.901 ns, ahead of the setup rounds.

Bond pads
---------

The platform's ``bondpad_70x70`` (Metal2 to TopMetal2 with its passivation opening) is placed on
every pad's bond pin, the pin that reaches the pad cell's outer edge on TopMetal2, and joined to
that pin's net. A trial on top-run-10's final database (64 bond pads) was streamed, sealed,
filled and checked by ``signoff run --only drc,lvs,antenna,design,equiv,structure,placement,macros,grid,routing``:
placement, macros, grid, routing, antenna, equivalence and structure passed, and LVS passed at
the top with the bond pads on their nets. Sign-off noted and did not count 818 markers where a
bond pad meets its I/O cell (``Pad.fR_*``). Two faults showed:

- GatPoly came to 14.90% of the die against 15% (``GFil.g``), from 16.19% in top-signoff-8,
  because the bond pads take 0.31 mm2 of the band that the GatPoly fill had used. The fill's
  GatPoly bars now stand 2.5 um apart along a row rather than 5 um.
- The element was checked inside, for want of its own sign-off in that folder, and its SRAM's
  pin shapes broke ``metal1_pin_Offgrid``; in a full run the element is a black box signed off at
  its own level, as in top-signoff-8.

Placed at the floorplan, the bond pads stopped global routing: their pins lie under their own
obstructions on every layer, and the router could not reach them (GRT-0232, 306 gcells over
capacity on Metal4 and Metal5). They are now placed once the chip is routed, in the stage that
writes ``6_final.odb``. The pad net needs no wire to its bond pad, which abuts the pad's bond
pin.

Release 1.2 runs: top-run-13 and top-run-14
-------------------------------------------

top-run-13 and top-run-14 are two builds of the chip from fresh clones with empty build folders,
side by side at eight threads, each from its element (pe-signoff-6 and pe-signoff-7, SIGNOFF
PASS, setup +0.085 ns, hold +0.042 ns, the figures of pe-signoff-5). Both ran ``make signoff``
at commit 6c0905c. The first full sign-off of top-run-13 failed only ``clocks`` (slew 154.9 ps
against 150 ps at the typical corner on 12 register clock pins) and ``electrical`` (301.9 fF
against 300 fF on one crossbar gate), with setup +0.035 ns, but the clock ECO had left the AFE
capture cluster 0.16 ns below its floor, behind held leaf buffers, at an estimated 0.566 ns.
The cluster joined the ECO (commit e79a181) and both builds were taken up again by make from the
electrical ECO stage, the first stage that reads the changed script; every stage before it reads
inputs that are byte for byte those of e79a181. The two final databases are identical (checksum
87250f8b), and so are their sign-off figures.

The flow's ``clock:`` lines at each stage of top-run-13 (flat skew with each element's register
span from its pin):

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers
     - Flat skew
     - Setup, func slow
   * - tree, estimated
     - 2.155 to 2.631 ns
     - 0.655 ns
     - +0.072 ns repaired
   * - global route, repaired
     - 1.953 to 2.506 ns
     - 0.597 ns
     - +0.484 ns
   * - detailed route, extracted
     - 1.865 to 2.545 ns
     - 0.680 ns
     - -0.560 ns
   * - clock ECO, estimated
     - 
     - 0.434 ns (389 buffers, 338 groups)
     -
   * - clock ECO, routed and extracted
     - 
     - 0.495 ns
     - -0.533 ns
   * - setup ECO rounds, extracted
     - 2.158 to 2.603 ns
     - 0.445 ns
     - -0.077, -0.128, -0.068 ns

In this build the tree stage's estimate did not track the routed figure at the early end: the
AFE cluster read 2.302 ns at the tree stage and 2.011 ns extracted, and the earliest register
moved 0.29 ns earlier. The budget was held by the ECO on the extracted layout, not by the tree.

Sign-off (top-signoff-9, ``make signoff-top SIGNOFF_FLAGS=--record``) passed DRC, LVS, antennas,
routing and the rest, and failed five groups::

   FAIL  grid         fail pins: 2 supply pins are on no net of their kind: clock_delay_5942/VDD, clock_delay_5942/VSS
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: u_core.u_lb_xbar._1579_/X 301.9 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.067753 ns, u_core.gen_pe[3].u_pe/lb_req_valid to
                      u_core.gen_bank[2].u_bank.u_ram.u_sram/A_ADDR[6]; 1 of 5472 endpoints miss
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 152.1 ps (at most 150), u_core.u_cfg._2086_/CLK; 6 of 2157 pins over
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL rodingite (not signed off): 25 passed; failed: grid, ir, slack, clocks, electrical

Its worst paths, from sign-off's timing group::

   setup/func/slow_1p08V_125C | -0.067753 ns, u_core.gen_pe[3].u_pe/lb_req_valid to u_core.gen_bank[2].u_bank.u_ram.u_sram/A_ADDR[6]
   hold/shift/slow_1p08V_125C | 0.096605 ns, host_data[4] to u_core.gen_pe[4].u_pe/scan_in
   hold/func/fast_1p32V_m40C  | 0.15439 ns, u_core.u_cfg.pe_cfg_wdata[15]_reg/Q to u_core.gen_pe[2].u_pe/cfg_wdata[15]

Hold was +0.097 ns, power 122.9 mW, cell area 349,300 um2 and wire length 2.054 m. The project's
checks on it (``make checks``) pass: flat skew 0.469 ns over 5,300 registers, from the lock
broadcast's ``instr_stage[23]`` at 2.158 ns to element 2's ``ring_in`` at 2.628 ns, insertion
2.628 ns, flat timing 8 of 8 (setup +0.027 ns, hold +0.081 ns at the fast corner), scan shift
through all chains, four-state 15 of 15, targets 11 of 11. The flat checks and the scan bench
first failed on the bond pads in the final netlist, which they did not know, and were changed to
read them. The causes of the five failed groups, each open in ``signoff/pending``:

- grid and ir: the ECO marks the AFE cluster's new delay buffer dont-touch before
  ``global_connect``, which skips such a cell's supply pins; the marks must come after it.
- slack: the clock ECO's 389 buffers moved launch edges later, and the three setup rounds,
  each repaired to +0.1 to +0.2 ns, read -0.07 to -0.13 ns once routed again.
- clocks: the ECO picks buffer sizes by delay alone, and ``sg13g2_buf_1`` and ``sg13g2_buf_2``
  driving eight registers give 152 ps edges at the typical corner.
- electrical: a crossbar gate's net came out 1.9 fF over its limit after the later ECO rounds
  routed it again.

ECO rework: setup held once routed, clock slew bounded, supplies checked
-----------------------------------------------------------------------

top-signoff-9's five failed groups were read down to the ECO stages on top-run-13's databases:

- The setup rounds timed their own repair with stale figures. After ``insert_buffer`` the timer
  kept the driver's extracted load and its delays: a buffer after a two-input NAND on a 0.29 pF
  wire still read the NAND at 1.74 ns, where it drove the buffer's input alone. Pin swaps were
  neither routed again nor timed again. Round three read +0.178 ns repaired and -0.068 ns
  extracted, with no cell changed.
- The nets that global routing's repair had buffered came out longer once routed, and some of
  their drivers cannot be sized: a two-input NAND, which has no stronger size, drove 0.299 pF to
  line buffer 2's address pin at a 1.59 ns slew, and element 3's ``lb_req_valid`` drove
  0.245 pF at 1.55 ns, on the path left at -0.128 ns.
- The clock ECO picked each delay buffer's size by delay alone, on its pins' load without the
  group's routed wire. Six registers behind the weakest buffers read 152.1 ps of clock slew at
  the typical corner. The same pin read 242.7 ps at the slow corner, a ratio of 1.60.
- The electrical round ran first, and the clock and setup rounds routed one crossbar net
  again, which then came out 1.9 fF over its limit.
- The AFE cluster's new delay buffer was held before ``global_connect``, which passes over held
  cells, so both of its supply pins stayed open.

The ECO stages now:

- time a buffer that the repair puts on an extracted net by estimating the short net from the
  driver to the buffer, loading the buffer's output with the routed wire's extracted
  capacitance, and invalidating the delays. Wire resistance is left out.
- collect, before each setup round's repair, the drivers on paths within the margin that are
  slow (0.35 ns or more) on 0.04 pF or more of routed wire, and buffer each right after itself:
  ``sg13g2_buf_4`` under 0.08 pF, ``sg13g2_buf_8`` under 0.16 pF, and ``sg13g2_buf_16`` above.
  The nets are found through the timer, since the database escapes bus brackets in names.
- time each clock delay buffer with its group's wire, and skip a size whose registers' slew
  exceeds 0.20 ns at the slow corner. At the 1.60 ratio that is 125 ps at the typical corner.
- route again every net on the pins of a touched cell, so that pin swaps are routed.
- run the electrical round with a 10% margin first, and again with none after the hold rounds.
- join the supply pins before the AFE cluster is held again, and stop any stage that leaves a
  supply pin on no net. The supply check is seen to fail on top-run-13's clock ECO database
  (``clock_delay_5942``) and pass on the database before it.

The first trial (top-run-15) ran on a copy of top-run-13's build folder from the electrical ECO.
It found its drivers by name, which missed the nets with bus indices, and buffered 11 of 22.
One setup round took setup from -0.412 ns to +0.087 ns extracted, and the second and third had
nothing to repair. Hold then read +0.358 ns in ``shift`` at the slow corner and +0.176 ns in
``func`` at the fast corner, and the last electrical round found nothing to repair. Sign-off of
that database with ``--only timing,grid,ir`` (top-signoff-10) passed all five groups that
top-signoff-9 had failed: setup +0.087 ns, hold +0.176 ns, clock slew 137.1 ps, skew 0.386 ns,
IR drop 0.54%, and no pin over its limit. top-run-16 took a build from empty at commit 7293a9a,
through detailed routing, up at commit 2914703, where the drivers are found through the timer.
It buffered 22 of 22 and read setup +0.269 ns after the first round. The machine was replaced
during its sign-off, and during top-run-17's setup rounds, so neither run was signed off.
top-run-17 was a build from empty at 2914703, and its clock ECO database was byte for byte
top-run-16's.

Release 1.2 runs: top-run-18 and top-run-19
-------------------------------------------

top-run-18 and top-run-19 are two builds from fresh clones at commit 2914703, each with an
empty build folder, run side by side by ``make signoff``. The element was built on four
threads and the chip on eight. Each element signed off (pe-signoff-10 and pe-signoff-11,
SIGNOFF PASS: setup +0.085 ns, hold +0.042 ns, the figures of pe-signoff-6). The two chip
databases are identical at every stage checked (detailed route, the last ECO and
``6_final.odb``, checksum 91216563), and so are their sign-off figures. The chip GDS files
differ in 328 records, all of them library and structure dates (``BGNLIB``, ``BGNSTR``), read
by a record-by-record comparison outside the flow. Up to detailed routing, top-run-18 repeats
top-run-13 figure for figure, since those stages are unchanged.

The flow's ``clock:`` lines at each stage of top-run-18 (flat skew with each element's register
span from its pin) and the flow's extracted setup slack:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers
     - Flat skew
     - Setup, func slow
   * - tree, estimated
     - 2.155 to 2.631 ns
     - 0.655 ns (2.155 to 2.811 ns)
     -
   * - global route, routed
     - 1.955 to 2.486 ns
     - 0.585 ns
     -
   * - global route, repaired
     - 1.953 to 2.506 ns
     - 0.597 ns
     -
   * - detailed route, extracted
     - 1.865 to 2.545 ns
     - 0.680 ns
     - -0.560 ns
   * - electrical ECO (seven cells)
     - 1.865 to 2.543 ns
     - 0.677 ns
     - -0.438 ns
   * - clock ECO, estimated
     -
     - 0.497 ns (364 buffers, 337 groups)
     -
   * - clock ECO, routed and extracted
     - 2.083 to 2.524 ns
     - 0.523 ns
     - -0.579 ns
   * - first setup round, extracted
     - 2.122 to 2.527 ns
     - 0.465 ns
     - +0.269 ns

The first setup round buffered 22 of 22 slow drivers (nine with ``sg13g2_buf_16`` on 0.21 to
0.37 pF of wire, the rest with ``sg13g2_buf_4``) and changed 105 cells. It read +0.268 ns
repaired and +0.269 ns extracted, so the round's own figure now tracks the routed one. The
second and third rounds had nothing to repair. The ``shift`` hold round at the slow corner
took hold from -0.077 to +0.358 ns with 12 cells, the ``func`` hold round at the fast corner
read +0.176 ns and had nothing to do, and the last electrical round found no driver at or over
its limit. The clock ECO left two element groups outside its budget (elements 2 and 3, whose
spans sit at the late end), and it routed 2,420 cells and 7,261 nets again, since every net of
a register whose clock net changed is routed again.

The first sign-off of top-run-18 (top-signoff-11, ``make signoff``) passed every group but
``record``, which compared its figures with top-run-13's (setup +0.269 against -0.068 ns, and
1,540 excepted endpoints against 1,546; what changed the excepted endpoints was not read).
``make signoff-top SIGNOFF_FLAGS=--record`` (top-signoff-12) wrote the figures and read::

   SIGNOFF PASS rodingite: 30 passed; not applicable: frozen, rebuilt, faults, record

The element's rows were written the same way from pe-signoff-10's build and came out
unchanged. Sign-off of top-run-19 against those recorded figures (top-signoff-13) read::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rodingite: 31 passed; not applicable: frozen, rebuilt, faults

Its worst paths, from sign-off's timing group::

   setup/func/slow_1p08V_125C | 0.26925 ns, u_core.u_cfg.command_addr[15]_reg/Q to u_core.u_cfg.irq_status[4]_reg/D
   hold/shift/slow_1p08V_125C | 0.35778 ns, host_data[12] to u_core.u_host_port.fifo_wr_data[12]_reg/D
   hold/func/fast_1p32V_m40C  | 0.17607 ns, u_core.u_cfg.pe_cfg_addr[0]_reg/Q to u_core.gen_pe[2].u_pe/cfg_addr[0]

Clock slew was 136.9 ps at the typical corner (``u_core.u_afe_if.channel[1]_reg/CLK``, none of
2,157 pins over 150 ps), sign-off's clock skew 0.387 ns, no pin over its slew or capacitance
limit, IR drop 0.78% (VSS) and 0.74% (VDD), power 122.4 mW, cell area 348,950 um2 and wire
length 2.052 m. DRC, LVS and antennas passed with the 64 bond pads. The project's checks
(``make checks``) passed: flat skew 0.463 ns over 5,300 registers, from the arbiter's
``gen_elem[1].held_reg`` at 2.120 ns to element 2's ``u_ring_in.full[1]`` at 2.583 ns,
insertion 2.583 ns, flat timing 8 of 8 (setup +0.269 ns, hold +0.081 ns at the fast corner),
scan shift 9 of 9, four-state reset, and targets 11 of 11. ``make handoff`` wrote 27 views
with their manifest, and ``make bonding`` wrote a bonding diagram identical to the committed
one. The route and placement pictures (``rodingite_route.png``, ``rodingite_place.png``) are
top-run-18's.

What stays weak, from these runs:

- The tree stage does not hold the budget alone: 0.655 ns estimated, 0.680 ns extracted, with
  the earliest register 0.29 ns earlier once routed. The clock ECO on the extracted layout
  holds it.
- The clock ECO's estimate (0.497 ns) is 0.026 ns short of its routed figure (0.523 ns). It
  times its buffers with the routed wire's capacitance lumped at the buffer, without the wire's
  resistance, as do the setup rounds.
- The clock ECO routes most of the registers' data nets again (7,261 nets), which is why
  setup falls from -0.438 to -0.579 ns before the setup round repairs it.
