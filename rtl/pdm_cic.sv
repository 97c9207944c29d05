// PDM capture and fifth-order CIC decimator by 8 for one microphone.
// The integrator cascade is not pipelined, so every integrator holds the exact running sum,
// but it is split over two gated edges per bit (integrators 0 and 1, then 2 to 4) to keep each
// adder chain short. The combs are split the same way over sub_cnt 338 and 339, and the
// output register loads at the second of these edges.
module pdm_cic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pdm_capture,
    input  logic        cic_dump,
    input  logic        mic_dat,
    output logic [15:0] sample,
    output logic        valid
);

    // Capture and strobes
    logic       mic_bit;
    logic [1:0] bit_ready;
    logic [4:0] dump_delay;

    // The SDC places a multicycle path on mic_bit, so no other register may sample mic_dat.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mic_bit <= 1'b0;
        end else if (pdm_capture) begin
            mic_bit <= mic_dat;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_ready  <= '0;
            dump_delay <= '0;
            valid      <= 1'b0;
        end else begin
            bit_ready  <= {bit_ready[0], pdm_capture};
            dump_delay <= {dump_delay[3:0], cic_dump};
            valid      <= dump_delay[4];
        end
    end

    // Integrator sums
    logic [16:0] integrator_low [2];
    logic [16:0] integrator_high [3];
    logic [16:0] integrator_next [5];

    always_comb begin
        integrator_next[0] = integrator_low[0] + {{16{~mic_bit}}, 1'b1};
        integrator_next[1] = integrator_low[1] + integrator_next[0];
        integrator_next[2] = integrator_high[0] + integrator_low[1];
        integrator_next[3] = integrator_high[1] + integrator_next[2];
        integrator_next[4] = integrator_high[2] + integrator_next[3];
    end

    // Integrators 0 and 1
    logic integrator_low_clk;

    clock_gate u_integrator_low_gate (
        .clk         (clk),
        .enable      (bit_ready[0]),
        .test_enable (scan_en),
        .gclk        (integrator_low_clk)
    );

    always_ff @(posedge integrator_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 2; k++) begin
                integrator_low[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 2; k++) begin
                integrator_low[k] <= integrator_next[k];
            end
        end
    end

    // Integrators 2 to 4, one cycle later
    logic integrator_high_clk;

    clock_gate u_integrator_high_gate (
        .clk         (clk),
        .enable      (bit_ready[1]),
        .test_enable (scan_en),
        .gclk        (integrator_high_clk)
    );

    always_ff @(posedge integrator_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                integrator_high[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 3; k++) begin
                integrator_high[k] <= integrator_next[k + 2];
            end
        end
    end

    // Comb differences
    logic [16:0] comb_low_delay [3];
    logic [16:0] comb_high_delay [2];
    logic [16:0] comb_partial;
    logic [16:0] comb_out [6];

    always_comb begin
        comb_out[0] = integrator_high[2];
        for (int k = 0; k < 3; k++) begin
            comb_out[k + 1] = comb_out[k] - comb_low_delay[k];
        end
        comb_out[4] = comb_partial - comb_high_delay[0];
        comb_out[5] = comb_out[4] - comb_high_delay[1];
    end

    // Combs 0 to 2
    logic comb_low_clk;

    clock_gate u_comb_low_gate (
        .clk         (clk),
        .enable      (dump_delay[3]),
        .test_enable (scan_en),
        .gclk        (comb_low_clk)
    );

    always_ff @(posedge comb_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                comb_low_delay[k] <= '0;
            end
            comb_partial <= '0;
        end else begin
            for (int k = 0; k < 3; k++) begin
                comb_low_delay[k] <= comb_out[k];
            end
            comb_partial <= comb_out[3];
        end
    end

    // Combs 3 and 4 and the output register
    logic comb_high_clk;

    clock_gate u_comb_high_gate (
        .clk         (clk),
        .enable      (dump_delay[4]),
        .test_enable (scan_en),
        .gclk        (comb_high_clk)
    );

    // Only +32,768 can leave the 16-bit range, from a run of ones.
    always_ff @(posedge comb_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_high_delay[0] <= '0;
            comb_high_delay[1] <= '0;
            sample             <= '0;
        end else begin
            comb_high_delay[0] <= comb_partial;
            comb_high_delay[1] <= comb_out[4];
            if (comb_out[5][16] != comb_out[5][15]) begin
                sample <= {comb_out[5][16], {15{~comb_out[5][16]}}};
            end else begin
                sample <= comb_out[5][15:0];
            end
        end
    end

endmodule
