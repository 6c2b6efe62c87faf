# Top power grid

read_db $::env(TOP_FLOORPLAN_ODB)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring sits in the margin between the core and the pads and takes the core supply from
# the pad pairs on every edge. Its TopMetal2 pair runs the length of the north and south
# edges, so it is kept 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um
# over a run of more than 50 um (TM2.bR). TopMetal1 has no such rule.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings {3.0 5.0} -core_offsets 4.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 100.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 100.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Line buffers
# The supply pins are upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name line_buffer -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 5.0 -voltage_domains CORE
add_pdn_stripe -grid line_buffer -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid line_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffer -layers {Metal5 TopMetal1}

# Elements
# Each element brings its supply up on TopMetal1, and the core straps on TopMetal2 join it.
define_pdn_grid -name element -macro -cells pe -halo 5.0 -voltage_domains CORE
add_pdn_connect -grid element -layers {TopMetal1 TopMetal2}

# AFE
# The AFE takes the core supply on TopMetal1 bars by its west edge, which the core straps
# on TopMetal2 cross.
define_pdn_grid -name afe -macro -cells cis_afe -halo 5.0 -voltage_domains CORE
add_pdn_connect -grid afe -layers {TopMetal1 TopMetal2}

pdngen

write_db $::env(TOP_PDN_ODB)
