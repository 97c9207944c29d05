module clk_reset (
    input  logic        clk,
    input  logic        rst_n_pad,
    input  logic        sclk,
    input  logic        test_mode,
    input  logic        amp_run,
    output logic        rst_n,
    output logic        spi_clk,
    output logic [10:0] frame_cnt,
    output logic [1:0]  sub_index,
    output logic        pdm_capture,
    output logic        cic_dump,
    output logic        amp_launch,
    output logic        frame_end,
    output logic        lms_load,
    output logic        interp_load,
    output logic        mic_clk_ff,
    output logic        mic_clk_fb,
    output logic        amp_clk
);
endmodule
