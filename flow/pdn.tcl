source flow/settings.tcl
source flow/platform.tcl
read_db $results/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5, M6 and M7. The M7 straps are the block's supply pins.
# With M1 rails alone, the lone V1 of each stack under an M5 strap broke the V1 corner spacing
# against signal vias in the rule deck (r07), which the continuous M1 to M2 rail vias do not.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The rule deck wants more space between the M6 to M7 cuts than the default via arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# MACROS
# The macros bring their supply on M4 stripes, which the M5 straps over them pick up.
define_pdn_grid -name macros -macro -cells $bank_macro_masters -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A lane FIFO macro draws about 8 mA through a 6 um width, which one pair of core straps fed
# with a 4.3% drop (r08). Its own M5 stripes stay 1 um clear of the pin edge on either side.
define_pdn_grid -name lane_fifos -macro -cells $lane_fifo_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid lane_fifos -layer M5 -width [dict get $lane_fifo_straps width] \
    -spacing [dict get $lane_fifo_straps spacing] -pitch [dict get $lane_fifo_straps pitch] \
    -offset [dict get $lane_fifo_straps offset]
add_pdn_connect -grid lane_fifos -layers {M4 M5}
add_pdn_connect -grid lane_fifos -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
