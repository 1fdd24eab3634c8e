# =============================================================================
# handoff.tcl : abstract, netlist, parasitics and timing views
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# A session with HANDOFF_CORNER writes the Liberty view of that corner alone,
# because with several corners loaded every view gets the slow corner's
# clock-to-output. Without it the session writes the physical views.
set corner ""
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
}

# The views name the block's cell HANDOFF_CELL, so that one chip library can
# hold the engine and a derivative of the same netlist. The layout tool
# writes the design's own name, so a derivative's views are written in the
# work folder and copied with the cell renamed.
set cell $flow(top)
if {[info exists ::env(HANDOFF_CELL)] && $::env(HANDOFF_CELL) ne ""} {
    set cell $::env(HANDOFF_CELL)
}
set raw_dir [expr {$cell eq $flow(top) ? $out_dir : "$out_dir/work/raw"}]
file mkdir $raw_dir

proc rename_cell {from to patterns} {
    global flow cell
    set channel [open $from]
    set text [read $channel]
    close $channel
    foreach pattern $patterns {
        set text [regsub -all -line [string map [list NAME $flow(top)] $pattern] $text "\\1$cell\\2"]
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}

# =============================================================================
# Technology and cell views
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# =============================================================================
# Physical views
# =============================================================================

if {$corner eq ""} {
    read_db $::env(HANDOFF_DB)

    # Every layer that the block uses is blocked over the whole die, which
    # holds the keep-out on M1 to M4 too. The chip routes around the block.
    write_abstract_lef -bloat_occupied_layers $raw_dir/$flow(top).lef
    write_verilog -remove_cells {FILLER* DECAP*} $raw_dir/$flow(top).v

    # The technology LEF gives the cuts no resistance, so they take the via
    # values of the kit's wire estimates, in ohms. V9 has none there and
    # takes that of V8.
    foreach {layer ohms} {
        V1 17.2   V2 17.2   V3 17.2
        V4 11.8   V5 11.8
        V6 8.2    V7 8.2
        V8 6.3    V9 6.3
    } {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # The kit's rules hold a single process corner, so one extraction serves
    # the timing views of every corner.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $raw_dir/$flow(top).spef

    if {$cell ne $flow(top)} {
        rename_cell $raw_dir/$flow(top).lef $out_dir/$cell.lef {{^(\s*(?:MACRO|END)\s+)NAME(\s*)$}}
        rename_cell $raw_dir/$flow(top).v $out_dir/$cell.v {{^(\s*module\s+)NAME(\s*\()}}
        rename_cell $raw_dir/$flow(top).spef $out_dir/$cell.spef {{^(\*DESIGN\s+")NAME(")}}
    }

    set die [[ord::get_db_block] getDieArea]
    puts [format "handoff: die %.3f x %.3f um, %d ports" \
        [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] \
        [llength [[ord::get_db_block] getBTerms]]]
    exit
}

# =============================================================================
# Timing view of one corner
# =============================================================================

set cell_libraries {
    INVBUF 220122
    SIMPLE 211120
    AO     211120
    OA     211120
}
foreach vt {LVT SLVT RVT} {
    foreach {group date} $cell_libraries {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# typical only, under the derate of the constraints
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(HANDOFF_DB)
read_spef $raw_dir/$flow(top).spef

# The functional constraints without their input drivers, since the model
# would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

puts [format "handoff %s: mean arrival clk %.1f ps, ring_clk %.1f ps" \
    $corner [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]

set model_file $out_dir/work/${cell}_$corner.model.lib
file mkdir [file dirname $model_file]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $model_file

# =============================================================================
# Derates of the clock-to-output arcs
# =============================================================================

# The model writer leaves the derates of the constraints off the
# clock-to-output arcs, while its setup and hold checks carry them. Every
# delay of such an arc takes the same factor, so the delay tables of each
# rising_edge group are scaled here, the early group (the one with an
# sdf_cond) by the early derate. The factors are those of the functional
# constraints, and the Liberty check compares the result with the block.
set derate_early 0.95
set derate_late  1.05

proc scale_numbers {line factor} {
    set result ""
    set start 0
    foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $line] {
        lassign $range first last
        append result [string range $line $start [expr {$first - 1}]]
        append result [format %.3f [expr {[string range $line $first $last] * $factor}]]
        set start [expr {$last + 1}]
    }
    append result [string range $line $start end]
}

set model [open $model_file]
set view [open $out_dir/${cell}_$corner.lib w]
set role ""
set early 0
set factor ""
set scaled 0
while {[gets $model line] >= 0} {
    if {[regexp {^\s*timing\s*\(\)\s*\{} $line]} {
        set role ""
        set early 0
    }
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> role
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    }
    if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line] && $role eq "rising_edge"} {
        set factor [expr {$early ? $derate_early : $derate_late}]
        incr scaled
    } elseif {$factor ne "" && [regexp {^\s*\}\s*$} $line]} {
        set factor ""
    } elseif {$factor ne "" && [regexp {^\s*("|values\s*\()} $line]} {
        set line [scale_numbers $line $factor]
    }
    puts $view $line
}
close $model
close $view
puts "handoff $corner: $scaled clock-to-output tables derated"
