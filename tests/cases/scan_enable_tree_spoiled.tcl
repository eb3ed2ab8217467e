# Scan enable tree with one net freed

set ::clock_tree_built 1
source flow/load.tcl

# Free the first tree net, as a repair that took it over would leave it
[[ord::get_db_block] findNet scan_enable_tree_net_0] setDoNotTouch 0
estimate_parasitics -placement
source flow/report_stage.tcl
