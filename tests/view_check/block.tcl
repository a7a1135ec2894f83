# ==========================================================================
# block.tcl
# Port slack of the routed block at one corner
# ==========================================================================

source flow/settings.tcl
source tests/view_check/ports.tcl

set corner $::env(CORNER)
foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
read_def $::env(DEF)
foreach library [set ${corner}_libs] {
    read_liberty $library
}

# Parasitics ahead of the constraints, as in sign-off, so that the
# reference register is picked on extracted delays
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Reference arrival
# --------------------------------------------------------------------------
set reference [lindex [at_mean_arrival $clock_port] end]
sta::redirect_string_begin
report_arrival -digits 6 $reference
set text [sta::redirect_string_end]
if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "view_check: no arrival at the reference pin [get_full_name $reference]"
}

set report [open $::env(REPORT) w]
puts $report [format "reference %s %.6f %.6f" [get_full_name $reference] $early $late]
write_port_slack $report
close $report
