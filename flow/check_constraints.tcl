# ==========================================================================
# check_constraints.tcl
# Constraint, macro and supply checks of a placed database
# ==========================================================================

source flow/settings.tcl

foreach library $slow_libs {
    read_liberty $library
}
read_db $::env(IN)

set block  [ord::get_db_block]
set faults 0
set mode   func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

proc fault {message} {
    incr ::faults
    puts "check_constraints: FAIL $message"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The timer only warns on a name that matches nothing, so every warning
# given while the SDC is read counts as a fault. The SDC is read where it
# lies, since it finds its siblings from its own path, and it takes the
# mode from SIGNOFF_MODE.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(SDC_FILE)} read_error]
set sdc_log [utl::teeStringEnd]

if {$read_failed} {
    fault "SDC not read: $read_error"
}
foreach warning [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log] {
    fault "SDC: $warning"
}

# Unconstrained endpoints
utl::teeStringBegin
set setup_clean [check_setup -verbose -unconstrained_endpoints]
set setup_log [utl::teeStringEnd]
if {!$setup_clean || [regexp {unconstrained endpoint} $setup_log]} {
    fault "unconstrained endpoints in mode $mode"
}

# --------------------------------------------------------------------------
# Placement and macros
# --------------------------------------------------------------------------
if {[catch {check_placement -verbose} placement_error]} {
    fault "illegal placement: $placement_error"
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        fault "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name at ($x, $y) is off the manufacturing grid of $grid"
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set other [expr {$first + 1}]} {$other < [llength $macros]} {incr other} {
        set other_box [[lindex $macros $other] getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros [[lindex $macros $first] getName] and [[lindex $macros $other] getName] overlap"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$unconnected < 10} {
                puts "check_constraints: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    fault "$unconnected supply pins not connected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} grid_result] || !$grid_result} {
        fault "supply net $net is not connected as one: $grid_result"
    }
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
puts [format "check_constraints: mode %s, %d macros, %d faults" $mode [llength $macros] $faults]
if {$faults} {
    exit 1
}
