# Rodingite-IPU

Rodingite-IPU is the image processor of a contact-image-sensor scanner, on IHP SG13G2 at
120 MHz. It takes three-channel 16-bit samples from an analog front end (AFE) and image strips
from the host, keeps four lines in line-buffer SRAMs, and runs them through a ring of five
programmable processing elements to a formatter that sends 8-bit samples to the printer SoC.
It keeps the previous scanner chip's 64-lead pinout. The Rodingite-IPU specification
describes the design, and the Rodingite-IPU interface description its pins and registers
(both in `doc/`).

![Routed chip](runs/rodingite_route.png)

## Status

Release 1.4.1, **signed off at both levels**. The design has two levels: `pe`, the processing
element, hardened once and placed five times, and `rodingite`, the chip with its pad ring,
bond pads, seal ring and fill. The figures below come from top-run-29, built by `make signoff`
from an empty build folder and signed off with `--record` at commit f8dd797: the element as
pe-signoff-21 and the chip as top-signoff-19, both SIGNOFF PASS. The project's own checks
(`make checks`) all pass on it, with the flat clock skew at 0.467 ns over every `core_clk`
sink, the nine SRAM clock pins included. DRC and LVS pass with a bond pad on every pad.
`make handoff` and `make bonding` were run on top-run-29 and on top-run-30, a second build from a
fresh clone whose hand-off manifest names commit f8dd797. The release notes
(`doc/release_notes.rst`) compare it with release 1.4 and give what is left open.

Release 1.4.1 keeps release 1.4's logic and changes the core ring, whose TopMetal2 pair is now
5 um apart, the PDK's space beside a TopMetal2 line wider than 5 um over more than 50 um
(TM2.bR). The kit's deck as sign-off runs it does not report that space, so the chip's DRC also
runs a deck of the project's own for it (`runs/topmetal2_ring.rst`). Every figure that sign-off
records equals release 1.4's, and `ID` still reads revision 0x03, from eight tie cells that a
metal change can rewire. The configuration unit holds the next packet's header for two cycles
after it executes `PE_START`, so a `PE_STATUS` read behind the start shows the started elements
running (`runs/pe_status_start.rst`), and the element clocks its microcode SRAM from its tree
like a register (`runs/clock_sinks.rst`). Both levels carry spare cells (about 2%) and decap
cells in the placement gaps. No metal-only change was made, so no ECO script or patch of one
stands apart from the build. The areas measured on the RTL at its freeze (commit 5a815fc) and
the square die that 52% starting utilization gives are in `runs/rtl_freeze.rst` and the
specification's Floorplan section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, element | 8.333 ns | setup +0.069 ns, hold +0.045 ns, routed and extracted | pe-signoff-21 |
| Core clock at the slow corner, chip | 8.333 ns | setup +0.116 ns; hold +0.121 ns in `func` and +0.120 ns in `shift` at the fast corner | top-signoff-19 |
| Throughput | at most 4.0 core cycles per sample | 4.000 | bench run `workload` |
| Cells, both levels | about 30,000 | 30,746 synthesized (top 7,611 and five elements of 4,627, sign-off's count) | top-signoff-19 and pe-signoff-21 |
| Cells in the layout | about 2% spares, decap in the gaps | element 5,814 function, 90 spare, 6,190 decap (203 pF); top 14,966 function, 158 spare, 25,506 decap (833 pF) | pe-signoff-21 and top-run-29 |
| Starting utilization | 52% | 51.8% element, 51.7% chip | floorplans of top-run-29 |
| Die | square, from 52% utilization | 2,780 um | top-run-29 |
| Chip static IR drop | 2.0% share | 0.78% (VSS), 0.70% (VDD) | top-signoff-19 |
| Element clock insertion | 1.0 ns planned | sinks 0.728 to 1.104 ns after the clock pin (706: 705 registers, spare flops included, and the microcode SRAM at 0.855 ns) | pe-signoff-21 |
| Element static IR drop | 1.0% share | 0.030% | pe-signoff-21 |
| Element DRC, LVS, antennas | clean | clean | pe-signoff-21 |
| Chip DRC, LVS, antennas | clean, bond pads included | clean, 64 bond pads; the own TopMetal2 deck clean too | top-signoff-19 |
| Chip slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over; clock slew 119.7 ps (150 ps) at the typical corner | top-signoff-19 |
| Power | | 122.8 mW on the bench workload (estimate: the AFE counts only its Liberty) | top-signoff-19 |
| Flat timing across both levels | 8.333 ns, both modes, both corners | setup +0.116 ns in func at the slow corner, hold +0.067 ns at the fast corner; 8 of 8 items pass | top-run-29 and pe-signoff-21 with `make checks` |
| Chip clock insertion and skew, flat | 3.5 ns, 0.6 ns, every sink | 2.709 ns, skew 0.467 ns over 5,372 sinks (5,363 registers and 9 SRAM clock pins) | top-run-29 and pe-signoff-21 with `make checks` |
| Scan | eight chains through every register | eight chains (755, 764 and 337 long) and the element's 696, shift through; the spare flops are left out | top-run-29 with `make checks` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass at both levels | top-signoff-19 and pe-signoff-21 |
| Repeatability | two builds from empty folders agree | final databases identical at both levels, GDS identical but for date records, every recorded figure equal | top-run-29, top-run-30 (fresh clone, top-signoff-20 and pe-signoff-22) |

## Building and testing

You need the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in
`$PDK_ROOT`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on lock, design, bench, coverage and mutants at both levels, the four-state
reset simulation, the element through placement and the chip through placement, checks the
placed designs against the floorplan and scan targets (`scripts/check_floorplan.py`), and runs
the early sign-off on both levels. It takes about five minutes on four threads.

`make signoff-pe` and `make signoff-top` build a level to GDS and run the whole sign-off, and
`make checks` runs the project's own checks beside it (scan shift, four-state reset, flat
timing, clock insertion and the targets that sign-off does not measure). `make help` lists the
rest. The kit's DRC deck checks TM2.bR (space beside a wide TopMetal2 line) shielded, and that
misses two wide lines side by side, so the chip's sign-off configuration adds the project's own
deck for the rule (`signoff/rules/topmetal2_wide_space.drc`), which sign-off runs with its DRC.
Results go to `build/`, which is best made a link to a folder outside the checkout.
The chip's stages run on eight threads (`TOP_THREADS`) and the element's on four
(`THREADS`), each pinned, because a stage repeats exactly only at a fixed thread count.

After `make signoff`, `make handoff` writes every level's GDS, LEF, Liberty and SPEF at three
corners, netlist and SDC of each mode into `build/handoff` with a manifest, and `make bonding`
writes the bonding diagram (`doc/bonding.rst`) from the final chip database. The integration
guide is `doc/integration.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module a file |
| `tb/` | top-level testbench |
| `model/` | reference model and assembler of the element |
| `tests/` | generator of the bench cases, the generated cases, and the scan benches |
| `constraints/` | SDC of each level, by mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS under make |
| `views/` | the AFE's LEF, Liberty and simulation model |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface description and design review |
