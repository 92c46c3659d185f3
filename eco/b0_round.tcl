# ----------------------------------------------------------------------
# b0_round.tcl
# Hold and transition repair of one B0 round
# ----------------------------------------------------------------------

source eco/b0_common.tcl

# ----------------------------------------------------------------------
# A0 layout on the extraction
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
read_db $::env(B0_DB_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(CHANNEL_LAYERS) ne ""} {
    source flow/channels.tcl
}

# The kit has one set of RC rules, so both corners read the same extraction.
read_spef -corner slow $::env(B0_RCX_SPEF)
read_spef -corner fast $::env(B0_RCX_SPEF)
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
b0_figures before

# ----------------------------------------------------------------------
# Held cells and nets
# ----------------------------------------------------------------------

# The clock trees stay as built: their nets, buffers, gates and sinks are marked
# untouchable for the repair, and only those that were not already are released
# afterwards. Sinks are held too, since the frozen tree counts their places.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "B0 round: [llength $held] clock nets and cells held"

# Each cell's place and master, fill aside, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental

# Transition first, on scan_en's tree too, with its case analysis lifted as in A0
set_max_transition $::env(B0_REPAIR_SLEW) [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Nets that repair cannot buffer, over the blocks or between the memories, get a
# wider spacing on B0_WIDE_LAYERS and are routed again. Wider wires were written at the
# least width with the default spacing, and coupled more into the unchanged nets
# beside them (top, first trial: 44 pins from about 70 ps to as much as 170 ps).
with_output_to_variable text { report_check_types -max_slew -violators }
set wide [dict create]
if {$::env(B0_WIDE_SPACING) eq ""} { set text "" }
foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set net [pin_net [lindex $line 0]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    dict set wide [$net getName] $net
}
if {[dict size $wide]} {
    set layers $::env(B0_WIDE_LAYERS)
    set rule b0_wide
    for {set count 2} {[$block findNonDefaultRule $rule] ne "NULL"} {incr count} {
        set rule b0_wide$count
    }
    create_ndr -name $rule -width [list $layers $::env(B0_WIDE_WIDTH)] \
        -spacing [list $layers $::env(B0_WIDE_SPACING)]
    dict for {name net} $wide {
        assign_ndr -ndr $rule -net $name
    }
}
puts "B0 round: [dict size $wide] nets widened: [join [dict keys $wide] {, }]"
puts "figure nets_widened [dict size $wide]"
set_max_transition $::env(B0_MAX_SLEW) [current_design]

# Hold, on the B0 uncertainty, then setup only if the repair took it below zero
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) {*}$::env(B0_HOLD_OPTIONS) {*}$::env(B0_REPAIR_OPTIONS)
if {[last_word {report_worst_slack -max -digits 2}] < 0} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp {*}$::env(B0_REPAIR_OPTIONS)
}

# ----------------------------------------------------------------------
# Legalization of the new and resized cells alone
# ----------------------------------------------------------------------

set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {![dict exists $cells_before $name] \
            || [lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Fill is taken out around the changed cells, as far as legalization may move them,
# and put back afterwards under its own name where they leave it room.
set unit  [$block getDbUnitsPerMicron]
set reach [expr {round(([lindex $::env(B0_MAX_DISPLACEMENT) 0] + 1) * $unit)}]
set bin   [expr {10 * $unit}]
set windows [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set i [expr {[lindex $window 0] / $bin}]} {$i <= [lindex $window 2] / $bin} {incr i} {
        for {set j [expr {[lindex $window 1] / $bin}]} {$j <= [lindex $window 3] / $bin} {incr j} {
            dict lappend windows $i,$j $window
        }
    }
}
# The fill that stays is locked with the unchanged cells.
set fill {}
if {[dict size $windows]} {
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        set near {}
        foreach x [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
            foreach y [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
                if {[dict exists $windows $x,$y]} { lappend near {*}[dict get $windows $x,$y] }
            }
        }
        set inside 0
        foreach window $near {
            if {[$box xMin] < [lindex $window 2] && [$box xMax] > [lindex $window 0] \
                    && [$box yMin] < [lindex $window 3] && [$box yMax] > [lindex $window 1]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
            odb::dbInst_destroy $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
puts "B0 round: [llength $changed] cells to legalize, [llength $fill] fill cells taken out around them"

if {[llength $changed]} {
    detailed_placement -max_displacement $::env(B0_MAX_DISPLACEMENT)
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach object $held {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $wide {
    dict set touched $name $net
}
set cleared 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "figure nets_touched [dict size $touched]"
puts "figure wires_cleared $cleared"

global_route -end_incremental
# The flow's incremental route, which routes the nets of any violation again
source flow/reroute.tcl
if {[dict size $touched]} {
    incremental_route $::env(B0_REPORTS)/b0_route_drc.rpt
}

# ----------------------------------------------------------------------
# Fill and supply
# ----------------------------------------------------------------------

# Rows of the cells that changed, as spans by their lower edge
set spans [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] x y
    if {[list $x $y] ne [$inst getLocation]} {
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set db [ord::get_db]
set masters [dict create]
set restored 0
foreach item $fill {
    lassign $item name master orient x y
    if {![dict exists $masters $master]} {
        dict set masters $master [$db findMaster $master]
    }
    set cell [dict get $masters $master]
    set right [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "figure fill_removed [expr {[llength $fill] - $restored}]"
filler_placement -prefix B0FILL_ $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $::env(B0_REPORTS)/b0_placement.rpt

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set largest 0.0
set largest_cell none
set unit [$block getDbUnitsPerMicron]
set names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    dict set names $name 1
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] x y master
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        incr moved
        set distance [expr {hypot($new_x - $x, $new_y - $y) / double($unit)}]
        if {$distance > $largest} {
            set largest $distance
            set largest_cell $name
        }
    }
}
set removed 0
dict for {name place} $cells_before {
    if {![dict exists $names $name]} { incr removed }
}
set counted 0
dict for {name place} $cells_before {
    if {![string match TAPCELL* [lindex $place 2]]} { incr counted }
}
puts "figure cells_a0 $counted"
puts "figure cells_added $added"
puts "figure cells_resized $resized"
puts "figure cells_moved $moved"
puts "figure cells_removed $removed"
puts "figure largest_move_um [format %.3f $largest]"
puts "figure largest_move_cell $largest_cell"

# ----------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written before it.
set root [file rootname $::env(B0_DB_OUT)]
write_db  $::env(B0_DB_OUT)
write_def $root.def
write_verilog $root.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $root.spef
