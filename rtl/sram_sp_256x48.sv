// 256 x 48 single-port SRAM with its output register and BIST port
module sram_sp_256x48 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        men,
    input  logic        we,
    input  logic        re,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    input  logic [47:0] wmask,
    output logic [47:0] rdata,
    input  logic        bist_en,
    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_ones,
    output logic        bist_zeros
);

    logic [47:0] dout;
    logic        read_pending;

    // DOUT may carry only 64 fF, so every bit goes straight into a register beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= bist_en ? (bist_sel & bist_re) : (men & re);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else if (read_pending) begin
            rdata <= dout;
        end
    end

    assign bist_ones  = &rdata;
    assign bist_zeros = ~|rdata;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (we),
        .A_REN       (re),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_sel),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (bist_re),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({48{bist_data}}),
        .A_BIST_BM   ({48{1'b1}})
    );

endmodule
