# ============================================================================
# spare_cells.tcl   Spare cell groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Standard-cell area of a tile
# ----------------------------------------------------------------------------

# Row area inside the box, in dbu squared
proc row_area_in {x0 y0 x1 y1} {
    set area 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + double($w) * $h}]
        }
    }
    return $area
}

# The row nearest the point that holds a run of the given width clear of
# every macro, with the run's start, as {row x}
proc nearest_row_run {x y width} {
    set best ""
    set best_distance 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set run_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($run_x + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $run_x]
            set best_distance $distance
        }
    }
    return $best
}

# Share of each tile's placed cells that belong to the units where late
# changes land, by tile column and row
proc late_change_shares {pitch} {
    global spare_dense_units
    set core [[block] getCoreArea]
    set cells [dict create]
    set late [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set tile [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
        dict incr cells $tile
        foreach unit $spare_dense_units {
            if {[string match "$unit.*" [$inst getName]]} {
                dict incr late $tile
                break
            }
        }
    }
    set shares [dict create]
    dict for {tile count} $cells {
        dict set shares $tile [expr {([dict exists $late $tile] ? [dict get $late $tile] : 0) / double($count)}]
    }
    return $shares
}

# Whether the tile lies on the core edge beside a pin of a port where late
# changes land
proc ports_along {x0 y0 x1 y1} {
    global spare_dense_ports
    set core [[block] getCoreArea]
    foreach bterm [[block] getBTerms] {
        set listed 0
        foreach pattern $spare_dense_ports {
            if {[string match $pattern [$bterm getName]]} {
                set listed 1
            }
        }
        if {!$listed} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {($y0 == [$core yMin] && $y < $y0 && $x >= $x0 && $x < $x1) ||
                ($y1 == [$core yMax] && $y > $y1 && $x >= $x0 && $x < $x1) ||
                ($x0 == [$core xMin] && $x < $x0 && $y >= $y0 && $y < $y1) ||
                ($x1 == [$core xMax] && $x > $x1 && $y >= $y0 && $y < $y1)} {
                return 1
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# One group at the point: its cells side by side in the nearest row run,
# every input on one of the group's tie-low nets, every output open
proc place_spare_group {index x y region} {
    global spare_group spare_ties_per_group spare_report_lines
    set prefix [format "spare_g%03d" $index]

    set width 0
    foreach {kind name} $spare_group {
        incr width [[spare_master $name] getWidth]
    }
    set run [nearest_row_run $x $y $width]
    if {$run eq ""} {
        return 0
    }
    lassign $run row run_x
    set row_y [[$row getBBox] yMin]

    # Tie cells first, one low net for each share of the inputs
    set ties {}
    for {set tie 0} {$tie < $spare_ties_per_group} {incr tie} {
        set inst [odb::dbInst_create [block] [spare_master TIELOx1_ASAP7_75t_L] ${prefix}_tielo$tie]
        set net [odb::dbNet_create [block] ${prefix}_lo$tie]
        [$inst findITerm L] connect $net
        lappend ties $inst $net
    }
    set tie_high [odb::dbInst_create [block] [spare_master TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]

    set cells {}
    foreach {inst net} $ties {
        lappend cells $inst
    }
    lappend cells $tie_high
    set count 0
    foreach {kind name} $spare_group {
        set inst [odb::dbInst_create [block] [spare_master $name] ${prefix}_$kind]
        set net [lindex $ties [expr {2 * ($count % $spare_ties_per_group) + 1}]]
        foreach iterm [input_pins $inst] {
            $iterm connect $net
        }
        lappend cells $inst
        incr count
    }

    foreach {inst net} $ties {
        $net setDoNotTouch 1
    }

    # Side by side along the run
    set cursor $run_x
    foreach inst $cells {
        set master [$inst getMaster]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        incr cursor [$master getWidth]
        lappend spare_report_lines [format "%-22s %-24s %-6s %9.3f %9.3f" [$inst getName] [$master getName] $region \
            [to_microns [lindex [$inst getLocation] 0]] [to_microns $row_y]]
    }
    return 1
}

# Groups on the tile grid over the standard-cell area. A tile where late
# changes land, by its cells or by the ports on its edge, holds four groups
# on the half-pitch grid.
proc place_spare_cells {} {
    global spare_pitch spare_min_row_share spare_dense_share spare_report_lines
    set spare_report_lines {}
    set core [[block] getCoreArea]
    set pitch [to_dbu $spare_pitch]
    set half [expr {$pitch / 2}]
    set shares [late_change_shares $pitch]
    set index 0
    set dense_tiles 0
    set tiles 0
    for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch} {
        for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch} {
            set x1 [expr {min($x0 + $pitch, [$core xMax])}]
            set y1 [expr {min($y0 + $pitch, [$core yMax])}]
            if {[row_area_in $x0 $y0 $x1 $y1] < $spare_min_row_share * double($x1 - $x0) * ($y1 - $y0)} {
                continue
            }
            incr tiles
            set tile [list [expr {($x0 - [$core xMin]) / $pitch}] [expr {($y0 - [$core yMin]) / $pitch}]]
            set late [expr {[dict exists $shares $tile] && [dict get $shares $tile] >= $spare_dense_share}]
            if {$late || [ports_along $x0 $y0 $x1 $y1]} {
                incr dense_tiles
                foreach {dx dy} [list 1 1 3 1 1 3 3 3] {
                    set x [expr {$x0 + $dx * $half / 2}]
                    set y [expr {$y0 + $dy * $half / 2}]
                    if {$x < $x1 && $y < $y1} {
                        incr index [place_spare_group $index $x $y dense]
                    }
                }
            } else {
                incr index [place_spare_group $index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] base]
            }
        }
    }
    puts "Spare cells: $index groups in $tiles tiles, $dense_tiles of them dense, [llength $spare_report_lines] cells"
    report_to spare_cells.rpt {
        puts [format "%-22s %-24s %-6s %9s %9s" instance master region x y]
        foreach line $spare_report_lines {
            puts $line
        }
    }
}
