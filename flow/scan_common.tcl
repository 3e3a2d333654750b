# ==============================================================================
# scan_common.tcl    Clock domains and synchronizers of scan flops
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# A clock net is traced back through buffers, clock gates and the clock muxes
# to the functional clock ports. scan_clk and test_mode are left out, since
# every mux reaches them.
set functional_clocks {clk_core clk_fab clk_reg}
array set net_clocks {}

proc clocks_of_net {net} {
    global net_clocks functional_clocks
    set name [$net getName]
    if {[info exists net_clocks($name)]} { return $net_clocks($name) }
    set net_clocks($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $functional_clocks} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [[$input getMTerm] getName] in {ENA SE}} continue
            set upstream [$input getNet]
            if {$upstream ne "NULL"} { set found [concat $found [clocks_of_net $upstream]] }
        }
    }
    set net_clocks($name) [lsort -unique $found]
    return $net_clocks($name)
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# A synchronizer's flops are stitched as one unit in stage order, so that no
# chain ends on, or leaves from, a first stage into another flop.
proc read_paths {file} {
    set paths {}
    if {![file exists $file]} { error "scan: $file is missing, so the synchronizers are unknown" }
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        lappend paths [string range $line [expr {[string first / $line] + 1}] end]
    }
    close $stream
    return $paths
}
set synchronizers [read_paths $build/synth_sync_bit.txt]
set reset_synchronizers [read_paths $build/synth_reset_sync.txt]

proc synchronizer_of {name} {
    global synchronizers
    foreach path $synchronizers {
        if {[string first "$path." $name] == 0} { return $path }
    }
    return ""
}

# Stage order follows the data: a stage whose D is reached, through at most
# two gates, from another stage of the same unit comes after it.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc feeding_stages {net names depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    if {[$driver getName] in $names} { return [list [$driver getName]] }
    if {$depth == 0} { return {} }
    set found {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend found {*}[feeding_stages [$iterm getNet] $names [expr {$depth - 1}]] }
    }
    return $found
}

proc stage_order {flops} {
    set names [lmap flop $flops {$flop getName}]
    set ordered {}
    set remaining $flops
    while {[llength $remaining]} {
        set next ""
        foreach flop $remaining {
            set before [feeding_stages [[$flop findITerm D] getNet] $names 2]
            set waiting 0
            foreach name $before { if {$name ni $ordered && $name ne [$flop getName]} { set waiting 1 } }
            if {!$waiting} { set next $flop; break }
        }
        if {$next eq ""} { error "scan: no stage order in [lindex $names 0]" }
        lappend ordered [$next getName]
        set remaining [lsearch -all -inline -not -exact $remaining $next]
    }
    return [lmap name $ordered {[ord::get_db_block] findInst $name}]
}

