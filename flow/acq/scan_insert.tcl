# Top level scan flops
source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
source flow/acq/settings.tcl

open_stage 1_floorplan
swap_scan_flops scan_en
save_stage 2_scan
