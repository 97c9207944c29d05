// Signed 25 x 24 multiplier to carry-save form.
// The coefficient is recoded as 12 radix-4 Booth digits, which select 0, 1 or 2 times the data
// operand, and the 12 partial products with one row of correction bits are compressed by five
// levels of carry-save adders. The two outputs add up to the product modulo 2^49, which is the
// full product, so the final add can be left to the next pipeline stage.
module bq_multiplier (
    input  logic [24:0] data,
    input  logic [23:0] coefficient,
    output logic [48:0] sum_row,
    output logic [48:0] carry_row
);

    // The partial product rows carry an inverted sign bit, so each row is offset by +2^26 times
    // its weight, and this constant takes the offsets out again.
    localparam logic [48:0] SIGN_OFFSET = -(49'h555555 << 26);

    function automatic logic [97:0] compress(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
        logic [48:0] bit_sum;
        logic [48:0] bit_carry;
        bit_sum = x ^ y ^ z;
        bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {bit_carry, bit_sum};
    endfunction

    // Booth digits and partial products
    logic [24:0] coefficient_extended;
    logic [26:0] data_once;
    logic [26:0] data_twice;
    logic [11:0] digit_one;
    logic [11:0] digit_two;
    logic [11:0] digit_negative;
    logic [26:0] partial [12];
    logic [48:0] row [13];

    always_comb begin
        coefficient_extended = {coefficient, 1'b0};
        data_once = {{2{data[24]}}, data};
        data_twice = {data[24], data, 1'b0};
        row[12] = SIGN_OFFSET;

        for (int j = 0; j < 12; j++) begin
            digit_one[j] = coefficient_extended[2 * j + 1] ^ coefficient_extended[2 * j];
            digit_two[j] = (coefficient_extended[2 * j + 2] & ~coefficient_extended[2 * j + 1] & ~coefficient_extended[2 * j])
                | (~coefficient_extended[2 * j + 2] & coefficient_extended[2 * j + 1] & coefficient_extended[2 * j]);
            digit_negative[j] = coefficient_extended[2 * j + 2];

            if (digit_one[j]) begin
                partial[j] = data_once;
            end else if (digit_two[j]) begin
                partial[j] = data_twice;
            end else begin
                partial[j] = '0;
            end
            partial[j] = partial[j] ^ {27{digit_negative[j]}};

            row[j] = 49'({~partial[j][26], partial[j][25:0]}) << (2 * j);
            row[12][2 * j] = digit_negative[j];
        end
    end

    // Carry-save tree, 13 rows to 2
    logic [48:0] level1 [9];
    logic [48:0] level2 [6];
    logic [48:0] level3 [4];
    logic [48:0] level4 [3];

    always_comb begin
        {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
        {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
        {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
        {level1[7], level1[6]} = compress(row[9], row[10], row[11]);
        level1[8] = row[12];

        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
        {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
        {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        {carry_row, sum_row} = compress(level4[0], level4[1], level4[2]);
    end

endmodule
