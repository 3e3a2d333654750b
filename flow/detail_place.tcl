# ==============================================================================
# detail_place.tcl    Electrical repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

load_stage $build/place.odb
source_sdc

# repair_design leaves a net under case analysis alone, so scan_en is freed
# here to get its buffer tree. Sign-off holds it again in each mode.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Through-bus stages
# ------------------------------------------------------------------------------

# Each stage is held beside its own pins, in the outer half of its edge strip
# over the span of those pins, so that the bus crosses the die once, between
# the stages. Left to the placer, both stages spread over the whole width.
# The flops are moved in before repair, so that the output buffers are
# placed from where they end up.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip_width [expr {round(0.03 * [$core dx])}]
set row_height  [expr {round(0.270 * $dbu)}]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]

proc hold_in_stage {inst group x0 y0 x1 y1} {
    global row_height
    $group addInst $inst
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {min(max($x, $x0), $x1 - $width)}] [expr {min(max($y, $y0), $y1 - $row_height)}]
}

# Logic between a stage flop and an output pin joins the stage, back to the
# flops, where it drives nothing but the stage and the pin. Left free, the
# inverter after the fab_out_valid flop was placed at the die centre, where
# its input net also reached a scan input, and its repair buffers with it
# (-137.0 ps at global route in run 021).
proc join_output_logic {pins group x0 y0 x1 y1} {
    set joined 0
    set queue {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pins [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend queue [$bterm getNet] }
    }
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![[$inst getMaster] isCore] || [[$inst getMaster] isSequential]} continue
        set private 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] getGroup] ne $group} { set private 0 }
        }
        if {!$private} continue
        if {[$inst getGroup] eq "NULL"} {
            hold_in_stage $inst $group $x0 $y0 $x1 $y1
            incr joined
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return $joined
}

proc pin_span {pattern} {
    set ys {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        lassign [$bterm getFirstPinLocation] ok x y
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

set stages {}
foreach {stage pins x0 x1} [list \
        west {fab_in_*}  [$core xMin] [expr {[$core xMin] + $strip_width}] \
        east {fab_out_*} [expr {[$core xMax] - $strip_width}] [$core xMax]] {
    lassign [pin_span $pins] y0 y1
    set y0 [expr {$y0 - 4 * $row_height}]
    set y1 [expr {$y1 + 4 * $row_height}]

    # The legalizer finds no site for a member in a region whose edges fall
    # between rows or sites, so the box is widened to the next whole row and
    # shrunk to whole sites.
    set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]
    set y1 [expr {[$core yMin] + ($y1 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
    set x0 [expr {[$core xMin] + ($x0 - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
    set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site_width * $site_width}]
    set region [odb::dbRegion_create $block through_$stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region through_$stage]
    set patterns [dict get $through_bus_stages $stage]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} { lappend cells $inst }
    }

    # The cells on the pins' nets go with the stage: the inverter after each
    # second-stage flop (the scan flop has only QN) and any input buffer.
    foreach bterm [$block getBTerms] {
        if {![string match $pins [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] eq "NULL" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
        }
    }

    foreach inst $cells { hold_in_stage $inst $group $x0 $y0 $x1 $y1 }
    set members [expr {[llength $cells] + [join_output_logic $pins $group $x0 $y0 $x1 $y1]}]
    dict set stages $stage [list $pins $group $x0 $y0 $x1 $y1]
    puts [format "detail_place: %d cells of the %s through-bus stage held in %.1f x %.1f um" \
        $members $stage [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

if {$::env(FANOUT_TREES)} { source $flow_dir/fanout_trees.tcl }

estimate_parasitics -placement
repair_design

# Repair buffers on that logic join the stage too
dict for {stage box} $stages {
    puts "detail_place: [join_output_logic {*}$box] repair buffers joined the $stage through-bus stage"
}

detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
write_db $build/detail_place.odb
