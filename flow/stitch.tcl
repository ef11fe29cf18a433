# dfs scan insertion, part two: the scan flops are stitched by location into
# 15 chains on clk and one on reg_clk, each clock's chains equal to one flop.
# Each clk chain takes one strip of the die (by x), runs north in the strip's
# west half and back south in its east half, so that both ends lie near the
# scan pins on the south edge. No chain ends on the first stage of a
# synchronizer.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock net, through buffers, inverters and gates
proc clock_port {net} {
    global clock_port_of
    set seen {}
    while {$net ne "NULL"} {
        if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
        lappend seen $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { set port ""; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set port ""
            break
        }
    }
    foreach visited $seen { set clock_port_of($visited) $port }
    return $port
}

# The register behind a data net, through buffers and inverters
proc source_register {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves a flop that is not a synchronizer's first stage to the end
proc safe_end {chain first_stages} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $chain $index]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "a chain of synchronizer first stages only"
}

proc order_strip {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $north $south] { lindex $entry 0 }
}

proc stitch_chains {} {
    global scan_chains_clk scan_chains_reg_clk report_dir
    set block [ord::get_db_block]

    set domains [dict create clk {} reg_clk {}]
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port ni {clk reg_clk}} {
            error "scan flop [$inst getName] is clocked from '$port'"
        }
        dict lappend domains $port $inst
    }

    # First stages of synchronizers: data from a register of the other clock
    set first_stages [dict create]
    dict for {port flops} $domains {
        foreach inst $flops {
            set source [source_register [[$inst findITerm D] getNet]]
            if {$source eq "NULL"} continue
            set source_port [clock_port [[$source findITerm CLK] getNet]]
            if {$source_port ne $port} { dict set first_stages $inst 1 }
        }
    }

    # Chains
    set chains {}
    set clk_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[center $inst] }]]
    set count [llength $clk_flops]
    for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
        set from [expr {$chain * $count / $scan_chains_clk}]
        set to [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
        set strip [lmap entry [lrange $clk_flops $from $to] { lindex $entry 0 }]
        lappend chains [list clk [safe_end [order_strip $strip] $first_stages]]
    }
    lappend chains [list reg_clk [safe_end [order_strip [dict get $domains reg_clk]] $first_stages]]

    # Wiring
    set report [open $report_dir/scan_chains.rpt w]
    set index 0
    foreach entry $chains {
        lassign $entry clock flops
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        connect_scan_out [$block findBTerm "scan_out\[$index\]"] $net $index
        puts $report [format "chain %2d  %-7s %5d flops  first %s  last %s" $index $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    puts $report "synchronizer first stages kept off chain ends: [dict size $first_stages]"
    close $report
    remove_unloaded_ties
}

# Each scan output is driven by an AND of the chain's end and scan_en, in
# place of the port buffer that synthesis put on the tied output, so that
# the port stays at 0 outside shift and func mode has nothing to time there.
proc connect_scan_out {bterm net index} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $port_net
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $gate setLocation [$pin xMin] [[[ord::get_db_block] getCoreArea] yMin]
    $gate setPlacementStatus PLACED
}

proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
        set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$out getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}
