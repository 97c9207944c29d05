// 256 x 32 two-port SRAM: port A reads, port B writes, each with its BIST port.
// BIST writes go through port B and BIST reads through port A, so a March covers both ports.
module sram_dp_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        a_men,
    input  logic        a_we,
    input  logic        a_re,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_men,
    input  logic        b_we,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    input  logic        bist_en,
    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_ones,
    output logic        bist_zeros
);

    logic [31:0] a_dout;
    logic [31:0] b_dout_unused;
    logic        read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= bist_en ? (bist_sel & bist_re) : (a_men & a_re);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_rdata <= '0;
        end else if (read_pending) begin
            a_rdata <= a_dout;
        end
    end

    assign bist_ones  = &a_rdata;
    assign bist_zeros = ~|a_rdata;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_we),
        .A_REN       (a_re),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_sel & bist_re),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_re),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_we),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_unused),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_sel & bist_we),
        .B_BIST_WEN  (bist_we),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({32{bist_data}}),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
