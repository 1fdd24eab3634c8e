# =============================================================================
# report.tcl : timing, clock and cell reports of a stage
# =============================================================================

# Setup is read at SS and hold at FF, in ps.
proc stage_slack {} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    return [list \
        wns  [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
        tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}] \
        hold [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
}

# Registers of the ports that a clock times, with their latency against the
# clock's mean at each corner. The worst offset is returned in ps.
proc port_register_offsets {clock ports report} {
    set pins {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set found [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach inst $found {
            if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
            foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
                dict set pins [get_full_name $pin] 1
            }
        }
    }

    set worst 0.0
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $latencies]
        set far ""
        set far_offset 0.0
        dict for {pin latency} $latencies {
            if {![dict exists $pins [get_full_name $pin]]} continue
            set offset [expr {abs($latency - $mean)}]
            if {$offset > $far_offset} {
                set far_offset $offset
                set far [get_full_name $pin]
            }
        }
        puts $report [format "%-9s %-4s mean %7.1f  port registers %4d  worst offset %5.1f  %s" \
            $clock $corner $mean [dict size $pins] $far_offset $far]
        set worst [expr {max($worst, $far_offset)}]
    }
    return $worst
}

proc vt_counts {file_name} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
        dict incr counts $vt
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $file_name w]
    foreach vt [lsort [dict keys $counts]] {
        puts $report [format "%-4s %7d %6.1f%%" $vt [dict get $counts $vt] \
            [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
    puts $report [format "%-4s %7d" all $total]
    close $report
}

# Writes the reports of a stage and prints its figures on one line.
proc stage_reports {out_dir stage} {
    set slack [stage_slack]
    set summary [open $out_dir/wns.rpt w]
    puts $summary [format "%-8s setup wns %.1f ps  tns %.1f ps (ss)  hold wns %.1f ps (ff)" \
        $stage [dict get $slack wns] [dict get $slack tns] [dict get $slack hold]]
    close $summary

    report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $out_dir/endpoints.rpt
    report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} > $out_dir/paths.rpt
    report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $out_dir/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
    report_design_area > $out_dir/area.rpt

    set clocks [open $out_dir/clocks.rpt w]
    set core_ports  {s_axis_* m_axis_*}
    set ring_ports  {ring_in_* ring_out_*}
    set core_offset [port_register_offsets clk $core_ports $clocks]
    set ring_offset [port_register_offsets ring_clk $ring_ports $clocks]
    close $clocks
    report_clock_latency >> $out_dir/clocks.rpt
    report_clock_skew >> $out_dir/clocks.rpt

    vt_counts $out_dir/vt.rpt

    puts [format "%s: wns %.1f tns %.1f hold %.1f port offset clk %.1f ring_clk %.1f" \
        $stage [dict get $slack wns] [dict get $slack tns] [dict get $slack hold] \
        $core_offset $ring_offset]
}
