source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# timing of the patched layout, extracted with the updated rules. A miss could
# be mended only by a spare buf_4 or clkdlybuf4s50_2 or by a wire on another
# layer; the stage stops on any miss and shows the paths through the patch
load_eco_stage $build_dir/antenna.odb
extract_corners repair
report_eco repair "extracted, updated rules"

set out [open $report_dir/repair_patch_paths.rpt w]
set misses 0
foreach net [lsort [lmap net [[ord::get_db_block] getNets] {
    expr {[string match eco12_* [$net getName]] ? [$net getName] : [continue]}}]] {
  foreach {scene delay check} {slow max setup fast min hold} {
    set paths [find_timing_paths -through [get_nets $net] -scene $scene -path_delay $delay -group_path_count 1]
    if {$paths eq ""} {
      puts $out [format "%-28s %-6s no timed path" $net $check]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $out [format "%-28s %-6s %8.3f ns  %s -> %s" $net $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr misses
    }
  }
}
close $out
set in [open $report_dir/repair_patch_paths.rpt]
puts [read $in]
close $in

set failing 0
set in [open $report_dir/repair_summary.rpt]
foreach line [split [read $in] \n] {
  if {[regexp {^\S+\s+(setup ss|hold ff)\s+(-\d+\.\d+)} $line]} {
    incr failing
  }
  if {[regexp {^limit violations\s+slew (\d+), capacitance (\d+), fanout (\d+)} $line -> slew cap fanout]} {
    incr failing [expr {$slew + $cap + $fanout}]
  }
}
close $in
save_stage repair
if {$misses > 0 || $failing > 0} {
  error "timing misses after the patch: $misses on patch paths, $failing path groups and limit violations"
}
puts "no timing miss; no spare buffer or layer change needed"
