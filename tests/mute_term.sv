// Mute condition of rtl/out_stage.sv without its ~enable_frame term, checked in every reachable
// state of the stage. MUTE_TERM_INVERTED checks enable_frame in its place, which must fail.
module mute_term_props (
    input logic       clk,
    input logic       rst_n,
    input logic       amp_run,
    input logic       interp_step,
    input logic       enable_frame,
    input logic [6:0] ga,
    input logic [6:0] ga_next,
    input logic       mute
);

`ifdef MUTE_TERM_INVERTED
    logic other_mute;
    assign other_mute = amp_run & interp_step & enable_frame & (ga_next == 7'd0);
`else
    logic other_mute;
    assign other_mute = amp_run & interp_step & (ga_next == 7'd0);
`endif

    always @(posedge clk) begin
        if (rst_n) begin
            ramp_in_range: assert (ga <= 7'd64);
            mute_unchanged: assert (mute == other_mute);
        end
    end

endmodule

bind out_stage mute_term_props props (.*);

// The kit's gate cell opens in every cycle here. Only the datapath hangs on it, and the mute
// logic reads nothing of the datapath.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    assign GCLK = CLK;

endmodule

module mute_term_check (
    input logic        clk,
    input logic        rst_n,
    input logic        run,
    input logic        enable,
    input logic        fb_valid,
    input logic        in_valid,
    input logic [23:0] y_ff0,
    input logic [23:0] y_ff1,
    input logic [23:0] y_fb,
    input logic [23:0] y_lms,
    input logic        interp_load,
    input logic        amp_launch
);

    logic       amp_dat;
    logic       amp_run;
    logic       quiet;
    logic       overload;
    logic [7:0] fb_latency;

    out_stage dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .run         (run),
        .enable      (enable),
        .fb_valid    (fb_valid),
        .in_valid    (in_valid),
        .y_ff0       (y_ff0),
        .y_ff1       (y_ff1),
        .y_fb        (y_fb),
        .y_lms       (y_lms),
        .interp_load (interp_load),
        .amp_launch  (amp_launch),
        .amp_dat     (amp_dat),
        .amp_run     (amp_run),
        .quiet       (quiet),
        .overload    (overload),
        .fb_latency  (fb_latency)
    );

    // Reset in the first cycle
    logic started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);
    end

endmodule
