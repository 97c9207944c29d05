module spi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_pad,
    input  logic        test_mode,
    input  logic        spi_clk,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    output logic        miso_en,
    output logic        reg_wr,
    output logic        reg_rd,
    output logic [6:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_rdone
);
endmodule
