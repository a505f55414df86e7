namespace eval ::scan {}

# the cell that drives a net, or its input port
proc ::scan::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

# the clock port behind a net, through buffers, inverters and clock gates, and
# whether it arrives inverted
proc ::scan::clock_root {net} {
    set inverted 0
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return [list [$driver getName] $inverted] }
        if {$kind ne "cell"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set input [$inst findITerm A]
        } elseif {[regexp {__(clk)?(buf|dlybuf)|__dly} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set input [$inst findITerm CLK]
        } else {
            return {}
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return {} }
    }
}

# the cell that drives a net, past buffers
proc ::scan::logic_driver {net} {
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} { return {} }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return {} }
    }
}

proc ::scan::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows of alternating direction, from south to north or back
proc ::scan::serpentine {units band upward} {
    set keyed {}
    foreach unit $units {
        set row [expr {[lindex $unit 1] / $band}]
        if {!$upward} { set row [expr {-$row}] }
        set along [expr {($row % 2) ? -[lindex $unit 0] : [lindex $unit 0]}]
        lappend keyed [list $row $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# a piece is walked from the unit nearest to where it joins the chain
proc ::scan::nearest_walk {units x y} {
    set walk {}
    while {[llength $units]} {
        set best 0
        set gap inf
        for {set index 0} {$index < [llength $units]} {incr index} {
            set unit [lindex $units $index]
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $gap} { set gap $distance; set best $index }
        }
        set unit [lindex $units $best]
        lappend walk $unit
        set units [lreplace $units $best $best]
        lassign $unit x y
    }
    return $walk
}

proc ::scan::output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $pin connect $net
    }
    return $net
}

proc ::scan::place_beside {cell inst} {
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
}

# the flow sources this beside its own variables, so the work runs in a scope of its own
apply {{} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kit sky130_fd_sc_hd
    set chain_count 8
    set main_clock clk
    set chain_file scan_chains.txt
    if {[info exists ::scan_chain_file]} { set chain_file $::scan_chain_file }

    # scan flops and their domains
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp "^${kit}__s(e)?df" [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} { error "scan stitch: [$inst getName] is clocked on the falling edge" }
        set root [clock_root [$clock_pin getNet]]
        if {![llength $root]} { error "scan stitch: no clock port found for [$inst getName]" }
        lassign $root port inverted
        if {$inverted} { error "scan stitch: [$inst getName] takes an inverted $port" }
        dict set flops $inst domain $port
        dict set flops $inst place [centre $inst]
    }
    set total [dict size $flops]
    if {!$total} { error "scan stitch: no scan flops" }

    # a synchroniser's first stage takes its data from another domain or a tie; it
    # is kept just ahead of its second stage, so that no chain or domain run ends on it
    set after {}
    dict for {inst facts} $flops {
        set source [logic_driver [[$inst findITerm D] getNet]]
        if {$source eq ""} continue
        set foreign [expr {[dict exists $flops $source] && [dict get $flops $source domain] ne [dict get $facts domain]}]
        set tied [regexp {__conb_} [[$source getMaster] getName]]
        if {!$foreign && !$tied} continue
        set readers {}
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
            lappend readers $load
        }
        if {[llength $readers] != 1} continue
        set next [[lindex $readers 0] getInst]
        if {![dict exists $flops $next] || [[[lindex $readers 0] getMTerm] getName] ne "D"} continue
        if {[dict get $flops $next domain] eq [dict get $facts domain]} { dict set after $inst $next }
    }

    # units of one flop, or of a first stage and its second
    set units {}
    set paired {}
    dict for {first second} $after { dict set paired $second 1 }
    dict for {inst facts} $flops {
        if {[dict exists $paired $inst] && ![dict exists $after $inst]} continue
        set members [list $inst]
        while {[dict exists $after [lindex $members end]]} {
            lappend members [dict get $after [lindex $members end]]
            if {[llength $members] > 4} break
        }
        lassign [dict get $facts place] x y
        lappend units [list $x $y [dict get $facts domain] $members]
    }

    # lengths, from which a chain strays by a synchroniser's stage at most
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lappend lengths [expr {$total / $chain_count + ($index < $total % $chain_count)}]
    }

    # other domains go whole into the chain of their strip, or in pieces where they
    # are too long, with main domain flops at both ends of every chain and of
    # every piece, so that a chain crosses only between the main clock and another
    set others {}
    set main {}
    foreach unit $units {
        if {[lindex $unit 2] eq $main_clock} {
            lappend main $unit
        } else {
            dict lappend others [lindex $unit 2] $unit
        }
    }
    set by_x [lsort -integer -index 0 $units]
    set pieces [lrepeat $chain_count {}]
    set taken [lrepeat $chain_count 0]
    dict for {domain members} $others {
        set members [lsort -integer -index 0 $members]
        set size 0
        foreach unit $members { incr size [llength [lindex $unit 3]] }
        set room [expr {[lindex $lengths 0] / 2}]
        set count [expr {($size + $room - 1) / $room}]
        set share [expr {($size + $count - 1) / $count}]
        set piece {}
        set filled 0
        foreach unit $members {
            lappend piece $unit
            incr filled [llength [lindex $unit 3]]
            if {$filled >= $share || $unit eq [lindex $members end]} {
                set x [expr {[tcl::mathop::+ {*}[lmap one $piece {lindex $one 0}]] / [llength $piece]}]
                set rank 0
                while {$rank < [llength $by_x] && [lindex $by_x $rank 0] < $x} { incr rank }
                set chain [expr {min($chain_count - 1, $rank * $chain_count / $total)}]
                set tries 0
                while {[lindex $taken $chain] + $filled > [lindex $lengths $chain] / 2} {
                    set chain [expr {($chain + 1) % $chain_count}]
                    if {[incr tries] > $chain_count} { error "scan stitch: the $domain flops fill more than half of every chain" }
                }
                lset pieces $chain [concat [lindex $pieces $chain] [list $piece]]
                lset taken $chain [expr {[lindex $taken $chain] + $filled}]
                set piece {}
                set filled 0
            }
        }
    }

    # main domain flops in strips from west to east
    set main [lsort -integer -index 0 $main]
    set strips {}
    set next 0
    set placed 0
    set wanted 0
    for {set index 0} {$index < $chain_count} {incr index} {
        incr wanted [expr {[lindex $lengths $index] - [lindex $taken $index]}]
        set strip {}
        while {$next < [llength $main] && ($placed < $wanted || $index == $chain_count - 1)} {
            set unit [lindex $main $next]
            lappend strip $unit
            incr placed [llength [lindex $unit 3]]
            incr next
        }
        if {[llength $strip] < 2} { error "scan stitch: chain $index has too few $main_clock flops" }
        lappend strips $strip
    }

    # pins placed before stitching decide which strip each chain takes
    set order {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set x $index
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] ne "NONE"} { set x [[$pin getBBox] xMin] }
        }
        lappend order [list $x $index]
    }
    set order [lmap item [lsort -integer -index 0 $order] { lindex $item 1 }]

    # a strip runs north on its west half and back south on its east half, in
    # bands of alternating direction, so that each chain starts and ends in the south
    set band [expr {20 * [$block getDbUnitsPerMicron]}]
    set chains [lrepeat $chain_count {}]
    for {set strip 0} {$strip < $chain_count} {incr strip} {
        set index [lindex $order $strip]
        set units [lindex $strips $strip]
        set middle [lindex [lsort -integer [lmap unit $units {lindex $unit 0}]] [expr {[llength $units] / 2}]]
        set west {}
        set east {}
        foreach unit $units {
            if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
        }
        set route [concat [serpentine $west $band 1] [serpentine $east $band 0]]
        foreach piece [lindex $pieces $strip] {
            set x [expr {[tcl::mathop::+ {*}[lmap unit $piece {lindex $unit 0}]] / [llength $piece]}]
            set y [expr {[tcl::mathop::+ {*}[lmap unit $piece {lindex $unit 1}]] / [llength $piece]}]
            set at 0
            set gap inf
            for {set position 1} {$position < [llength $route]} {incr position} {
                set unit [lindex $route $position]
                if {[lindex $unit 2] ne $main_clock} continue
                if {[lindex $route [expr {$position - 1}] 2] ne $main_clock} continue
                set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
                if {$distance < $gap} { set gap $distance; set at $position }
            }
            if {!$at} { error "scan stitch: chain $index has no place for a run of [lindex $piece 0 2] flops" }
            lassign [lindex $route [expr {$at - 1}]] x y
            set route [linsert $route $at {*}[nearest_walk $piece $x $y]]
        }
        set members {}
        foreach unit $route { lappend members {*}[lindex $unit 3] }
        lset chains $index $members
    }

    # stitching
    set lockup_master [$db findMaster ${kit}__dlxtn_1]
    set buffer_master [$db findMaster ${kit}__buf_2]
    set lockups 0

    for {set index 0} {$index < $chain_count} {incr index} {
        set members [lindex $chains $index]

        set input [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach load [$input getITerms] {
            if {[regexp {__buf_} [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
                set input [[[$load getInst] findITerm X] getNet]
            }
        }

        set previous ""
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            if {$previous eq ""} {
                $data connect $input
            } elseif {[dict get $flops $previous domain] ne [dict get $flops $inst domain]} {
                # a chain that changes clock holds its data for half a cycle in a
                # latch on the launching clock, so that skew between the trees
                # cannot race the shift
                set name "scan_lockup_${index}_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set net [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm D] connect [output_net $block $previous]
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $net
                $data connect $net
                place_beside $latch $previous
                incr lockups
            } else {
                $data connect [output_net $block $previous]
            }
            set previous $inst
        }

        # the scan output is tied low in the RTL; its driver now takes the last flop
        set output [[$block findBTerm "scan_out\[$index\]"] getNet]
        lassign [net_driver $output] kind driver
        if {$kind eq "cell" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            [$buffer findITerm A] disconnect
        } else {
            if {$kind eq "cell"} { $driver disconnect }
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
            [$buffer findITerm X] connect $output
        }
        [$buffer findITerm A] connect [output_net $block $previous]
        place_beside $buffer $previous
    }

    # ties left without loads
    foreach inst [$block getInsts] {
        if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
        set loads 0
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            lappend nets $net
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
    }

    # chain order, one line a chain: its index, then the flops from scan_in to scan_out
    set file [open $chain_file w]
    for {set index 0} {$index < $chain_count} {incr index} {
        puts $file [join [concat $index [lmap inst [lindex $chains $index] { string map {\\ ""} [$inst getName] }]] " "]
    }
    close $file

    set sizes [lmap members $chains { llength $members }]
    puts "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes], $lockups lockup latches; order in $chain_file"
} ::scan}
