// Local reset release register for one unit, bypassed in scan so the pad controls every reset
module reset_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic released;

    // A kit flop rather than inferred logic, because every copy is alike and synthesis would merge
    // them back into one register driving the whole die
    sg13g2_dfrbpq_1 u_release (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (rst_n),
        .Q       (released)
    );

    assign rst_n_out = test_mode ? rst_n : released;

endmodule
