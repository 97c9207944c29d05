// Madanga-ANC chip top: pad ring around the core
module madanga (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mic_dat_ff0,
    input  wire        mic_dat_ff1,
    input  wire        mic_dat_fb,
    output wire        mic_clk_ff,
    output wire        mic_clk_fb,
    output wire        amp_clk,
    output wire        amp_dat,
    input  wire        spi_cs_n,
    input  wire        spi_sclk,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        trst_n,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        scan_en,
    input  wire  [3:0] scan_in,
    output wire  [3:0] scan_out
);

    logic       core_clk;
    logic       core_rst_n;
    logic       core_mic_dat_ff0;
    logic       core_mic_dat_ff1;
    logic       core_mic_dat_fb;
    logic       core_mic_clk_ff;
    logic       core_mic_clk_fb;
    logic       core_amp_clk;
    logic       core_amp_dat;
    logic       core_spi_cs_n;
    logic       core_spi_sclk;
    logic       core_spi_mosi;
    logic       core_spi_miso;
    logic       core_spi_miso_en;
    logic       core_irq;
    logic       core_trst_n;
    logic       core_tck;
    logic       core_tms;
    logic       core_tdi;
    logic       core_tdo;
    logic       core_tdo_en;
    logic       core_scan_en;
    logic [3:0] core_scan_in;
    logic [3:0] core_scan_out;

    madanga_core u_core (
        .clk         (core_clk),
        .rst_n_pad   (core_rst_n),
        .mic_dat_ff0 (core_mic_dat_ff0),
        .mic_dat_ff1 (core_mic_dat_ff1),
        .mic_dat_fb  (core_mic_dat_fb),
        .mic_clk_ff  (core_mic_clk_ff),
        .mic_clk_fb  (core_mic_clk_fb),
        .amp_clk     (core_amp_clk),
        .amp_dat     (core_amp_dat),
        .spi_cs_n    (core_spi_cs_n),
        .spi_sclk    (core_spi_sclk),
        .spi_mosi    (core_spi_mosi),
        .spi_miso    (core_spi_miso),
        .spi_miso_en (core_spi_miso_en),
        .irq         (core_irq),
        .trst_n      (core_trst_n),
        .tck         (core_tck),
        .tms         (core_tms),
        .tdi         (core_tdi),
        .tdo         (core_tdo),
        .tdo_en      (core_tdo_en),
        .scan_en     (core_scan_en),
        .scan_in     (core_scan_in),
        .scan_out    (core_scan_out)
    );

    // West side
    sg13g2_IOPadIn       u_pad_clk         (.pad(clk),         .p2c(core_clk));
    sg13g2_IOPadOut16mA  u_pad_mic_clk_fb  (.pad(mic_clk_fb),  .c2p(core_mic_clk_fb));
    sg13g2_IOPadIn       u_pad_mic_dat_fb  (.pad(mic_dat_fb),  .p2c(core_mic_dat_fb));
    sg13g2_IOPadOut16mA  u_pad_mic_clk_ff  (.pad(mic_clk_ff),  .c2p(core_mic_clk_ff));
    sg13g2_IOPadIn       u_pad_mic_dat_ff0 (.pad(mic_dat_ff0), .p2c(core_mic_dat_ff0));
    sg13g2_IOPadIn       u_pad_mic_dat_ff1 (.pad(mic_dat_ff1), .p2c(core_mic_dat_ff1));

    // North side
    sg13g2_IOPadIn         u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn         u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
    sg13g2_IOPadIn         u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));
    sg13g2_IOPadOut16mA    u_pad_irq      (.pad(irq),      .c2p(core_irq));

    // East side
    sg13g2_IOPadOut16mA u_pad_amp_clk (.pad(amp_clk), .c2p(core_amp_clk));
    sg13g2_IOPadOut16mA u_pad_amp_dat (.pad(amp_dat), .c2p(core_amp_dat));

    // South side
    sg13g2_IOPadIn         u_pad_trst_n  (.pad(trst_n),  .p2c(core_trst_n));
    sg13g2_IOPadIn         u_pad_tck     (.pad(tck),     .p2c(core_tck));
    sg13g2_IOPadIn         u_pad_tms     (.pad(tms),     .p2c(core_tms));
    sg13g2_IOPadIn         u_pad_tdi     (.pad(tdi),     .p2c(core_tdi));
    sg13g2_IOPadTriOut16mA u_pad_tdo     (.pad(tdo),     .c2p(core_tdo), .c2p_en(core_tdo_en));
    sg13g2_IOPadIn         u_pad_rst_n   (.pad(rst_n),   .p2c(core_rst_n));
    sg13g2_IOPadIn         u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

    for (genvar chain = 0; chain < 4; chain++) begin : g_scan_pad
        (* keep *) sg13g2_IOPadIn u_pad_scan_in  (.pad(scan_in[chain]),  .p2c(core_scan_in[chain]));
        (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out (.pad(scan_out[chain]), .c2p(core_scan_out[chain]));
    end

    // Core and I/O supply pads, placed by the pad ring script
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_w   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e1  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s   ();

    for (genvar index = 0; index < 9; index++) begin : g_io_supply
        (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd ();
        (* keep *) sg13g2_IOPadIOVss u_pad_iovss ();
    end

endmodule
