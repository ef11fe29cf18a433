# Spoiled copies of the routed database, one per case, for the target checks

source flow/common.tcl
set_thread_count 4

set case $::env(BAD_CASE)
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set bad_db $::env(BAD_DB)

read_db $layout_db
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]

proc standard_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set inst
    }
}

# The flop that drives an output port, through any buffers and inverters
proc port_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no driver behind $port" }
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

switch $case {
    slvt {
        # RVT cells to SLVT until SLVT is 40% of the cells
        set cells [standard_cells]
        set wanted [expr {int(0.40 * [llength $cells])}]
        set slvt [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {_SL$}]]
        set swapped 0
        foreach inst $cells {
            if {$slvt >= $wanted} break
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_R$} $name -> stem]} continue
            set master [$db findMaster ${stem}_SL]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr slvt
                incr swapped
            }
        }
        puts "swapped $swapped cells to SLVT, $slvt of [llength $cells] now SLVT"
    }
    metal {
        # An M8 piece on clk's root net and on one signal net
        set box [$block getCoreArea]
        set y [expr {[$box yMin] + [$box dy] / 2}]
        set encoder [odb::dbWireEncoder]
        set nets [list [$block findNet clknet_0_clk]]
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                lappend nets $net
                break
            }
        }
        foreach net $nets {
            $encoder append [$net getWire]
            $encoder newPath $m8 ROUTED
            $encoder addPoint [expr {[$box xMin] + 10000}] $y
            $encoder addPoint [expr {[$box xMin] + 20000}] $y
            $encoder end
            puts "M8 piece on [$net getName]"
        }
    }
    supply_pin {
        # A second VDD pin shape, on M8
        set bterm [lindex [[$block findNet VDD] getBTerms] 0]
        set bpin [odb::dbBPin_create $bterm]
        set box [$block getCoreArea]
        odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [expr {[$box xMin] + 1600}] [expr {[$box yMin] + 1600}]
        $bpin setPlacementStatus FIRM
        puts "VDD pin shape on M8 at the core's south-west corner"
    }
    core {
        # A core 10% narrower than the one built
        set box [$block getCoreArea]
        set width [expr {round(0.9 * [$box dx])}]
        $block setCoreArea [odb::Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
        puts "core now [um $width] um wide"
    }
    cells {
        # Spare buffers, unplaced and unconnected, to 1,000 over the limit
        set master [$db findMaster BUFx2_ASAP7_75t_R]
        set count [expr {106000 - [llength [standard_cells]]}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master spare_buffer_$index
        }
        puts "added $count spare buffers"
    }
    slew {
        # reg_clk's leaf buffers down to hold buffers, so that the edges at
        # the registers' clock pins slow
        set swapped 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_leaf_*_reg_clk [$inst getName]]} continue
            if {![$inst swapMaster [$db findMaster HB1xp67_ASAP7_75t_R]]} { error "swap failed" }
            incr swapped
        }
        if {$swapped == 0} { error "no leaf buffer of reg_clk" }
        puts "$swapped leaf buffers of reg_clk are now HB1xp67_ASAP7_75t_R"
    }
    skew {
        # Four buffers in front of the leaf that clocks the flop behind
        # m_axis_tvalid, so that this port register runs late
        set flop [port_flop m_axis_tvalid]
        set leaf_net [[$flop findITerm CLK] getNet]
        set leaf ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
        }
        set input [$leaf findITerm A]
        set net [$input getNet]
        $input disconnect
        lassign [$leaf getLocation] x y
        set master [$db findMaster BUFx8_ASAP7_75t_L]
        for {set index 0} {$index < 4} {incr index} {
            set buffer [odb::dbInst_create $block $master skew_delay_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block skew_delay_net_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
        }
        $input connect $net
        puts "four buffers in front of [$leaf getName], which clocks [$flop getName]"
    }
    default {
        error "no case $case"
    }
}

write_db $bad_db
