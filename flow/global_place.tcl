# ----------------------------------------------------------------------
# global_place.tcl
# Port registers in the north band, then global placement
# ----------------------------------------------------------------------

source flow/common.tcl
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Port band
# ----------------------------------------------------------------------

# The registers within a few cells of the stream ports stand in a band along the
# north edge, next to their pins. The band follows the swap, which made the scan
# flip-flops anew.
set inputs  {}
set outputs {}
foreach pattern $::env(PORT_BAND_PORTS) {
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
}
set levels $::env(PORT_BAND_LEVELS)
set near {}
if {[llength $inputs]} {
    lappend near {*}[get_fanout -from $inputs -endpoints_only -only_cells -levels $levels]
}
if {[llength $outputs]} {
    lappend near {*}[get_fanin -to $outputs -startpoints_only -only_cells -levels $levels]
}

set band_ports {}
foreach port [concat $inputs $outputs] {
    dict set band_ports [get_full_name $port] 1
}

# The pins of each register, found before placement's repair adds levels of buffers
proc band_pins {inst levels} {
    set ports {}
    foreach pin {D QN} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set pin_name "[$inst getName]/$pin"
        if {$pin eq "D"} {
            set found [get_fanin -to [get_pins $pin_name] -startpoints_only -levels $levels]
        } else {
            set found [get_fanout -from [get_pins $pin_name] -endpoints_only -levels $levels]
        }
        foreach object $found {
            set port [get_full_name $object]
            if {[$object is_top_level_port] && [dict exists $::band_ports $port]} { lappend ports $port }
        }
    }
    return $ports
}

set pins_of {}
foreach cell $near {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    dict set pins_of [$inst getName] [band_pins $inst $levels]
}
puts "Port band: [dict size $pins_of] registers within $levels cells of the stream ports"

# ----------------------------------------------------------------------
# Port registers at their pins
# ----------------------------------------------------------------------

# Each band register stands over the mean of its pins' places and is held there while
# the rest is placed around it, so that the logic between it and the spine takes the
# long wire, not the short budget at the pin. Legal placement settles them after the
# stitch.
proc port_x {ports} {
    set sum 0.0
    foreach port $ports {
        set bpin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        set sum  [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    expr {$sum / [llength $ports]}
}

set band_y [expr {[$core yMax] - round($::env(PORT_BAND) * $dbu / 2)}]
set held {}
dict for {name ports} $pins_of {
    if {![llength $ports]} continue
    set inst  [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set x [expr {round([port_x $ports] - $width / 2.0)}]
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - $width))}] $band_y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "Port band: [llength $held] registers held over their pins"

# ----------------------------------------------------------------------
# Logic that serves only the band
# ----------------------------------------------------------------------

# Left to the placer, the muxes in front of the band registers and the inverters
# and buffers between them and the output pins went to the spine, so each bit of a
# stream crossed the north row of lanes up to four times (run 52: 3,629 nets
# between band and spine for about 1,100 stream bits). The registers named by
# PORT_BAND_REGISTERS (the egress skid buffer) join the band, and so does every
# cell whose outputs reach only band cells and band pins. Each is held at the mean
# place of the band cells that it drives.
set band_registers {}
if {[info exists ::env(PORT_BAND_REGISTERS)]} { set band_registers $::env(PORT_BAND_REGISTERS) }
set band_feeders [expr {[info exists ::env(PORT_BAND_FEEDERS)] && $::env(PORT_BAND_FEEDERS)}]
set members [dict create]
foreach inst $held {
    dict set members [$inst getName] 1
}
foreach pattern $band_registers {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set members [$inst getName] 1
        }
    }
}

proc band_loads_only {inst members} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {![dict exists $::band_ports [$bterm getName]]} { return 0 }
            incr loads
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {![dict exists $members [[$load getInst] getName]]} { return 0 }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

proc band_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { lappend drivers [$driver getInst] }
        }
    }
    return $drivers
}

# Drivers of the band's output pins
set port_drivers {}
foreach port $outputs {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend port_drivers [$driver getInst] }
    }
}

set added {}
for {set level 0} {$band_feeders && $level < $levels} {incr level} {
    set found {}
    set drivers $port_drivers
    dict for {name -} $members {
        lappend drivers {*}[band_drivers [$block findInst $name]]
    }
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $members [$driver getName]]} continue
        if {[band_loads_only $driver $members]} { lappend found $driver }
    }
    if {![llength $found]} break
    foreach inst $found {
        if {![dict exists $members [$inst getName]]} {
            dict set members [$inst getName] 1
            lappend added $inst
        }
    }
}

foreach pattern $band_registers {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]
            && [$inst getPlacementStatus] ne "FIRM"} {
            lappend added $inst
        }
    }
}

# Places, loads first, since each cell stands by the band cells that it drives
proc band_place {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getInst] getPlacementStatus] ne "FIRM"} continue
            set sum [expr {$sum + [lindex [[$load getInst] getLocation] 0]}]
            incr count
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set sum [expr {$sum + [port_x [list [$bterm getName]]]}]
            incr count
        }
    }
    if {$count == 0} { return "" }
    expr {round($sum / $count)}
}

set pending $added
for {set pass 0} {$pass < 2 * $levels && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set x [band_place $inst]
        if {$x eq ""} { lappend left $inst; continue }
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - $width))}] $band_y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    set pending $left
}
puts "Port band: [expr {[llength $added] - [llength $pending]}] cells that serve only the band held with its registers, [llength $pending] without a place"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The band keeps them through repair and legal placement. Global placement once
# stopped with an internal error while the band's region held only fixed cells, so
# the region is made after it.
set region [odb::dbRegion_create $block port_band]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($::env(PORT_BAND) * $dbu)}] \
    [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region port_band]
foreach inst $held {
    $inst setPlacementStatus PLACED
    $group addInst $inst
}

save_stage
