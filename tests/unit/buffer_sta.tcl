# ==============================================================================
# buffer_sta.tcl    Timing estimate of the synthesized buffer units
# ==============================================================================



set build  $::env(BUILD)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    read_liberty $build/lib/asap7sc7p5t_$group.lib
}
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $nldm/fakeram7_64x28.lib

read_verilog $build/buffer_unit.v
link_design buffer_unit

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk_core]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5.0 [all_outputs]

set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# ------------------------------------------------------------------------------
# Ingress port and neighbouring units
# ------------------------------------------------------------------------------

# Bus ports are matched by prefix, because this OpenSTA fails on a [*] match
# against the bit-blasted port names.
# Ingress pins carry the port budget. Configuration comes from registers of
# the register port, and the packer's slot releases arrive late in R2.
set_input_delay  356.0 -clock clk_core [get_ports {in_valid in_data* in_keep* in_last in_port*}]
set_output_delay 356.0 -clock clk_core [get_ports in_ready*]
set_input_delay  100.0 -clock clk_core [get_ports {cfg_* rst_n underrun_done*}]
set_input_delay  500.0 -clock clk_core [get_ports {slot_release* words_taken*}]
set_input_delay  100.0 -clock clk_core [get_ports start_due*]
set_output_delay 400.0 -clock clk_core [get_ports {rd_data* rd_desc*}]
set_output_delay 200.0 -clock clk_core [get_ports {r3_valid r3_port* r3_discard rows_waiting* frame_ready* frame_dry* port_idle*}]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_tns
report_wns
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1

puts "==== macro pins"
report_checks -path_delay max -to [get_pins u_buffer.u_*.u_macro/ce_in] -digits 1
report_checks -path_delay max -to [get_pins u_buffer.u_*.u_macro/we_in] -digits 1
report_checks -path_delay max -to [get_pins u_buffer.u_*.u_macro/addr_in*] -digits 1
report_checks -path_delay max -to [get_pins u_buffer.u_*.u_macro/wd_in*] -digits 1

puts "==== in_ready registers"
report_checks -path_delay max -to [get_cells u_ingress.in_ready*] -digits 1

puts "==== from the ingress pins"
report_checks -path_delay max -from [get_ports {in_valid in_port* in_last in_keep*}] -digits 1

puts "==== scheduler state"
report_checks -path_delay max -to [get_cells u_scheduler.*] -group_path_count 5 -endpoint_path_count 1 -format end
