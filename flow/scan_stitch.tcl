# Scan stitching after global placement

source $::env(SFB_FLOW)/padding.tcl

# Stitch at the top level, because the flow sources this file inside a procedure and the script's procedures share
# its variables
set ::env(CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
uplevel #0 [list source [file join [file dirname $::env(SFB_FLOW)] scripts scan_stitch.tcl]]
