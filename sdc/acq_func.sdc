# Allegheny-ACQ top, functional mode

# Core clock
create_clock -name core_clk -period 9.524 [get_ports core_clk]
set_clock_uncertainty -setup 0.286 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Band clocks
create_clock -name l5_clk -period 61.035 [get_ports l5_clk]
create_clock -name s_clk -period 61.035 [get_ports s_clk]
set_clock_uncertainty -setup 1.831 [get_clocks {l5_clk s_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {l5_clk s_clk}]

# APB clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test controls
if {![info exists test_controls_free]} {
    # Functional use: test mode and scan enable are low, so each test clock mux passes its own clock.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # Both pass through each partition to the next on buffers, which its timing model gives as
    # plain arcs that carry no constant, so the later partitions' pins are held low as well.
    set_case_analysis 0 [get_pins {u_search_1/test_mode_in u_search_2/test_mode_in u_search_3/test_mode_in}]
    set_case_analysis 0 [get_pins {u_search_1/scan_en_in u_search_2/scan_en_in u_search_3/scan_en_in}]
    # A scan chain runs from core clock registers into band registers' scan inputs. These take
    # nothing while scan_en is low, and the cells' checks on them do not follow scan_en, so the
    # hops are bounded by the band period and have no hold check here; the shift mode times them
    # on one clock. No other core clock path reaches a band register, since the capture takes
    # only its band's pins.
    # Scan flops come in after synthesis, so a netlist without them has no such pins.
    set band_scan_inputs [get_pins -quiet -of_objects [all_registers -clock [get_clocks {l5_clk s_clk}]] -filter "lib_pin_name == SCD"]
    if {[llength $band_scan_inputs] > 0} {
        set_max_delay -ignore_clock_latency 61.035 -from [get_clocks core_clk] -to $band_scan_inputs
        set_false_path -hold -from [get_clocks core_clk] -to $band_scan_inputs
    }
}

# On-chip variation, on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk l5_clk s_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# West edge: band samples, against the band clock at its pin
set_input_delay -clock l5_clk -min 3.0 [get_ports {l5_i* l5_q*}]
set_input_delay -clock l5_clk -max 27.0 [get_ports {l5_i* l5_q*}]
set_input_delay -clock s_clk -min 3.0 [get_ports {s_i* s_q*}]
set_input_delay -clock s_clk -max 27.0 [get_ports {s_i* s_q*}]

# North edge: result records
set_input_delay {*}$core -max 3.8 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.8 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data*}]

# South edge: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# South edge: restricted-service code stream and interrupt
set stream_inputs [get_ports {rs_valid rs_first rs_tag* rs_chip*}]
set stream_outputs [get_ports {rs_req rs_req_id* rs_req_band rs_req_tag* rs_ready irq}]
set_input_delay {*}$core -max 4.8 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 4.8 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# South edge: test ports, at 40% of the period
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 3.810 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 3.810 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# South edge: resets
# Each reset pin reaches only reset synchronizers, one of them in the core domain, so its path is
# bounded by the core period. It has no hold check. The synchronizers time its release, and a
# register that must act on another domain's reset takes the assertion at a clock edge through a
# flop that the reset clears or, on the APB side, comes to the same outcome from either value.
set resets [get_ports {core_rst_n l5_rst_n s_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 9.524 -from $resets
set_false_path -hold -from $resets

# Band write pointers into the core
# Only the Gray write pointer crosses, through two-flop synchronizers. Bounding each bit by one
# core period keeps the skew between its bits far below the eight band cycles between pointer
# changes, so the core never samples a pointer two codes away.
set_max_delay -ignore_clock_latency 9.524 -from [get_clocks {l5_clk s_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {l5_clk s_clk}] -to [get_clocks core_clk]

# APB bridge, request and held address and data into the core
# The held words are bounded by one core period, so they settle before the request has passed
# its two synchronizer flops.
set_max_delay -ignore_clock_latency 9.524 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# APB bridge, acknowledge and held response back to the APB side
# The same rule, with one APB period as the bound.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
