source [file join [file dirname [info script]] .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl

# the frozen layout as it stands, timed on the updated kit
if {![info exists ::env(ECO_START_DB)]} {
  error "ECO_START_DB names no frozen database"
}
load_eco_stage $::env(ECO_START_DB)
write_design_lists before
extract_corners before
report_eco before "extracted, updated rules"
save_stage before
