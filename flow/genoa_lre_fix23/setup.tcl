# release 2.3 runs release 2.2's settings, constraints and stage scripts,
# linked from this folder
source [file join [file dirname [info script]] .. genoa_lre_fix setup.tcl]
set flow_dir $flow_root/flow/genoa_lre_fix23
