# =============================================================================
# register_slack.tcl : setup slack at every register output
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACED_DB)
load_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set out [open $::env(SLACK_FILE) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} continue
    set pin [get_pins -quiet "$name/QN"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    lassign [$inst getLocation] x y
    puts $out [format "%s %.3f %.3f %s" [string map {\\ ""} $name] [expr {$x / $dbu}] [expr {$y / $dbu}] $slack]
}
close $out
