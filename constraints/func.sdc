# ==============================================================================
# func.sdc                 Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode keeps the divider gates on their enables and every scan
# flop on its functional data input. scan_mode is held at its buffer in
# clock_gen, which every reader but the root switch sits behind, so that the
# switch's synchronizer keeps its asynchronous input.
set_case_analysis 0 [get_pins u_clock_gen.u_scan_mode_buffer.u_cell/Y]
set_case_analysis 0 [get_ports scan_en]

# scan_clk must be held low outside scan test. The root switch passes it only
# in scan mode in any case, so the value changes no path.
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# ck_core
# ------------------------------------------------------------------------------

set core_period 941.2

create_clock -name ck_core -period $core_period [get_ports ck_core]
set_clock_uncertainty -setup 28.2 [get_clocks ck_core]
set_clock_uncertainty -hold  8.0  [get_clocks ck_core]

# ------------------------------------------------------------------------------
# ck_tsv
# ------------------------------------------------------------------------------

# ck_tsv is the output of the 72 local die-port gates, one for each crossing
# lane, each passing every second ck_core pulse, so it rises on ck_core rising
# edges with one ck_core high phase. The pattern finds the lane gates too.
create_generated_clock -name ck_tsv -source [get_ports ck_core] -master_clock ck_core \
    -edges {1 2 5} [get_pins u_die*.u_tsv_gate.u_cell/GCLK]
set_clock_uncertainty -setup 56.4 [get_clocks ck_tsv]
set_clock_uncertainty -hold  8.0  [get_clocks ck_tsv]

# Each die group's ck_tsv leaves on its own output, from its control lane's
# gate, so the die times its port against the clock that launched it.
foreach group {0 1 2 3} {
    create_generated_clock -name ck_tsv_out$group -master_clock ck_tsv -divide_by 1 \
        -source [get_pins u_die$group.u_tsv_gate.u_cell/GCLK] [get_ports ck_tsv_out$group]
    set_clock_uncertainty -setup 56.4 [get_clocks ck_tsv_out$group]
    set_clock_uncertainty -hold  8.0  [get_clocks ck_tsv_out$group]
}

# ------------------------------------------------------------------------------
# ck_mgt
# ------------------------------------------------------------------------------

# ck_mgt is the output of the five local gates, one in each mapping table and
# one for configuration and balance, each passing every fourth ck_core pulse.
create_generated_clock -name ck_mgt -source [get_ports ck_core] -master_clock ck_core \
    -edges {1 2 9} [get_pins *u_mgt_gate.u_cell/GCLK]
set_clock_uncertainty -setup 112.9 [get_clocks ck_mgt]
set_clock_uncertainty -hold  8.0   [get_clocks ck_mgt]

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
# ck_core ports
# ------------------------------------------------------------------------------

set core [at_mean_arrival ck_core]

# Host request and response
set host_in  [get_ports {host*_req_valid host*_req_cmd host*_req_data host*_req_last host*_rsp_ready}]
set host_out [get_ports {host*_req_ready host*_rsp_valid host*_rsp_data host*_rsp_tag host*_rsp_last}]
set_input_delay  {*}$core -max 375.0 $host_in
set_input_delay  {*}$core -min 0.0   $host_in
set_output_delay {*}$core -max 375.0 $host_out
set_output_delay {*}$core -min 0.0   $host_out

# Pass-through
set_input_delay  {*}$core -max 470.0 [get_ports pass_west*]
set_input_delay  {*}$core -min 0.0   [get_ports pass_west*]
set_output_delay {*}$core -max 470.0 [get_ports pass_east*]
set_output_delay {*}$core -min 0.0   [get_ports pass_east*]

# Scan ports
# The scan ports are idle in this mode. They are timed on ck_core at a quarter
# period so that the first and last flop of each chain keep a checked path.
set_input_delay  {*}$core -max 235.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0   [get_ports scan_in*]
set_output_delay {*}$core -max 235.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# ck_tsv ports
# ------------------------------------------------------------------------------

set tsv [at_mean_arrival ck_tsv]

# Die command, write data and read data
set die_in  [get_ports {dg*_cmd_credit dg*_rdata_valid dg*_rdata dg*_rdata_tag dg*_die_ready}]
set die_out [get_ports {dg*_cmd_valid dg*_cmd dg*_wdata_valid dg*_wdata dg*_rdata_credit dg*_link_ready}]
set_input_delay  {*}$tsv -max 850.0 $die_in
set_input_delay  {*}$tsv -min 0.0   $die_in
set_output_delay {*}$tsv -max 850.0 $die_out
set_output_delay {*}$tsv -min 0.0   $die_out

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset input enters a two-stage reset synchronizer on ck_core. The
# assertion is asynchronous, so the path is bounded to one ck_core period
# without the clock tree, and its hold check is dropped.
set resets [get_ports {rst_n rst_mgt_n rst_tsv_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Root switch
# ------------------------------------------------------------------------------

# scan_mode clears the root switch's ck_core enable synchronizer at once and
# its release is taken on the second ck_core edge, like a reset. The path is
# bounded to one ck_core period without the clock tree, and its hold check is
# dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
