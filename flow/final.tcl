# ==============================================================================
# final.tcl    Fill, final database, netlists and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $build/detail_route.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, in every flavour, so that each gap matches the implant
# of its neighbours. Decap cells carry M1 shapes that can break spacing to
# the routed wires.
#
# The placement blockages go first. Left unfilled, the pin keep-outs cut
# each channel row into an n-well island between its end caps that no tap
# reaches.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Database, DEF and netlists
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $build/final.odb
write_def $build/final.def

# final.v is the logic alone, final_physical.v adds taps, fill and supplies.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $name] && $name ni $physical} { lappend physical $name }
}
write_verilog -remove_cells $physical $build/final.v
write_verilog -include_pwr_gnd $build/final_physical.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, since one read for both left fast-corner hold off by several ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners { read_spef -corner $corner $build/final.spef }

set ::clock_tree_built 1
source_sdc

set report $build/final.rpt
puts [open $report w] "Corners SS and FF, mode func, extracted parasitics, propagated clocks"
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_group clk_core -path_delay max -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

lassign [cell_mix] cells slvt area
puts [format "final: %d cells, %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
timing_summary "final"
