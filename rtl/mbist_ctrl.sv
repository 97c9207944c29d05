module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic       mbist_enable,
    output logic       mbist_stop,
    input  logic       engines_idle,
    output logic       bist_en,
    output logic [7:0] bist_sel,
    output logic       bist_we,
    output logic       bist_re,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    input  logic [7:0] bist_ones,
    input  logic [7:0] bist_zeros,
    output logic       active,
    output logic       done,
    output logic [7:0] fail
);
endmodule
