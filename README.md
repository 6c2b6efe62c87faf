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

Release 1.2, **signed off at both levels**. The design has two levels: `pe`, the processing
element, hardened once and placed five times, and `rodingite`, the chip with its pad ring,
bond pads, seal ring and fill. The figures below come from top-run-18, built by `make signoff`
from a fresh clone with an empty build folder at commit 2914703, and signed off by sign-off
with `--record` (top-signoff-12). The element (pe-signoff-10) and the chip are SIGNOFF PASS,
and the project's own checks (`make checks`) all pass on it, with the flat clock skew at
0.463 ns. DRC and LVS pass with a bond pad on every pad. A second build from its own empty
folder beside it (top-run-19) gave an identical final database and the same sign-off figures.
`make handoff` and `make bonding` were run on top-run-18. The release notes
(`doc/release_notes.rst`) give what is left open.

The RTL is that of commit 5a815fc, where **RTL freeze** was declared. The areas measured on the
frozen RTL and the square die that 52% starting utilization gives are in `runs/rtl_freeze.rst`
and the specification's Floorplan section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, element | 8.333 ns | setup +0.085 ns, hold +0.042 ns, routed and extracted | pe-signoff-10 |
| Core clock at the slow corner, chip | 8.333 ns | setup +0.269 ns; hold +0.176 ns at the fast corner, +0.358 ns in shift at the slow one | top-signoff-12 |
| Throughput | at most 4.0 core cycles per sample | 4.000 | bench run `workload` |
| Cells, both levels | about 30,000 | 30,751 synthesized (top 7,616 and five elements of 4,627, sign-off's count) | top-signoff-12 and pe-signoff-10 |
| Cells in the layout, release 1.3 | about 2% spares, decap in the gaps | element 5,769 function, 90 spare, 6,206 decap (204 pF); top 14,858 function, 158 spare, 25,232 decap (827 pF) | pe-signoff-14 and top-run-21 |
| Starting utilization | 52% | 51.8% element, 51.7% chip | floorplans of top-run-18 |
| Die | square, from 52% utilization | 2,780 um | top-run-18 |
| Chip static IR drop | 2.0% share | 0.78% (VSS), 0.74% (VDD) | top-signoff-12 |
| Element clock insertion | 1.0 ns planned | registers 0.732 to 1.090 ns after the clock pin | pe-signoff-10 |
| Element static IR drop | 1.0% share | 0.034% | pe-signoff-10 |
| Element DRC, LVS, antennas | clean | clean | pe-signoff-10 |
| Chip DRC, LVS, antennas | clean, bond pads included | clean, 64 bond pads | top-signoff-12 |
| Chip slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over; clock slew 136.9 ps (150 ps) at the typical corner | top-signoff-12 |
| Power | | 122.4 mW on the bench workload (estimate: the AFE counts only its Liberty) | top-signoff-12 |
| Flat timing across both levels | 8.333 ns, both modes, both corners | setup +0.269 ns in func at the slow corner, hold +0.081 ns at the fast corner; 8 of 8 items pass | top-run-18 and pe-signoff-10 with `make checks` |
| Chip clock insertion and skew, flat | 3.5 ns, 0.6 ns | 2.583 ns, skew 0.463 ns over 5,300 registers | top-run-18 and pe-signoff-10 with `make checks` |
| Scan | eight chains through every register | eight chains and the element's 696, shift through | top-run-18 with `make checks` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass at both levels | top-signoff-12 and pe-signoff-10 |
| Repeatability | two builds from empty folders agree | identical final databases and sign-off figures; the chip GDS differs only in its 328 date records; top-run-19 signs off against top-run-18's recorded figures | top-run-18 and top-run-19, top-signoff-13 |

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
rest. Results go to `build/`, which is best made a link to a folder outside the checkout.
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
