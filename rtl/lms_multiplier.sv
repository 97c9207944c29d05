// Signed 24 x 24 product, or its negative with negate set, as a carry-save pair. The radix-4
// Booth rows carry an inverted sign bit in place of their sign extension, so every row is
// non-negative, and a constant row tops their offset up to 2^47. Sum + carry is then exactly
// the product + 2^47, between 2^46 and 2^48 with no wrap, and an accumulator can add both
// halves unsigned. The lane takes the bias out of its start values.
module lms_multiplier (
    input  logic [23:0] multiplicand,
    input  logic [23:0] multiplier,
    input  logic        negate,
    output logic [47:0] sum,
    output logic [47:0] carry
);

    logic [24:0] digits;

    // The digit selects are kept as nets of their own, because logic optimization would
    // otherwise fold the encoding into every row and load each multiplier bit with 25 gates
    (* keep *) logic [11:0] one;
    (* keep *) logic [11:0] two;
    (* keep *) logic [11:0] negative;
    logic [24:0] selected [12];
    logic [24:0] partial [12];
    logic [47:0] rows [13];
    logic [47:0] level1 [9];
    logic [47:0] level2 [6];
    logic [47:0] level3 [4];
    logic [47:0] level4 [3];

    // 2^47 minus the row offset, the sum of 2^(24 + 2i) for i = 0 to 11. It shares row 12 with
    // the Booth negation bits, which all lie below bit 24.
    localparam logic [47:0] BIAS_ROW = 48'h8000_0000_0000 - (48'h55_5555 << 24);

    // The top carry is dropped because no row or partial sum reaches 2^48
    function automatic logic [95:0] compress(
        input logic [47:0] first,
        input logic [47:0] second,
        input logic [47:0] third
    );
        logic [47:0] parity;
        logic [47:0] majority;
        parity   = first ^ second ^ third;
        majority = (first & second) | (first & third) | (second & third);
        return {majority[46:0], 1'b0, parity};
    endfunction

    assign digits = {multiplier, 1'b0};

    // Booth digits
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            one[i]      = digits[2*i+1] ^ digits[2*i];
            two[i]      = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i])
                        | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
            negative[i] = digits[2*i+2] ^ negate;
        end
    end

    // Partial product rows
    always_comb begin
        rows[12] = BIAS_ROW;
        for (int i = 0; i < 12; i++) begin
            if (one[i]) begin
                selected[i] = {multiplicand[23], multiplicand};
            end else if (two[i]) begin
                selected[i] = {multiplicand, 1'b0};
            end else begin
                selected[i] = '0;
            end
            partial[i]    = selected[i] ^ {25{negative[i]}};
            rows[i]       = {23'd0, ~partial[i][24], partial[i][23:0]} << (2 * i);
            rows[12][2*i] = negative[i];
        end
    end

    // Carry-save reduction, 13 rows to 2
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            {level1[2*k+1], level1[2*k]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
        end
        level1[8] = rows[12];

        for (int k = 0; k < 3; k++) begin
            {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
        end

        for (int k = 0; k < 2; k++) begin
            {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
        end

        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        {carry, sum} = compress(level4[0], level4[1], level4[2]);
    end

endmodule
