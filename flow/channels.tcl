# ----------------------------------------------------------------------
# channels.tcl
# Thin vertical layers closed in the channels between lanes
# ----------------------------------------------------------------------

# The channels between the lanes of a row hold no rows, so nets from the port
# band to the spine run about 127 um there with no repeater. The router put them
# on M3, whose resistance a micron is 2.9 times that of M7, and OpenRCX's
# extraction then read up to 167.6 ps at their loads (build of run 35). Global
# routing gets no capacity on CHANNEL_LAYERS in the channels, so those runs climb
# to M7, where the slew round can also widen them. The channels carry no pin.
# The region reaches CHANNEL_OVERLAP into the blocks on either side, whose own
# obstructions close these layers there anyway: the global routing cells that
# straddle a block's edge kept their M5 tracks, and with M7 over the lanes on
# alternate tracks (flow/route.tcl) the worst eight nets of run 43 ran 117 to
# 128 um of M5 along the channels' edges, at 2.7 to 3.1 kohm.

set channel_block [ord::get_db_block]
set channel_dbu   [$channel_block getDbUnitsPerMicron]
set channel_boxes {}
foreach inst [$channel_block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CHANNEL_MASTERS)} {
        lappend channel_boxes [$inst getBBox]
    }
}

set channel_count 0
foreach left $channel_boxes {
    foreach right $channel_boxes {
        set gap [expr {[$right xMin] - [$left xMax]}]
        if {$gap <= 0 || $gap > $::env(CHANNEL_MAX_WIDTH) * $channel_dbu} continue
        set bottom [expr {max([$left yMin], [$right yMin])}]
        set top    [expr {min([$left yMax], [$right yMax])}]
        if {$top <= $bottom} continue
        set region [list [expr {double([$left xMax]) / $channel_dbu - $::env(CHANNEL_OVERLAP)}] \
                         [expr {double($bottom) / $channel_dbu}] \
                         [expr {double([$right xMin]) / $channel_dbu + $::env(CHANNEL_OVERLAP)}] \
                         [expr {double($top) / $channel_dbu}]]
        foreach layer $::env(CHANNEL_LAYERS) {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
        incr channel_count
    }
}
puts "Channels: $channel_count closed on $::env(CHANNEL_LAYERS)"
