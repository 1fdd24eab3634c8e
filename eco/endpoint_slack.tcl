# =============================================================================
# endpoint_slack.tcl : endpoint slack of the ECO's own timing
# =============================================================================

# Sourced by vt_swap.tcl before any swap. Writes every endpoint with setup
# or hold slack under the given bound, in ps, for each functional scene, so
# that the ECO's extraction can be set against sign-off's.

set bound 120.0
set table [open $::env(ECO_ENDPOINTS).new w]
puts $table [join {scene side endpoint slack_ps} \t]
set written 0
foreach scene {ss ff} {
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -scenes $scene \
                              -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1] {
            puts $table [join [list $scene $side [get_full_name [$path_end pin]] \
                [format %.3f [get_property $path_end slack]]] \t]
            incr written
        }
    }
}
close $table
if {$written == 0} {
    error "endpoint_slack: no endpoint under $bound ps"
}
file rename -force $::env(ECO_ENDPOINTS).new $::env(ECO_ENDPOINTS)
puts "endpoint_slack: $written endpoints under $bound ps"
