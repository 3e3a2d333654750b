# ==============================================================================
# detail_route.tcl    Detailed routing on the global routes
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

read_db $build/global_route.odb

if {![grt::have_routes]} { error "detail_route: global_route.odb holds no global routes" }

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# M8 and M9 carry only supply, and sign-off allows no signal wire above M7.
# The layers are those of global routing, and the cells' M1 pins are
# reached by vias from M2.
set_routing_layers -signal M2-M7 -clock M5-M7
set drc_report $build/detail_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(DR_END_ITERATION) \
    -verbose 1

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The router's own count. Its report holds only a part of the markers
# (70,366 of the 1,444,121 violations of run 018).
set violations [detailed_route_num_drvs]
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type*" [string trim $line]]} { incr markers }
    }
    close $file
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

puts "detail_route: $violations DRC violations ($markers in the report), $unrouted unrouted nets"

write_db $build/detail_route.odb
