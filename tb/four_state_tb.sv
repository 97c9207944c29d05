// Four-state check: with the JTAG pins floating, every control output is known after rst_n,
// and TDO is released once trst_n is pulled low
`timescale 1ns/1ps
module four_state_tb;

    logic       clk = 1'b0;
    logic       rst_n;
    logic [3:0] scan_in = 4'b0000;
    wire        mic_clk_ff;
    wire        mic_clk_fb;
    wire        amp_clk;
    wire        amp_dat;
    wire        spi_miso;
    wire        irq;
    wire        tdo;
    wire  [3:0] scan_out;
    logic       trst_n = 1'bz;
    wire        tck;
    wire        tms;
    wire        tdi;
    integer     unknown;
    integer     cycle;
    bit         skip_reset;

    madanga dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .mic_dat_ff0 (1'b0),
        .mic_dat_ff1 (1'b1),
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
        .scan_en     (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #3.6169 clk = ~clk;

    // A probe is unknown if any bit is x; z is legal only on the three-state pins
    task automatic probe(input string name, input logic value, input bit three_state);
        if (value === 1'bx || (!three_state && value === 1'bz)) begin
            $display("UNKNOWN %s = %b at %0t", name, value, $time);
            unknown = unknown + 1;
        end
    endtask

    initial begin
        unknown = 0;
        skip_reset = $test$plusargs("skip_reset");
        // A run with +skip_reset never asserts rst_n, to see the check fail
        rst_n = skip_reset ? 1'b1 : 1'b0;
        repeat (16) @(posedge clk);
        rst_n = 1'b1;

        // Two full frames after the release
        for (cycle = 0; cycle < 2880; cycle++) begin
            @(negedge clk);
            if (cycle > 8) begin
                probe("mic_clk_ff", mic_clk_ff, 1'b0);
                probe("mic_clk_fb", mic_clk_fb, 1'b0);
                probe("amp_clk", amp_clk, 1'b0);
                probe("amp_dat", amp_dat, 1'b0);
                probe("irq", irq, 1'b0);
                probe("spi_miso", spi_miso, 1'b1);
                // With trst_n floating the TAP state is unknown, and only the board's pull-down
                // on trst_n (second frame) defines TDO
                if (cycle >= 1440 + 8) begin
                    probe("tdo", tdo, 1'b1);
                    if (tdo !== 1'bz) begin
                        $display("DRIVEN tdo = %b with trst_n low at %0t", tdo, $time);
                        unknown = unknown + 1;
                    end
                end
                if (cycle == 1440) begin
                    trst_n = 1'b0;
                end
                probe("test_mode", dut.u_core.test_mode, 1'b0);
                probe("bist_en", dut.u_core.bist_en, 1'b0);
                probe("anc_run", dut.u_core.anc_run, 1'b0);
                probe("lms_run", dut.u_core.lms_run, 1'b0);
                if (dut.u_core.test_mode !== 1'b0 || dut.u_core.bist_en !== 1'b0) begin
                    $display("ACTIVE test_mode = %b bist_en = %b at %0t", dut.u_core.test_mode, dut.u_core.bist_en, $time);
                    unknown = unknown + 1;
                end
            end
            if (unknown > 20) begin
                cycle = 2880;
            end
        end

        if (unknown == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown or active samples", unknown);
        end
        $finish;
    end

endmodule
