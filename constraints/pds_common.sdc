# CLOCKS
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.2 [current_design]
set_max_fanout 8 [current_design]

# MODE
# Held constant in each sign-off mode and left free in the flow.
if {$scan_state ne "free"} {
    set_case_analysis $scan_state [get_ports scan_en]
    set_case_analysis $scan_state [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports pix_out_*]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set apb_outside [at_mean_arrival apb_clk]

# PIXEL STREAM
set_input_delay {*}$pix_outside -max $pix_in_max [get_ports pix_in_*]
set_input_delay {*}$pix_outside -min 0.0 [get_ports pix_in_*]
set_output_delay {*}$pix_outside -max $pix_out_max [get_ports pix_out_*]
set_output_delay {*}$pix_outside -min 0.0 [get_ports pix_out_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_in_max $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_out_max $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN
# Chains 0 to 6 shift on pix_clk and chain 7 on apb_clk.
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pix_scan_budget [expr {0.25 * $pix_period}]
set apb_scan_budget [expr {0.25 * $apb_period}]
set_input_delay {*}$pix_outside -max $pix_scan_budget $pix_scan_in
set_input_delay {*}$pix_outside -min 0.0 $pix_scan_in
set_output_delay {*}$pix_outside -max $pix_scan_budget $pix_scan_out
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# The enables reach both domains.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$pix_outside -max $pix_scan_budget $scan_controls
set_input_delay {*}$pix_outside -min 0.0 $scan_controls
set_input_delay {*}$apb_outside -max $apb_scan_budget -add_delay $scan_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_controls

# Both sign-off modes hold the enables constant, so neither times a path
# from them. In test, scan_en changes between the last shift edge and the
# capture edge, so the flow, which leaves both free, bounds them to one shift
# period.
if {$scan_state eq "free"} {
    set_max_delay $shift_period -from $scan_controls
}

# RESETS
set_input_delay {*}$pix_outside -max [expr {0.25 * $pix_period}] [get_ports pix_rst_n]
set_input_delay {*}$pix_outside -min 0.0 [get_ports pix_rst_n]
set_input_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports apb_presetn]

# Both resets are asserted asynchronously and released through a synchronizer
# of each clock that they reach (apb_presetn also resets the pixel side of the
# status transfer), so the pin only needs its assertion bounded to one pixel
# clock period. With
# scan_mode at 1 the pin reaches every flip-flop of its domain, which only
# shift mode times, at its own period. The flow, with scan_mode free, keeps
# the functional bound to the synchronizers and the shift bound elsewhere.
set reset_pins [get_ports {pix_rst_n apb_presetn}]
if {$scan_state eq "free"} {
    set_max_delay -ignore_clock_latency $shift_period -from $reset_pins
    set_max_delay -ignore_clock_latency $pix_period -from $reset_pins \
        -to [get_cells {u_pix_rst_sync.sync_* u_apb_rst_sync.sync_* u_status_rst_sync.sync_*}]
} else {
    set_max_delay -ignore_clock_latency $pix_period -from $reset_pins
}
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
# Every crossing is bounded to one pixel clock period, the faster clock. The
# handshake synchronizers then see each request within one sample, and the
# qualified data below settle long before the two synchronizer stages and the
# delay stage release the load or the status copy. The clocks are
# asynchronous, so the hold check is removed from each crossing.

# Update request and its acknowledge into the synchronizers
set apb_to_pix_sync [get_pins {u_regs.u_request_sync.sync_meta*/D u_regs.u_status_acknowledge_sync.sync_meta*/D}]
set pix_to_apb_sync [get_pins {u_regs.u_acknowledge_sync.sync_meta*/D u_regs.u_status_request_sync.sync_meta*/D}]
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks apb_clk] -to $apb_to_pix_sync
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_pix_sync
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks pix_clk] -to $pix_to_apb_sync
set_false_path -hold -from [get_clocks pix_clk] -to $pix_to_apb_sync

# Staging data into the active copy, loaded only while the request is held
set staging [get_cells {u_regs.width_stage* u_regs.enable_stage* u_regs.noise_a_stage* u_regs.noise_b_stage* u_regs.noise_c_stage* u_regs.weight_stage* u_regs.bias_stage*}]
set active_copy [get_cells u_regs.cfg_*]
set_max_delay -ignore_clock_latency $pix_period -from $staging -to $active_copy
set_false_path -hold -from $staging -to $active_copy

# Status holding register into the APB status copy. It is held from the
# request until the acknowledge, and only apb_presetn, which resets both sides
# of the transfer, clears the handshake.
set status_hold [get_cells u_regs.status_hold*]
set status_copy [get_cells u_regs.status_copy*]
set_max_delay -ignore_clock_latency $pix_period -from $status_hold -to $status_copy
set_false_path -hold -from $status_hold -to $status_copy
