// PDM microphone that launches on the rising edge of its clock
`timescale 1ns/1ps
module pdm_microphone (
    input  wire  mic_clk,
    input  wire  rst_n,
    input  logic slot_bit,
    output int   slot,
    output logic dat
);

    int unsigned generation;

    initial begin
        generation = 0;
        slot = 0;
        dat = 1'($urandom);
    end

    // The chip counts slots from its own reset release, so the model restarts with it
    always @(rst_n) begin
        generation = generation + 1;
        slot = 0;
        if (rst_n)
            dat = slot_bit;
        else
            dat = 1'($urandom);
    end

    // Valid 100 to 130 ns after the rise until 10 ns after the fall, random elsewhere
    always @(posedge mic_clk) begin
        automatic int unsigned launch = generation;
        automatic int unsigned delay_ps = $urandom_range(130000, 100000);
        if (rst_n) begin
            slot = slot + 1;
            dat = 1'($urandom);
            #(delay_ps * 1ps);
            if (generation == launch) begin
                dat = slot_bit;
                @(negedge mic_clk);
                #10ns;
                if (generation == launch)
                    dat = 1'($urandom);
            end
        end
    end

endmodule
