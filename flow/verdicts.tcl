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
