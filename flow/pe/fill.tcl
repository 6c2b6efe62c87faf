# Element fill and final database

source flow/common/kit.tcl
source flow/common/decap.tcl
read_db $::env(PE_IN_ODB)

# Fill the gaps that the decap cells leave with plain fill cells
# Fill cells carry no Metal1 beyond the rails, so they may follow the routing.
step "filling the rows"
filler_placement $::fill_cells
global_connect
check_placement -verbose

write_db $::env(PE_OUT_ODB)
write_def $::env(PE_OUT_DEF)
