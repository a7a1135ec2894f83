# ==========================================================================
# floorplan.tcl
# Outline, rows, tracks, SRAM banks and pins
# ==========================================================================

source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach library $slow_libs {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $top_name
read_sdc $::env(SDC_FILE)
free_scan_enable

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Core area = (synthesized cells + SRAMs) / utilization, outline 8:5 around it
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $sram_area) / $core_utilization}]

lassign $die_aspect aspect_x aspect_y
set ratio [expr {double($aspect_x) / $aspect_y}]

# (ratio * h - 2 mx) * (h - 2 my) = core area, solved for the die height h
lassign $core_margin margin_x margin_y
set b [expr {-2.0 * ($ratio * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set core_rows  [expr {int(ceil(($die_height - 2 * $margin_y) / $row_height))}]
set core_sites [expr {int(ceil(($ratio * ($core_rows * $row_height + 2 * $margin_y) - 2 * $margin_x) / $site_width))}]

# Frozen outline, once the RTL is frozen: a derivative's from its settings,
# the block's from the environment
if {[info exists frozen_die] && [llength $frozen_die] == 2} {
    lassign $frozen_die ::env(FREEZE_DIE_WIDTH) ::env(FREEZE_DIE_HEIGHT)
}
if {[info exists ::env(FREEZE_DIE_WIDTH)] && $::env(FREEZE_DIE_WIDTH) ne ""} {
    set core_sites [expr {int(round(($::env(FREEZE_DIE_WIDTH) - 2 * $margin_x) / $site_width))}]
    set core_rows  [expr {int(round(($::env(FREEZE_DIE_HEIGHT) - 2 * $margin_y) / $row_height))}]
    puts "floorplan: frozen outline"
}

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core target %.1f um2" \
    $cell_area $sram_area $core_target]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
    $die_width $die_height $core_width $core_height $core_rows $core_sites]
puts [format "floorplan: utilization %.2f %%, aspect %.4f" \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}] \
    [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name

# --------------------------------------------------------------------------
# Tracks
# --------------------------------------------------------------------------
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# --------------------------------------------------------------------------
# SRAM banks
# --------------------------------------------------------------------------
# Each bank is R0, MX, R0, MX from the north. R0 has its pins on the south
# edge, so the top pair faces the north channel and the bottom pair the
# south channel. The outer macros are flush with the core edge and the
# middle pair stands back to back around the core's middle.
set macro_master [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
set core_middle [expr {$margin_y + $core_height / 2.0}]

proc on_grid {value} {
    expr {round($value * 200.0) / 200.0}
}

set bank_y [list \
    [on_grid [expr {$core_top - $macro_height}]] \
    [on_grid [expr {$core_middle + $macro_gap / 2.0}]] \
    [on_grid [expr {$core_middle - $macro_gap / 2.0 - $macro_height}]] \
    $core_bottom]
set channel_height [expr {[lindex $bank_y 2] - $macro_height - $core_bottom}]
puts [format "floorplan: macro %.2f x %.2f um, channels %.2f um high" \
    $macro_width $macro_height $channel_height]

# Macros by master and by the wrapper instance in their name
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "^${wrapper}\[./\]" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found for $wrapper"
    }
    return [lindex $found 0]
}

foreach bank [list $west_bank $east_bank] x [list $core_left [on_grid [expr {$core_right - $macro_width}]]] {
    foreach wrapper $bank y $bank_y orientation $bank_orientations {
        set inst [find_macro $wrapper]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts "floorplan: [$inst getName] at $x $y $orientation"
    }
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gap between the back-to-back pair of each bank
set west_right [expr {$core_left + $macro_width}]
set east_left  [on_grid [expr {$core_right - $macro_width}]]
set gap_bottom [expr {[lindex $bank_y 2] + $macro_height}]
set gap_top    [lindex $bank_y 1]
create_blockage -region [list $core_left $gap_bottom $west_right $gap_top]
create_blockage -region [list $east_left $gap_bottom $core_right $gap_top]

# The residual joins the header rebuild in the north-east channel and the
# tail store in the south-east channel, so a bus passes the inner edge of the
# east middle pair. The halo there is doubled to keep free tracks for it.
# A derivative may double the halo beside the west middle pair too
# (corridors in its settings).
set strip_bottom [expr {[lindex $bank_y 2] - $macro_halo}]
set strip_top    [expr {[lindex $bank_y 1] + $macro_height + $macro_halo}]
if {![info exists corridors]} {
    set corridors {east}
}
foreach side $corridors {
    if {$side eq "east"} {
        create_blockage -region [list [expr {$east_left - 2 * $macro_halo}] $strip_bottom \
            [expr {$east_left - $macro_halo}] $strip_top]
    } elseif {$side eq "west"} {
        create_blockage -region [list [expr {$west_right + $macro_halo}] $strip_bottom \
            [expr {$west_right + 2 * $macro_halo}] $strip_top]
    } else {
        error "floorplan: no corridor side $side"
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Pins keep the layer, rectangle and place that release 1.2 gave them, so
# the chip's nets to the macro stay as they are. The file holds that
# release's die, rows, SRAMs and pins; only the signal pins are read here.
set pin_stream [open $pin_file]
set in_pins 0
set name ""
set placed 0
while {[gets $pin_stream line] >= 0} {
    set line [string trim $line]
    if {[string match "PINS *" $line]} {
        set in_pins 1
    } elseif {$line eq "END PINS"} {
        set in_pins 0
    } elseif {!$in_pins} {
        continue
    } elseif {[regexp {^- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> pin special]} {
        set name [expr {$special eq "" ? $pin : ""}]
    } elseif {$name ne "" && [regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set rect [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> - x y orient]} {
        if {$orient ne "N"} {
            error "floorplan: pin $name has orientation $orient"
        }
        lassign $rect layer x1 y1 x2 y2
        set pin_dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x + ($x1 + $x2) / 2.0) / $pin_dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $pin_dbu}]] \
            -pin_size [list [expr {($x2 - $x1) / $pin_dbu}] [expr {($y2 - $y1) / $pin_dbu}]]
        incr placed
        set name ""
    }
}
close $pin_stream
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed pins in $pin_file, the netlist has [llength [$block getBTerms]]"
}
puts "floorplan: $placed pins placed from $pin_file"

save_checkpoint $::env(OUT)
write_def [file rootname $::env(OUT)].def
