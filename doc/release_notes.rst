Rodingite-IPU release notes
===========================

Release 1.0
-----------

Release 1.0 is the design at commit 3fa8a77, whose flow built the chip database top-run-8,
signed off as top-signoff-6, and the element database signed off as pe-signoff-4. Both were
built by make in one build folder, stage by stage as their inputs changed, and not from an
empty checkout. The documents and records of the release follow that commit.

.. list-table:: Sign-off state
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Open
   * - ``pe``
     - pe-signoff-4
     - SIGNOFF PASS
     - none
   * - ``rodingite``
     - top-signoff-6
     - SIGNOFF OPEN
     - electrical, one pin

The chip is not signed off. Its setup slack is +0.040 ns at the slow corner, its hold slack
+0.167 ns at the fast corner, and DRC, LVS, antennas, IR drop (0.86%) and the clock checks
pass.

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
   * - Capacitance (sign-off electrical)
     - ``u_core.u_lb_xbar._1453_/X``, 314 fF against 300 fF at the slow corner
     - The crossbar gate's routed load came out above the global route's estimate, after a
       50% margin there. Sizing it up in the ECO was tried on the routed database and left
       setup at -0.016 ns once routed again, so it is not in the flow.
   * - Flat timing (project check)
     - setup -0.051 ns on 4 endpoints in ``func`` at the slow corner, TNS -0.119 ns
     - Timed flat, with each element's netlist and parasitics in place of its Liberty, the
       worst path (the formatter's ``read_ptr[0]`` into ``head_byte[2]``) reads -0.051 ns,
       where sign-off reads +0.040 ns for the whole chip. The cause was not found.
   * - Flat clock skew (project check)
     - 0.716 ns over 5,300 registers against 0.6 ns
     - Element 2's registers are reached at 2.164 ns and the crossbar's transport registers
       at 2.880 ns. Sign-off, which takes each element at its clock pin, reads 0.579 ns.
   * - Bond pads
     - none drawn
     - The kit's pad cells end at a bond pin and draw no bond pad. The bonding diagram gives
       the 70 um squares where the bond pads and their passivation openings must go.
   * - AFE figures
     - pin positions, data valid 1.0 to 4.0 ns after ``sclk``, 4 mA from the core grid,
       3.3 V pads
     - These are the specification's assumptions, which the analog team must confirm.
