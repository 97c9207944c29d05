// FxLMS lane: 128 taps per reference, with one multiply-accumulator, a weight bank and a
// history bank. The controller drives every SRAM request and the operation of each entry on
// registered buses, and the lane registers them again before use. Read data leave the SRAM
// wrappers two cycles after the request, pass the Booth stage and then the adder, which either
// accumulates (phases F and S, two sums alternating in S) or forms the updated weight that
// port B writes back four cycles after the read (phase U).
module lms_lane #(
    parameter logic ROUNDING = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        gate_request,
    input  logic        hist_read,
    input  logic        hist_write,
    input  logic        hist_write_x,
    input  logic [7:0]  hist_addr,
    input  logic [47:0] hist_wdata,
    input  logic        weight_read,
    input  logic [7:0]  weight_read_addr,
    input  logic        weight_write,
    input  logic [7:0]  weight_write_addr,
    input  logic [31:0] weight_wdata,
    input  logic [1:0]  mac_mode,
    input  logic        mac_first,
    input  logic        mac_swap,
    input  logic [23:0] coef,
    output logic [55:0] partial,
    output logic [47:0] hist_rdata,
    output logic [31:0] weight_rdata,
    input  logic        bist_en,
    input  logic        bist_sel_weight,
    input  logic        bist_sel_hist,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_ones_weight,
    output logic        bist_zeros_weight,
    output logic        bist_ones_hist,
    output logic        bist_zeros_hist
);

    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_F    = 2'd1;
    localparam logic [1:0] MODE_S    = 2'd2;
    localparam logic [1:0] MODE_U    = 2'd3;

    // Every product arrives with a bias of 2^47, so the sums start at minus the bias of the
    // products they will take, 256 in phase F and 128 per reference in phase S. Lane 0 also
    // starts with the rounding half (2^22) of the sums that the controller forms from the
    // partials of all lanes.
    localparam logic [55:0] FILTER_START = 56'h80_0000_0000_0000 | (56'(ROUNDING) << 22);
    localparam logic [55:0] MODEL_START  = 56'hC0_0000_0000_0000 | (56'(ROUNDING) << 22);

    // Clock gate
    logic gate_enable;
    logic gclk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable <= 1'b0;
        end else begin
            gate_enable <= gate_request | bist_en;
        end
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Bus registers
    logic        hist_enable_q;
    logic        hist_read_q;
    logic        hist_write_q;
    logic        hist_write_x_q;
    logic [7:0]  hist_addr_q;
    logic [47:0] hist_wdata_q;
    logic        weight_read_q;
    logic [7:0]  weight_read_addr_q;
    logic        weight_write_q;
    logic [7:0]  weight_write_addr_q;
    logic [1:0]  mode_s1;
    logic        first_s1;
    logic        swap_s1;
    logic        use_weight_s1;
    logic        use_xprime_s1;
    logic [23:0] coef_q;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            hist_enable_q       <= 1'b0;
            hist_read_q         <= 1'b0;
            hist_write_q        <= 1'b0;
            hist_write_x_q      <= 1'b0;
            hist_addr_q         <= '0;
            hist_wdata_q        <= '0;
            weight_read_q       <= 1'b0;
            weight_read_addr_q  <= '0;
            weight_write_q      <= 1'b0;
            weight_write_addr_q <= '0;
            mode_s1             <= MODE_NONE;
            first_s1            <= 1'b0;
            swap_s1             <= 1'b0;
            use_weight_s1       <= 1'b0;
            use_xprime_s1       <= 1'b0;
            coef_q              <= '0;
        end else begin
            hist_enable_q       <= hist_read | hist_write;
            hist_read_q         <= hist_read;
            hist_write_q        <= hist_write;
            hist_write_x_q      <= hist_write_x;
            hist_addr_q         <= hist_addr;
            hist_wdata_q        <= hist_wdata;
            weight_read_q       <= weight_read;
            weight_read_addr_q  <= weight_read_addr;
            weight_write_q      <= weight_write;
            weight_write_addr_q <= weight_write_addr;
            mode_s1             <= mac_mode;
            first_s1            <= mac_first;
            swap_s1             <= mac_swap;
            use_weight_s1       <= (mac_mode == MODE_F);
            use_xprime_s1       <= (mac_mode == MODE_U);
            coef_q              <= coef;
        end
    end

    // Weight bank
    logic [31:0] update_wdata;

    sram_dp_256x32 u_weight_ram (
        .clk        (gclk),
        .rst_n      (rst_n),
        .a_men      (weight_read_q),
        .a_we       (1'b0),
        .a_re       (weight_read_q),
        .a_addr     (weight_read_addr_q),
        .a_wdata    ('0),
        .a_rdata    (weight_rdata),
        .b_men      (weight_write_q),
        .b_we       (weight_write_q),
        .b_addr     (weight_write_addr_q),
        .b_wdata    (update_wdata),
        .bist_en    (bist_en),
        .bist_sel   (bist_sel_weight),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_ones  (bist_ones_weight),
        .bist_zeros (bist_zeros_weight)
    );

    // History bank, x in bits 47:24 and x' in bits 23:0
    sram_sp_256x48 u_hist_ram (
        .clk        (gclk),
        .rst_n      (rst_n),
        .men        (hist_enable_q),
        .we         (hist_write_q),
        .re         (hist_read_q),
        .addr       (hist_addr_q),
        .wdata      (hist_wdata_q),
        .wmask      ({{24{hist_write_x_q}}, {24{1'b1}}}),
        .rdata      (hist_rdata),
        .bist_en    (bist_en),
        .bist_sel   (bist_sel_hist),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_ones  (bist_ones_hist),
        .bist_zeros (bist_zeros_hist)
    );

    // Booth stage, negated product in phase U
    logic [23:0] multiplicand;
    logic [23:0] multiplier;
    logic [47:0] tree_sum;
    logic [47:0] tree_carry;
    logic [47:0] product_sum;
    logic [47:0] product_carry;
    logic [1:0]  mode_s2;
    logic        swap_s2;

    assign multiplicand = use_weight_s1 ? weight_rdata[31:8] : coef_q;
    assign multiplier   = use_xprime_s1 ? hist_rdata[23:0] : hist_rdata[47:24];

    lms_multiplier u_multiplier (
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .negate       (use_xprime_s1),
        .sum          (tree_sum),
        .carry        (tree_carry)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum   <= '0;
            product_carry <= '0;
            mode_s2       <= MODE_NONE;
            swap_s2       <= 1'b0;
        end else begin
            product_sum   <= tree_sum;
            product_carry <= tree_carry;
            mode_s2       <= mode_s1;
            swap_s2       <= swap_s1;
        end
    end

    // Adder stage
    // The adder always adds the base register to the product, and the base is loaded for the
    // entry that follows: a start value, the running sum in F, the other reference's sum in S,
    // or the weight term in U. In U the adder forms w * 2^15 + 2^14 - 1 - product, whose floor
    // over 2^15 is w - ((product + 2^14) >>> 15). The product arrives negated with its bias of
    // 2^47, so the weight term is w * 2^15 + 2^14 - 1 - 2^47, which is w with ~w[31] at bit 47
    // and ones above.
    logic [55:0] base;
    logic [55:0] other;
    logic [55:0] weight_term;
    logic [55:0] save_sum;
    logic [55:0] save_carry;
    logic [55:0] total;

    assign weight_term = {8'hFF, ~weight_rdata[31], weight_rdata, 15'h3FFF};
    assign save_sum    = base ^ {8'd0, product_sum} ^ {8'd0, product_carry};
    assign save_carry  = {(base[54:0] & {7'd0, product_sum})
                          | (base[54:0] & {7'd0, product_carry})
                          | ({7'd0, product_sum} & {7'd0, product_carry}), 1'b0};

    lms_adder #(
        .WIDTH (56)
    ) u_adder (
        .a        (save_sum),
        .b        (save_carry),
        .carry_in (1'b0),
        .sum      (total)
    );

    // The swap after the last S entry moves the x'_0 sum out behind x'_1
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            base  <= '0;
            other <= '0;
        end else begin
            unique case (mode_s1)
                MODE_F:  base <= first_s1 ? FILTER_START : total;
                MODE_S:  base <= first_s1 ? MODEL_START : other;
                MODE_U:  base <= weight_term;
                default: base <= base;
            endcase

            if (swap_s2) begin
                other <= base;
            end else if ((mode_s2 == MODE_F) || (mode_s2 == MODE_S)) begin
                other <= total;
            end
        end
    end

    assign partial = other;

    // Port B takes the bus word (host, start clear) or the weight updated in phase U. The
    // update is saturated after its register, which keeps the detection out of the adder cycle.
    logic [32:0] update_q;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            update_q <= '0;
        end else if (mode_s2 == MODE_U) begin
            update_q <= total[47:15];
        end else begin
            update_q <= {weight_wdata[31], weight_wdata};
        end
    end

    always_comb begin
        if (update_q[32] == update_q[31]) begin
            update_wdata = update_q[31:0];
        end else begin
            update_wdata = {update_q[32], {31{~update_q[32]}}};
        end
    end

endmodule
