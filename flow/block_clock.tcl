# ----------------------------------------------------------------------
# block_clock.tcl
# Hardened blocks' clock pins against the top's registers
# ----------------------------------------------------------------------

# The tree builder balances a block's clock pin by the latest register inside it
# (max_clock_tree_path). In the lane the earliest and latest registers lie 113 ps
# apart at SS, so that left the lanes' registers 44 ps ahead of the top's. Each block
# pin is delayed here by a chain of clock buffers until the middle of its view's
# earliest and latest insertion meets the top registers' mean arrival, as closely
# as one buffer allows at both corners.

source flow/block_timing.tcl

# ----------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------

estimate_parasitics -placement
foreach scene {slow fast} {
    set ::top_mean($scene) [top_register_mean $scene]
}
puts [format "Top registers' mean clock arrival: %.1f ps slow, %.1f ps fast" $::top_mean(slow) $::top_mean(fast)]

set dbu [$block getDbUnitsPerMicron]
foreach inst [get_cells -filter "ref_name =~ [join $::env(BLOCK_CLOCK_MASTERS) |]" *] {
    set name [get_name $inst]
    set pin [get_pins $name/$::env(BLOCK_CLOCK_PIN)]
    set box [[[$block findInst $name] findITerm $::env(BLOCK_CLOCK_PIN)] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lassign [block_offsets $inst] slow fast
    puts [format "%s before: %+.1f ps slow, %+.1f ps fast" $name $slow $fast]

    # Buffers go in one at a time at the pin, each ahead of the last, while the block
    # is behind at a corner by more than the tolerance. One that leaves the worse
    # corner further from the top's registers than before comes out again.
    set count 0
    while {min($slow, $fast) < -$::env(BLOCK_CLOCK_TOLERANCE) && $count < $::env(BLOCK_CLOCK_MAX_BUFFERS)} {
        set tag [regsub -all {[^A-Za-z0-9_]} $name _]_clock_delay
        set buffer [insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin \
            -location $location -buffer_name $tag -net_name ${tag}_net]
        set buffer_name [get_name $buffer]
        estimate_parasitics -placement
        lassign [block_offsets $inst] next_slow next_fast
        if {max(abs($next_slow), abs($next_fast)) >= max(abs($slow), abs($fast))} {
            if {[$block findInst $buffer_name] eq "NULL"} { error "block_clock: no buffer $buffer_name to take out" }
            remove_buffers $buffer_name
            estimate_parasitics -placement
            break
        }
        set_dont_touch $buffer
        lassign [list $next_slow $next_fast] slow fast
        incr count
    }
    puts [format "%s after %d buffers: %+.1f ps slow, %+.1f ps fast" $name $count $slow $fast]
}
