module jtag_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    input  logic       rst_n_pad,
    output logic       tdo,
    output logic       tdo_en,
    output logic       test_mode,
    output logic       mbist_enable,
    input  logic       mbist_done,
    input  logic [7:0] mbist_fail
);
endmodule
