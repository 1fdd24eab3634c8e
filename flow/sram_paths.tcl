# =============================================================================
# sram_paths.tcl : SRAM clock arrival and the SRAM path groups in one corner
# =============================================================================

# For each SRAM: the early arrival of its clock pin, the mean early arrival
# of the registers that write it and of those that capture its read data,
# and the worst setup and hold of its input pins and of its read paths, on
# a SPEF of the layout. One corner per session.
#   SRAM_DB, SRAM_SPEF, SRAM_CORNER, SRAM_REPORT

source [file join [file dirname [info script]] setup.tcl]

foreach file [list $::env(SRAM_DB) $::env(SRAM_SPEF)] {
    if {![file isfile $file]} {
        error "sram_paths: no file at $file"
    }
}
if {[llength [dict keys $flow_corners]] != 1} {
    error "sram_paths: FLOW_CORNERS must name one corner, not $flow_corners"
}
set scene [lindex [dict keys $flow_corners] 0]

read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_spef $::env(SRAM_SPEF)
load_constraints
read_spef $::env(SRAM_SPEF)

# a SPEF of another layout leaves drivers partly annotated
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "sram_paths: cannot read the parasitic annotation report"
}
if {$partial > 0} {
    error "sram_paths: $partial drivers partly annotated by $::env(SRAM_SPEF), which belongs to another layout"
}

proc early_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::scene -digits 6 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "sram_paths: no clock arrival at $pin"
    }
    return $early
}

proc mean_arrival {insts} {
    set sum 0.0
    set count 0
    foreach inst $insts {
        if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            set sum [expr {$sum + [early_arrival [get_full_name $pin]]}]
            incr count
        }
    }
    if {$count == 0} {
        return [list 0 0.0]
    }
    return [list $count [expr {$sum / $count}]]
}

proc worst {side args} {
    set path_end [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1] 0]
    if {$path_end eq ""} {
        return -
    }
    return [format %.1f [get_property $path_end slack]]
}

set report [open $::env(SRAM_REPORT).new w]
puts $report "# database $::env(SRAM_DB)"
puts $report "# spef     $::env(SRAM_SPEF)"
puts $report "# corner   $scene"
puts $report [join {sram clock writers writer_mean readers reader_mean offset_write offset_read
                    in_setup in_hold read_setup read_hold} \t]
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [$inst getName]
    set clock [early_arrival $sram/$flow(sram_clock_pin)]
    set inputs [lmap pin [get_pins $sram/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq $flow(sram_clock_pin)} continue
        set pin
    }]
    set outputs [get_pins $sram/* -filter "direction == output"]
    lassign [mean_arrival [get_fanin -to $inputs -startpoints_only -only_cells]] writers writer_mean
    lassign [mean_arrival [get_fanout -from $outputs -endpoints_only -only_cells]] readers reader_mean
    if {$writers == 0 || $readers == 0} {
        error "sram_paths: $sram has $writers writers and $readers readers"
    }
    puts $report [join [list $sram [format %.1f $clock] $writers [format %.1f $writer_mean] \
        $readers [format %.1f $reader_mean] \
        [format %.1f [expr {$clock - $writer_mean}]] [format %.1f [expr {$clock - $reader_mean}]] \
        [worst max -to $inputs] [worst min -to $inputs] \
        [worst max -from [get_pins $sram/$flow(sram_clock_pin)]] \
        [worst min -from [get_pins $sram/$flow(sram_clock_pin)]]] \t]
    incr found
}
close $report
if {$found == 0} {
    error "sram_paths: no SRAM in $::env(SRAM_DB)"
}
file rename -force $::env(SRAM_REPORT).new $::env(SRAM_REPORT)
puts "sram_paths: $scene, $found SRAMs, report $::env(SRAM_REPORT)"
