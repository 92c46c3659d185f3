# ----------------------------------------------------------------------
# clock_trim.tcl
# Threshold trim of the blocks' clock delay chains
# ----------------------------------------------------------------------

# The delay chains of flow/block_clock.tcl step by one RVT BUFx4, about 30 ps at
# SS, and the routed lanes' registers ended from -11.9 to +19.0 ps against the
# top's (run 36). On the extracted routed layout, each chain buffer here takes the
# threshold (R, L or SL, one footprint and one set of pins) that brings its block
# nearest the top's registers at both corners. A block still early by more than the
# tolerance takes one more buffer at its pin, and the thresholds are chosen again.
# The post-route repair follows, so hold at the blocks' ports is repaired on the
# trimmed clocks. Sourced by repair.tcl after its snapshot, so that a swapped or
# added buffer counts as a changed cell and its nets are routed again.

source flow/block_timing.tcl

# ----------------------------------------------------------------------
# Chains and their cells
# ----------------------------------------------------------------------

# Delay buffers ahead of a block's clock pin, nearest the pin first
proc chain_buffers {inst} {
    set block [ord::get_db_block]
    set buffers {}
    set iterm [[$block findInst [get_name $inst]] findITerm $::env(BLOCK_CLOCK_PIN)]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match *_clock_delay* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        lappend buffers $buffer
        set iterm [$buffer findITerm A]
    }
    return $buffers
}

# Masters that share a cell's footprint and pins in every threshold
proc threshold_masters {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
        error "clock_trim: [$master getName] has no threshold suffix"
    }
    set masters {}
    foreach vt {R L SL} {
        set other [[ord::get_db] findMaster $stem$vt]
        if {$other eq "NULL"} continue
        if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
            error "clock_trim: $stem$vt and [$master getName] differ in size"
        }
        lappend masters [$other getName]
    }
    return $masters
}

proc set_master {buffer master} {
    set name [$buffer getName]
    if {[[$buffer getMaster] getName] eq $master} return
    unset_dont_touch [get_cells $name]
    if {![replace_cell [get_cells $name] [get_lib_cells */$master]]} {
        error "clock_trim: $name cannot take $master"
    }
    set_dont_touch [get_cells $name]
}

# ----------------------------------------------------------------------
# Choice of thresholds
# ----------------------------------------------------------------------

# Every combination of thresholds over the chain is timed; the one that leaves the
# worse corner nearest the top's registers is kept. Returns that error and the
# offsets.
proc choose_thresholds {inst buffers} {
    set choices [list {}]
    foreach buffer $buffers {
        set next {}
        foreach choice $choices {
            foreach master [threshold_masters [$buffer getMaster]] {
                lappend next [concat $choice [list $master]]
            }
        }
        set choices $next
    }
    set best {}
    set best_error Inf
    foreach choice $choices {
        foreach buffer $buffers master $choice {
            set_master $buffer $master
        }
        lassign [block_offsets $inst] slow fast
        set error [expr {max(abs($slow), abs($fast))}]
        if {$error < $best_error - 0.05} {
            set best $choice
            set best_error $error
            set best_offsets [list $slow $fast]
        }
    }
    foreach buffer $buffers master $best {
        set_master $buffer $master
    }
    return [list $best_error {*}$best_offsets]
}

# ----------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------

foreach scene {slow fast} {
    set ::top_mean($scene) [top_register_mean $scene]
}
puts [format "Clock trim: top registers' mean clock arrival %.1f ps slow, %.1f ps fast" \
    $::top_mean(slow) $::top_mean(fast)]

set dbu [$block getDbUnitsPerMicron]
set trim_report [open $reports/clock_trim.txt w]
puts $trim_report "Offsets of each block's registers from the top's, ps, before and after the trim"
puts $trim_report [format "%-20s %8s %8s %8s %8s  %s" block "SS" "FF" "SS" "FF" "chain, pin first"]
foreach inst [get_cells -filter "ref_name =~ [join $::env(BLOCK_CLOCK_MASTERS) |]" *] {
    set name [get_name $inst]
    set buffers [chain_buffers $inst]
    lassign [block_offsets $inst] start_slow start_fast
    lassign [choose_thresholds $inst $buffers] error slow fast

    # One more buffer goes in at the pin while the block stays early; it comes out
    # again if no choice of thresholds then brings the block nearer.
    while {min($slow, $fast) < -$::env(BLOCK_CLOCK_TOLERANCE) && $error > $::env(BLOCK_CLOCK_TOLERANCE) \
            && [llength $buffers] < $::env(BLOCK_CLOCK_MAX_BUFFERS)} {
        set pin [get_pins $name/$::env(BLOCK_CLOCK_PIN)]
        set box [[[$block findInst $name] findITerm $::env(BLOCK_CLOCK_PIN)] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set tag [regsub -all {[^A-Za-z0-9_]} $name _]_clock_delay_trim
        set buffer [insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin \
            -location $location -buffer_name $tag -net_name ${tag}_net]
        set added [$block findInst [get_name $buffer]]
        set_dont_touch $buffer
        lassign [choose_thresholds $inst [concat [list $added] $buffers]] next_error next_slow next_fast
        if {$next_error >= $error} {
            unset_dont_touch $buffer
            remove_buffers [get_name $buffer]
            lassign [choose_thresholds $inst $buffers] error slow fast
            break
        }
        set buffers [concat [list $added] $buffers]
        lassign [list $next_error $next_slow $next_fast] error slow fast
    }

    set chain {}
    foreach buffer $buffers {
        lappend chain "[$buffer getName] [[$buffer getMaster] getName]"
    }
    puts [format "Clock trim: %s %+.1f/%+.1f ps before, %+.1f/%+.1f ps after (slow/fast), %d buffers" \
        $name $start_slow $start_fast $slow $fast [llength $buffers]]
    puts $trim_report [format "%-20s %+8.1f %+8.1f %+8.1f %+8.1f  %s" \
        $name $start_slow $start_fast $slow $fast [join $chain {, }]]
}
close $trim_report
