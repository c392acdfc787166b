set stage_input $::env(PORT_BUILD)/eco.odb
set ::clock_tree_built 1

# Last repair of the routed partition, by threshold swaps alone. The routed repair stage routes the whole
# block again after its repair, and that moves slack by several ps either way between runs of the same
# files: hold after routing read +1.0, +1.8 and -1.2 ps on runs port-14, port-15 and port-16, setup
# +7.4, -2.5 and +9.1 ps, and sign-off reads the flow's own figures there. The other ways were tried on
# run port-16's database: a hold margin of 15 ps (in place of 10) took 1,929 hold buffers, 1.9% of the
# area, which the 52% utilization goal has no room for; a second repair with only the touched nets routed
# again stopped the detailed router (pins outside the stored guides on about a thousand untouched nets,
# and 800,000 violations in its first pass after a fresh global route). An LVT and an RVT cell of one
# function share their layout, so a swap between them needs no placement or routing: a hold miss gets
# RVT cells on its data path, the launching register included, where setup has room, and a setup miss
# LVT cells where hold has room. The slack is read on this stage's own extraction, at every corner that
# sign-off times; the wires do not change, so it stays valid.
set corners {slow SS typical TT fast FF}
source $::env(PORT_FLOW)/setup.tcl

set reports $::env(PORT_BUILD)/reports
file mkdir $reports
# The routed repair stage's own extraction of this database: extracting here would drop the wires'
# patches (min-area and spacing fixes) from the database that this stage writes, as run port-17's first
# sign-off found (14,029 Min_Area markers on M2 among others)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $reports/eco_after.spef
}
read_constraints $sdc_file

source flow/touchup_procs.tcl

# ps: what a miss must reach, and the room that the other check must keep at a swapped cell's pins
set target 1.0
set room 15.0

# flavours of the cells that a swap may change, and whether a report without pin lines stops the stage
set swap_flavours {SL L R}
set stop_on_unread_report 0

swap_rounds

check_placement -verbose
write_db $::env(PORT_BUILD)/touchup.odb

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/touchup_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/touchup_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
