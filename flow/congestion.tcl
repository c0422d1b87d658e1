# Global route of the placed design, for its congestion map (outside CI)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set out $::env(PLACE_OUT)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
