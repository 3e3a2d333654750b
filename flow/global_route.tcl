# ==============================================================================
# global_route.tcl    Global routing, hold check and antennas
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $build/cts.odb
set ::clock_tree_built 1
source_sdc
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 holds the rails and the cells' pins, so signals start on M2. The trees
# stay on M5 to M7, as their estimate assumes. M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity kept back per layer. A first route of the placed design (no
# rip-up, clock nets left out) put 3.8M of demand on the horizontal layers
# against 4.8M of capacity, with M2 at 92% and M4 at 80%, and 2.3M on the
# vertical ones against 6.0M. The horizontal layers are therefore held back
# least, and M2 keeps room for pin access.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# A route that keeps overflow after its rip-up rounds stops the stage,
# unless GR_ALLOW_CONGESTION is set for a trial that goes on to detailed
# routing regardless.
set route_args [list -congestion_iterations $::env(GR_ITERATIONS) -congestion_report_file $build/congestion.rpt -verbose]
if {$::env(GR_ALLOW_CONGESTION)} { lappend route_args -allow_congestion }

pin_access
global_route {*}$route_args

estimate_parasitics -global_routing
timing_summary "global_route: before hold repair"

# ------------------------------------------------------------------------------
# Hold on routed parasitics
# ------------------------------------------------------------------------------

# Routed wires move hold from what the tree stage saw. Only new misses are
# fixed here, LVT and RVT as before, and the routes are patched in place.
# A route that may keep overflow skips this repair, because its detours set
# the parasitics and its buffers would land in the crowded places. Hold is
# then repaired on the routed database.
if {!$::env(GR_ALLOW_CONGESTION)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    global_route -start_incremental
    if {[catch {repair_timing -hold -hold_margin 10.0 -max_buffer_percent 10 -allow_setup_violations} message]} {
        puts "global_route: hold repair stopped, $message"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/congestion_hold.rpt
} else {
    puts "global_route: hold repair left to the routed database, overflow allowed"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so this normally finds
# nothing. A violation stops the stage, because the kit has no diode cell.
set antennas [check_antennas -report_file $build/antennas_global_route.rpt]
if {$antennas} {
    repair_antennas -jumper_only -iterations 3
    set antennas [check_antennas -report_file $build/antennas_global_route.rpt]
    if {$antennas} { error "global_route: $antennas antenna violations left" }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
check_placement -verbose

set report $build/global_route.rpt
puts [open $report w] "Corners SS and FF, mode func, global-route parasitics, propagated clocks"
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

timing_summary "global_route"
puts "global_route: antenna violations $antennas"

global_connect
write_db $build/global_route.odb
