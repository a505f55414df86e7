source $flow_root/flow/genoa_lre/scan_stitch.tcl

# the spare groups take their places here, after the chains and before
# legalisation, so that the tree builder finds the spare flops among its sinks
source $flow_root/eco/spares/groups.tcl
source $flow_dir/spares.tcl
