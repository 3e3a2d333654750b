# ==============================================================================
# shift.sdc    Scan shift constraints of apapane_txp
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 30.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every clock mux selects scan_clk, every flop takes its scan input,
# the reset synchronizers are bypassed and every clock gate is held open.
# Note that OpenSTA passes no rising edge through an ICG whose SE is held at
# 1, so an OpenROAD session with this file leaves the gated registers
# unclocked. Sign-off times them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# scan_clk: every port
# ------------------------------------------------------------------------------

# Scan data is timed at half the scan period on each side of the block. The
# functional clock ports are deselected by the muxes and carry no delay.
set scan [at_mean_arrival scan_clk]

set data_in {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {scan_clk clk_core clk_fab clk_reg}} { lappend data_in $port }
}
set_input_delay  {*}$scan -max 2500.0 $data_in
set_input_delay  {*}$scan -min    0.0 $data_in
set_output_delay {*}$scan -max 2500.0 [all_outputs]
set_output_delay {*}$scan -min    0.0 [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With the reset synchronizers bypassed, each reset port reaches the port
# handshakes it forces low through gates alone. Resets are held released
# while the chains shift, so these port-to-port paths carry no shift data.
# Every other reset path ends at a scan_clk flop and is timed from the input
# delay above.
set_false_path -from [get_ports {rst_core_n rst_fab_n rst_reg_n}] -to [all_outputs]
