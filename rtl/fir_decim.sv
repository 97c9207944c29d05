// 32-tap 4:1 FIR decimator and DC blockers for the two references and the error.
// We keep the eight open partial sums of each channel (outputs m to m + 7) in a ring of
// accumulators instead of a sample delay line. At every CIC sample one pass turns the ring
// once through a single multiplier and adds h[4q + 3 - sub_index] * x to the partial sum of
// output m + q. On sub_index = 3 the sums of output m come round first, so the DC blockers
// finish and valid rises eleven cycles after in_valid.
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

    // Ring layout
    // The loop is 24 ring words, the tail (which still holds its upper half as sum and carry)
    // and the sum and carry registers of the multiplier, 26 places for 24 partial sums. Word
    // j = 3q + c (channel c, output m + q) reaches the head at step j + 1, and the two extra
    // places cover the operand and product stages, so a pass of 26 steps leaves every word
    // where it started.
    localparam int WORDS = 24;
    localparam int NORMAL_STEPS = 26;
    localparam int OUTPUT_STEPS = 29;

    // Half an output LSB, preloaded into every new partial sum so that the final shift rounds
    localparam logic [31:0] ROUND_BIAS = 32'd64;

    // Taps h[0] to h[15], with h[31 - i] = h[i]
    function automatic logic [15:0] tap_value(logic [3:0] index);
        case (index)
            4'd0:    return -16'sd11;
            4'd1:    return 16'sd26;
            4'd2:    return 16'sd78;
            4'd3:    return 16'sd135;
            4'd4:    return 16'sd154;
            4'd5:    return 16'sd72;
            4'd6:    return -16'sd153;
            4'd7:    return -16'sd484;
            4'd8:    return -16'sd781;
            4'd9:    return -16'sd823;
            4'd10:   return -16'sd386;
            4'd11:   return 16'sd641;
            4'd12:   return 16'sd2176;
            4'd13:   return 16'sd3925;
            4'd14:   return 16'sd5460;
            default: return 16'sd6355;
        endcase
    endfunction

    // Parallel-prefix adder. A plain + is mapped to a ripple chain, which leaves too little
    // margin at the slow corner for the wide sums here.
    function automatic logic [39:0] add_prefix(logic [39:0] a, logic [39:0] b, logic carry_in);
        logic [39:0] generate_bits;
        logic [39:0] propagate_bits;
        logic [39:0] half_sum;
        half_sum = a ^ b;
        generate_bits = (a & b) | {39'd0, half_sum[0] & carry_in};
        propagate_bits = half_sum;
        for (int distance = 1; distance < 40; distance = distance * 2) begin
            generate_bits = generate_bits | (propagate_bits & (generate_bits << distance));
            propagate_bits = propagate_bits & ((propagate_bits << distance) | 40'((41'd1 << distance) - 41'd1));
        end
        return half_sum ^ {generate_bits[38:0], carry_in};
    endfunction

    // Three-to-two compressor, carry in the upper half
    function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // Pass sequencer
    // The decoded controls are registered from the next state, because each of them drives a
    // whole word of multiplexers.
    logic       run_delayed;
    logic       busy;
    logic       clearing;
    logic [1:0] phase;
    logic [4:0] step;
    logic       busy_next;
    logic       clearing_next;
    logic [1:0] phase_next;
    logic [4:0] step_next;
    logic       output_next;
    logic [1:0] channel;
    logic [4:0] tap;
    logic       start_clear;
    logic       start_pass;
    logic       output_pass;
    logic       bias_select;
    logic       blocker_clear;
    logic [2:0] read_high;
    logic [2:0] read_low;
    logic [2:0] write_low;
    logic [2:0] write_high;
    logic       output_load;

    assign start_clear = run & ~run_delayed;
    assign start_pass = run & in_valid & ~busy;
    assign output_pass = busy & ~clearing & (phase == 2'd3);

    always_comb begin
        busy_next     = busy;
        clearing_next = clearing;
        phase_next    = phase;
        step_next     = step;
        if (!run) begin
            busy_next     = 1'b0;
            clearing_next = 1'b0;
            step_next     = 5'd0;
        end else if (start_clear) begin
            busy_next     = 1'b1;
            clearing_next = 1'b1;
            step_next     = 5'd0;
        end else if (start_pass) begin
            busy_next     = 1'b1;
            clearing_next = 1'b0;
            phase_next    = sub_index;
            step_next     = 5'd0;
        end else if (busy) begin
            if (step == (output_pass ? 5'(OUTPUT_STEPS - 1) : 5'(NORMAL_STEPS - 1))) begin
                busy_next     = 1'b0;
                clearing_next = 1'b0;
                step_next     = 5'd0;
            end else begin
                step_next = step + 5'd1;
            end
        end
        output_next = busy_next & ~clearing_next & (phase_next == 2'd3);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_delayed   <= 1'b0;
            busy          <= 1'b0;
            clearing      <= 1'b0;
            phase         <= 2'd0;
            step          <= 5'd0;
            bias_select   <= 1'b0;
            blocker_clear <= 1'b0;
            read_high     <= 3'd0;
            read_low      <= 3'd0;
            write_low     <= 3'd0;
            write_high    <= 3'd0;
            output_load   <= 1'b0;
            valid         <= 1'b0;
        end else begin
            run_delayed   <= run;
            busy          <= busy_next;
            clearing      <= clearing_next;
            phase         <= phase_next;
            step          <= step_next;
            bias_select   <= clearing_next | (output_next && step_next >= 5'(NORMAL_STEPS));
            blocker_clear <= start_clear;
            for (int c = 0; c < 3; c++) begin
                read_high[c]  <= output_next && step_next == 5'(4 + c);
                read_low[c]   <= output_next && step_next == 5'(6 + c);
                write_low[c]  <= output_next && step_next == 5'(7 + c);
                write_high[c] <= output_next && step_next == 5'(8 + c);
            end
            output_load   <= output_next && step_next == 5'd9;
            valid         <= output_load;
        end
    end

    // Operand address: word j = step, channel first within a tap group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= 2'd0;
            tap     <= 5'd0;
        end else if (start_pass) begin
            channel <= 2'd0;
            tap     <= 5'd3 - {3'd0, sub_index};
        end else if (busy && step < 5'(WORDS - 1)) begin
            if (channel == 2'd2) begin
                channel <= 2'd0;
                tap     <= tap + 5'd4;
            end else begin
                channel <= channel + 2'd1;
            end
        end
    end

    // Datapath clock
    logic gclk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // The operands are taken straight from the CIC output registers, which hold a sample for
    // 360 cycles, far longer than a pass. The property is a plain expression because Icarus
    // parses no implication.
    cic_samples_stable : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(busy && !start_pass) || {x_ff0, x_ff1, x_fb} == $past({x_ff0, x_ff1, x_fb})
    );

    // Operands, with the coefficient recoded into radix-4 Booth digits
    logic [15:0] x_select;
    logic [15:0] h_select;
    logic [15:0] x_operand;
    logic [7:0]  digit_negative;
    logic [7:0]  digit_one;
    logic [7:0]  digit_two;

    always_comb begin
        case (channel)
            2'd0:    x_select = x_ff0;
            2'd1:    x_select = x_ff1;
            default: x_select = x_fb;
        endcase
    end

    // 31 - i is ~i in five bits
    assign h_select = tap_value(tap[4] ? ~tap[3:0] : tap[3:0]);

    logic [16:0] h_window;
    logic [7:0]  negative_select;
    logic [7:0]  one_select;
    logic [7:0]  two_select;

    assign h_window = {h_select, 1'b0};

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic [2:0] bits;
            bits = h_window[2 * k +: 3];
            negative_select[k] = bits[2] & ~(bits[1] & bits[0]);
            one_select[k]      = bits[1] ^ bits[0];
            two_select[k]      = (bits == 3'b100) || (bits == 3'b011);
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            x_operand      <= '0;
            digit_negative <= '0;
            digit_one      <= '0;
            digit_two      <= '0;
        end else begin
            x_operand      <= x_select;
            digit_negative <= negative_select;
            digit_one      <= one_select;
            digit_two      <= two_select;
        end
    end

    // Accumulator ring and multiplier
    // Stage 1 compresses the head word and the eight partial products into sum and carry
    // vectors, stage 2 adds their lower halves into the tail, and the upper halves are added
    // as the word moves on into the last ring word. All of it is modulo 2^32, and the partial
    // sums never exceed 31 bits, so nothing wraps.
    logic [31:0] ring [WORDS];
    logic [15:0] tail_lower;
    logic        tail_carry;
    logic [15:0] tail_upper_sum;
    logic [15:0] tail_upper_carry;
    logic [16:0] lower_total;
    logic [15:0] upper_total;
    logic [31:0] rows [10];
    logic [31:0] tree_sum;
    logic [31:0] tree_carry;
    logic [31:0] product_sum;
    logic [31:0] product_carry;

    always_comb begin
        logic [63:0] level1 [3];
        logic [63:0] level2 [2];
        logic [63:0] level3;
        logic [63:0] level4;
        logic [63:0] level5;

        rows[0] = ring[0];
        rows[9] = '0;
        for (int k = 0; k < 8; k++) begin
            logic [31:0] magnitude;
            if (digit_two[k]) begin
                magnitude = {{15{x_operand[15]}}, x_operand, 1'b0};
            end else if (digit_one[k]) begin
                magnitude = {{16{x_operand[15]}}, x_operand};
            end else begin
                magnitude = '0;
            end
            rows[k + 1] = (digit_negative[k] ? ~magnitude : magnitude) << (2 * k);
            rows[9][2 * k] = digit_negative[k];
        end

        level1[0] = compress(rows[0], rows[1], rows[2]);
        level1[1] = compress(rows[3], rows[4], rows[5]);
        level1[2] = compress(rows[6], rows[7], rows[8]);
        level2[0] = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
        level2[1] = compress(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
        level3 = compress(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
        level4 = compress(level3[31:0], level3[63:32], level2[1][63:32]);
        level5 = compress(level4[31:0], level4[63:32], rows[9]);
        tree_sum = level5[31:0];
        tree_carry = level5[63:32];
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum   <= '0;
            product_carry <= '0;
        end else begin
            product_sum   <= tree_sum;
            product_carry <= tree_carry;
        end
    end

    assign lower_total = 17'(add_prefix({24'd0, product_sum[15:0]}, {24'd0, product_carry[15:0]}, 1'b0));
    assign upper_total = 16'(add_prefix({24'd0, tail_upper_sum}, {24'd0, tail_upper_carry}, tail_carry));

    // The sums of output m are written to the tail at steps 2 to 4 and complete in the last
    // ring word two cycles later. The three places that pass the adder at steps 26 to 28
    // become the new words 21 to 23.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tail_lower       <= '0;
            tail_carry       <= 1'b0;
            tail_upper_sum   <= '0;
            tail_upper_carry <= '0;
        end else if (bias_select) begin
            tail_lower       <= ROUND_BIAS[15:0];
            tail_carry       <= 1'b0;
            tail_upper_sum   <= ROUND_BIAS[31:16];
            tail_upper_carry <= '0;
        end else begin
            tail_lower       <= lower_total[15:0];
            tail_carry       <= lower_total[16];
            tail_upper_sum   <= product_sum[31:16];
            tail_upper_carry <= product_carry[31:16];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < WORDS; i++) begin
                ring[i] <= '0;
            end
        end else begin
            for (int i = 0; i < WORDS - 1; i++) begin
                ring[i] <= ring[i + 1];
            end
            ring[WORDS - 1] <= {upper_total, tail_lower};
        end
    end

    // Output rounding and saturation
    logic signed [24:0] sum_shifted;
    logic signed [23:0] filtered;

    assign sum_shifted = ring[WORDS - 1][31:7];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            filtered <= '0;
        end else if (sum_shifted[24] != sum_shifted[23]) begin
            filtered <= {sum_shifted[24], {23{~sum_shifted[24]}}};
        end else begin
            filtered <= sum_shifted[23:0];
        end
    end

    // DC blockers
    // Channel c is read at steps 4 + c (upper bits) and 6 + c (lower bits) and written at
    // 7 + c and 8 + c. The 37-bit sum is split at bit 24, and the upper part follows one
    // cycle later with the registered carry. Nothing reads a blocker before the next frame.
    logic [36:0]        blocker [3];
    logic [24:0]        upper_select;
    logic [23:0]        lower_select;
    logic signed [24:0] blocker_upper;
    logic [23:0]        blocker_lower;
    logic signed [25:0] difference;
    logic signed [23:0] blocked;
    logic signed [23:0] blocked_1;
    logic signed [23:0] blocked_0;
    logic [24:0]        lower_sum;
    logic               lower_carry;

    always_comb begin
        upper_select = '0;
        lower_select = '0;
        for (int c = 0; c < 3; c++) begin
            upper_select = upper_select | ({25{read_high[c]}} & blocker[c][36:12]);
            lower_select = lower_select | ({24{read_low[c]}} & blocker[c][23:0]);
        end
    end

    assign lower_sum = 25'(add_prefix({16'd0, blocker_lower}, {16'd0, blocked}, 1'b0));

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            blocker_upper <= '0;
            blocker_lower <= '0;
            difference    <= '0;
            blocked       <= '0;
            blocked_1     <= '0;
            blocked_0     <= '0;
            lower_carry   <= 1'b0;
        end else begin
            blocker_upper <= upper_select;
            blocker_lower <= lower_select;
            difference    <= 26'(add_prefix(40'(filtered), ~40'(blocker_upper), 1'b1));
            if (difference[25:23] != {3{difference[25]}}) begin
                blocked <= {difference[25], {23{~difference[25]}}};
            end else begin
                blocked <= difference[23:0];
            end
            blocked_1   <= blocked;
            blocked_0   <= blocked_1;
            lower_carry <= lower_sum[24];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 3; c++) begin
                blocker[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 3; c++) begin
                if (blocker_clear) begin
                    blocker[c] <= '0;
                end else begin
                    if (write_low[c]) begin
                        blocker[c][23:0] <= lower_sum[23:0];
                    end
                    if (write_high[c]) begin
                        blocker[c][36:24] <= blocker[c][36:24] + {13{blocked_1[23]}} + {12'd0, lower_carry};
                    end
                end
            end
        end
    end

    // Outputs load together, one cycle ahead of valid
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ref0 <= '0;
            ref1 <= '0;
            err  <= '0;
        end else if (output_load) begin
            ref0 <= blocked_0;
            ref1 <= blocked_1;
            err  <= blocked;
        end
    end

endmodule
