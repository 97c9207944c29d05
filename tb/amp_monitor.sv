// Amplifier monitor, recording every amp_dat bit by slot and checking the PDM clock phase
`timescale 1ns/1ps
module amp_monitor #(
    parameter int MAX_SLOTS = 16384
) (
    input  wire     clk,
    input  wire     amp_clk,
    input  wire     amp_dat,
    input  longint  edge_count,
    input  longint  release_edge,
    input  bit      timed,
    input  bit      quiet
);

    logic        bits [0:MAX_SLOTS-1];
    bit          seen [0:MAX_SLOTS-1];
    int unsigned rises;
    longint      first_slot;
    longint      last_slot;
    longint      previous_rise_edge;

    initial begin
        rises = 0;
        first_slot = -1;
        last_slot = -1;
        previous_rise_edge = -1;
        foreach (seen[index]) begin
            seen[index] = 1'b0;
            bits[index] = 1'b0;
        end
    end

    task automatic fail(input string message);
        $display("BENCH FAIL: %s (at %0t)", message, $realtime);
        $finish;
        #1ns;
    endtask

    function automatic longint phase(longint edge_index);
        return (edge_index - release_edge) % 45;
    endfunction

    task automatic clear();
        foreach (seen[index])
            seen[index] = 1'b0;
        rises = 0;
        first_slot = -1;
        last_slot = -1;
    endtask

    // Slot j ends with the rise at release + 45 (j + 1)
    always @(posedge amp_clk) begin
        if (timed) begin
            automatic longint slot = (edge_count - release_edge) / 45 - 1;
            if (phase(edge_count) != 0)
                fail($sformatf("amp_clk rose at bit_phase %0d, not at the slot boundary", (phase(edge_count) + 44) % 45));
            if (quiet)
                fail("amp_clk runs while the amplifier must be stopped");
            if (slot >= 0 && slot < MAX_SLOTS) begin
                bits[slot] = amp_dat;
                seen[slot] = 1'b1;
                if (first_slot < 0)
                    first_slot = slot;
                last_slot = slot;
            end
            rises = rises + 1;
            previous_rise_edge = edge_count;
        end
    end

    always @(negedge amp_clk) begin
        if (timed && phase(edge_count) != 22)
            fail($sformatf("amp_clk fell at bit_phase %0d, not after 22 cycles high", (phase(edge_count) + 44) % 45));
    end

    // amp_dat moves only at the launch edge 8 periods after the rise, or drops to 0
    // once the clock has stopped
    always @(amp_dat) begin
        if (timed && phase(edge_count) != 8) begin
            if (!(amp_dat === 1'b0 && edge_count - previous_rise_edge >= 45))
                fail($sformatf("amp_dat changed at bit_phase %0d, not at the launch edge", (phase(edge_count) + 44) % 45));
        end
    end

    always @(posedge clk) begin
        if (timed && quiet && (amp_dat !== 1'b0 || amp_clk !== 1'b0))
            fail("amp_clk or amp_dat high while the amplifier must be stopped");
    end

    function automatic int ones(longint from_slot, int count);
        int total = 0;
        for (longint slot = from_slot; slot < from_slot + count; slot++)
            if (slot >= 0 && slot < MAX_SLOTS && bits[slot] === 1'b1)
                total++;
        return total;
    endfunction

    function automatic int gaps(longint from_slot, int count);
        int total = 0;
        for (longint slot = from_slot; slot < from_slot + count; slot++)
            if (slot < 0 || slot >= MAX_SLOTS || !seen[slot])
                total++;
        return total;
    endfunction

endmodule
