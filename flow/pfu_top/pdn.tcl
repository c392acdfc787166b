set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/floorplan.odb
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, M5 and M6 straps for the centre column's cells, M7 straps over the whole die and
# the M8 and M9 mesh under the bumps, whose pitch of 50 um for each rail gives 25 um between M9 straps.
# With M7 at 10.8 um and M8 at 25 um, run top-12 dropped 2.45% (VDD) at the directory-pointer table and
# 2.30% (VSS) at u_port0 against the top's 2%; M7 at 5.4 um and M8 at 12.5 um, with M6 straps over
# the macros, gave 1.24% and 1.31% on the same placement
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0

# via arrays above M6 at the pitches that the rule deck accepts
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps join the top's M7 straps. The top's own M5 and M6 straps stop 0.5 um
# short of each partition, whose scan pins on its west edge are on M6; run top-9's straps in the west
# margin reached them and shorted scan_out[1] and [3] of u_port0 to VDD.
define_pdn_grid -macro -name partitions -voltage_domains CORE -cells pfu_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories: their M4 supply pins join M5 straps over each macro, and those M6 straps that carry the
# current to the M7 straps within a few microns
define_pdn_grid -macro -name memories -voltage_domains CORE -cells $macro_masters -halo {1 1 1 1}
# at 2.16 um the directory-pointer table dropped 2.8% in run top-9, where the top's share is 2%
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
