# Liberty files of each sign-off corner: the flow's standard cells, the kit's pads and SRAMs

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set corner_views {
    slow_1p08V_125C {io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    typ_1p20V_25C   {io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
    fast_1p32V_m40C {io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc corner_libs {corner} {
    global platform_lib kit_ref srams corner_views
    if {![dict exists $corner_views $corner]} {
        error "corner_libs: no Liberty set for corner '$corner'"
    }
    set views [dict get $corner_views $corner]
    set files [list $platform_lib/sg13g2_stdcell_$corner.lib \
                    $kit_ref/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib]
    foreach sram $srams {
        lappend files $kit_ref/sg13g2_sram/lib/${sram}_[dict get $views sram].lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "corner_libs: $file is missing"
        }
    }
    return $files
}
