# Wire parasitics for the estimates of placement, the clock tree and global routing
#
# The platform's values give about 0.17 fF/um on signal wires. The extracted first layout (run
# flow_1058) gave 0.30 fF/um on a 1 mm reset net, and sign-off read up to 0.97 pF on register
# outputs that repair had judged below the 0.3 pF limit. Every capacitance of the platform's
# file is therefore scaled by the factor below, and resistances stay as they are.

set scale 1.6
set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $source]
close $source
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
            set line "$head[expr {$value * $scale}]$tail"
        }
        eval $line
    } elseif {$line ne "" && ![string match "#*" $line]} {
        error "parasitics.tcl: unread line in the platform's setRC.tcl: $line"
    }
}
