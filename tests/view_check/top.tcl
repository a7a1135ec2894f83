# ==========================================================================
# top.tcl
# Port slack of the black box at one corner
# ==========================================================================

source flow/settings.tcl
source tests/view_check/ports.tcl

set corner $::env(CORNER)
read_lef $tech_lef
read_lef $::env(LEF)

# The kit's cells only give the drivers of the top's inputs
read_liberty [lindex [set ${corner}_libs] 0]
read_liberty $::env(LIBERTY)
read_verilog tests/view_check/view_check_top.v
link_design view_check_top

lassign $::env(REFERENCE) ::reference_early ::reference_late
read_sdc tests/view_check/view_check.sdc

set report [open $::env(REPORT) w]
write_port_slack $report
close $report
