# Search partition, for synthesis and placement

# The functional constraints with test_mode_in and scan_en_in free, so that the flow also repairs
# shift paths and the scan enable network. Sign-off holds them by case analysis in each mode.
set test_controls_free 1
source [file join [file dirname [info script]] search_func.sdc]
