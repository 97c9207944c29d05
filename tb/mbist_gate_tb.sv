// Memory BIST through the TAP on a netlist, with the kit's SRAM models
`timescale 1ns/1ps
module mbist_gate_tb;

    localparam realtime CLK_HALF = 3.6169ns;
    localparam realtime TCK_HALF = 50ns;
    localparam realtime POLL_INTERVAL = 10us;
    localparam realtime TIMEOUT = 500us;
    localparam logic [3:0] MBIST = 4'b1001;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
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
        .scan_en     (1'b0),
        .scan_in     (4'b0000),
        .scan_out    (scan_out)
    );

    always #(CLK_HALF) clk = ~clk;

    logic [7:0] expected_fail = 8'h00;

    // One memory cell that always reads 1, so the run must fail that memory and no other
`ifdef MBIST_STUCK
    `include "mbist_stuck.svh"
`endif

    // FAIL bit order of the MBIST data register
    function string memory_name(input int index);
        case (index)
            0: return "u_core.u_bq.u_coef_ram";
            1: return "u_core.u_lms.u_smodel_ram";
            2: return "u_core.u_lms.u_lane_0.u_weight_ram";
            3: return "u_core.u_lms.u_lane_0.u_hist_ram";
            4: return "u_core.u_lms.u_lane_1.u_weight_ram";
            5: return "u_core.u_lms.u_lane_1.u_hist_ram";
            6: return "u_core.u_lms.u_lane_2.u_weight_ram";
            default: return "u_core.u_lms.u_lane_2.u_hist_ram";
        endcase
    endfunction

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

    task read_data_register(input int count, output logic [63:0] value);
        logic ignored;
        int index;
        value = '0;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (index = 0; index < count; index++) begin
            tap_step(index == count - 1, 1'b0, value[index]);
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    task fail(input string message);
        $display("FAIL mbist gate: %s", message);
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

    initial begin
        logic [3:0]  captured;
        logic [63:0] result;
        realtime     start;
        int          polls;
        int          memory;

`ifdef MBIST_STUCK
        expected_fail[STUCK_MEMORY] = 1'b1;
        $display("stuck bit: %s, address %0d bit %0d reads 1", memory_name(STUCK_MEMORY), STUCK_ADDRESS, STUCK_BIT);
`endif

        // Chip reset with CTRL at its reset value, so the engines are idle
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
        repeat (16) @(posedge clk);
        tap_reset();

        load_instruction(MBIST, captured);
        if (captured !== 4'b0101) begin
            fail($sformatf("instruction register captured %b, not 0101", captured));
        end
        start = $realtime;
        polls = 0;

        // Poll DONE through the MBIST data register
        do begin
            #(POLL_INTERVAL);
            read_data_register(9, result);
            polls++;
        end while (result[0] !== 1'b1 && $realtime - start < TIMEOUT);

        if (result[0] !== 1'b1) begin
            fail($sformatf("DONE not set %0t after the MBIST instruction (register %b)", TIMEOUT, result[8:0]));
        end
        $display("MBIST done within %0.1f us (%0d polls of %0.0f us), data register %b", ($realtime - start) / 1us,
                 polls, POLL_INTERVAL / 1us, result[8:0]);
        for (memory = 0; memory < 8; memory++) begin
            $display("  FAIL[%0d] %-36s %s", memory, memory_name(memory),
                     (result[memory + 1] === 1'b0) ? "pass" : (result[memory + 1] === 1'b1) ? "fail" : "unknown");
        end
        if (result[8:1] === expected_fail) begin
            $display("PASS mbist gate: fail bits %b, expected %b", result[8:1], expected_fail);
        end else begin
            $display("FAIL mbist gate: fail bits %b, expected %b", result[8:1], expected_fail);
        end
        $finish;
    end

endmodule
