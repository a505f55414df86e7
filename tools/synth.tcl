set settings [dict create -top "" -sdc "" -out "" -stages "" -threads 4 -keep_units 1 -margin 0.05]
set libraries {}
set lefs {}
set parameters {}
set boxes {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lib { set argv [lassign $argv value]; lappend libraries $value }
        -lef { set argv [lassign $argv value]; lappend lefs $value }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        -blackbox { set argv [lassign $argv value]; lappend boxes $value }
        -top - -sdc - -out - -stages - -threads - -keep_units - -margin {
            set argv [lassign $argv value]
            dict set settings $word $value
        }
        default { lappend sources $word }
    }
}
foreach key {-top -sdc -out} {
    if {[dict get $settings $key] eq ""} { error "synth.tcl: $key is required" }
}
set top [dict get $settings -top]
set netlist [dict get $settings -out]
set reports [file rootname $netlist].reports
file mkdir $reports
set_thread_count [dict get $settings -threads]

# libraries, standard cells first, since the first Liberty sets the units
foreach library $libraries { read_liberty $library }
foreach lef $lefs { read_lef $lef }

# cells that need their own supplies or that carry probe metal
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# and2_0 abutting o21ai_0, buf_1, a21boi_0 and other cells leaves a notch in
# the NPC layer under 0.27 um (rule npc.2)
set_dont_use {sky130_fd_sc_hd__and2_0}

# scan flops are left to the scan swap after the floorplan, which needs every
# register as a plain flop
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# sources
set options [list -top $top]
foreach parameter $parameters { lappend options -parameter $parameter }
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options $sources

# registers stay one to one with the text, in their own polarity, so that the
# netlist can be compared register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the units below the top keep their names as path prefixes in the flat netlist
if {[dict get $settings -keep_units]} {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff [dict get $settings -sdc]

# register paths are built with a share of the period to spare, for the scan
# multiplexers that layout adds (0.2 to 0.4 ns at the slow corner) and for wires
set_layout_estimate -figures [list derate [dict get $settings -margin]]

# kit cells instantiated by the text, clock gates among them, stay as written
set written [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
if {[llength $written]} { set_dont_touch $written }

set stages [dict get $settings -stages]
if {$stages ne ""} {
    file mkdir $stages
    synthesize -stages $stages
    write_hints $stages
} else {
    synthesize
}

write_netlist -flat -paths $netlist
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record -flat $reports/registers.tsv
