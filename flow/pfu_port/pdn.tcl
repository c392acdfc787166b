set stage_input $::env(PORT_BUILD)/floorplan.odb
source $::env(PORT_FLOW)/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 (doubled on M2), straps on M5 and M6; the M6 straps are the partition's supply pins,
# which the top's M7 straps land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: their M4 supply rails meet M5 straps at five times the core's density, joined to the M6
# straps above. With the core's straps alone, one pair crossed each queue macro and sign-off read a
# drop of 3% at the queue, where the limit is 1%. The core's straps stop 1 um short of each macro: with
# 2 um, the rows along the policy macro's north edge, which hold a cluster of clock buffers, dropped
# 1.42% in run port-11, and the same database with its grid built again at 1 um read 0.70%.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies $block

write_db $::env(PORT_BUILD)/pdn.odb
