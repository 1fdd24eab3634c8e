# =============================================================================
# metal_slack.tcl : setup slack of every net of the base, for the patch
# =============================================================================
# A net that the patch taps gains a load. Nets with little setup slack in
# the base are left alone: the patch takes their values from further back.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(BASE_DB)
set ::clock_tree_built 1
load_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set out [open $::env(SLACK_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        puts $out "[$net getName] $slack"
    }
}
close $out
