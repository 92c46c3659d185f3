# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist and views
# ----------------------------------------------------------------------

set step $::env(STAGE_STEP)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# A view is written with its own corner alone: with several loaded, every view
# took the slow corner's clock-to-output.
if {$step eq "view"} {
    set corner_libs [dict create slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
    foreach lib $::env([dict get $corner_libs $::env(VIEW_CORNER)]) {
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}
read_db $::env(STAGE_IN)

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

if {$step eq "fill"} {
    filler_placement $::env(FILL_CELLS)
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement
    write_db  $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
    exit
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
    file mkdir [file dirname $::env(STAGE_OUT)]
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
    exit
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The views' constraints have no driving cell on the ports, which the model would
# otherwise count into every arc.
if {$step eq "view"} {
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_OPTIONS)
    file mkdir [file dirname $::env(STAGE_OUT)]
    write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(STAGE_OUT)
    exit
}

# ----------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------

# A net inside the design may carry the name of a port that it does not reach, as
# the scan stitch left some. The netlist writer renames such a net and the SPEF
# writer does not, so it is renamed here for both.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]inner"
    }
}

# Extraction drops the router's patches, so the database is written before it.
set root [file rootname $::env(STAGE_OUT)]
write_db  $::env(STAGE_OUT)
write_def $root.def
write_verilog $root.v

# Shorts left by the router stand in its own report, and these figures are read
# despite them. The constraints follow extraction, so that the port budgets count
# from the mean arrival of the extracted tree.
extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_OPTIONS)
write_spef $root.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set reports $::env(REPORTS)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
    report_check_types -max_delay -min_delay -scenes $corner -digits 1 > $reports/final_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt

# The case analysis on scan_en hides its tree from the report above.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/final_limits_scan_en.txt
set_case_analysis 0 [get_ports scan_en]
report_clock_skew -digits 1
report_clock_skew -digits 1 > $reports/final_skew.txt
report_design_area
report_design_area > $reports/final_area.txt

# Clock arrival at each hardened block's clock pin, latest at the slow corner and
# earliest at the fast one
set arrivals [open $reports/final_block_clocks.txt w]
puts $arrivals [format "%-24s %8s %8s" pin "slow ps" "fast ps"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(CLOCK_DETACHED)} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
        set pin [get_pins "[get_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
        puts $arrivals [format "%-24s %8.1f %8.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
close $arrivals

# Second stepping's transition and hold margin
set_max_transition $::env(REPAIR_SLEW) [current_design]
report_check_types -max_slew -violators > $reports/final_slew_stepping.txt
report_checks -path_delay min -scenes fast -slack_max $::env(HOLD_TARGET) -group_path_count 100000 \
    -endpoint_path_count 1 -format end > $reports/final_hold_stepping.txt

# Threshold mix and hold cells, fill and taps aside
set mix   {R 0 L 0 SL 0}
set total 0
set area  0.0
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr mix $vt
        incr total
    }
    # Delay cells count as hold cells whatever their names
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
set summary [open $reports/final_cells.txt w]
dict for {vt count} $mix {
    puts $summary [format "%-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "hold  %7d  %5.1f%% of %.0f um2 cell area" $hold_count [expr {100.0 * $hold_area / $area}] $area]
close $summary
puts [format "Threshold mix: SLVT %.1f%% of %d cells" [expr {100.0 * [dict get $mix SL] / $total}] $total]
puts [format "Hold cells: %d, %.1f um2, %.1f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
