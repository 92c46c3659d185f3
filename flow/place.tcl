# ----------------------------------------------------------------------
# place.tcl
# Legal placement, repair and placed timing
# ----------------------------------------------------------------------

source flow/common.tcl
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Port band
# ----------------------------------------------------------------------

# The band's region kept every other cell out, so the tree builder and repair put
# the band's clock and net buffers across the lane row from it, with wires of
# 140 um. Once its registers stand legally in the band, the region goes.
set block [ord::get_db_block]
detailed_placement
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# ----------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------

# Ports take buffers. Repair alone buffered only part of the handshake inputs'
# loads (in_tvalid, out_tready) and left a gate on the port, and the lane's
# stat_valid left its gate straight on the pin. The port buffers are held as
# they are, so that hold repair cannot turn them into delay cells, which sign-off
# does not count as buffers.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports {*}$::env(PORT_BUFFERS)
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# scan_en is held by case analysis in both modes, so repair would leave its tree
# unbuffered. The case is lifted for design repair alone and set again as the
# functional constraints have it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
if {$::env(PLACE_REPAIR_TIMING)} {
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
}
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS)

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1              > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area
report_design_area > $reports/place_area.txt

# Threshold mix; SLVT may take at most 28% of the cells
set mix {R 0 L 0 SL 0}
set total 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr mix $vt
        incr total
    }
}
set summary [open $reports/place_vt.txt w]
dict for {vt count} $mix {
    puts $summary [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary
puts [format "Threshold mix: SLVT %.1f%% of %d cells" [expr {100.0 * [dict get $mix SL] / $total}] $total]

save_stage

# ----------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------

# Placed views, with ideal clocks and estimated wires, let the top start early.
if {$::env(WRITE_ABSTRACT)} {
    file mkdir $::env(RESULTS)/placed
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/placed/$::env(DESIGN).lef
    write_timing_model -library_name $::env(DESIGN) $::env(RESULTS)/placed/$::env(DESIGN)_slow.lib
}

# ----------------------------------------------------------------------
# Trial route
# ----------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
