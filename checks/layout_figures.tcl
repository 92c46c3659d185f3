# ----------------------------------------------------------------------
# layout_figures.tcl
# Cell mix, hold cells, outline and channels of a level
# ----------------------------------------------------------------------

# The layout databases are written by a newer schema than the open tool
# reads, so the level is loaded from its DEF.
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts [format "figure die_width %.3f" [expr {[$die dx] / $dbu}]]
puts [format "figure die_height %.3f" [expr {[$die dy] / $dbu}]]

# ----------------------------------------------------------------------
# Cells by threshold, hold cells and utilization
# ----------------------------------------------------------------------

set counts           {R 0 L 0 SL 0}
set other            0
set cell_area        0.0
set hold_named_count 0
set hold_named_area  0.0
set hold_delay_count 0
set hold_delay_area  0.0
set used_area        0.0
set fill             0
set blocks           {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        incr fill
        continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
        dict lappend blocks $name $inst
        continue
    }
    if {[string match TAPCELL* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
        dict incr counts $threshold
    } else {
        incr other
    }

    # Hold cells by name and by master. Delay cells count whatever their name,
    # because repair leaves some under the names of the cells they replaced.
    if {[string match hold* [$inst getName]]} {
        incr hold_named_count
        set hold_named_area [expr {$hold_named_area + $area}]
    } elseif {[string match HB* $name]} {
        incr hold_delay_count
        set hold_delay_area [expr {$hold_delay_area + $area}]
    }
}
dict for {threshold count} $counts {
    puts "figure cells_$threshold $count"
}
puts "figure cells_other $other"
puts "figure fill_cells $fill"
puts [format "figure cell_area %.3f" $cell_area]
puts "figure hold_cells [expr {$hold_named_count + $hold_delay_count}]"
puts [format "figure hold_area %.3f" [expr {$hold_named_area + $hold_delay_area}]]
puts "figure hold_named_cells $hold_named_count"
puts [format "figure hold_named_area %.3f" $hold_named_area]
puts "figure hold_delay_cells $hold_delay_count"
puts [format "figure hold_delay_area %.3f" $hold_delay_area]
puts [format "figure core_area %.3f" [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]
puts [format "figure used_area %.3f" $used_area]
dict for {name instances} $blocks {
    puts "figure blocks_$name [llength $instances]"
}

# ----------------------------------------------------------------------
# Channels between blocks of one row
# ----------------------------------------------------------------------

# Blocks whose spans overlap in y share a row, and the gap to the next
# block east in that row is a channel.
if {[dict exists $blocks $::env(LAYOUT_BLOCK)]} {
    set boxes [lmap inst [dict get $blocks $::env(LAYOUT_BLOCK)] { $inst getBBox }]
    set channels {}
    foreach box $boxes {
        set nearest ""
        foreach other $boxes {
            if {$other eq $box} continue
            if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
            if {[$other xMin] < [$box xMax]} continue
            set gap [expr {[$other xMin] - [$box xMax]}]
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest ne ""} { lappend channels [expr {$nearest / $dbu}] }
    }
    puts "figure channels [llength $channels]"
    if {[llength $channels]} {
        puts [format "figure channel_widest %.3f" [tcl::mathfunc::max {*}$channels]]
        puts [format "figure channel_narrowest %.3f" [tcl::mathfunc::min {*}$channels]]
    }
}
