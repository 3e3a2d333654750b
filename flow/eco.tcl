# ==============================================================================
# eco.tcl    Hold and slew repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners $build/detail_route.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner $corners { read_spef -corner $corner $build/eco_routed.spef }

set ::clock_tree_built 1
source_sdc
unset_case_analysis [get_ports scan_en]
timing_summary "eco: routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell of the route is locked, so that legalization moves only the new
# buffers. Their status is put back afterwards.
set status {}
set location {}
foreach inst [$block getInsts] {
    dict set status   [$inst getName] [$inst getPlacementStatus]
    dict set location [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# LVT and RVT only, as in the tree stage, with its 10 ps hold margin.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
if {[catch {repair_timing -hold -hold_margin 10.0 -max_buffer_percent 10 -allow_setup_violations} message]} {
    puts "eco: hold repair stopped, $message"
}
detailed_placement

dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $placement }
}

# The router keeps every wire that it finds, so the wires of each net with
# a new, moved or resized cell on it are taken off and routed again.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $location $name] || [dict get $location $name] ne $now} {
            odb::dbWire_destroy [$net getWire]
            incr changed
            break
        }
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $status]}]
puts "eco: $added cells added, wires of $changed nets taken off"

# Without these the incremental route takes the default 50 rip-up rounds on
# a design that keeps its overflow, and then stops on it.
set route_args [list -congestion_iterations $::env(GR_ITERATIONS) -congestion_report_file $build/congestion_eco.rpt]
if {$::env(GR_ALLOW_CONGESTION)} { lappend route_args -allow_congestion }
global_route -end_incremental {*}$route_args

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
    -output_drc $build/eco_drc.rpt \
    -droute_end_iter $::env(DR_END_ITERATION) \
    -verbose 1
puts "eco: [detailed_route_num_drvs] DRC violations"

global_connect
write_db $build/eco.odb
