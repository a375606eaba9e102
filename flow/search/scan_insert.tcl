# Search partition scan flops
source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
source flow/search/settings.tcl

open_stage 1_floorplan
swap_scan_flops scan_en_in
save_stage 2_scan
