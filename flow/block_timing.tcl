# ----------------------------------------------------------------------
# block_timing.tcl
# Hardened blocks' clock arrival against the top's registers
# ----------------------------------------------------------------------

# Rising clock-tree-path delay of a block's clock pin, interpolated at a slew
proc block_insertion {lib_file cell pin kind slew} {
    if {![info exists ::block_lib_text($lib_file)]} {
        set channel [open $lib_file]
        set ::block_lib_text($lib_file) [read $channel]
        close $channel
    }
    set text $::block_lib_text($lib_file)
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} { set start [string first "cell ($cell)" $text] }
    if {$start < 0} { error "block_clock: no cell $cell in $lib_file" }
    set start [string first "pin(\"$pin\")" $text $start]
    if {$start < 0} { error "block_clock: no pin $pin of $cell in $lib_file" }
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0} { error "block_clock: no ${kind}_clock_tree_path on $cell/$pin in $lib_file" }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "block_clock: no rising table for ${kind}_clock_tree_path in $lib_file"
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
        error "block_clock: no template $template in $lib_file"
    }
    set index  [split $index ,]
    set values [split $values ,]
    if {$slew <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$slew <= $x1 || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# Mean of early and late rising arrival at a pin in one scene
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
        error "block_clock: no rising arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc top_register_mean {scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(BLOCK_CLOCK)]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(BLOCK_CLOCK_MASTERS)} continue
        set sum [expr {$sum + [rise_arrival $pin $scene]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Lane registers' mean arrival less the top registers' mean, at each scene
proc block_offsets {inst} {
    set pin [get_pins [get_name $inst]/$::env(BLOCK_CLOCK_PIN)]
    set master [get_property $inst ref_name]
    set offsets {}
    foreach scene {slow fast} lib_file [list $::env(BLOCK_CLOCK_LIB_SLOW) $::env(BLOCK_CLOCK_LIB_FAST)] {
        set slew [get_property $pin slew_max_rise]
        set inside [expr {([block_insertion $lib_file $master $::env(BLOCK_CLOCK_PIN) min $slew] + \
                           [block_insertion $lib_file $master $::env(BLOCK_CLOCK_PIN) max $slew]) / 2.0}]
        lappend offsets [expr {[rise_arrival $pin $scene] + $inside - $::top_mean($scene)}]
    }
    return $offsets
}
