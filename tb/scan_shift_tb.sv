// Scan shift through all four chains of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam realtime SHIFT_HALF = 20ns;
    localparam realtime TCK_HALF = 50ns;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       trst_n = 1'b0;
    logic       tck = 1'b0;
    logic       tms = 1'b1;
    logic       tdi = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] scan_in = '0;
    wire  [3:0] scan_out;
    wire        tdo;
    wire        spi_miso;
    wire        irq;
    wire        mic_clk_ff;
    wire        mic_clk_fb;
    wire        amp_clk;
    wire        amp_dat;

    madanga dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .mic_dat_ff0 (1'b0),
        .mic_dat_ff1 (1'b0),
        .mic_dat_fb  (1'b0),
        .mic_clk_ff  (mic_clk_ff),
        .mic_clk_fb  (mic_clk_fb),
        .amp_clk     (amp_clk),
        .amp_dat     (amp_dat),
        .spi_cs_n    (1'b1),
        .spi_sclk    (1'b0),
        .spi_mosi    (1'b0),
        .spi_miso    (spi_miso),
        .irq         (irq),
        .trst_n      (trst_n),
        .tck         (tck),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(SHIFT_HALF) clk = ~clk;

    // TAP, TMS and TDI change on the falling edge of TCK
    task automatic tap_step(input logic select, input logic data);
        tms = select;
        tdi = data;
        #(TCK_HALF) tck = 1'b1;
        #(TCK_HALF) tck = 1'b0;
    endtask

    task automatic load_instruction(input logic [3:0] code);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, code[bit_index]);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // One pseudo-random stream per chain, from a 31-bit LFSR with its own seed
    int lengths [CHAINS];
    int latches [CHAINS];
    bit pattern [CHAINS][$];

    function automatic void fill_pattern(int chain, int count);
        logic [30:0] state = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0BAD_F00D);
        pattern[chain].delete();
        for (int index = 0; index < count; index++) begin
            state = {state[29:0], state[30] ^ state[27]};
            pattern[chain].push_back(state[0]);
        end
    endfunction

    int errors [CHAINS];
    int checked [CHAINS];

    initial begin
        int longest = 0;
        string summary = "";

        foreach (lengths[chain]) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
                $display("FAIL scan shift: no +length%0d=N for chain %0d", chain, chain);
                $finish;
            end
            if (!$value$plusargs($sformatf("latches%0d=%%d", chain), latches[chain]) || latches[chain] < 0) begin
                $display("FAIL scan shift: no +latches%0d=N for chain %0d", chain, chain);
                $finish;
            end
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
        end
        foreach (lengths[chain]) begin
            fill_pattern(chain, 2 * longest);
            errors[chain] = 0;
            checked[chain] = 0;
        end

        // Chip reset, then TAP reset
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        #(4 * TCK_HALF) trst_n = 1'b1;
        repeat (5) tap_step(1'b1, 1'b0);

        load_instruction(4'b1000);
        repeat (4) @(posedge clk);

        // Shift. scan_in changes and scan_out is sampled on the falling edge of clk, so the bit
        // driven before rising edge n is seen at the falling edge n + length. A lockup latch
        // passes its bit in the low phase of the same cycle and adds no edge, so the latency
        // stays the flop count; a latch that held a whole cycle would show as a late bit.
        @(negedge clk);
        scan_en = 1'b1;
        for (int edge_index = 0; edge_index < 2 * longest; edge_index++) begin
            @(negedge clk);
            foreach (lengths[chain]) begin
                automatic int sent = edge_index - lengths[chain];
                if (sent >= 0 && sent < lengths[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern[chain][sent]) begin
                        if (errors[chain] < 5) begin
                            $display("chain %0d: bit %0d is %b at scan_out, %b was shifted in", chain, sent,
                                     scan_out[chain], pattern[chain][sent]);
                        end
                        errors[chain]++;
                    end
                end
            end
            foreach (lengths[chain]) begin
                scan_in[chain] = pattern[chain][edge_index];
            end
        end

        foreach (lengths[chain]) begin
            summary = {summary, $sformatf(" %0d:%0d/%0d (%0d latches)", chain, checked[chain] - errors[chain],
                                          checked[chain], latches[chain])};
        end
        if (errors.sum() == 0 && checked.sum() > 0) begin
            $display("PASS scan shift at 25 MHz, chain:bits right/checked%s", summary);
        end else begin
            $display("FAIL scan shift at 25 MHz, chain:bits right/checked%s", summary);
        end
        $finish;
    end

endmodule
