# Element synthesis

yosys -import

# Map with the Liberty files themselves, never ABC's on-disk cache of them
# A cache left in the temporary folder by an earlier run changed the mapping, so two builds
# from empty build folders differed from synthesis on.
libcache -scl -disable

set top $::env(PE_TOP)
set cell_lib $::env(PE_CELL_LIB_SLOW)
set out_netlist $::env(PE_SYNTH_NETLIST)
set report_dir $::env(PE_REPORT_DIR)

# Read the kit cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $::env(UCODE_SRAM_LIB_SLOW)

# Read the RTL
puts "synth: reading [llength $::env(PE_RTL)] RTL files"
read_slang --threads 1 --top $top {*}$::env(PE_RTL)
hierarchy -check -top $top

# Drop the RTL assertions, which are for simulation
chformal -remove

# Elaborate and optimize
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge

# Name every flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
# The short ABC script maps against the clock target in seconds, where ABC's default script ran for minutes.
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
abc -script $::env(PE_ABC_SCRIPT) -D $::env(PE_ABC_PERIOD_PS) -liberty $cell_lib \
  -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold
opt_clean -purge

# Tie constants and clean up
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert -mapped

# Report
tee -q -o $report_dir/1_synth_stat.txt stat -liberty $cell_lib -liberty $::env(UCODE_SRAM_LIB_SLOW)
write_verilog -noattr -noexpr -nohex -nodec $out_netlist
puts "synth: wrote $out_netlist"
