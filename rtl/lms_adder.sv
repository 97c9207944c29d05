// Brent-Kung carry-propagate adder for the FxLMS datapath
module lms_adder #(
    parameter int WIDTH = 56
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    function automatic int prefix_levels(input int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = prefix_levels(WIDTH);

    // Every prefix level is kept, because logic optimization would otherwise fold the tree back
    // into a ripple chain of twice the delay
    (* keep *) logic [WIDTH-1:0] generate_bits [2*LEVELS];
    (* keep *) logic [WIDTH-1:0] propagate_bits [2*LEVELS];

    always_comb begin
        generate_bits[0]     = a & b;
        propagate_bits[0]    = a ^ b;
        generate_bits[0][0]  = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);

        // Up-sweep, level l joins bit i to bit i - 2^l where i + 1 is a multiple of 2^(l + 1)
        for (int level = 0; level < LEVELS; level++) begin
            generate_bits[level+1]  = generate_bits[level];
            propagate_bits[level+1] = propagate_bits[level];
            for (int i = 0; i < WIDTH; i++) begin
                if (((i + 1) % (2 << level)) == 0) begin
                    generate_bits[level+1][i]  = generate_bits[level][i]
                                               | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
                    propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
                end
            end
        end

        // Down-sweep fills in the bits halfway between those. Their propagate terms are never
        // needed, because the carry in is already part of bit 0.
        for (int level = LEVELS - 2; level >= 0; level--) begin
            generate_bits[2*LEVELS-1-level]  = generate_bits[2*LEVELS-2-level];
            propagate_bits[2*LEVELS-1-level] = propagate_bits[2*LEVELS-2-level];
            for (int i = 0; i < WIDTH; i++) begin
                if ((((i + 1) % (2 << level)) == (1 << level)) && (i >= (2 << level))) begin
                    generate_bits[2*LEVELS-1-level][i] = generate_bits[2*LEVELS-2-level][i]
                                                       | (propagate_bits[2*LEVELS-2-level][i]
                                                          & generate_bits[2*LEVELS-2-level][i-(1<<level)]);
                end
            end
        end

        sum = a ^ b ^ {generate_bits[2*LEVELS-1][WIDTH-2:0], carry_in};
    end

endmodule
