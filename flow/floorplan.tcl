# ==============================================================================
# floorplan.tcl    Outline, macros, pins, taps and power grid
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

read_physical
read_timing
read_verilog $build/synth.v
link_design apapane_txp

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } { set cell_area [expr {$cell_area + $area}] }
}

set row_height 0.270
set site_width 0.054
set margin     [expr {8 * $row_height}]

# The outline was fixed at RTL freeze from the synthesis of the four-slot
# RTL (29,886.2 um2 of cells and 12,624.4 um2 of macros at 48% of the core),
# by solving (1.5 h - 2 m)(h - 2 m) = core area for the 3:2 die with the core
# one margin inside it, rounding h up to whole rows and 1.5 h to whole sites.
# Later RTL keeps it.
set width  370.170
set height 246.780

set macro_width   33.250
set macro_height  46.800
set desc_width    14.630
set desc_height    6.000
set channel       22.0
set field_height  [expr {2 * $macro_height}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Synthesis leaves one tie cell for every constant of the netlist, which no
# buffer can repair. Each load gets a tie cell of its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]
proc at_x {fraction} { global core_x0 core_w; expr {$core_x0 + $fraction * $core_w} }
proc at_y {fraction} { global core_y0 core_h; expr {$core_y0 + $fraction * $core_h} }

set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $width $height $cell_area $macro_area [expr {100 * $utilization}]]

# Kept with the database for the target check after placement.
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

# ------------------------------------------------------------------------------
# Data macros
# ------------------------------------------------------------------------------

# Columns 0 and 1 face each other across one channel, columns 2 and 3 across
# another. Width left over in the field widens both channels when it is too
# narrow to hold rows of its own between columns 1 and 2.
set field_x0 [at_x 0.06]
set field_x1 [at_x 0.94]
set field_y0 [at_y 0.43]
set field_y1 [at_y 0.93]
set spare    [expr {$field_x1 - $field_x0 - 4 * $macro_width - 2 * $channel}]
if {$spare < 0} { error "floorplan: macro field is [format %.1f $spare] um too narrow" }
if {$spare < 14.0} { set channel [expr {$channel + $spare / 2}] }

set column_x [list \
    $field_x0 \
    [expr {$field_x0 + $macro_width + $channel}] \
    [expr {$field_x1 - 2 * $macro_width - $channel}] \
    [expr {$field_x1 - $macro_width}]]
set column_orient {MY R0 MY R0}

# Bank 1 is flush with the south edge of the field and bank 0 sits on it, so
# the height left over joins the ingress band as full rows.
set bank_y [list [expr {$field_y0 + $macro_height}] $field_y0]

proc find_macro {pattern} {
    set found [get_cells -quiet -hierarchical $pattern]
    if {[llength $found] != 1} { error "floorplan: $pattern matches [llength $found] instances" }
    return [get_full_name $found]
}

foreach bank {0 1} {
    foreach quarter {0 1 2 3} {
        place_macro -macro_name [find_macro u_buffer*u_data_b${bank}_q${quarter}*u_macro] \
            -location [list [lindex $column_x $quarter] [lindex $bank_y $bank]] \
            -orientation [lindex $column_orient $quarter]
    }
}

# ------------------------------------------------------------------------------
# Descriptor macros
# ------------------------------------------------------------------------------

# Bank 0 is mirrored so that both M4 pin edges face the state logic between them.
# The macros stand at least two rows below the field, lowered to the phase of
# the 5.4 um M6 pitch at which two M6 straps of each rail cross their M5
# straps, with the lower VDD strap 0.052 um above the macro's edge. Flush with
# the field, a single VDD strap took a macro's whole current, and sign-off read
# 3.37% of drop there (run 030).
set m6_vdd_y  [expr {$core_y0 + 0.513}]
set desc_y    [expr {$field_y0 - $desc_height - 0.54}]
set desc_y    [expr {$desc_y - fmod($desc_y - $m6_vdd_y + 0.052 + 5.4 * 100, 5.4)}]
place_macro -macro_name [find_macro u_buffer*u_desc_b0*u_macro] -location [list [at_x 0.38] $desc_y] -orientation MY
place_macro -macro_name [find_macro u_buffer*u_desc_b1*u_macro] \
    -location [list [expr {[at_x 0.62] - $desc_width}] $desc_y] -orientation R0

# Every macro is fixed and kept 2 um clear of cells. The global placer
# honours only hard blockages, so the keep-out is drawn as one.
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# A data macro has a pin on every M4 track of its pin edge. PIN_KEEPOUT
# keeps cells that far from the edge, for the wires to turn onto the
# vertical layers. The keep-out starts 1 um past the halo, clear of the
# row's end cap, which a hard blockage would leave off its row.
set pin_keepout [expr {round($::env(PIN_KEEPOUT) * $dbu)}]
set cap_room    [expr {3 * $dbu}]
if {$pin_keepout > $cap_room} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x0 [expr {[$box xMax] + $cap_room}]
            set x1 [expr {[$box xMax] + $pin_keepout}]
        } else {
            set x0 [expr {[$box xMin] - $pin_keepout}]
            set x1 [expr {[$box xMin] - $cap_room}]
        }
        odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]
    }
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# Soft blockages 10 um deep at both ends of each channel keep the placer from
# packing logic where the channel's wires enter and leave.
set mouth 10.0
foreach left {0 2} {
    set x0 [expr {[lindex $column_x $left] + $macro_width}]
    set x1 [lindex $column_x [expr {$left + 1}]]
    foreach {y0 y1} [list $field_y0 [expr {$field_y0 + $mouth}] [expr {$field_y0 + $field_height - $mouth}] [expr {$field_y0 + $field_height}]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# Columns 1 and 2 abut when the field is narrow. Any gap under 14 um left
# between them is blocked, since its rows would get no tap.
set gap_x0 [expr {[lindex $column_x 1] + $macro_width}]
set gap_x1 [lindex $column_x 2]
if {$gap_x1 - $gap_x0 > 0.01 && $gap_x1 - $gap_x0 < 14.0} {
    odb::dbBlockage_create $block \
        [expr {round($gap_x0 * $dbu)}] [expr {round($field_y0 * $dbu)}] [expr {round($gap_x1 * $dbu)}] [expr {round($field_y1 * $dbu)}]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source $flow_dir/pins.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/power_grid.tcl

write_db $build/floorplan.odb
