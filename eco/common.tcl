# dfs ECO: steps shared by the ECO's stage scripts

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow clocks.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The updated kit's ban list, as an array of cell names
proc read_ban_list {name} {
    global platform
    upvar $name banned
    set ban_list $platform/banned_cells.txt
    if {![file exists $ban_list]} {
        error "no ban list at $ban_list: build the updated kit first"
    }
    set handle [open $ban_list]
    foreach line [split [read $handle] \n] {
        if {[regexp {^([A-Za-z]\S*)\t} $line -> cell]} { set banned($cell) 1 }
    }
    close $handle
    if {![array size banned]} {
        error "$ban_list lists no cell"
    }
    return $ban_list
}

# A routed database at both corners, on parasitics extracted with the kit's
# rules, with port budgets counted from the built tree
proc open_extracted {database} {
    global rcx_rules
    read_db $database
    read_corners
    set_wires
    read_constraints
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set ::clock_tree_built 1
    read_constraints
}
