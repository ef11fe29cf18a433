# dfs clock trees: walking a built tree, and the figures that the flow reports on it

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The middle of a macro pin's first shape, in the macro's placement
proc macro_pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc load_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

proc is_tree_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# The nets of a clock from its port through buffers and inverters, not
# behind clock gates, each with its loads sorted into buffers and others
proc tree_nets {port} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set buffers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                incr buffers
                lappend queue [[$inst getFirstOutput] getNet]
            } else {
                incr others
            }
        }
        lappend nets [list $net $buffers $others]
    }
    return $nets
}

proc register_leaves {port} {
    set leaves {}
    foreach entry [tree_nets $port] {
        lassign $entry net buffers others
        if {$others == 0 || [$net getFirstOutput] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

proc trunk_nets {port} {
    set trunk {}
    foreach entry [tree_nets $port] {
        lassign $entry net buffers others
        if {$others == 0} { lappend trunk $net }
    }
    return $trunk
}

# Early and late arrival of the rising edge at a clock pin, at one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on the paths of a clock's ports
proc port_registers {inputs outputs} {
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]
    }
    set names {}
    foreach cell $cells {
        if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} continue
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} { dict set names [get_full_name $pin] 1 }
    }
    dict keys $names
}

# Latency (the mean of early and late, as the port budgets count it), skew
# and clock-pin slew of each clock at one corner
proc report_tree {file {corner slow}} {
    global west_pins east_pins register_pins
    set out [open $file w]
    set ports [dict create \
        clk [list [lsearch -all -inline -not -regexp $west_pins {^(clk|rst_n)$}] $east_pins] \
        reg_clk [list [lsearch -all -inline -regexp $register_pins {^reg_(req|we|addr|wdata)}] {reg_ack reg_rdata[*]}]]
    foreach clock {clk reg_clk} {
        set latency [dict create]
        set slew 0.0
        set worst_slew_pin ""
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            set name [get_full_name $pin]
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
                set worst_slew_pin $name
            }
            if {[get_property $cell is_macro]} continue
            if {[regexp {^ICG} [get_property $cell ref_name]]} continue
            set times [pin_arrival $pin $corner]
            if {[llength $times]} { dict set latency $name [mean $times] }
        }
        set values [dict values $latency]
        set average [mean $values]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
            $clock $corner [llength $values] $low $high $average [expr {$high - $low}]]
        puts $out [format "%s clock-pin slew at most %.1f ps (%s)" $clock $slew $worst_slew_pin]
        lassign [dict get $ports $clock] inputs outputs
        set off 0.0
        set worst_port ""
        set count 0
        foreach name [port_registers $inputs $outputs] {
            if {![dict exists $latency $name]} continue
            incr count
            set gap [expr {[dict get $latency $name] - $average}]
            if {abs($gap) > abs($off)} {
                set off $gap
                set worst_port $name
            }
        }
        puts $out [format "%s port registers: %d, farthest from the mean by %.1f ps (%s)" $clock $count $off $worst_port]
        set gaps {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/clk]
            if {[lsearch [get_property $pin clocks] [get_clocks $clock]] < 0} continue
            set times [pin_arrival $pin $corner]
            if {[llength $times]} { lappend gaps [expr {[mean $times] - $average}] }
        }
        if {[llength $gaps]} {
            puts $out [format "%s macros: %d, %.1f to %.1f ps from the register mean" $clock [llength $gaps] \
                [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
        }
    }
    close $out
    with_output_to_variable skew {report_clock_skew -corner $corner}
    with_output_to_variable span {report_clock_latency -corner $corner}
    set out [open $file a]
    puts $out "\n$skew\n$span"
    close $out
}

# The trunk as the clock tree stage marked it, by its routing rule
proc ruled_trunk {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk [$net getName] }
    }
    return $trunk
}

# Buffers and inverters behind a port, and the largest fanout among their nets
proc buffer_tree {port} {
    set buffers 0
    set widest 0
    foreach entry [tree_nets $port] {
        lassign $entry net count others
        incr buffers $count
        set widest [expr {max($widest, $count + $others)}]
    }
    list $buffers $widest
}
