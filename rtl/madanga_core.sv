// Madanga-ANC core: every unit of the signal path, control and test
module madanga_core (
    input  logic       clk,
    input  logic       rst_n_pad,
    input  logic       mic_dat_ff0,
    input  logic       mic_dat_ff1,
    input  logic       mic_dat_fb,
    output logic       mic_clk_ff,
    output logic       mic_clk_fb,
    output logic       amp_clk,
    output logic       amp_dat,
    input  logic       spi_cs_n,
    input  logic       spi_sclk,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       spi_miso_en,
    output logic       irq,
    input  logic       trst_n,
    input  logic       tck,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       tdo_en,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    // Time base and resets
    logic        rst_n;
    logic        spi_clk;
    logic [10:0] frame_cnt;
    logic [1:0]  sub_index;
    logic        pdm_capture;
    logic        cic_dump;
    logic        amp_launch;
    logic        frame_end;
    logic        lms_load;
    logic        interp_load;
    logic        amp_run;
    logic        test_mode;

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    clk_reset u_clkrst (
        .clk         (clk),
        .rst_n_pad   (rst_n_pad),
        .sclk        (spi_sclk),
        .test_mode   (test_mode),
        .amp_run     (amp_run),
        .rst_n       (rst_n),
        .spi_clk     (spi_clk),
        .frame_cnt   (frame_cnt),
        .sub_index   (sub_index),
        .pdm_capture (pdm_capture),
        .cic_dump    (cic_dump),
        .amp_launch  (amp_launch),
        .frame_end   (frame_end),
        .lms_load    (lms_load),
        .interp_load (interp_load),
        .mic_clk_ff  (mic_clk_ff),
        .mic_clk_fb  (mic_clk_fb),
        .amp_clk     (amp_clk)
    );

    // Local reset release per unit, so no reset net spans the die
    logic rst_n_pdm;
    logic rst_n_bq;
    logic rst_n_fir;
    logic rst_n_lms;
    logic rst_n_out;
    logic rst_n_spi;
    logic rst_n_regs;
    logic rst_n_mbist;

    reset_stage u_rst_pdm   (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_pdm));
    reset_stage u_rst_bq    (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_bq));
    reset_stage u_rst_fir   (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_fir));
    reset_stage u_rst_lms   (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_lms));
    reset_stage u_rst_out   (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_out));
    reset_stage u_rst_spi   (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_spi));
    reset_stage u_rst_regs  (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_regs));
    reset_stage u_rst_mbist (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_mbist));

    // PDM capture and CIC decimation
    logic [15:0] cic_ff0;
    logic [15:0] cic_ff1;
    logic [15:0] cic_fb;
    logic        cic_valid_ff0;
    logic        cic_valid_ff1;
    logic        cic_valid_fb;

    pdm_cic u_pdm_ff0 (
        .clk         (clk),
        .rst_n       (rst_n_pdm),
        .scan_en     (scan_en),
        .pdm_capture (pdm_capture),
        .cic_dump    (cic_dump),
        .mic_dat     (mic_dat_ff0),
        .sample      (cic_ff0),
        .valid       (cic_valid_ff0)
    );

    pdm_cic u_pdm_ff1 (
        .clk         (clk),
        .rst_n       (rst_n_pdm),
        .scan_en     (scan_en),
        .pdm_capture (pdm_capture),
        .cic_dump    (cic_dump),
        .mic_dat     (mic_dat_ff1),
        .sample      (cic_ff1),
        .valid       (cic_valid_ff1)
    );

    pdm_cic u_pdm_fb (
        .clk         (clk),
        .rst_n       (rst_n_pdm),
        .scan_en     (scan_en),
        .pdm_capture (pdm_capture),
        .cic_dump    (cic_dump),
        .mic_dat     (mic_dat_fb),
        .sample      (cic_fb),
        .valid       (cic_valid_fb)
    );

    // Engine control from the register file
    logic        anc_enable;
    logic        anc_run;
    logic        lms_enable;
    logic        lms_run;
    logic        adapt_enable;
    logic [15:0] mu;
    logic        bank_select;
    logic        bank_active;

    // Host memory bus: one request line per memory, numbered as MEM_CMD.MEMORY
    logic [7:0]  host_req;
    logic        host_we;
    logic [7:0]  host_addr;
    logic [47:0] host_wdata;
    logic        bq_host_ack;
    logic [31:0] bq_host_rdata;
    logic        lms_host_ack;
    logic [47:0] lms_host_rdata;

    // Memory BIST bus: one select line per memory, numbered as above
    logic        bist_en;
    logic [7:0]  bist_sel;
    logic        bist_we;
    logic        bist_re;
    logic [7:0]  bist_addr;
    logic        bist_data;
    logic [7:0]  bist_ones;
    logic [7:0]  bist_zeros;

    // Biquad engine
    logic        bq_valid;
    logic [23:0] bq_ff0;
    logic [23:0] bq_ff1;
    logic [23:0] bq_fb;

    bq_engine u_bq (
        .clk          (clk),
        .rst_n        (rst_n_bq),
        .scan_en      (scan_en),
        .run          (anc_run),
        .in_valid     (cic_valid_fb),
        .x_ff0        (cic_ff0),
        .x_ff1        (cic_ff1),
        .x_fb         (cic_fb),
        .bank_select  (bank_select),
        .bank_active  (bank_active),
        .valid        (bq_valid),
        .y_ff0        (bq_ff0),
        .y_ff1        (bq_ff1),
        .y_fb         (bq_fb),
        .host_req     (host_req[0]),
        .host_we      (host_we),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata[31:0]),
        .host_ack     (bq_host_ack),
        .host_rdata   (bq_host_rdata),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel[0]),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_ones    (bist_ones[0]),
        .bist_zeros   (bist_zeros[0])
    );

    // FIR decimator and DC blockers
    logic        fir_valid;
    logic [23:0] ref0;
    logic [23:0] ref1;
    logic [23:0] err;

    fir_decim u_fir (
        .clk       (clk),
        .rst_n     (rst_n_fir),
        .scan_en   (scan_en),
        .run       (anc_run),
        .in_valid  (cic_valid_fb),
        .sub_index (sub_index),
        .x_ff0     (cic_ff0),
        .x_ff1     (cic_ff1),
        .x_fb      (cic_fb),
        .valid     (fir_valid),
        .ref0      (ref0),
        .ref1      (ref1),
        .err       (err)
    );

    // FxLMS engine
    logic [23:0] lms_y;
    logic        lms_quiet;
    logic        lms_busy;
    logic [10:0] pass_cycles;
    logic        weights_kept;

    lms_engine u_lms (
        .clk          (clk),
        .rst_n        (rst_n_lms),
        .scan_en      (scan_en),
        .run          (lms_run),
        .enable       (lms_enable),
        .adapt        (adapt_enable),
        .mu           (mu),
        .in_valid     (fir_valid),
        .ref0         (ref0),
        .ref1         (ref1),
        .err          (err),
        .lms_load     (lms_load),
        .y            (lms_y),
        .quiet        (lms_quiet),
        .busy         (lms_busy),
        .pass_cycles  (pass_cycles),
        .weights_kept (weights_kept),
        .host_req     (host_req[7:1]),
        .host_we      (host_we),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata),
        .host_ack     (lms_host_ack),
        .host_rdata   (lms_host_rdata),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel[7:1]),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_ones    (bist_ones[7:1]),
        .bist_zeros   (bist_zeros[7:1])
    );

    // Output stage
    logic       out_quiet;
    logic       overload;
    logic [7:0] fb_latency;

    out_stage u_out (
        .clk         (clk),
        .rst_n       (rst_n_out),
        .scan_en     (scan_en),
        .run         (anc_run),
        .enable      (anc_enable),
        .fb_valid    (cic_valid_fb),
        .in_valid    (bq_valid),
        .y_ff0       (bq_ff0),
        .y_ff1       (bq_ff1),
        .y_fb        (bq_fb),
        .y_lms       (lms_y),
        .interp_load (interp_load),
        .amp_launch  (amp_launch),
        .amp_dat     (amp_dat),
        .amp_run     (amp_run),
        .quiet       (out_quiet),
        .overload    (overload),
        .fb_latency  (fb_latency)
    );

    // SPI slave and register file
    logic        reg_wr;
    logic        reg_rd;
    logic [6:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_rdone;

    spi_slave u_spi (
        .clk       (clk),
        .rst_n     (rst_n_spi),
        .rst_n_pad (rst_n_pad),
        .test_mode (test_mode),
        .spi_clk   (spi_clk),
        .cs_n      (spi_cs_n),
        .mosi      (spi_mosi),
        .miso      (spi_miso),
        .miso_en   (spi_miso_en),
        .reg_wr    (reg_wr),
        .reg_rd    (reg_rd),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_rdone (reg_rdone)
    );

    logic       mbist_stop;
    logic       engines_idle;
    logic       mbist_active;
    logic       mbist_done;
    logic [7:0] mbist_fail;

    reg_file u_regs (
        .clk            (clk),
        .rst_n          (rst_n_regs),
        .scan_en        (scan_en),
        .reg_wr         (reg_wr),
        .reg_rd         (reg_rd),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_rdone      (reg_rdone),
        .frame_end      (frame_end),
        .anc_enable     (anc_enable),
        .anc_run        (anc_run),
        .lms_enable     (lms_enable),
        .lms_run        (lms_run),
        .adapt_enable   (adapt_enable),
        .mu             (mu),
        .bank_select    (bank_select),
        .bank_active    (bank_active),
        .out_quiet      (out_quiet),
        .lms_quiet      (lms_quiet),
        .lms_busy       (lms_busy),
        .overload       (overload),
        .weights_kept   (weights_kept),
        .pass_cycles    (pass_cycles),
        .fb_latency     (fb_latency),
        .mbist_stop     (mbist_stop),
        .engines_idle   (engines_idle),
        .mbist_active   (mbist_active),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .host_req       (host_req),
        .host_we        (host_we),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .bq_host_ack    (bq_host_ack),
        .bq_host_rdata  (bq_host_rdata),
        .lms_host_ack   (lms_host_ack),
        .lms_host_rdata (lms_host_rdata),
        .irq            (irq)
    );

    // Test access
    logic mbist_enable;

    jtag_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .rst_n_pad    (rst_n_pad),
        .tdo          (tdo),
        .tdo_en       (tdo_en),
        .test_mode    (test_mode),
        .mbist_enable (mbist_enable),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

    mbist_ctrl u_mbist (
        .clk          (clk),
        .rst_n        (rst_n_mbist),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .mbist_enable (mbist_enable),
        .mbist_stop   (mbist_stop),
        .engines_idle (engines_idle),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_ones    (bist_ones),
        .bist_zeros   (bist_zeros),
        .active       (mbist_active),
        .done         (mbist_done),
        .fail         (mbist_fail)
    );

endmodule
