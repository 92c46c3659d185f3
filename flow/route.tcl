# ----------------------------------------------------------------------
# route.tcl
# Global routing with repair, then detailed routing
# ----------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_max_transition $::env(REPAIR_SLEW) [current_design]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(CHANNEL_LAYERS) ne ""} {
    source flow/channels.tcl
}
source flow/reroute.tcl

set reports $::env(REPORTS)

proc report_stage {name} {
    set reports $::env(REPORTS)
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/${name}_paths.txt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.txt
    report_design_area
}

if {$::env(STAGE_STEP) eq "global"} {

    # ------------------------------------------------------------------
    # Code table pin edges
    # ------------------------------------------------------------------

    # The code tables' M4 pins are 24 nm squares at the macro's edge, and its M4
    # supply bars start 24 nm behind them, outside its obstruction. The router
    # dropped vias onto the pins from M5 and put minimum-area patches between pins
    # and bars, which shorted them. The strip is blocked on M4, and on M5 over the
    # pins too, so that every pin is reached along M4 from outside.
    set block [ord::get_db_block]
    set m4    [[ord::get_db_tech] findLayer M4]
    set m5    [[ord::get_db_tech] findLayer M5]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(TABLE_PIN_MASTERS)} continue
        set box  [$inst getBBox]
        set xmin [$box xMin]
        set xmax [$box xMax]
        set lefts  {}
        set rights {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lappend lefts  [[$iterm getBBox] xMin]
            lappend rights [[$iterm getBBox] xMax]
        }
        set depth [expr {round($::env(TABLE_PIN_STRIP) * [$block getDbUnitsPerMicron])}]
        if {[tcl::mathfunc::min {*}$lefts] - $xmin < $xmax - [tcl::mathfunc::max {*}$rights]} {
            odb::dbObstruction_create $block $m4 [tcl::mathfunc::max {*}$rights] [$box yMin] \
                [expr {$xmin + $depth}] [$box yMax]
            odb::dbObstruction_create $block $m5 $xmin [$box yMin] [expr {$xmin + $depth}] [$box yMax]
        } else {
            odb::dbObstruction_create $block $m4 [expr {$xmax - $depth}] [$box yMin] \
                [tcl::mathfunc::min {*}$lefts] [$box yMax]
            odb::dbObstruction_create $block $m5 [expr {$xmax - $depth}] [$box yMin] $xmax [$box yMax]
        }
    }

    # ------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------

    global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage global_route_before

    # ------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------

    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)

    # Hold repair put delay cells straight on output ports, about 20 um from their
    # pins, and left their slew up to 180 ps, so the design is repaired once more.
    repair_design
    detailed_placement
    global_route -end_incremental
    check_placement

    estimate_parasitics -global_routing
    report_clock_skew -digits 1
    report_stage global_route

} else {

    # ------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------

    # ------------------------------------------------------------------
    # Alternate tracks over the hardened blocks
    # ------------------------------------------------------------------

    # The nets from the port band to the spine run about 128 um on M7 over the
    # north row of lanes with no repeater. On OpenRCX's extraction of run 39 the
    # worst of them carried 27 to 35 fF, of which 20 to 29 fF was coupling to
    # neighbouring M7 runs at the least spacing; a net whose coupling rose from
    # 5.3 to 31.2 fF when it was routed again went from 65.9 to 163.4 ps at its
    # load. Every other track of CROSSING_LAYERS over each row of blocks and its
    # channels is therefore blocked, so that two runs there stand at least two
    # pitches apart. Tracks within CROSSING_STRAP_SPACING of a supply strap on
    # the layer stay open, since a strap is wider than the least width. The
    # tracks are blocked after global routing, which has room enough on M7 (10%
    # used): blocked before it, the global router's congestion passes took nets
    # round the lanes and left setup at -396.9 ps ahead of repair, against
    # -66.3 ps (run 41). The blockages stay in the database, so every later
    # routing pass keeps to them.
    if {$::env(CROSSING_LAYERS) ne ""} {
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set rows  [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $::env(CHANNEL_MASTERS)} continue
            set box [$inst getBBox]
            set key [list [$box yMin] [$box yMax]]
            set lo  [$box xMin]
            set hi  [$box xMax]
            if {[dict exists $rows $key]} {
                lassign [dict get $rows $key] old_lo old_hi
                set lo [expr {min($lo, $old_lo)}]
                set hi [expr {max($hi, $old_hi)}]
            }
            dict set rows $key [list $lo $hi]
        }
        set clear [expr {round($::env(CROSSING_STRAP_SPACING) * $dbu)}]
        foreach name $::env(CROSSING_LAYERS) {
            set layer [[ord::get_db_tech] findLayer $name]
            set half  [expr {[$layer getWidth] / 2}]
            set straps {}
            foreach net [$block getNets] {
                if {![$net isSpecial]} continue
                foreach swire [$net getSWires] {
                    foreach sbox [$swire getWires] {
                        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
                        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
            # The clock nets' rule asks twice the spacing, which a wire between two
            # blocked tracks lacks, so the router wrote clock wires over the lanes
            # with the default spacing beside other nets, and a clock pin read
            # 85.8 ps against 80 ps (run 42). The tracks of a clock net's global
            # route on the layer, and the track on either side, stay open.
            set pitch [$layer getPitch]
            set clocks {}
            foreach net [$block getNets] {
                if {[$net getSigType] ne "CLOCK"} continue
                foreach guide [$net getGuides] {
                    if {[$guide getLayer] ne $layer} continue
                    set gbox [$guide getBox]
                    lappend clocks [list [$gbox xMin] [$gbox yMin] [$gbox xMax] [$gbox yMax]]
                }
            }
            set tracks [[$block findTrackGrid $layer] getGridX]
            set count 0
            dict for {key span} $rows {
                lassign $key ylo yhi
                lassign $span xlo xhi
                # Supply shapes and clock routes over this row, as the x intervals in
                # which no track is blocked
                set keep {}
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sy1 <= $ylo || $sy0 >= $yhi} continue
                    lappend keep [list [expr {$sx0 - $clear - $half}] [expr {$sx1 + $clear + $half}]]
                }
                foreach guide $clocks {
                    lassign $guide gx0 gy0 gx1 gy1
                    if {$gy1 <= $ylo || $gy0 >= $yhi} continue
                    lappend keep [list [expr {$gx0 - $pitch - 1}] [expr {$gx1 + $pitch + 1}]]
                }
                set keep [lsort -integer -index 0 $keep]
                set next 0
                for {set index 1} {$index < [llength $tracks]} {incr index 2} {
                    set x [lindex $tracks $index]
                    if {$x - $half < $xlo || $x + $half > $xhi} continue
                    while {$next < [llength $keep] && [lindex $keep $next 1] <= $x} { incr next }
                    set near 0
                    for {set k $next} {$k < [llength $keep] && [lindex $keep $k 0] < $x} {incr k} {
                        if {[lindex $keep $k 1] > $x} { set near 1; break }
                    }
                    if {$near} continue
                    odb::dbObstruction_create $block $layer [expr {$x - $half}] $ylo [expr {$x + $half}] $yhi
                    incr count
                }
            }
            puts "Crossing tracks: $count $name tracks blocked over [dict size $rows] rows of blocks"
        }
    }

    detailed_route -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    check_route_clean $reports/route_drc.rpt
}

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
