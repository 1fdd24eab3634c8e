# =============================================================================
# check_vt.tcl : threshold-voltage shares of the placed cells
# =============================================================================

if {[info exists ::env(DEF)]} {
    set def_file $::env(DEF)
} elseif {[info exists ::env(PLACED_DEF)]} {
    set def_file $::env(PLACED_DEF)
} else {
    puts "FAIL  check_vt: set DEF or PLACED_DEF"
    exit 1
}
if {![file exists $def_file]} {
    puts "FAIL  check_vt: $def_file not found"
    exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $def_file

# =============================================================================
# Count
# =============================================================================

# Taps, fill and decap carry no logic and are left out, as are the macros.
set excluded_pattern {^(TAPCELL|FILLER|DECAP)}
set counts   [dict create R 0 L 0 SL 0]
set excluded [dict create]
set macros   0
set unknown  {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp $excluded_pattern $name -> kind]} {
        dict incr excluded $kind
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown $name
    }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts "FAIL  check_vt: no standard cells in $def_file"
    exit 1
}

# =============================================================================
# Report
# =============================================================================

puts "check_vt: $def_file"
puts [format "%-6s %8s %8s" flavour cells share]
foreach {vt label} {SL SLVT L LVT R RVT} {
    set share($label) [expr {100.0 * [dict get $counts $vt] / $total}]
    puts [format "%-6s %8d %7.2f%%" $label [dict get $counts $vt] $share($label)]
}
puts [format "%-6s %8d" all $total]
dict for {kind count} $excluded {
    puts [format "excluded %-8s %6d" $kind $count]
}
puts "excluded macros  $macros"

# =============================================================================
# Bars
# =============================================================================

set failures 0
foreach name [lsort -unique $unknown] {
    puts "FAIL  cell $name has no threshold flavour"
    incr failures
}

set slvt_max 25.0
if {[info exists ::env(SLVT_MAX)] && $::env(SLVT_MAX) ne ""} {
    set slvt_max $::env(SLVT_MAX)
}
if {$share(SLVT) > $slvt_max} {
    puts [format "FAIL  SLVT share %.2f%% above %.2f%%" $share(SLVT) $slvt_max]
    incr failures
} else {
    puts [format "PASS  SLVT share %.2f%% at most %.2f%%" $share(SLVT) $slvt_max]
}

if {[info exists ::env(RVT_MIN)] && $::env(RVT_MIN) ne ""} {
    if {$share(RVT) < $::env(RVT_MIN)} {
        puts [format "FAIL  RVT share %.2f%% below %.2f%%" $share(RVT) $::env(RVT_MIN)]
        incr failures
    } else {
        puts [format "PASS  RVT share %.2f%% at least %.2f%%" $share(RVT) $::env(RVT_MIN)]
    }
}

if {$failures > 0} {
    exit 1
}
