# ============================================================================
# congestion.tcl   Global route usage of each gcell, as a table
# ============================================================================

# Run with CONGESTION_DB naming a stage database that holds global routes
# and CONGESTION_TABLE the file to write

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(CONGESTION_DB) holds no gcell grid, so it has no global routes"
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level < [[$tech findLayer $min_layer] getRoutingLevel] || $level > [[$tech findLayer $max_layer] getRoutingLevel]} {
        continue
    }
    lappend layers $layer
}

set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set table [open $::env(CONGESTION_TABLE).partial w]
puts $table "# die [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
puts $table "# x [lmap x $xs { expr {double($x) / $dbu} }]"
puts $table "# y [lmap y $ys { expr {double($y) / $dbu} }]"

# Macros and the keep-out for the picture
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $table [format "# macro %.3f %.3f %.3f %.3f" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $keepout_layer} {
        puts $table [format "# keepout %.3f %.3f" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}

# Tracks and usage summed over the layers of each direction
puts $table "column row horizontal_capacity horizontal_usage vertical_capacity vertical_usage"
set columns [expr {[llength $xs] - 1}]
set rows    [expr {[llength $ys] - 1}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set sums {HORIZONTAL {0 0} VERTICAL {0 0}}
        foreach layer $layers {
            set direction [$layer getDirection]
            lassign [dict get $sums $direction] capacity usage
            dict set sums $direction [list \
                [expr {$capacity + [$grid getCapacity $layer $column $row]}] \
                [expr {$usage + [$grid getUsage $layer $column $row]}]]
        }
        puts $table "$column $row [dict get $sums HORIZONTAL] [dict get $sums VERTICAL]"
    }
}
close $table
file rename -force $::env(CONGESTION_TABLE).partial $::env(CONGESTION_TABLE)
