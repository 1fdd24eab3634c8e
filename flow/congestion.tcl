# =============================================================================
# congestion.tcl : global routing usage of each gcell and layer
# =============================================================================
# CONGESTION_DB  : database after global routing (the route stage's
#                  global database)
# CONGESTION_TSV : output, one line per gcell and signal layer with usage
#                  and capacity in tracks, and the macro outlines

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    error "congestion: $::env(CONGESTION_DB) holds no gcell grid; it was not globally routed"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
if {[llength $xs] < 3 || [llength $ys] < 3} {
    error "congestion: gcell grid of [llength $xs] by [llength $ys] lines"
}

# The signal layers of the flow, M2 to M7 as settings.tcl gives them
if {![regexp {^M(\d+)-M(\d+)$} $flow(signal_layers) -> low high]} {
    error "congestion: signal layers '$flow(signal_layers)' not of the form Mi-Mj"
}

set out [open $::env(CONGESTION_TSV) w]
puts $out "# gcells [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}], layers M$low-M$high, um"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $out [format "macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
# Routing obstructions on the lower signal layers, such as the keep-out
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M$low"} continue
    puts $out [format "blockage\t%.3f\t%.3f\t%.3f\t%.3f" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set total_capacity 0
for {set m $low} {$m <= $high} {incr m} {
    set layer [$tech findLayer M$m]
    if {$layer eq "NULL" || $layer eq ""} {
        error "congestion: no layer M$m"
    }
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [expr {[lindex $xs $i] / double($dbu)}]
        set x1 [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage    [$grid getUsage $layer $i $j]
            set total_capacity [expr {$total_capacity + $capacity}]
            puts $out [format "gcell\tM%d\t%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g" $m \
                $x0 [expr {[lindex $ys $j] / double($dbu)}] \
                $x1 [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] $usage $capacity]
        }
    }
}
close $out
if {$total_capacity <= 0} {
    error "congestion: the gcell grid holds no capacity"
}
puts "congestion: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells on M$low-M$high written"
