# ==============================================================================
# fanout_trees.tcl    Buffer trees by location for high-fanout nets
# ==============================================================================

# repair_design buffers a net of a few hundred loads as one serial chain of
# repeaters along its route, each driving a dozen or more loads and the next
# one. A lane owner register of the packer spent 1,480 ps in such a chain
# (run 030). These nets get a tree by location here instead, and
# repair_design then only sizes it and repeats its long wires.

# A leaf group also spans at most 50 um (half perimeter). Without that bound,
# nets of 33 to 128 loads spread over the die got leaves of 16 loads a
# quarter of the die wide, and global routing took 15% more wire and left
# 10,074 overflow against 1,114 (run 032).
set fanout_threshold 128
set leaf_loads       24
set leaf_span        50.0
set branch_loads     6
set tree_buffer      BUFx6f_ASAP7_75t_L

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# Recursive bisection across the longer side of the group's box, down to
# at most limit loads within span dbu
proc split_loads {loads limit span} {
    if {[llength $loads] < 2} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && $dx + $dy <= $span} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_loads [lrange $sorted $half end] $limit $span]]
}

# Loads of a net are its input pins; output ports stay on the driver.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[pin_location $iterm]] }
    }
    return $loads
}

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} { return 1 }
    }
    return 0
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tree_buffer]
set core   [$block getCoreArea]
set tree_count 0
set buffer_count 0

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[$net getITermCount] <= $fanout_threshold} continue
    if {[is_clock_net $net]} continue

    # Nets into the through-bus stages are left to their own placement.
    set grouped 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getGroup] ne "NULL"} { set grouped 1 }
    }
    if {$grouped} continue
    lappend candidates $net
}

foreach net $candidates {
    set limit $leaf_loads
    set span  [expr {round($leaf_span * [$block getDbUnitsPerMicron])}]
    while {[llength [set loads [net_loads $net]]] > $branch_loads} {
        foreach group [split_loads $loads $limit $span] {
            if {[llength $group] < 2} continue
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set x [expr {min(max(round($sum_x / [llength $group]), [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max(round($sum_y / [llength $group]), [$core yMin]), [$core yMax] - [$master getHeight])}]

            set name "fanout_tree_$buffer_count"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffer_count
        }
        set limit $branch_loads
        set span  [expr {2 * [$core dx] + 2 * [$core dy]}]
    }
    incr tree_count
}

puts "fanout_trees: $tree_count nets over $fanout_threshold loads, $buffer_count tree buffers"
