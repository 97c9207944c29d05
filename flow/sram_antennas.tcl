# Diodes at the SRAM edges, before global routing
#
# The SRAM abstracts carry no antenna values, so check_antennas passes nets into and out of them
# that break the rule in the GDS. Every SRAM input and every cell input that an SRAM output drives
# gets its own sg13g2_antennanp, placed beside the pin and legalized with the rest.

# The hook is sourced inside a proc, so the names shared with add_diode are global
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0
set clearance [ord::microns_to_dbu 6.0]

proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_diode_$::diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] in {MX R180}}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set y [expr {$pins_up ? [$box yMax] + $clearance : [$box yMin] - $clearance - [$::diode_master getHeight]}]
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
utl::info FLW 930 "$::diodes diodes at SRAM pins"

global_connect
detailed_placement
check_placement -verbose
