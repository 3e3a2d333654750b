# ==============================================================================
# packer_sta.tcl    Timing estimate of the packer and gearbox netlist
# ==============================================================================

set build   $::env(UNIT_PACKER_BUILD)
set lib_dir $build/lib

foreach lib [glob $lib_dir/*.lib] { read_liberty $lib }
read_verilog $build/[expr {[info exists ::env(UNIT_PACKER_NETLIST)] ? $::env(UNIT_PACKER_NETLIST) : {synth.v}}]
link_design packer_gearbox

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 3.898 [all_outputs]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Row data and descriptor leave the R3 registers beside the macros. The delay
# covers their clock to output and the wire across the core band.
set_input_delay 300 -clock clk_core [get_ports {rd_data[*] rd_desc[*]}]
set_input_delay 80  -clock clk_core [get_ports {r3_valid r3_port[*] r3_discard rows_waiting[*] frame_ready[*] frame_dry[*] cfg_* rst_n test_enable lane_clear[*]}]
set_input_delay 445 -clock clk_core [get_ports {pcs_ready[*] pcs_delete[*]}]
set_output_delay 300 -clock clk_core [get_ports {slot_release[*] start_due[*] words_taken[*]}]
set_output_delay 100 -clock clk_core [get_ports {underrun_done[*] delete_count[*] underrun_count[*] delete_overflow[*] underrun_seen[*] packer_idle[*] lane_idle[*]}]
set_output_delay 445 -clock clk_core [get_ports {pcs_valid[*] pcs_data[*] pcs_ctrl[*]}]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -fields {fanout} > $build/timing_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 -fields {fanout} > $build/timing_reg2reg.rpt
report_checks -path_delay max -from [all_inputs] -digits 1 -fields {fanout} > $build/timing_inputs.rpt
report_checks -path_delay max -to [all_outputs] -digits 1 -fields {fanout} > $build/timing_outputs.rpt
report_checks -path_delay max -from [get_ports {rd_data[*] rd_desc[*]}] -digits 1 > $build/timing_r2.rpt
report_checks -path_delay max -from [get_ports {pcs_ready[*]}] -digits 1 > $build/timing_ready.rpt
report_checks -path_delay max -to [get_ports {slot_release[*]}] -digits 1 > $build/timing_release.rpt

# Slack and logic depth (cells other than flops) of the worst path per group
proc summarize {name args} {
    global build
    report_checks -path_delay max -digits 1 {*}$args > $build/timing_$name.rpt
    set file [open $build/timing_$name.rpt]
    set text [read $file]
    close $file
    set depth 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s+\S+\s+\S+ [v^] \S+/\S+ \((\S+)\)} $line -> cell] && ![string match DFF* $cell]} {
            incr depth
        }
    }
    set slack "none"
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    return [format "%-16s slack %8s ps   depth %3d cells" $name $slack $depth]
}

set summary [open $build/timing_summary.rpt w]
puts $summary [summarize reg_to_reg -from [all_registers -clock_pins] -to [all_registers -data_pins]]
puts $summary [summarize rd_data_desc -from [get_ports {rd_data[*] rd_desc[*]}]]
puts $summary [summarize other_inputs -from [get_ports {r3_valid r3_port[*] r3_discard rows_waiting[*] frame_ready[*] frame_dry[*] cfg_* rst_n test_enable lane_clear[*]}]]
puts $summary [summarize pcs_inputs -from [get_ports {pcs_ready[*] pcs_delete[*]}]]
puts $summary [summarize slot_release -to [get_ports {slot_release[*]}]]
puts $summary [summarize pcs_outputs -to [get_ports {pcs_valid[*] pcs_data[*] pcs_ctrl[*]}]]
puts $summary [summarize status_outputs -to [get_ports {underrun_done[*] delete_count[*] underrun_count[*] delete_overflow[*] underrun_seen[*] packer_idle[*] lane_idle[*]}]]
close $summary
report_tns >> $build/timing_summary.rpt
report_wns >> $build/timing_summary.rpt
