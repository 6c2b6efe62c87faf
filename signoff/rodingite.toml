include = "signoff/rodingite.limits.toml"
design = "design.json"
patience = 4

[vars]
pe_views = "build/pe/views"
# The element's own sign-off, which levels reads; -D pe_report=... names a run written elsewhere
pe_report = "build/signoff/pe/report.json"

[files]
synth = "build/rodingite/1_synth.v"
odb = "build/rodingite/6_final.odb"
gds = "build/rodingite/rodingite.gds"

# The kit's TM2.bR shields a wide TopMetal2 line from its neighbour with the line's own edges,
# so it misses a pair of wide lines 3 um apart. This deck checks the same space without it.
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]

# Pad cells at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pe"
lef = "$pe_views/pe.lef"
gds = "build/pe/6_final.gds"
report = "$pe_report"
lib = { slow = "$pe_views/pe_slow_1p08V_125C.lib", typical = "$pe_views/pe_typ_1p20V_25C.lib", fast = "$pe_views/pe_fast_1p32V_m40C.lib" }

[[macro]]
name = "cis_afe"
lef = "views/cis_afe/cis_afe.lef"
lib = { slow = "views/cis_afe/cis_afe_slow.lib", typical = "views/cis_afe/cis_afe_typ.lib", fast = "views/cis_afe/cis_afe_fast.lib" }
model = ["views/cis_afe/cis_afe_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rodingite.sdc"]
vars = { RODINGITE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rodingite.sdc"]
vars = { RODINGITE_MODE = "shift" }

[[timing.analog_port]]
name = ["ana_vin_r", "ana_vin_g", "ana_vin_b", "ana_vref_p", "ana_vref_n", "ana_bias"]
reason = "the AFE's video, reference and bias pins reach these ports through analog pads and carry no digital timing (the 3.3 V supplies AVDD and AVSS are supply nets, which timing does not see)"

[[timing.macro_pin]]
name = ["u_pad_host_ready/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_sensor_*/pad", "u_pad_irq/pad"]
reason = "the output pads drive the board's 10 pF, beyond their Liberty limits but inside their delay tables"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the top's flops are swapped for scan flops at the floorplan and stitched into eight chains after global placement, with gates on the inputs of chains 5 to 7 and their ends on the test multiplexers, so the layout equals the netlist with the test inputs low"

# Supply pads
# The core rails are fed where the strap from the core ring meets the pad ring nearest each of
# their four supply pads, the I/O rails at their pads' bond pins, and the AFE's supplies where
# their wires leave the analog supply pads.
[power]
sources.VDD = [["TopMetal2", 2498.00, 752.00], ["TopMetal2", 282.00, 2413.49], ["TopMetal2", 282.00, 398.00], ["TopMetal2", 282.00, 1719.49]]
sources.VSS = [["TopMetal2", 2478.00, 446.65], ["TopMetal2", 2478.00, 1889.65], ["TopMetal2", 302.00, 424.65], ["TopMetal2", 302.00, 1118.65]]
sources.IOVDD = [["TopMetal2", 1112.00, 2638.50], ["TopMetal2", 2026.00, 141.50], ["TopMetal2", 141.50, 1806.00]]
sources.IOVSS = [["TopMetal2", 1667.00, 2638.50], ["TopMetal2", 2263.00, 141.50], ["TopMetal2", 141.50, 973.00]]
sources.AVDD = [["Metal3", 2455.00, 1343.77], ["Metal3", 2455.00, 1505.77]]
sources.AVSS = [["Metal3", 2455.00, 1262.77], ["Metal3", 2455.00, 1424.77]]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["out_ready"]
reason = "the SoC's flow control is asynchronous to core_clk and enters through a two-flop synchroniser in the formatter"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.wr_gray[*]_reg", "u_core.u_host_fifo.wr_bin[4]_reg"]
reason = "the host FIFO's write pointer crosses into core_clk in Gray code, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.rd_gray[*]_reg", "u_core.u_host_fifo.rd_bin[4]_reg"]
reason = "the host FIFO's read pointer crosses into host_clk in Gray code, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_busy"]
reason = "the core's reset and soft-reset state reaches host_clk through a two-flop synchroniser in the host port, which holds host_ready low meanwhile"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.storage[*][*]_reg"]
reason = "a FIFO word written on host_clk is read into core_clk only once the synchronised write pointer shows it written, and stays unchanged until the read pointer has passed it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the board's reset is asserted at once and released through a synchroniser in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives the asynchronous resets directly, past the synchronisers, and the tester holds it steady while the chains shift"
