# Nets over a slew or capacitance limit, read from the timer's report (sourced by
# flow/post_global_route.tcl and flow/eco.tcl)

# Returns the nets that hold a pin over its limit, each once, as database objects. The report is
# kept in REPORT. The timer prints bus brackets plain, and the database keeps them escaped.
proc limit_violation_nets {report} {
    set block [ord::get_db_block]
    report_check_types -max_slew -max_capacitance -violators > $report
    set stream [open $report]
    set nets [dict create]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::warn FLW 968 "No instance $inst_name for a limit violation in $report."
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    close $stream
    return [dict values $nets]
}
