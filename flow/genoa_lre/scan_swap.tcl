namespace eval ::scan {}

# the twin of the same drive, else the nearest drive that the kit has
proc ::scan::twin_master {db kit family drive} {
    set best ""
    set gap 1000
    foreach size {1 2 4 8} {
        set master [$db findMaster ${kit}__${family}_${size}]
        if {$master eq "NULL"} continue
        if {abs($size - $drive) < $gap} {
            set best $master
            set gap [expr {abs($size - $drive)}]
        }
    }
    if {$best eq ""} { error "scan swap: the kit has no $family" }
    return $best
}

# the flow sources this beside its own variables, so the work runs in a scope of its own
apply {{} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kit sky130_fd_sc_hd

    # scan twins of the kit's flops
    set twins {
        dfxtp sdfxtp
        dfxbp sdfxbp
        dfrtp sdfrtp
        dfrtn sdfrtn
        dfrbp sdfrbp
        dfstp sdfstp
        dfsbp sdfsbp
        dfbbp sdfbbp
        dfbbn sdfbbn
        edfxtp sedfxtp
        edfxbp sedfxbp
    }

    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} { error "scan swap: the port scan_en has no net" }

    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp "^${kit}__(\[a-z\]+)_(\[0-9\]+)\$" [[$inst getMaster] getName] -> family drive]} continue
        if {![dict exists $twins $family]} continue
        set master [twin_master $db $kit [dict get $twins $family] $drive]
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block $master "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set target [$scan_flop findITerm $pin]
            if {$target eq "NULL"} { error "scan swap: [$master getName] has no pin $pin of $name" }
            $target connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable

        # scan data loops back from the flop's own output until the chains are
        # stitched, which keeps the placer from pulling every flop to one tie net
        set output [[$scan_flop findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}__scan_q"]
            [$scan_flop findITerm Q] connect $output
        }
        [$scan_flop findITerm SCD] connect $output

        if {[$inst isPlaced]} {
            $scan_flop setLocation {*}[$inst getLocation]
            $scan_flop setOrient [$inst getOrient]
            $scan_flop setPlacementStatus [$inst getPlacementStatus]
        }
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    }

    set left {}
    foreach inst [$block getInsts] {
        if {[regexp "^${kit}__e?df" [[$inst getMaster] getName]]} { lappend left [$inst getName] }
    }
    if {[llength $left]} { error "scan swap: flops without a scan twin: [lrange $left 0 9]" }
    puts "scan swap: $swapped flops take scan twins"
} ::scan}
