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

Release 1.1. The design has two levels: `pe`, the processing element, hardened once and
placed five times, and `rodingite`, the chip with its pad ring, seal ring and fill. Both are
signed off: SIGNOFF PASS for the element (pe-signoff-5) and for the chip (top-signoff-8), with
the open-item list `signoff/pending` empty. The project's own checks (`make checks`: scan
shift, four-state reset, flat timing across both levels, flat clock insertion and skew, and
the targets) all pass on them. The chip's setup slack is thin (+0.015 ns) and its flat clock
skew is 0.583 ns against 0.6 ns. The release notes (`doc/release_notes.rst`) give what is
left open.

The RTL is that of commit 5a815fc, where **RTL freeze** was declared. A load-stage register
tried after the freeze was reverted on review (see the design review). The areas measured on
the frozen RTL and the square die that 52% starting utilization gives are in
`runs/rtl_freeze.rst` and the specification's Floorplan section.

The figures below come from the runs named in the last column, recorded in `runs/`. The
chip's come from top-run-10, built by make from the flow of commit ea87c78, and signed off as
top-signoff-8. top-run-10 took the database of top-run-9, which make built from an empty build
folder, up to its clock trunk and was built on from the clock tree; the element's come from
pe-signoff-5, built from an empty folder.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, element | 8.333 ns | setup +0.085 ns, hold +0.042 ns, routed and extracted | pe-signoff-5 |
| Core clock at the slow corner, chip | 8.333 ns | setup +0.015 ns; hold +0.136 ns at the fast corner, +0.120 ns in shift at the slow one | top-signoff-8 |
| Throughput | at most 4.0 core cycles per sample | 4.000 | bench run `workload` |
| Cells, both levels | about 30,000 | 29,713 synthesized, each element counted | top-signoff-8 |
| Starting utilization | 52% | 51.8% element, 51.7% chip | floorplans of pe-signoff-5 and top-run-10 |
| Die | square, from 52% utilization | 2,780 um | top-run-10 |
| Chip clock insertion and skew | 3.5 ns, 0.6 ns | 2.602 ns mean at the top's registers, skew 0.433 ns with each element at its clock pin | top-signoff-8 |
| Chip static IR drop | 2.0% share | 0.76% | top-signoff-8 |
| Element clock insertion | 1.0 ns planned | 1.001 ns | pe-signoff-5 |
| Element static IR drop | 1.0% share | 0.034% | pe-signoff-5 |
| Element DRC, LVS, antennas | clean | clean | pe-signoff-5 |
| Chip DRC, LVS, antennas | clean | clean | top-signoff-8 |
| Chip slew, capacitance, fanout | Liberty's limits, fanout 8 | every pin within its limits | top-signoff-8 |
| Power | | 118.8 mW on the bench workload (estimate: the AFE counts only its Liberty) | top-signoff-8 |
| Flat timing across both levels | 8.333 ns, both modes, both corners | setup +0.015 ns in func at the slow corner, hold +0.081 ns at the fast corner; 8 of 8 items pass | top-signoff-8 and pe-signoff-5 with `make checks` |
| Chip clock insertion and skew, flat | 3.5 ns, 0.6 ns | 2.700 ns, skew 0.583 ns over 5,300 registers | top-signoff-8 and pe-signoff-5 with `make checks` |
| Scan | eight chains through every register | eight chains of 757, 757, 757, 757, 757, 758, 757 and 337, and the element's 696, shift through | top-signoff-8 with `make checks` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and 99.4% branches, 30 of 30 and 20 of 20 | top-signoff-8 |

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
