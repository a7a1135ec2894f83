# ==========================================================================
# snapshots.tcl
# Cell, pin and wire snapshots for the ECO stages
# ==========================================================================

proc plain {name} {
    string map {\\ ""} $name
}

proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Checksum of each routed net's wire
proc wire_sums {} {
    set sums [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set data {}
        set count [$wire length]
        for {set index 0} {$index < $count} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set sums [$net getName] [zlib crc32 $data]
    }
    return $sums
}
