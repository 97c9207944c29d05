module pdm_cic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pdm_capture,
    input  logic        cic_dump,
    input  logic        mic_dat,
    output logic [15:0] sample,
    output logic        valid
);
endmodule
