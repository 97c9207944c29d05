module out_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        enable,
    input  logic        fb_valid,
    input  logic        in_valid,
    input  logic [23:0] y_ff0,
    input  logic [23:0] y_ff1,
    input  logic [23:0] y_fb,
    input  logic [23:0] y_lms,
    input  logic        interp_load,
    input  logic        amp_launch,
    output logic        amp_dat,
    output logic        amp_run,
    output logic        quiet,
    output logic        overload,
    output logic [7:0]  fb_latency
);
endmodule
