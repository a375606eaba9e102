# Allegheny-ACQ top, for synthesis and placement

# The functional constraints with test_mode and scan_en free, so that the flow also repairs shift
# and capture paths. Sign-off holds them by case analysis in each mode.
set test_controls_free 1
source [file join [file dirname [info script]] acq_func.sdc]

# Core clock in the band domains
# With test_mode free the core clock also reaches the band registers through their test clock
# muxes. A path from it to a band clock joins two clocks that a mux never passes together, so it
# is bounded by the band period and has no hold check.
set_max_delay -ignore_clock_latency 61.035 -from [get_clocks core_clk] -to [get_clocks {l5_clk s_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {l5_clk s_clk}]

# Band and APB inputs under the core clock
# These ports reach core clock registers only through a test clock mux. The shift mode times them
# at 25 MHz, so at the functional period their setup is left out here.
set_false_path -setup -from [get_ports {l5_i* l5_q* s_i* s_q* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] -to [get_clocks core_clk]
# Their hold in the shift mode is the shift mode's own: the band samples come straight into the
# capture registers, which the core clock reaches late through the mux, and missed hold by up to
# 64 ps at sign-off while the flow could not see them. They carry that mode's minimum delay too.
set_input_delay {*}$core -min 0.0 -add_delay [get_ports {l5_i* l5_q* s_i* s_q*}]

# Test ports at the shift rate
# Scan enable and the chains run through all four partitions and switch only in test, at 25 MHz.
# Their paths keep the shift mode's budget (40 ns less 1.2 ns of uncertainty and 16 ns outside)
# on top of the functional port delay, in place of one functional period.
set shift_budget [expr {40.0 - 1.2 - 16.0 + 3.810}]
set_max_delay $shift_budget -from [get_ports {test_mode scan_en scan_in*}]
set_max_delay $shift_budget -to [get_ports scan_out*]
