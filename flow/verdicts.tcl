# PASS, FAIL and INFO lines of the target checks, gathered in ::lines

proc verdict {ok message} {
    global lines failures
    if {$ok} {
        lappend lines "PASS $message"
    } else {
        lappend lines "FAIL $message"
        incr failures
    }
}

proc note {message} {
    global lines
    lappend lines "INFO $message"
}

# A verdict under a key of signoff/pending (one without a colon): a miss that
# the file lists is OPEN and no failure, and a listed key that passes fails,
# since its row must go
proc condition {key ok message} {
    global lines failures pending_rows
    if {![info exists pending_rows]} {
        set pending_rows [dict create]
        set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
        if {![file exists $pending_file]} {
            verdict 0 "$pending_file is missing"
            return
        }
        set handle [open $pending_file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*([^\s:#]+)\s+(\S.*)$} $line -> row reason]} { dict set pending_rows $row $reason }
        }
        close $handle
    }
    if {$ok && [dict exists $pending_rows $key]} {
        verdict 0 "$key: $message, but the pending row is still there"
    } elseif {$ok} {
        verdict 1 $message
    } elseif {[dict exists $pending_rows $key]} {
        lappend lines "OPEN $message (pending: [dict get $pending_rows $key])"
    } else {
        verdict 0 $message
    }
}
