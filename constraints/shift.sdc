# ==============================================================================
# shift.sdc                Scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode selects scan_clk at the root switch, opens every divider gate
# through its test enable and puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The root switch stops ck_core in this mode, so it is taken as held low. The
# value changes no path.
set_case_analysis 0 [get_ports ck_core]

# ------------------------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------------------------

set scan_period 4000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 120.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# Each die group's gate passes scan_clk to its clock output in this mode.
foreach group {0 1 2 3} {
    create_generated_clock -name ck_tsv_out$group -master_clock scan_clk -divide_by 1 \
        -source [get_ports scan_clk] [get_ports ck_tsv_out$group]
    set_clock_uncertainty -setup 120.0 [get_clocks ck_tsv_out$group]
    set_clock_uncertainty -hold  8.0   [get_clocks ck_tsv_out$group]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, so their cells take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# scan_clk ports
# ------------------------------------------------------------------------------

set scan [at_mean_arrival scan_clk]

# Scan chains
set_input_delay  {*}$scan -max 1000.0 [get_ports scan_in*]
set_input_delay  {*}$scan -min 0.0    [get_ports scan_in*]
set_output_delay {*}$scan -max 1000.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0    [get_ports scan_out*]

# Functional ports
# The functional ports are idle while the chains shift. They are timed on
# scan_clk at a quarter period, so that every port path keeps a check.
set data_in  [get_ports {host*_req_valid host*_req_cmd host*_req_data host*_req_last host*_rsp_ready
                         dg*_cmd_credit dg*_rdata_valid dg*_rdata dg*_rdata_tag dg*_die_ready pass_west*}]
set data_out [get_ports {host*_req_ready host*_rsp_valid host*_rsp_data host*_rsp_tag host*_rsp_last
                         dg*_cmd_valid dg*_cmd dg*_wdata_valid dg*_wdata dg*_rdata_credit dg*_link_ready
                         pass_east*}]
set_input_delay  {*}$scan -max 1000.0 $data_in
set_input_delay  {*}$scan -min 0.0    $data_in
set_output_delay {*}$scan -max 1000.0 $data_out
set_output_delay {*}$scan -min 0.0    $data_out

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset input enters a two-stage reset synchronizer, clocked by scan_clk
# in this mode. The path is bounded to one scan_clk period without the clock
# tree, and its hold check is dropped.
set resets [get_ports {rst_n rst_mgt_n rst_tsv_n}]
set_max_delay $scan_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
