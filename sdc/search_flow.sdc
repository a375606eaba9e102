# Search partition, for synthesis and placement

# The functional constraints with scan_en_in free, so that the flow also repairs shift paths
# and the scan enable network. Sign-off holds both test controls by case analysis in each mode.
set test_controls_free 1
source [file join [file dirname [info script]] search_func.sdc]

# Test mode is held in both modes (0 in function, 1 in shift, where it only holds the resets
# off). Left free, it was timed into every reset pin and to rst_out_n at -2.5 ns, and repair
# strung some 3,000 buffers on those paths.
set_case_analysis 0 [get_ports test_mode_in]
