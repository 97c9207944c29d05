module fir_decim (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        in_valid,
    input  logic [1:0]  sub_index,
    input  logic [15:0] x_ff0,
    input  logic [15:0] x_ff1,
    input  logic [15:0] x_fb,
    output logic        valid,
    output logic [23:0] ref0,
    output logic [23:0] ref1,
    output logic [23:0] err
);
endmodule
