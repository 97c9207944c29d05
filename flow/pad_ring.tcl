# Pad ring: 56 pads, corner cells, I/O fillers and bond pads

# Supply pins of the ring
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# I/O rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

# West side, from south to north
place_pads -row IO_WEST \
    u_pad_clk \
    {g_io_supply\[0\].u_pad_iovss} \
    {g_io_supply\[0\].u_pad_iovdd} \
    u_pad_mic_clk_fb \
    u_pad_mic_dat_fb \
    u_pad_vss_w \
    u_pad_vdd_w \
    {g_io_supply\[1\].u_pad_iovss} \
    {g_io_supply\[1\].u_pad_iovdd} \
    u_pad_mic_clk_ff \
    u_pad_mic_dat_ff0 \
    u_pad_mic_dat_ff1 \
    {g_io_supply\[2\].u_pad_iovss} \
    {g_io_supply\[2\].u_pad_iovdd}

# North side, from west to east
place_pads -row IO_NORTH \
    {g_io_supply\[3\].u_pad_iovdd} \
    {g_io_supply\[3\].u_pad_iovss} \
    u_pad_spi_cs_n \
    u_pad_spi_sclk \
    u_pad_spi_mosi \
    u_pad_spi_miso \
    u_pad_vdd_n \
    u_pad_vss_n \
    u_pad_irq \
    {g_io_supply\[4\].u_pad_iovdd} \
    {g_io_supply\[4\].u_pad_iovss} \
    {g_io_supply\[5\].u_pad_iovdd} \
    {g_io_supply\[5\].u_pad_iovss} \
    {g_io_supply\[6\].u_pad_iovdd} \
    {g_io_supply\[6\].u_pad_iovss}

# East side, from south to north
place_pads -row IO_EAST \
    {g_io_supply\[7\].u_pad_iovss} \
    {g_io_supply\[7\].u_pad_iovdd} \
    u_pad_vss_e0 \
    u_pad_vdd_e0 \
    u_pad_vss_e1 \
    u_pad_vdd_e1 \
    {g_io_supply\[8\].u_pad_iovss} \
    {g_io_supply\[8\].u_pad_iovdd} \
    u_pad_amp_clk \
    u_pad_amp_dat

# South side, from west to east
place_pads -row IO_SOUTH \
    u_pad_trst_n \
    u_pad_tck \
    u_pad_tms \
    u_pad_tdi \
    u_pad_tdo \
    u_pad_rst_n \
    u_pad_vdd_s \
    u_pad_vss_s \
    u_pad_scan_en \
    {g_scan_pad\[0\].u_pad_scan_in} \
    {g_scan_pad\[1\].u_pad_scan_in} \
    {g_scan_pad\[2\].u_pad_scan_in} \
    {g_scan_pad\[3\].u_pad_scan_in} \
    {g_scan_pad\[0\].u_pad_scan_out} \
    {g_scan_pad\[1\].u_pad_scan_out} \
    {g_scan_pad\[2\].u_pad_scan_out} \
    {g_scan_pad\[3\].u_pad_scan_out}

# Corners and fillers
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Bond pads sit outside each pad, toward the seal ring
set bondpad_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 $bondpad_y" \
    {u_pad_* g_io_supply* g_scan_pad*}

remove_io_rows

# Each port's pin moves from the bond pad on TopMetal2 to the pad cell's own pad pin on
# Metal5, where the cell brings that pin down from TopMetal2: no signal or its port stands above
# Metal5, and the port still marks the net that the bond pad carries.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pad_pin "NULL"
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq "NULL"} {
        utl::error FLW 930 "Port [$bterm getName] reaches no pad cell's pad pin."
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set box [$pad_pin getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}
