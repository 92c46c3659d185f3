# ----------------------------------------------------------------------
# reroute.tcl
# Incremental detailed route, nets in violations routed again
# ----------------------------------------------------------------------

proc incremental_route {report} {
    detailed_route -output_drc $report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) -verbose 1

    # The router can leave untouched nets shorted where it routes the changed ones
    # among them (run 33: eight nets in pairs over the north row, 1,055 shorts that
    # twenty iterations did not clear). Their wires are taken up and routed again,
    # twice at most.
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set channel [open $report]
        set text [read $channel]
        close $channel
        set nets [dict create]
        foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
        }
        if {[dict size $nets] == 0} break
        puts "Route: [dict size $nets] nets in violations are routed again (pass $pass)"
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $report \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    }

    check_route_clean $report
}

# A stage never passes a route with violations on: shorts that the slew round left
# on M7 reached the GDS and failed LVS (run 52).
proc check_route_clean {report} {
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    if {$count > 0} {
        error "Route: $count violations left (see $report)"
    }
    puts "Route: no violations left"
}
