# ==============================================================================
# func.sdc    Functional mode constraints of apapane_txp
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period  888.9 [get_ports clk_core]
create_clock -name clk_fab  -period 1000.0 [get_ports clk_fab]
create_clock -name clk_reg  -period 5000.0 [get_ports clk_reg]

set_clock_uncertainty -setup 27.0 [get_clocks clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks {clk_fab clk_reg}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk_core clk_fab clk_reg}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: every clock mux selects its functional clock, and every
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the library derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_core: ingress (north) and PCS lanes (south)
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set ingress_in [get_ports {in_valid in_data* in_keep* in_last in_port*}]
set_input_delay  {*}$core -max 356.0 $ingress_in
set_input_delay  {*}$core -min   0.0 $ingress_in
set_output_delay {*}$core -max 356.0 [get_ports {in_ready*}]
set_output_delay {*}$core -min   0.0 [get_ports {in_ready*}]

set lanes_in  [get_ports {pcs_ready* pcs_delete*}]
set lanes_out [get_ports {pcs_valid* pcs_data* pcs_ctrl*}]
set_input_delay  {*}$core -max 445.0 $lanes_in
set_input_delay  {*}$core -min   0.0 $lanes_in
set_output_delay {*}$core -max 445.0 $lanes_out
set_output_delay {*}$core -min   0.0 $lanes_out

# ------------------------------------------------------------------------------
# clk_fab: through bus (west to east)
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival clk_fab]

set bus_in  [get_ports {fab_in_valid fab_in_data*}]
set bus_out [get_ports {fab_out_valid fab_out_data*}]
set_input_delay  {*}$fabric -max 450.0 $bus_in
set_input_delay  {*}$fabric -min   0.0 $bus_in
set_output_delay {*}$fabric -max 450.0 $bus_out
set_output_delay {*}$fabric -min   0.0 $bus_out

# ------------------------------------------------------------------------------
# clk_reg: register port (north-east)
# ------------------------------------------------------------------------------

set register [at_mean_arrival clk_reg]

set request_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set response   [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$register -max 2000.0 $request_in
set_input_delay  {*}$register -min    0.0 $request_in
set_output_delay {*}$register -max 2000.0 $response
set_output_delay {*}$register -min    0.0 $response

# ------------------------------------------------------------------------------
# Scan ports and chains
# ------------------------------------------------------------------------------

# scan_in reaches only the scan input of the first flop of its chain, which
# scan_en holds deselected here. It is bounded like an asynchronous input,
# at its shift budget, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 2500.0
set_false_path -hold -from [get_ports scan_in*]

# The last flop of each chain drives its scan_out in every mode. The port
# carries no data here and has no budget, so it is bounded at its shift
# budget, with no hold check.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 2500.0
set_false_path -hold -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Crossings between clk_reg and clk_core
# ------------------------------------------------------------------------------

# Each handshake toggle enters a sync_bit first stage, and its data bus is held
# until the acknowledge returns. The paths are bounded at one period of the
# destination clock, so a toggle and the data it qualifies settle before the
# second stage samples, a full destination cycle ahead of any use. The clk_reg
# crossing reset also holds the clk_core crossing reset_sync, and its release
# there is bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] 888.9
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] 5000.0

# Hold has no meaning between asynchronous clocks; the synchronizers and the
# held data bus take its place.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its reset_sync,
# and it also forces the port handshakes low directly. rst_core_n and
# rst_reg_n both reach the crossing reset_sync of clk_core and of clk_reg, so
# each path is bounded at one period of the clock that it reaches, with no
# hold check, like a crossing.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]  888.9
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_reg]  5000.0
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n]  -to [get_clocks clk_core]  888.9
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n]  -to [get_clocks clk_reg]  5000.0
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n]                            1000.0

# Hold is not checked on an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_reg_n}]
