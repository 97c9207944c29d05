// Sklansky parallel-prefix adder with carry in
module bq_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    // Synthesis remaps an unmarked prefix tree into a ripple chain of about 9 ns at 50 bits,
    // so every level is kept as a net boundary.
    logic [WIDTH-1:0] half_sum;
    (* keep *) logic [WIDTH-1:0] generate_level [LEVELS + 1];
    (* keep *) logic [WIDTH-1:0] propagate_level [LEVELS + 1];
    logic [WIDTH-1:0] carry;

    // Carry in enters as part of the bit 0 generate, so the group propagate of bit 0 is never used.
    always_comb begin
        half_sum = a ^ b;
        generate_level[0] = a & b;
        propagate_level[0] = half_sum;
        generate_level[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
        propagate_level[0][0] = 1'b0;

        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (((i >> level) & 1) == 1) begin
                    generate_level[level + 1][i] = generate_level[level][i]
                        | (propagate_level[level][i] & generate_level[level][((i >> level) << level) - 1]);
                    propagate_level[level + 1][i] = propagate_level[level][i]
                        & propagate_level[level][((i >> level) << level) - 1];
                end else begin
                    generate_level[level + 1][i] = generate_level[level][i];
                    propagate_level[level + 1][i] = propagate_level[level][i];
                end
            end
        end

        carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
        sum = half_sum ^ carry;
    end

endmodule
