// Scan load, capture and unload of all four chains on a netlist
`timescale 1ns/1ps
module scan_capture_tb;

    localparam int CHAINS = 4;
    localparam int MAX_LENGTH = 4096;
    localparam int MAX_PATTERNS = 64;
    localparam realtime SHIFT_HALF = 20ns;
    localparam realtime TCK_HALF = 50ns;
    localparam logic [3:0] SCAN_MODE = 4'b1000;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] scan_in = '0;
    wire  [3:0] scan_out;
    logic       tck = 1'b0;
    logic       tms = 1'b1;
    logic       tdi = 1'b0;
    logic       trst_n = 1'b0;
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

    // Pattern streams, one 4-bit word per shift cycle (bit N for chain N)
    logic [3:0] stimulus [MAX_PATTERNS * MAX_LENGTH];
    logic [3:0] expected [MAX_PATTERNS * MAX_LENGTH];

    int lengths [CHAINS];
    int longest;
    int flops;
    int patterns;
    logic flip_value;

`ifdef SCAN_REFERENCE
    // Flop images, position 0 next to scan_in
    bit image [CHAINS][MAX_LENGTH];
    bit state [CHAINS][MAX_LENGTH];
    bit parity [CHAINS][MAX_LENGTH];
    bit total_parity [CHAINS];
    `include "scan_state.svh"
`endif
`ifdef SCAN_FLIP
    `include "scan_flip.svh"
`endif

    task fail(input string message);
        $display("FAIL scan capture: %s", message);
        $finish;
    endtask

`ifdef SDF_ANNOTATE
    initial begin
        string sdf_file;
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            fail("no +sdf=FILE");
        end
        $sdf_annotate(sdf_file, dut);
    end
`endif

    // TAP host at 10 MHz. TMS and TDI change on the falling edge of TCK, and TDO is sampled
    // just ahead of the rising edge. The tasks that Icarus runs are static, with their loop
    // variables declared up front, because vvp 13 crashed on automatic ones here.
    task tap_step(input logic select, input logic data, output logic sampled);
        tms = select;
        tdi = data;
        #(TCK_HALF);
        sampled = tdo;
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    task tap_reset();
        logic ignored;
        trst_n = 1'b0;
        #(2 * TCK_HALF);
        trst_n = 1'b1;
        repeat (5) tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // From Run-Test/Idle through Shift-IR back to Run-Test/Idle
    task load_instruction(input logic [3:0] code, output logic [3:0] captured);
        logic ignored;
        int index;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (index = 0; index < 4; index++) begin
            tap_step(index == 3, code[index], captured[index]);
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    task enter_scan_mode();
        logic [3:0] captured;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        tap_reset();
        load_instruction(SCAN_MODE, captured);
        if (captured !== 4'b0101) begin
            fail($sformatf("instruction register captured %b, not 0101", captured));
        end
        repeat (4) @(posedge clk);
    endtask

`ifdef SCAN_REFERENCE
    // Reference
    // Each pattern is written straight into the flops by name, clocked once with scan_en low and
    // read back, so the expected responses never pass through the chains under test.

    // xorshift32, so that every run draws the same patterns
    int unsigned seed;

    function automatic bit random_bit();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed[31];
    endfunction

    task automatic run_reference(input string file);
        int changed;
        int bits;
        int loaded;
        int unloaded;
        changed = 0;
        bits = 0;
        set_parity();
        @(negedge clk);
        scan_en = 1'b0;
        for (int pattern = 0; pattern < patterns; pattern++) begin
            foreach (lengths[chain]) begin
                for (int position = 0; position < lengths[chain]; position++) begin
                    image[chain][position] = random_bit();
                end
            end
            deposit_state();
            #1ns;
            sample_state();
            foreach (lengths[chain]) begin
                for (int position = 0; position < lengths[chain]; position++) begin
                    if (state[chain][position] != image[chain][position]) begin
                        fail($sformatf("chain %0d position %0d did not take its loaded value", chain, position));
                    end
                end
            end

            // One capture clock, read back at the falling edge
            @(negedge clk);
            sample_state();

            // Shift cycle t puts its bit at position longest - 1 - t, and unload sample k
            // shows position length - 1 - k
            for (int cycle = 0; cycle < longest; cycle++) begin
                logic [3:0] load_word = '0;
                logic [3:0] unload_word = '0;
                foreach (lengths[chain]) begin
                    loaded = longest - 1 - cycle;
                    unloaded = lengths[chain] - 1 - cycle;
                    if (loaded < lengths[chain]) begin
                        load_word[chain] = image[chain][loaded] ^ parity[chain][loaded];
                    end
                    if (unloaded >= 0) begin
                        unload_word[chain] = state[chain][unloaded] ^ parity[chain][unloaded] ^ total_parity[chain];
                        changed += (state[chain][unloaded] != image[chain][unloaded]);
                        bits++;
                    end
                end
                stimulus[pattern * longest + cycle] = load_word;
                expected[pattern * longest + cycle] = unload_word;
            end
        end
        $writememb({file, ".stimulus"}, stimulus, 0, patterns * longest - 1);
        $writememb({file, ".expected"}, expected, 0, patterns * longest - 1);
        $display("REFERENCE scan capture: %0d patterns, %0d flops, %0d of %0d captured bits differ from the loaded ones",
                 patterns, flops, changed, bits);
        $finish;
    endtask
`endif

    task run_scan(input string file);
        int compared;
        int mismatches;
        int chain_mismatches [CHAINS];
        int flip_pattern;
        int pattern;
        int cycle;
        int chain;
        logic want;
        string summary;

        compared = 0;
        mismatches = 0;
        flip_pattern = -1;
        summary = "";
        for (chain = 0; chain < CHAINS; chain++) begin
            chain_mismatches[chain] = 0;
        end

        $readmemb({file, ".stimulus"}, stimulus, 0, patterns * longest - 1);
        $readmemb({file, ".expected"}, expected, 0, patterns * longest - 1);
        if ((^stimulus[patterns * longest - 1]) === 1'bx || (^expected[patterns * longest - 1]) === 1'bx) begin
            fail($sformatf("the reference %s holds fewer than %0d patterns of %0d cycles", file, patterns, longest));
        end
`ifdef SCAN_FLIP
        if ($test$plusargs("flip")) begin
            flip_pattern = patterns / 2;
        end
`endif

        @(negedge clk);
        scan_en = 1'b1;
        for (pattern = 0; pattern <= patterns; pattern++) begin
            for (cycle = 0; cycle < longest; cycle++) begin
                if (pattern > 0) begin
                    for (chain = 0; chain < CHAINS; chain++) begin
                        if (cycle < lengths[chain]) begin
                            want = expected[(pattern - 1) * longest + cycle][chain];
                            compared++;
                            if (scan_out[chain] !== want) begin
                                if (mismatches < 10) begin
                                    $display("pattern %0d chain %0d position %0d: scan_out %b, expected %b (at %0t)",
                                             pattern - 1, chain, lengths[chain] - 1 - cycle, scan_out[chain], want,
                                             $realtime);
                                end
                                mismatches++;
                                chain_mismatches[chain]++;
                            end
                        end
                    end
                end
                scan_in = (pattern < patterns) ? stimulus[pattern * longest + cycle] : 4'b0000;
`ifdef SCAN_FLIP
                // The flop's Q is held inverted over the first unload edge, so that the next
                // position takes the wrong bit, as if the capture had gone wrong
                if (flip_pattern >= 0 && pattern == flip_pattern + 1 && cycle == 0) begin
                    flip_force();
                    $display("flipped the captured bit of %s (chain %0d position %0d, pattern %0d)", FLIP_NAME,
                             FLIP_CHAIN, FLIP_POSITION, flip_pattern);
                end
                if (flip_pattern >= 0 && pattern == flip_pattern + 1 && cycle == 1) begin
                    flip_release();
                end
`endif
                @(negedge clk);
            end
            if (pattern > 0) begin
                $display("pattern %0d unloaded at %0t: %0d bits compared so far, %0d mismatches", pattern - 1,
                         $realtime, compared, mismatches);
                $fflush();
            end
            if (pattern < patterns) begin
                scan_en = 1'b0;
                @(negedge clk);
                scan_en = 1'b1;
            end
        end

        for (chain = 0; chain < CHAINS; chain++) begin
            summary = {summary, $sformatf(" %0d:%0d", chain, chain_mismatches[chain])};
        end
        if (mismatches == 0 && compared == patterns * flops) begin
            $display("PASS scan capture: %0d patterns, %0d bits compared, 0 mismatches (chain:mismatches%s)",
                     patterns, compared, summary);
        end else begin
            $display("FAIL scan capture: %0d patterns, %0d bits compared, %0d mismatches (chain:mismatches%s)",
                     patterns, compared, mismatches, summary);
        end
        $finish;
    endtask

    initial begin
        string file;
        int value;
        int chain;
        longest = 0;
        flops = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
                fail($sformatf("no +length%0d=N between 1 and %0d", chain, MAX_LENGTH));
            end
            lengths[chain] = value;
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
            flops += lengths[chain];
        end
        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
            fail($sformatf("no +patterns=N between 1 and %0d", MAX_PATTERNS));
        end
        if (!$value$plusargs("reference=%s", file)) begin
            fail("no +reference=FILE");
        end

        enter_scan_mode();
`ifdef SCAN_REFERENCE
        if ($test$plusargs("write_reference")) begin
            if (!$value$plusargs("seed=%d", seed) || seed == 0) begin
                seed = 32'h1234_5678;
            end
            run_reference(file);
        end
`endif
        run_scan(file);
    end

endmodule
