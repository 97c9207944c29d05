// Madanga-ANC top-level testbench
`timescale 1ns/1ps
module madanga_tb;

    // Register map
    localparam logic [6:0] CHIP_ID         = 7'h00;
    localparam logic [6:0] CTRL            = 7'h01;
    localparam logic [6:0] STATUS          = 7'h02;
    localparam logic [6:0] BANK_SELECT     = 7'h03;
    localparam logic [6:0] MU              = 7'h04;
    localparam logic [6:0] IRQ_STATUS      = 7'h05;
    localparam logic [6:0] IRQ_ENABLE      = 7'h06;
    localparam logic [6:0] MEM_CMD         = 7'h08;
    localparam logic [6:0] MEM_WDATA_LO    = 7'h09;
    localparam logic [6:0] MEM_WDATA_HI    = 7'h0A;
    localparam logic [6:0] MEM_RDATA_LO    = 7'h0B;
    localparam logic [6:0] MEM_RDATA_HI    = 7'h0C;
    localparam logic [6:0] LMS_PASS_CYCLES = 7'h10;
    localparam logic [6:0] FB_LATENCY      = 7'h11;
    localparam logic [6:0] MBIST_RESULT    = 7'h12;

    localparam logic [31:0] CHIP_ID_VALUE = 32'h4D41_4E43;
    localparam logic [31:0] IDCODE_VALUE  = 32'h10A5_C0DF;

    // Feedback path of the specification, CIC valid to the output-stage input register: 2 cycles to
    // the first section's product stage, 8 sections of 4, 2 for the sum and 1 for the register
    localparam int FB_PATH_CYCLES = 2 + 8 * 4 + 2 + 1;

    // CTRL bits
    localparam int ANC_EN   = 0;
    localparam int LMS_EN   = 1;
    localparam int ADAPT_EN = 2;

    // STATUS bits
    localparam int ANC_RUNNING  = 0;
    localparam int LMS_RUNNING  = 1;
    localparam int BANK_ACTIVE  = 2;
    localparam int BANK_PENDING = 3;
    localparam int MEM_BUSY     = 4;
    localparam int MEM_READY    = 5;
    localparam int WEIGHTS_KEPT = 6;
    localparam int MBIST_ACTIVE = 7;
    localparam int OVERLOAD     = 8;

    // IRQ_STATUS bits
    localparam int MEM_DONE      = 0;
    localparam int MEM_REFUSED   = 1;
    localparam int BANK_SWITCHED = 2;
    localparam int OVERLOAD_IRQ  = 3;
    localparam int MBIST_DONE    = 4;

    // MEM_CMD.MEMORY
    localparam int COEF_MEMORY   = 0;
    localparam int SMODEL_MEMORY = 1;

    // TAP instructions
    localparam logic [3:0] IR_IDCODE    = 4'b0001;
    localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
    localparam logic [3:0] IR_MBIST     = 4'b1001;
    localparam logic [3:0] IR_BYPASS    = 4'b1111;

    localparam int FRAME      = 1440;
    localparam int SAMPLE     = 360;
    localparam int SLOT       = 45;
    localparam int FIR_VALID  = 1431;
    localparam int MAX_FRAMES = 640;
    localparam int MAX_SLOTS  = 32 * MAX_FRAMES;
    localparam int MAX_BITS   = 16384;

    // Minimum reset lengths
    localparam real RST_MIN_NS       = 58.0;
    localparam real RST_IN_FRAME_NS  = 158.0;
    localparam real TRST_MIN_NS      = 20.0;
    localparam real CS_HIGH_MIN_NS   = 50.0;

    // Chip and board
    logic       clk;
    logic       rst_n;
    logic       scan_en;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;
    wire        mic_clk_ff;
    wire        mic_clk_fb;
    wire        mic_dat_ff0;
    wire        mic_dat_ff1;
    wire        mic_dat_fb;
    wire        amp_clk;
    wire        amp_dat;
    wire        spi_cs_n;
    wire        second_cs_n;
    wire        spi_sclk;
    wire        spi_mosi;
    wire        spi_miso;
    wire        irq;
    wire        trst_n;
    wire        tck;
    wire        tms;
    wire        tdi;
    wire        tdo;

    pullup (spi_miso);
    pullup (tdo);

    madanga dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .mic_dat_ff0 (mic_dat_ff0),
        .mic_dat_ff1 (mic_dat_ff1),
        .mic_dat_fb  (mic_dat_fb),
        .mic_clk_ff  (mic_clk_ff),
        .mic_clk_fb  (mic_clk_fb),
        .amp_clk     (amp_clk),
        .amp_dat     (amp_dat),
        .spi_cs_n    (spi_cs_n),
        .spi_sclk    (spi_sclk),
        .spi_mosi    (spi_mosi),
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

    // Time base, counted from the CLK-domain reset release
    real     period_ns;
    realtime rst_fall;
    bit      reset_applied;
    longint  edge_count;
    longint  release_edge;
    realtime release_time;
    longint  rst_rise_edge;
    realtime rst_rise_time;
    bit      timed;
    bit      amp_quiet;
    string   test_name;
    int unsigned seed;

    spi_master spi (
        .sclk        (spi_sclk),
        .mosi        (spi_mosi),
        .cs_n        (spi_cs_n),
        .second_cs_n (second_cs_n),
        .miso        (spi_miso)
    );

    spi_second_slave second (
        .cs_n (second_cs_n),
        .sclk (spi_sclk),
        .miso (spi_miso)
    );

    jtag_driver jtag (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo)
    );

    amp_monitor #(.MAX_SLOTS(MAX_SLOTS)) amp (
        .clk          (clk),
        .amp_clk      (amp_clk),
        .amp_dat      (amp_dat),
        .edge_count   (edge_count),
        .release_edge (release_edge),
        .timed        (timed),
        .quiet        (amp_quiet)
    );

    // Microphone sources. Only MIC_LOOP lets the error microphone hear the chip's output.
    localparam int MIC_CASE  = 0;
    localparam int MIC_NOISE = 1;
    localparam int MIC_DC    = 2;
    localparam int MIC_TWIN  = 3;
    localparam int MIC_LOOP  = 4;

    int   mic_mode;
    int   mic_slots;
    logic [3:0] mic_bits [0:MAX_SLOTS-1];
    int   slot_ff0;
    int   slot_ff1;
    int   slot_fb;
    logic bit_ff0;
    logic bit_ff1;
    logic bit_fb;

    function automatic logic noise_bit(int channel, int slot);
        logic [31:0] hash;
        hash = (slot * 32'h9E37_79B1) ^ ((channel + 1) * 32'h85EB_CA77) ^ seed;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B_3C6D;
        hash = hash ^ (hash >> 12);
        return hash[9];
    endfunction

    // Case data by slot with PDM silence after it, noise, +0.5 of full scale DC on the feedback
    // microphone, the same noise on ff0 and the feedback microphone, or the acoustic loop
    function automatic logic mic_source(int channel, int slot);
        if (mic_mode == MIC_CASE)
            return (slot < mic_slots) ? mic_bits[slot][channel] : slot[0];
        if (mic_mode == MIC_DC && channel == 2)
            return (slot % 4) != 3;
        if (mic_mode == MIC_TWIN)
            return noise_bit(channel == 1 ? 1 : 2, slot);
        if (mic_mode == MIC_LOOP)
            return loop_bit(channel, slot);
        return noise_bit(channel, slot);
    endfunction

    assign bit_ff0 = mic_source(0, slot_ff0);
    assign bit_ff1 = mic_source(1, slot_ff1);
    assign bit_fb  = mic_source(2, slot_fb);

    pdm_microphone mic_ff0 (.mic_clk(mic_clk_ff), .rst_n(rst_n), .slot_bit(bit_ff0), .slot(slot_ff0), .dat(mic_dat_ff0));
    pdm_microphone mic_ff1 (.mic_clk(mic_clk_ff), .rst_n(rst_n), .slot_bit(bit_ff1), .slot(slot_ff1), .dat(mic_dat_ff1));
    pdm_microphone mic_fb  (.mic_clk(mic_clk_fb), .rst_n(rst_n), .slot_bit(bit_fb),  .slot(slot_fb),  .dat(mic_dat_fb));

    // Reporting
    task automatic fail(input string message);
        $display("BENCH FAIL: %s (cycle %0d, at %0t)", message, cycle_now(), $realtime);
        $finish;
        #1ns;
    endtask

    task automatic note(input string message);
        $display("[%0t] %s: %s", $realtime, test_name, message);
    endtask

    function automatic longint cycle_now();
        return timed ? edge_count - release_edge : -1;
    endfunction

    function automatic longint cycle_of(realtime moment);
        return longint'($floor((moment - release_time) / period_ns));
    endfunction

    // Power window edges in ns. Each clock half period is rounded to the 1 ps precision, so edge k
    // comes at 2k - 1 rounded half periods, 0.2 ps a cycle later than k x period_ns at 7.2338 ns.
    function automatic real cycle_start_ns(longint cycle);
        real half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        return (2 * (release_edge + cycle) - 1) * half_ns;
    endfunction

    task automatic power_window(input longint from_cycle, input longint to_cycle);
        $display("FIGURE power_window_start_ns %.3f", cycle_start_ns(from_cycle));
        $display("FIGURE power_window_end_ns %.3f", cycle_start_ns(to_cycle));
    endtask

    task automatic wait_cycle(input longint target);
        if (!timed)
            fail("waiting on the time base while the chip is in reset (bench error)");
        while (edge_count - release_edge < target)
            @(posedge clk);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Clock
    initial begin
        period_ns = 7.2338;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        edge_count = 0;
        forever begin
            #(period_ns * 0.5ns);
            clk = 1'b1;
            edge_count = edge_count + 1;
            #(period_ns * 0.5ns);
            clk = 1'b0;
        end
    end

    // Microphone clocks keep their phase while the chip is out of reset
    longint mic_rise_ff;
    longint mic_rise_fb;

    always @(posedge mic_clk_ff) begin
        if (timed && (edge_count - release_edge) % SLOT != 0)
            fail("mic_clk_ff rose off the slot boundary");
        mic_rise_ff = edge_count;
    end

    always @(posedge mic_clk_fb) begin
        if (timed && (edge_count - release_edge) % SLOT != 0)
            fail("mic_clk_fb rose off the slot boundary");
        mic_rise_fb = edge_count;
    end

    always @(negedge mic_clk_ff) begin
        if (timed && (edge_count - release_edge) % SLOT != 22)
            fail("mic_clk_ff fell off its phase (high for 22 cycles)");
    end

    always @(negedge mic_clk_fb) begin
        if (timed && (edge_count - release_edge) % SLOT != 22)
            fail("mic_clk_fb fell off its phase (high for 22 cycles)");
    end

    always @(posedge clk) begin
        if (timed && (edge_count - mic_rise_ff > SLOT || edge_count - mic_rise_fb > SLOT))
            fail("microphone clock stopped");
    end

    // MISO floats whenever neither device is selected, once a reset has acted
    always @(posedge clk) begin
        if (reset_applied && spi_cs_n && second_cs_n && $realtime - spi.cs_rise > 10.0 && spi_miso !== 1'b1)
            fail("spi_miso driven while spi_cs_n is high");
        if (!rst_n && $realtime - rst_fall > 10.0 && second_cs_n && spi_miso !== 1'b1)
            fail("spi_miso driven while rst_n is low");
    end

    always @(negedge rst_n) begin
        reset_applied = 1'b1;
        rst_fall = $realtime;
        timed = 1'b0;
    end

    // Reset and time base. rst_n is released half a period away from the clock edges.
    task automatic release_reset();
        @(negedge clk);
        #($urandom_range(period_ns * 300, period_ns * 150) * 1ps);
        rst_rise_edge = edge_count;
        rst_n = 1'b1;
        find_time_base();
    endtask

    task automatic reset_chip(input real low_ns);
        rst_n = 1'b0;
        #(low_ns * 1ns);
        release_reset();
    endtask

    // The first microphone clock rise ends cycle 44, so it fixes the release edge.
    task automatic find_time_base();
        longint limit = edge_count + 60;
        amp.clear();
        lo_valid = 1'b0;
        hi_valid = 1'b0;
        while (!mic_clk_ff) begin
            @(posedge clk or posedge mic_clk_ff);
            if (edge_count > limit)
                fail("no mic_clk_ff rise within 60 cycles of the reset release");
        end
        release_edge = edge_count - SLOT;
        release_time = $realtime - SLOT * period_ns;
        if (release_edge != rst_rise_edge + 2 && release_edge != rst_rise_edge + 3)
            fail($sformatf("CLK-domain reset released %0d edges after rst_n rose (2 or 3 specified)",
                           release_edge - rst_rise_edge));
        timed = 1'b1;
        amp_quiet = 1'b1;
        @(posedge clk);
        if (mic_rise_fb != release_edge + SLOT)
            fail("mic_clk_fb does not rise with mic_clk_ff");
    endtask

    // Register access. Frames start at a random point of the CLK cycle.
    longint write_done_cycle;
    longint read_taken_cycle;

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        #($urandom_range(6000, 0) * 1ps);
        spi.write_register(address, data);
        write_done_cycle = cycle_of(spi.rise_time[39]);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        #($urandom_range(6000, 0) * 1ps);
        spi.read_register(address, data);
        read_taken_cycle = cycle_of(spi.rise_time[7]);
    endtask

    task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    task automatic status_read(output logic [31:0] status);
        reg_read(STATUS, status);
    endtask

    task automatic status_expect_bit(input int position, input logic expected, input string what);
        logic [31:0] status;
        status_read(status);
        if (status[position] !== expected)
            fail($sformatf("%s: STATUS = 0x%03h, bit %0d should be %b", what, status, position, expected));
    endtask

    task automatic irq_clear_all();
        reg_write(IRQ_STATUS, 32'h1F);
    endtask

    // Writes that must complete inside a window of the frame or sample. The 40th SCLK edge
    // lands 273 cycles after the frame starts.
    task automatic timed_write(input logic [6:0] address, input logic [31:0] data, input longint done_at,
                               input longint window_from, input longint window_to, input string what);
        if (cycle_now() > done_at - 278)
            fail($sformatf("%s: bench fell behind its schedule", what));
        wait_cycle(done_at - 278);
        spi.write_register(address, data);
        write_done_cycle = cycle_of(spi.rise_time[39]);
        if (write_done_cycle + 4 < window_from || write_done_cycle + 4 > window_to)
            fail($sformatf("%s: write completed at cycle %0d, outside %0d to %0d (bench error)",
                           what, write_done_cycle, window_from, window_to));
    endtask

    // Posted memory access
    logic [31:0] cached_lo;
    logic [31:0] cached_hi;
    bit          lo_valid;
    bit          hi_valid;
    longint      post_cycle;

    function automatic bit is_history(int memory);
        return memory == 3 || memory == 5 || memory == 7;
    endfunction

    function automatic int weight_memory(int lane);
        return 2 + 2 * lane;
    endfunction

    function automatic int history_memory(int lane);
        return 3 + 2 * lane;
    endfunction

    task automatic set_wdata(input int memory, input logic [47:0] data);
        if (!lo_valid || cached_lo !== data[31:0])
            reg_write(MEM_WDATA_LO, data[31:0]);
        cached_lo = data[31:0];
        lo_valid = 1'b1;
        if (is_history(memory) && (!hi_valid || cached_hi !== {16'h0, data[47:32]})) begin
            reg_write(MEM_WDATA_HI, {16'h0, data[47:32]});
            cached_hi = {16'h0, data[47:32]};
            hi_valid = 1'b1;
        end
    endtask

    task automatic mem_post(input bit write, input int memory, input int address);
        reg_write(MEM_CMD, {write, 20'h0, 3'(memory), 8'(address)});
        post_cycle = write_done_cycle + 4;
    endtask

    // Every access must finish within one frame of its posting
    task automatic mem_wait(input bit read, input string what);
        logic [31:0] status;
        forever begin
            status_read(status);
            if (!status[MEM_BUSY])
                break;
            if (read_taken_cycle > post_cycle + FRAME + 8)
                fail($sformatf("%s: MEM_BUSY still set %0d cycles after posting", what, read_taken_cycle - post_cycle));
        end
        if (read && !status[MEM_READY])
            fail($sformatf("%s: MEM_READY clear after the read completed (STATUS 0x%03h)", what, status));
        if (!read && status[MEM_READY])
            fail($sformatf("%s: MEM_READY set after a write (STATUS 0x%03h)", what, status));
    endtask

    // With the engines stopped an access completes within 8 cycles, so no polling
    task automatic mem_load(input int memory, input int address, input logic [47:0] data);
        set_wdata(memory, data);
        mem_post(1'b1, memory, address);
    endtask

    task automatic mem_write(input int memory, input int address, input logic [47:0] data, input string what);
        set_wdata(memory, data);
        mem_post(1'b1, memory, address);
        mem_wait(1'b0, what);
    endtask

    task automatic mem_read(input int memory, input int address, output logic [47:0] data, input string what);
        logic [31:0] low;
        logic [31:0] high;
        mem_post(1'b0, memory, address);
        mem_wait(1'b1, what);
        reg_read(MEM_RDATA_LO, low);
        high = 32'h0;
        if (is_history(memory)) begin
            reg_read(MEM_RDATA_HI, high);
            if (high[31:16] !== 16'h0)
                fail($sformatf("%s: MEM_RDATA_HI bits 31:16 not zero (0x%08h)", what, high));
        end
        data = {high[15:0], low};
    endtask

    task automatic mem_expect(input int memory, input int address, input logic [47:0] expected, input string what);
        logic [47:0] value;
        mem_read(memory, address, value, what);
        if (!is_history(memory))
            value[47:32] = 16'h0;
        if (value !== expected)
            fail($sformatf("%s: memory %0d word %0d reads 0x%012h, expected 0x%012h", what, memory, address, value, expected));
    endtask

    // Case files written by the reference model
    logic [31:0] params [0:15];
    logic [32:0] coef_image [0:255];
    logic [32:0] smodel_image [0:255];
    logic [3:0]  amp_expected [0:MAX_BITS-1];
    logic [32:0] weights_expected [0:767];

    int case_ctrl;
    int case_mu;
    int first_frame;
    int adapt_off_frame;
    int amp_bits;
    int case_bank;
    int switch_sample;
    int case_frames;

    task automatic read_case(input string name);
        string folder = {"tests/cases/", name, "/"};
        foreach (params[index])
            params[index] = 32'hFFFF_FFFF;
        foreach (coef_image[index]) begin
            coef_image[index] = 33'h1_0000_0000;
            smodel_image[index] = 33'h1_0000_0000;
        end
        foreach (mic_bits[index])
            mic_bits[index] = 4'hF;
        foreach (amp_expected[index])
            amp_expected[index] = 4'hF;
        foreach (weights_expected[index])
            weights_expected[index] = 33'h1_0000_0000;

        $readmemh({folder, "params.hex"}, params);
        for (int index = 0; index < 8; index++)
            if (params[index] === 32'hFFFF_FFFF)
                fail($sformatf("%sparams.hex missing or short", folder));
        case_ctrl = params[0];
        case_mu = params[1];
        first_frame = params[2];
        adapt_off_frame = params[3];
        amp_bits = params[4];
        case_bank = params[5];
        switch_sample = params[6];
        case_frames = params[7];
        note($sformatf("case %s: CTRL %0h MU %0h F0 %0d F1 %0d NBITS %0d BANK %0d K_SW %0d NFRAMES %0d",
                       name, case_ctrl, case_mu, first_frame, adapt_off_frame, amp_bits, case_bank,
                       switch_sample, case_frames));
        if (case_frames > MAX_FRAMES || amp_bits > MAX_BITS || amp_bits % 32 != 0 || first_frame < 2)
            fail($sformatf("%sparams.hex out of the bench's range", folder));
        if (case_frames != first_frame + amp_bits / 32 + 10)
            fail($sformatf("%sparams.hex: NFRAMES does not follow F0 and NBITS", folder));
        if (adapt_off_frame != 0 && first_frame + amp_bits / 32 < adapt_off_frame + 8)
            fail($sformatf("%sparams.hex: amp.hex must run past frame F1", folder));

        $readmemh({folder, "mic.hex"}, mic_bits, 0, 32 * case_frames - 1);
        for (int index = 0; index < 32 * case_frames; index++)
            if (mic_bits[index] > 4'h7)
                fail($sformatf("%smic.hex missing, short or not 3 bits at line %0d", folder, index));
        mic_slots = 32 * case_frames;

        $readmemh({folder, "coef.hex"}, coef_image);
        $readmemh({folder, "smodel.hex"}, smodel_image);
        foreach (coef_image[index])
            if (coef_image[index][32] || smodel_image[index][32])
                fail($sformatf("%scoef.hex or smodel.hex missing or short", folder));

        $readmemh({folder, "amp.hex"}, amp_expected, 0, amp_bits - 1);
        for (int index = 0; index < amp_bits; index++)
            if (amp_expected[index] > 4'h1)
                fail($sformatf("%samp.hex missing, short or not one bit at line %0d", folder, index));

        if (name == "workload") begin
            $readmemh({folder, "weights.hex"}, weights_expected);
            foreach (weights_expected[index])
                if (weights_expected[index][32])
                    fail($sformatf("%sweights.hex missing or short", folder));
        end
        mic_mode = MIC_CASE;
    endtask

    // The bank in use refuses writes, so loading it means switching away first. The switch
    // takes effect at the next CIC sample whether ANC runs or not.
    task automatic select_bank(input int bank, input string what);
        logic [31:0] status;
        reg_write(BANK_SELECT, bank);
        for (int attempt = 0; attempt < 4; attempt++) begin
            status_read(status);
            if (status[BANK_ACTIVE] == bank[0] && !status[BANK_PENDING])
                return;
        end
        fail($sformatf("%s: bank %0d not active within a sample (STATUS 0x%03h)", what, bank, status));
    endtask

    task automatic load_coef_bank(input int bank);
        logic [31:0] status;
        int words = 0;
        status_read(status);
        if (status[BANK_ACTIVE] == bank[0])
            select_bank(1 - bank, "coefficient load");
        for (int index = 128 * bank; index < 128 * bank + 128; index++)
            if (!coef_image[index][32]) begin
                mem_load(COEF_MEMORY, index, {16'h0, coef_image[index][31:0]});
                words++;
            end
        note($sformatf("coefficient bank %0d: %0d words loaded", bank, words));
    endtask

    task automatic load_smodel();
        for (int index = 0; index < 256; index++)
            if (!smodel_image[index][32])
                mem_load(SMODEL_MEMORY, index, {16'h0, smodel_image[index][31:0]});
        note("secondary-path model loaded");
    endtask

    task automatic expect_no_refusal(input string what);
        logic [31:0] flags;
        reg_read(IRQ_STATUS, flags);
        if (flags[MEM_REFUSED])
            fail($sformatf("%s: MEM_REFUSED set (IRQ_STATUS 0x%02h)", what, flags));
        if (!flags[MEM_DONE])
            fail($sformatf("%s: MEM_DONE not set (IRQ_STATUS 0x%02h)", what, flags));
        irq_clear_all();
    endtask

    // Spot checks of the loaded images while the engines are stopped
    task automatic verify_loads(input bit with_model);
        int coef_words [4] = '{0, 37, 64, 99};
        int model_words [4] = '{0, 1, 128, 255};
        foreach (coef_words[index])
            for (int bank = 0; bank < 2; bank++)
                if (!coef_image[128 * bank + coef_words[index]][32])
                    mem_expect(COEF_MEMORY, 128 * bank + coef_words[index],
                               {16'h0, coef_image[128 * bank + coef_words[index]][31:0]}, "coefficient read-back");
        if (with_model)
            foreach (model_words[index])
                mem_expect(SMODEL_MEMORY, model_words[index], {16'h0, smodel_image[model_words[index]][31:0]},
                           "model read-back");
        note("loaded words read back");
    endtask

    // CTRL commands are written inside the frame before the one in which they act
    task automatic write_ctrl_for_frame(input int value, input int frame, input string what);
        timed_write(CTRL, value, frame * FRAME - FRAME + 600, frame * FRAME - FRAME + 100,
                    frame * FRAME - FRAME + 1300, what);
    endtask

    task automatic start_case_engines();
        write_ctrl_for_frame(case_ctrl, first_frame, "case start");
        wait_cycle(first_frame * FRAME);
        amp_quiet = 1'b0;
        note($sformatf("engines started with CTRL 0x%0h in frame %0d", case_ctrl, first_frame));
    endtask

    // Every amp_dat bit from slot 0 of F0 on against the model
    task automatic check_amp_case();
        longint start_slot = 32 * first_frame;
        int mismatches = 0;
        longint first_bad = -1;
        wait_cycle((start_slot + amp_bits + 1) * SLOT + 1);
        if (amp.first_slot != start_slot)
            fail($sformatf("first amp_clk rise ends slot %0d, expected slot %0d (frame %0d)",
                           amp.first_slot, start_slot, first_frame));
        for (int index = 0; index < amp_bits; index++) begin
            if (!amp.seen[start_slot + index])
                fail($sformatf("no amp_clk rise at the end of slot %0d", start_slot + index));
            if (amp.bits[start_slot + index] !== amp_expected[index][0]) begin
                if (first_bad < 0)
                    first_bad = index;
                mismatches++;
            end
        end
        if (mismatches != 0)
            fail($sformatf("amp_dat: %0d of %0d bits differ from amp.hex, first at bit %0d (frame %0d slot %0d)",
                           mismatches, amp_bits, first_bad, first_frame + first_bad / 32, first_bad % 32));
        note($sformatf("amp_dat: all %0d bits from frame %0d match the model", amp_bits, first_frame));
    endtask

    task automatic case_prologue(input string name);
        read_case(name);
        trst_hold();
        reset_chip(20 * period_ns);
        if (case_bank > 1)
            fail("params.hex: BANK must be 0 or 1");
        for (int index = 0; index < 256; index++)
            if (index % 128 >= 100 || (switch_sample == 0 && index / 128 != case_bank))
                coef_image[index][32] = 1'b1;
        if (switch_sample != 0)
            load_coef_bank(1 - case_bank);
        load_coef_bank(case_bank);
        select_bank(case_bank, "case bank");
        if (case_ctrl[LMS_EN])
            load_smodel();
        reg_write(MU, case_mu);
        expect_no_refusal("case load");
    endtask

    task automatic trst_hold();
        jtag.trst_n = 1'b0;
    endtask

    task automatic read_figures(input bit with_lms);
        logic [31:0] value;
        reg_read(FB_LATENCY, value);
        if (value[31:8] !== 0 || value == 0 || value > 72)
            fail($sformatf("FB_LATENCY reads %0d, outside 1 to 72", value));
        if (value != FB_PATH_CYCLES)
            fail($sformatf("FB_LATENCY reads %0d, the feedback path takes %0d cycles", value, FB_PATH_CYCLES));
        $display("FIGURE fb_latency_cycles %0d", value);
        reg_read(LMS_PASS_CYCLES, value);
        if (with_lms) begin
            if (value[31:11] !== 0 || value == 0 || value > FRAME)
                fail($sformatf("LMS_PASS_CYCLES reads %0d, outside 1 to 1440", value));
            $display("FIGURE lms_pass_cycles %0d", value);
        end
        else if (value != 0)
            fail($sformatf("LMS_PASS_CYCLES reads %0d although the FxLMS engine never ran", value));
    endtask

    // Full adaptation on broadband noise
    task automatic test_workload();
        logic [47:0] value;
        logic [31:0] status;
        int idle_bank;
        int lanes_read;
        int weight_words [8] = '{0, 1, 64, 127, 128, 150, 200, 255};
        int model_words [3] = '{3, 130, 254};

        case_prologue("workload");
        // Lane 2 holds delays 256 to 383, so its weights move only after 256 passes
        if (adapt_off_frame < first_frame + 400 || !case_ctrl[ADAPT_EN] || !case_ctrl[LMS_EN])
            fail("workload params.hex: F1 must follow F0 by at least 400 frames with LMS_EN and ADAPT_EN set");
        verify_loads(1'b1);
        start_case_engines();
        status_read(status);
        if (status[1:0] !== 2'b11)
            fail($sformatf("STATUS 0x%03h after the start: ANC_RUNNING and LMS_RUNNING expected", status));

        // Host traffic while the weights adapt
        idle_bank = 1 - case_bank;
        for (int index = 0; index < 4; index++)
            mem_write(COEF_MEMORY, 128 * idle_bank + 25 * index + 7, 48'h0000_A500_0000 | (index * 32'h0101_0101),
                      "idle bank write during adaptation");
        for (int index = 0; index < 4; index++)
            mem_expect(COEF_MEMORY, 128 * idle_bank + 25 * index + 7, 48'h0000_A500_0000 | (index * 32'h0101_0101),
                       "idle bank read-back during adaptation");
        mem_expect(COEF_MEMORY, 128 * case_bank + 12, {16'h0, coef_image[128 * case_bank + 12][31:0]},
                   "active bank read during adaptation");
        foreach (model_words[index])
            mem_expect(SMODEL_MEMORY, model_words[index], {16'h0, smodel_image[model_words[index]][31:0]},
                       "model read during adaptation");
        mem_write(SMODEL_MEMORY, 77, {16'h0, smodel_image[77][31:0]}, "model rewrite during adaptation");
        mem_expect(SMODEL_MEMORY, 77, {16'h0, smodel_image[77][31:0]}, "model read-back during adaptation");
        for (int lane = 0; lane < 3; lane++) begin
            mem_read(weight_memory(lane), 5 + 60 * lane, value, "weight read during adaptation");
            mem_read(weight_memory(lane), 133 + 40 * lane, value, "weight read during adaptation");
            mem_read(history_memory(lane), 10 + 50 * lane, value, "history read during adaptation");
            mem_read(history_memory(lane), 200 - 30 * lane, value, "history read during adaptation");
        end
        note("every SRAM reached during adaptation");
        if (cycle_now() > (adapt_off_frame - 1) * FRAME)
            fail("host traffic did not fit before frame F1 - 1 (bench schedule)");

        // Adaptation off from frame F1, so the weights hold the result of pass F1 - 2
        write_ctrl_for_frame(case_ctrl & ~(1 << ADAPT_EN), adapt_off_frame, "adaptation off");
        wait_cycle(adapt_off_frame * FRAME);
        power_window(longint'(first_frame) * FRAME, longint'(adapt_off_frame) * FRAME);
        lanes_read = 0;
        for (int lane = 0; lane < 3; lane++)
            foreach (weight_words[index]) begin
                automatic int address = (weight_words[index] + 17 * lane) % 256;
                mem_expect(weight_memory(lane), address, {16'h0, weights_expected[256 * lane + address][31:0]},
                           $sformatf("weights after pass F1 - 2, lane %0d", lane));
                lanes_read++;
            end
        note($sformatf("%0d weights match weights.hex", lanes_read));

        status_read(status);
        if (status[1:0] !== 2'b11 || !status[WEIGHTS_KEPT])
            fail($sformatf("STATUS 0x%03h at the end: ANC_RUNNING, LMS_RUNNING and WEIGHTS_KEPT expected", status));
        read_figures(1'b1);
        check_amp_case();
        reg_read(IRQ_STATUS, status);
        if (status[MEM_REFUSED])
            fail("a host access was refused during the workload");
    endtask

    // Fixed filters only
    task automatic test_fixed();
        logic [31:0] status;
        case_prologue("fixed");
        if (case_ctrl[LMS_EN])
            fail("fixed params.hex: LMS_EN must be clear");
        verify_loads(1'b0);
        start_case_engines();
        status_read(status);
        if (status[1:0] !== 2'b01)
            fail($sformatf("STATUS 0x%03h: ANC_RUNNING alone expected", status));
        check_amp_case();
        read_figures(1'b0);
        power_window(longint'(first_frame) * FRAME, cycle_now());
    endtask

    // Full-scale input with bounded density and no overload
    task automatic test_overload();
        logic [31:0] status;
        logic [63:0] captured;
        bit overload_seen;
        bit overload_at_end;
        int irq_seen;
        longint stop_cycle;

        case_prologue("overload");
        reg_write(IRQ_ENABLE, 1 << OVERLOAD_IRQ);
        irq_clear_all();
        start_case_engines();
        overload_seen = 1'b0;
        irq_seen = 0;
        stop_cycle = (first_frame + amp_bits / 32) * FRAME;
        jtag.trst_n = 1'b1;
        jtag.checking = 1'b1;
        jtag.step(1'b0);
        while (cycle_now() < stop_cycle - 2 * FRAME) begin
            status_read(status);
            overload_seen |= status[OVERLOAD];
            overload_at_end = status[OVERLOAD];
            if (irq)
                irq_seen++;
            // TAP traffic and trst_n pulses must leave the audio path alone
            if (cycle_now() % (8 * FRAME) < FRAME) begin
                jtag.pulse_trst(TRST_MIN_NS);
                jtag.step(1'b0);
                jtag.scan_dr(32, 64'h0, captured);
                if (captured[31:0] !== IDCODE_VALUE)
                    fail($sformatf("IDCODE 0x%08h during the overload case", captured[31:0]));
            end
        end
        jtag.checking = 1'b0;
        jtag.trst_n = 1'b0;
        check_amp_case();
        check_density(32 * first_frame, amp_bits);
        // Full scale lies 3 dB below the modulator's stable amplitude, so no clamp may act
        if (overload_seen)
            fail("STATUS.OVERLOAD set on a full-scale input below the stable amplitude");
        if (overload_at_end)
            fail("STATUS.OVERLOAD still set at the end of the case");
        reg_read(IRQ_STATUS, status);
        if (status[OVERLOAD_IRQ])
            fail("IRQ_STATUS.OVERLOAD set on a full-scale input");
        if (irq_seen != 0)
            fail("irq high with only OVERLOAD enabled on a full-scale input");
        note("full-scale input: density bounded, no overload flagged");
    endtask

    // A one-bit loop clipped below its stable amplitude never saturates for long
    task automatic check_density(input longint from_slot, input int count);
        int run = 0;
        int longest = 0;
        for (longint slot = from_slot; slot + 64 <= from_slot + count; slot += 16) begin
            automatic int ones = amp.ones(slot, 64);
            if (ones < 6 || ones > 58)
                fail($sformatf("amp_dat density %0d of 64 from slot %0d", ones, slot));
        end
        for (longint slot = from_slot + 1; slot < from_slot + count; slot++) begin
            run = (amp.bits[slot] === amp.bits[slot - 1]) ? run + 1 : 0;
            longest = run > longest ? run : longest;
        end
        if (longest >= 24)
            fail($sformatf("amp_dat holds one value for %0d slots", longest + 1));
        note($sformatf("amp_dat density bounded, longest run %0d bits", longest + 1));
    endtask

    // Modulator of the specification (section "Delta-sigma modulator"), one step per bit slot.
    // modulator_state holds x1 to x4.
    localparam longint MODULATOR_A1  = 19922944;
    localparam longint MODULATOR_A2  = 51763322;
    localparam longint MODULATOR_A3  = 61397297;
    localparam longint MODULATOR_A4  = 80057137;
    localparam longint MODULATOR_TOP = 536870911;
    localparam longint MODULATOR_BOTTOM = -536870912;

    longint modulator_state [4];
    int     modulator_count;

    task automatic modulator_reset();
        foreach (modulator_state[index])
            modulator_state[index] = 0;
        modulator_count = 0;
    endtask

    function automatic longint modulator_clamp(longint value);
        return value > MODULATOR_TOP ? MODULATOR_TOP : (value < MODULATOR_BOTTOM ? MODULATOR_BOTTOM : value);
    endfunction

    // Returns the bit launched in the slot, then steps with the slot's input q
    function automatic logic modulator_step(longint q);
        logic   launched = modulator_state[3] >= 0;
        longint feedback = launched ? 1 : -1;
        longint sums [4];
        bit     clamped = 1'b0;
        sums[3] = modulator_state[3] + (modulator_state[2] >>> 1) - feedback * MODULATOR_A4;
        sums[2] = modulator_state[2] + (modulator_state[1] >>> 2) - feedback * MODULATOR_A3;
        sums[1] = modulator_state[1] + (modulator_state[0] >>> 2) - feedback * MODULATOR_A2;
        sums[0] = modulator_state[0] + q - feedback * MODULATOR_A1;
        foreach (sums[index])
            clamped |= sums[index] != modulator_clamp(sums[index]);
        if (clamped)
            modulator_count++;
        else if (modulator_count > 0)
            modulator_count--;
        foreach (sums[index])
            modulator_state[index] = modulator_count == 32 ? 0 : modulator_clamp(sums[index]);
        if (modulator_count == 32)
            modulator_count = 0;
        return launched;
    endfunction

    // Bank switch at sample K_SW
    task automatic test_bank();
        logic [31:0] status;
        longint sample_start;
        logic [47:0] value;

        case_prologue("bank");
        if (switch_sample == 0)
            fail("bank params.hex: K_SW is 0");
        verify_loads(1'b0);
        start_case_engines();
        irq_clear_all();

        sample_start = longint'(switch_sample) * SAMPLE;
        timed_write(BANK_SELECT, 1 - case_bank, sample_start + 40, sample_start + 20, sample_start + 300,
                    "bank switch");
        status_read(status);
        if (!status[BANK_PENDING] || status[BANK_ACTIVE] != case_bank[0])
            fail($sformatf("STATUS 0x%03h right after BANK_SELECT: BANK_PENDING and the old bank expected", status));
        wait_cycle(sample_start + SAMPLE + 20);
        status_read(status);
        if (status[BANK_PENDING] || status[BANK_ACTIVE] == case_bank[0])
            fail($sformatf("STATUS 0x%03h after sample K_SW: the new bank expected", status));
        reg_read(IRQ_STATUS, status);
        if (!status[BANK_SWITCHED])
            fail("IRQ_STATUS.BANK_SWITCHED not set by the switch");
        note("BANK_PENDING while waiting, BANK_ACTIVE and BANK_SWITCHED after sample K_SW");

        check_amp_case();

        // Refusals while a switch is pending, once the compared window is over
        irq_clear_all();
        set_wdata(COEF_MEMORY, 48'h0000_1234_5678);
        sample_start = (cycle_now() / SAMPLE + 2) * SAMPLE;
        timed_write(BANK_SELECT, case_bank, sample_start + 22, sample_start + 20, sample_start + 300,
                    "second bank switch");
        spi.write_register(MEM_CMD, {1'b1, 20'h0, 3'(COEF_MEMORY), 8'(3)});
        if (cycle_of(spi.rise_time[39]) + 4 >= sample_start + 340)
            fail("refused write did not land before the switch (bench schedule)");
        reg_read(IRQ_STATUS, status);
        if (!status[MEM_REFUSED] || status[MEM_DONE])
            fail($sformatf("coefficient write while BANK_PENDING not refused (IRQ_STATUS 0x%02h)", status));
        status_read(status);
        if (status[BANK_ACTIVE] != case_bank[0] || status[MEM_BUSY])
            fail($sformatf("STATUS 0x%03h after the refused write", status));
        irq_clear_all();
        mem_expect(COEF_MEMORY, 3, {16'h0, coef_image[3][31:0]}, "word after a refused write");
        sample_start = (cycle_now() / SAMPLE + 2) * SAMPLE;
        timed_write(BANK_SELECT, 1 - case_bank, sample_start + 22, sample_start + 20, sample_start + 300,
                    "third bank switch");
        spi.write_register(BANK_SELECT, case_bank);
        reg_read(IRQ_STATUS, status);
        if (!status[MEM_REFUSED])
            fail("BANK_SELECT while BANK_PENDING did not set MEM_REFUSED");
        status_read(status);
        if (status[BANK_ACTIVE] == case_bank[0] || status[BANK_PENDING])
            fail($sformatf("STATUS 0x%03h: BANK_SELECT while pending was not ignored", status));
        note("writes and BANK_SELECT refused while a switch is pending");
    endtask

    // Own coefficients: the feedback chain at unity, both feedforward chains silent.
    // A chain whose first section has zero b coefficients stays at zero whatever follows.
    task automatic unity_feedback_image();
        foreach (coef_image[index])
            coef_image[index] = 33'h1_0000_0000;
        for (int index = 0; index < 3; index++) begin
            coef_image[index] = 33'h0;
            coef_image[30 + index] = 33'h0;
        end
        for (int section = 12; section < 20; section++) begin
            coef_image[5 * section] = 33'h0_0040_0000;
            for (int index = 1; index < 5; index++)
                coef_image[5 * section + index] = 33'h0;
        end
    endtask

    task automatic load_unity_feedback();
        unity_feedback_image();
        load_coef_bank(0);
        select_bank(0, "own coefficients");
        expect_no_refusal("own coefficients");
    endtask

    function automatic int random_position();
        return $urandom_range(1000, 400);
    endfunction

    function automatic int next_frame();
        return int'(cycle_now() / FRAME) + 2;
    endfunction

    task automatic ctrl_at(input int value, input int frame, input string what);
        timed_write(CTRL, value, longint'(frame) * FRAME - FRAME + random_position(),
                    longint'(frame) * FRAME - FRAME + 100, longint'(frame) * FRAME - FRAME + 1300, what);
    endtask

    // ANC on at a frame boundary, with amp_clk from slot 0 of that frame
    task automatic start_anc(input int value, output int frame, input string what);
        logic [31:0] status;
        frame = next_frame();
        amp.clear();
        ctrl_at(value, frame, what);
        if (cycle_now() < longint'(frame) * FRAME - 400) begin
            status_read(status);
            if (status[1:0] !== 2'b00)
                fail($sformatf("%s: STATUS 0x%03h before the frame boundary", what, status));
        end
        wait_cycle(longint'(frame) * FRAME);
        amp_quiet = 1'b0;
        wait_cycle(longint'(frame) * FRAME + 3 * SLOT);
        if (amp.first_slot != 32 * frame)
            fail($sformatf("%s: first amp_clk rise ends slot %0d, expected %0d", what, amp.first_slot, 32 * frame));
        status_read(status);
        if (status[ANC_RUNNING] !== 1'b1 || status[LMS_RUNNING] !== value[LMS_EN])
            fail($sformatf("%s: STATUS 0x%03h after the start", what, status));
        note($sformatf("%s: running from frame %0d", what, frame));
    endtask

    // ANC off, with ga ramping down over 64 samples (512 slots) before amp_clk stops
    task automatic stop_anc(input int value, input string what, input bit lms_ramping = 1'b0);
        int frame = next_frame();
        longint last;
        int ones;
        logic [31:0] status;
        ctrl_at(value, frame, what);
        wait_cycle(longint'(frame) * FRAME + 6 * FRAME);
        status_expect_bit(ANC_RUNNING, 1'b1, {what, ", during the ramp"});
        wait_cycle(longint'(frame) * FRAME + 540 * SLOT);
        last = amp.last_slot;
        if (last < 32 * frame + 496 || last > 32 * frame + 528)
            fail($sformatf("%s: amp_clk stopped %0d slots after the boundary, expected about 512", what,
                           last - 32 * frame));
        if (amp.gaps(32 * frame, last - 32 * frame) != 0)
            fail($sformatf("%s: amp_clk skipped slots during the ramp", what));
        ones = amp.ones(last - 63, 64);
        if (ones < 22 || ones > 42)
            fail($sformatf("%s: %0d ones in the last 64 bits, the output did not ramp to zero", what, ones));
        amp_quiet = 1'b1;
        status_read(status);
        if (status[ANC_RUNNING] && !lms_ramping)
            fail($sformatf("%s: STATUS 0x%03h after amp_clk stopped", what, status));
        note($sformatf("%s: output ramped down over %0d slots and amp_clk stopped", what, last - 32 * frame + 1));
    endtask

    task automatic expect_pass_cycles(input string what);
        logic [31:0] value;
        reg_read(LMS_PASS_CYCLES, value);
        if (value < 768 || value > FRAME)
            fail($sformatf("%s: LMS_PASS_CYCLES %0d, outside 768 to 1440", what, value));
    endtask

    // Switching ANC, LMS and idle mid-pass and mid-sample
    task automatic test_modes();
        logic [31:0] status;
        int frame;
        int lms_start;
        int lms_stop;
        int ones;
        int pass_reads [2] = '{300, 600};
        longint last_set;
        longint first_clear;
        longint pass_start;
        logic [31:0] value;

        mic_mode = MIC_DC;
        trst_hold();
        reset_chip(20 * period_ns);
        load_unity_feedback();
        reg_write(MU, 0);

        // Host writes while stopped read back exactly and mark the weights as kept
        mem_write(weight_memory(0), 3, 48'h0001_0000, "weight write");
        mem_write(weight_memory(1), 200, 48'h0002_0000, "weight write");
        mem_write(weight_memory(2), 77, 48'hFFFF_0000, "weight write");
        mem_write(history_memory(0), 5, 48'h1234_5665_4321, "history write");
        mem_write(history_memory(2), 250, 48'h8000_0100_0001, "history write");
        mem_expect(weight_memory(0), 3, 48'h0001_0000, "weight read-back");
        mem_expect(weight_memory(1), 200, 48'h0002_0000, "weight read-back");
        mem_expect(weight_memory(2), 77, 48'hFFFF_0000, "weight read-back");
        mem_expect(history_memory(0), 5, 48'h1234_5665_4321, "history read-back");
        mem_expect(history_memory(2), 250, 48'h8000_0100_0001, "history read-back");
        status_expect_bit(WEIGHTS_KEPT, 1'b1, "host weight write");
        note("host writes to weights and history read back");

        // ANC alone, then full gain after the 64-sample ramp
        start_anc(1 << ANC_EN, frame, "ANC on");
        wait_cycle(longint'(frame + 18) * FRAME);
        ones = amp.ones(32 * (frame + 18) - 256, 256);
        if (ones < 141)
            fail($sformatf("%0d ones in 256 bits at full gain on +0.5 of full scale", ones));
        note($sformatf("full gain: %0d ones in 256 bits", ones));

        // LMS on mid-pass, weights kept because the host wrote them
        lms_start = next_frame();
        ctrl_at(7, lms_start, "LMS on");
        status_expect_bit(LMS_RUNNING, 1'b0, "LMS on, before the boundary");
        wait_cycle(longint'(lms_start) * FRAME + 300);
        status_expect_bit(LMS_RUNNING, 1'b1, "LMS on");
        wait_cycle(longint'(lms_start + 3) * FRAME);
        mem_expect(weight_memory(0), 3, 48'h0001_0000, "kept weight after the start, MU = 0");
        mem_expect(weight_memory(1), 200, 48'h0002_0000, "kept weight after the start, MU = 0");
        expect_pass_cycles("LMS on");

        // LMS off mid-pass. gl ramps back down for about as many frames as it ramped up.
        lms_stop = lms_start + 12;
        ctrl_at(1 << ANC_EN, lms_stop, "LMS off");
        wait_cycle(longint'(lms_stop + 6) * FRAME);
        status_expect_bit(LMS_RUNNING, 1'b1, "LMS off, gl still ramping");
        wait_cycle(longint'(lms_stop + 16) * FRAME);
        status_read(status);
        if (status[1:0] !== 2'b01)
            fail($sformatf("LMS off: STATUS 0x%03h 16 frames later, ANC_RUNNING alone expected", status));
        note("LMS ramped down and stopped while ANC ran");

        // Idle, entered mid-sample
        stop_anc(0, "ANC off");
        wait_cycles(3 * FRAME);
        status_read(status);
        if (status[1:0] !== 2'b00)
            fail($sformatf("idle: STATUS 0x%03h", status));

        // Idle left over SPI, both engines at once
        start_anc(7, frame, "idle left");
        wait_cycle(longint'(frame + 3) * FRAME);
        mem_expect(weight_memory(0), 3, 48'h0001_0000, "kept weight after a restart");
        expect_pass_cycles("restart");
        wait_cycle(longint'(frame + 17) * FRAME);
        stop_anc(0, "ANC and LMS off together", 1'b1);
        wait_cycle(longint'(frame + 52) * FRAME);
        status_read(status);
        if (status[1:0] !== 2'b00)
            fail($sformatf("ANC and LMS off: STATUS 0x%03h", status));

        // A reset forgets the weights, so the next start clears them
        reset_chip(RST_MIN_NS);
        status_read(status);
        if (status !== 32'h0)
            fail($sformatf("STATUS 0x%03h after rst_n", status));
        reg_expect(LMS_PASS_CYCLES, 0, "after rst_n");
        start_anc(7, frame, "start after rst_n");
        wait_cycle(longint'(frame + 3) * FRAME);
        mem_expect(weight_memory(0), 3, 48'h0, "weight cleared by the start");
        mem_expect(weight_memory(1), 200, 48'h0, "weight cleared by the start");
        mem_expect(weight_memory(2), 77, 48'h0, "weight cleared by the start");
        expect_pass_cycles("start after rst_n");
        status_expect_bit(WEIGHTS_KEPT, 1'b1, "after a pass");
        note("weights cleared at a start after rst_n, LMS_PASS_CYCLES renewed, WEIGHTS_KEPT set by the pass");

        // LMS_EN cleared in the start frame F0. gl is still 0 at the end of F0, so the run flag
        // drops at that boundary, while pass F0 runs on from the FIR valid into frame F0 + 1.
        mic_mode = MIC_NOISE;
        reset_chip(RST_MIN_NS);
        load_loop_model();
        reg_write(MU, 32'h0100);
        start_anc(7, frame, "LMS_EN cleared in the start frame");
        timed_write(CTRL, 5, longint'(frame) * FRAME + 1000, longint'(frame) * FRAME + 300,
                    longint'(frame) * FRAME + 1300, "LMS_EN off");

        foreach (pass_reads[index]) begin
            wait_cycle(longint'(frame + 1) * FRAME + pass_reads[index]);
            status_read(status);
            if (status[2:0] !== 3'b011)
                fail($sformatf("pass F0 after LMS_EN off: STATUS 0x%03h at frame_cnt %0d of F0 + 1, 0x003 expected in bits 2:0",
                               status, read_taken_cycle - longint'(frame + 1) * FRAME));
        end

        // Poll until the pass ends. The bit clears two cycles before the last weight write that
        // LMS_PASS_CYCLES counts, and a read takes STATUS four or five edges after its SCLK edge 7,
        // so a read taken up to eight cycles before the end of the pass may already see it clear.
        do begin
            last_set = read_taken_cycle;
            status_read(status);
            if (cycle_now() > longint'(frame + 2) * FRAME + 600)
                fail($sformatf("LMS_RUNNING still set in frame F0 + 2 with LMS_EN clear (STATUS 0x%03h)", status));
        end while (status[LMS_RUNNING]);
        first_clear = read_taken_cycle;
        if (!status[ANC_RUNNING])
            fail($sformatf("STATUS 0x%03h after pass F0: ANC_RUNNING expected", status));
        reg_read(LMS_PASS_CYCLES, value);
        if (value < 768 || value > FRAME)
            fail($sformatf("pass F0: LMS_PASS_CYCLES %0d, outside 768 to 1440", value));
        pass_start = longint'(frame) * FRAME + FIR_VALID;
        if (last_set > pass_start + value || first_clear < pass_start + value - 8)
            fail($sformatf("LMS_RUNNING read set at cycle %0d and clear at cycle %0d of a pass of %0d cycles",
                           last_set - pass_start, first_clear - pass_start, value));
        note($sformatf("LMS_RUNNING set through pass F0 of %0d cycles, read set at cycle %0d and clear at cycle %0d",
                       value, last_set - pass_start, first_clear - pass_start));

        wait_cycle(longint'(frame + 2) * FRAME + 300);
        status_expect_bit(LMS_RUNNING, 1'b0, "frame F0 + 2 with LMS_EN clear");
    endtask

    // ANC off, capture and SPI alive, TAP in reset
    task automatic test_idle();
        logic [31:0] value;
        mic_mode = MIC_NOISE;
        trst_hold();
        reset_chip(20 * period_ns);
        while (cycle_now() < 30 * FRAME) begin
            automatic logic [31:0] data = $urandom;
            reg_write(MU, data);
            reg_expect(MU, {16'h0, data[15:0]}, "idle traffic");
            reg_write(IRQ_ENABLE, 0);
            reg_expect(STATUS, 0, "idle STATUS");
            reg_expect(CHIP_ID, CHIP_ID_VALUE, "idle traffic");
            if (irq)
                fail("irq high in idle");
        end
        note("30 frames of register traffic with the amplifier stopped");
        power_window(0, cycle_now());
    endtask

    // Register map seen over SPI
    function automatic bit mapped(int address);
        return address <= 6 || (address >= 8 && address <= 12) || (address >= 16 && address <= 18);
    endfunction

    task automatic expect_irq(input logic level, input string what);
        wait_cycles(12);
        if (irq !== level)
            fail($sformatf("%s: irq is %b", what, irq));
    endtask

    task automatic test_spi();
        logic [31:0] value;
        logic [63:0] returned;
        logic [6:0] rw_address [4] = '{MU, IRQ_ENABLE, MEM_WDATA_LO, MEM_WDATA_HI};
        logic [31:0] rw_mask [4] = '{32'h0000_FFFF, 32'h0000_001F, 32'hFFFF_FFFF, 32'h0000_FFFF};
        logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        logic [6:0] read_only [7] = '{CHIP_ID, STATUS, MEM_RDATA_LO, MEM_RDATA_HI, LMS_PASS_CYCLES,
                                      FB_LATENCY, MBIST_RESULT};
        longint sample_start;

        mic_mode = MIC_NOISE;
        trst_hold();
        reset_chip(20 * period_ns);

        // Reset values
        for (int address = 0; address < 128; address++)
            reg_expect(address, address == CHIP_ID ? CHIP_ID_VALUE : 32'h0, "reset value");
        note("reset values of all 128 addresses");

        // Access types
        foreach (rw_address[index])
            foreach (patterns[pattern]) begin
                reg_write(rw_address[index], patterns[pattern]);
                reg_expect(rw_address[index], patterns[pattern] & rw_mask[index], "read/write register");
            end
        lo_valid = 1'b0;
        hi_valid = 1'b0;
        reg_write(CTRL, 32'hFFFF_FFF8);
        reg_expect(CTRL, 0, "CTRL unnamed bits");
        reg_write(CTRL, 6);
        reg_expect(CTRL, 6, "CTRL without ANC_EN");
        wait_cycles(2 * FRAME);
        status_expect_bit(LMS_RUNNING, 1'b0, "LMS_EN without ANC_EN");
        reg_write(CTRL, 0);
        reg_write(BANK_SELECT, 32'hFFFF_FFFE);
        reg_expect(BANK_SELECT, 0, "BANK_SELECT unnamed bits");
        reg_write(MEM_CMD, 32'h7FFF_F845);
        reg_expect(MEM_CMD, 32'h0000_0045, "MEM_CMD reads the last command");
        status_read(value);
        if (value[MEM_BUSY] || !value[MEM_READY])
            fail($sformatf("posted read with the engines stopped not complete: STATUS 0x%03h", value));
        foreach (read_only[index]) begin
            reg_read(read_only[index], value);
            reg_write(read_only[index], 32'hFFFF_FFFF);
            reg_expect(read_only[index], value, "read-only register after a write");
        end
        reg_write(IRQ_STATUS, 0);
        reg_expect(IRQ_STATUS, 1 << MEM_DONE, "IRQ_STATUS after a write of 0");
        irq_clear_all();
        reg_expect(IRQ_STATUS, 0, "IRQ_STATUS write 1 to clear");
        reg_write(MU, 32'h0000_1357);
        for (int address = 0; address < 128; address++)
            if (!mapped(address))
                reg_write(address, 32'hFFFF_FFFF);
        for (int address = 0; address < 128; address++)
            if (!mapped(address))
                reg_expect(address, 0, "unmapped address after a write");
        reg_expect(MU, 32'h0000_1357, "MU after writes to unmapped addresses");
        reg_expect(CTRL, 0, "CTRL after writes to unmapped addresses");
        reg_expect(IRQ_ENABLE, 32'h1A, "IRQ_ENABLE after writes to unmapped addresses");
        reg_expect(BANK_SELECT, 0, "BANK_SELECT after writes to unmapped addresses");
        note("access types of every register and unmapped address");

        // IRQ status, enable and clear
        reg_write(IRQ_ENABLE, 0);
        irq_clear_all();
        mem_post(1'b0, COEF_MEMORY, 16);
        expect_irq(1'b0, "MEM_DONE set, not enabled");
        reg_expect(IRQ_STATUS, 1 << MEM_DONE, "MEM_DONE after a posted read");
        reg_write(IRQ_ENABLE, 1 << MEM_DONE);
        expect_irq(1'b1, "MEM_DONE enabled");
        reg_write(IRQ_ENABLE, 1 << MEM_REFUSED);
        expect_irq(1'b0, "only MEM_REFUSED enabled");

        // A write to the bank in use is refused and leaves the word alone
        select_bank(1, "spi");
        mem_load(COEF_MEMORY, 5, 48'h0000_0011_2233);
        select_bank(0, "spi");
        irq_clear_all();
        set_wdata(COEF_MEMORY, 48'h0000_00DD_EEFF);
        mem_post(1'b1, COEF_MEMORY, 5);
        expect_irq(1'b1, "MEM_REFUSED enabled");
        reg_expect(IRQ_STATUS, 1 << MEM_REFUSED, "write to the bank in use");
        status_expect_bit(MEM_BUSY, 1'b0, "refused write");
        reg_write(IRQ_STATUS, 1 << MEM_DONE);
        reg_expect(IRQ_STATUS, 1 << MEM_REFUSED, "clearing another bit");
        reg_write(IRQ_STATUS, 1 << MEM_REFUSED);
        expect_irq(1'b0, "MEM_REFUSED cleared");
        mem_expect(COEF_MEMORY, 5, 48'h0000_0011_2233, "word after a refused write");
        reg_write(IRQ_ENABLE, 0);
        irq_clear_all();
        note("IRQ status, enable and clear; write to the bank in use refused");

        // Back-to-back frames at the full SCLK rate
        spi.write_register(MU, 1);
        spi.write_register(IRQ_ENABLE, 3);
        spi.write_register(MU, 32'h0000_2222);
        spi.write_register(MEM_WDATA_HI, 32'h0000_BEEF);
        spi.write_register(MEM_WDATA_LO, 32'hCAFE_0001);
        spi.write_register(MU, 32'h0000_4321);
        spi.read_register(MU, value);
        if (value !== 32'h0000_4321)
            fail($sformatf("read right after back-to-back writes: MU 0x%08h", value));
        reg_expect(IRQ_ENABLE, 3, "back-to-back writes");
        reg_expect(MEM_WDATA_LO, 32'hCAFE_0001, "back-to-back writes");
        reg_expect(MEM_WDATA_HI, 32'h0000_BEEF, "back-to-back writes");
        reg_write(IRQ_ENABLE, 0);
        for (int index = 0; index < 8; index++) begin
            spi.write_register(MEM_WDATA_LO, 32'h0101_0101 * (index + 3));
            spi.write_register(MEM_CMD, {1'b1, 20'h0, 3'(COEF_MEMORY), 8'(128 + 9 * index)});
        end
        for (int index = 0; index < 8; index++)
            mem_expect(COEF_MEMORY, 128 + 9 * index, {16'h0, 32'h0101_0101 * (index + 3)}, "back-to-back posted writes");
        lo_valid = 1'b0;
        hi_valid = 1'b0;
        note("back-to-back frames applied in order");

        // Extra bits and frames cut short
        spi.transfer(48, {1'b0, MU, 32'h0000_5555, 8'hFF, 16'h0}, returned);
        reg_expect(MU, 32'h0000_5555, "write frame with 8 extra bits");
        spi.transfer(56, {1'b1, CHIP_ID, 56'h0}, returned);
        if (returned[47:16] !== CHIP_ID_VALUE || returned[15:8] !== 8'h0)
            fail($sformatf("read with 8 extra bits returned 0x%08h and 0x%02h", returned[47:16], returned[15:8]));
        foreach (patterns[pattern]) begin
            automatic int cut = 1 + $urandom_range(38, 0);
            spi.transfer(cut, {1'b0, MU, 32'h0000_AAAA, 24'h0}, returned);
            reg_expect(MU, 32'h0000_5555, $sformatf("write frame cut after %0d bits", cut));
        end
        spi.transfer(39, {1'b0, MU, 32'h0000_AAAA, 24'h0}, returned);
        reg_expect(MU, 32'h0000_5555, "write frame cut after 39 bits");
        spi.transfer(5, {1'b1, CHIP_ID, 56'h0}, returned);
        spi.transfer(12, {1'b1, IRQ_STATUS, 56'h0}, returned);
        spi.transfer(30, {1'b1, MEM_RDATA_LO, 56'h0}, returned);
        reg_expect(CHIP_ID, CHIP_ID_VALUE, "read after cut read frames");
        reg_expect(MU, 32'h0000_5555, "MU after cut read frames");
        note("extra bits ignored, short frames ignored");

        // Second device on MISO
        for (int index = 0; index < 3; index++) begin
            spi.transfer(48, {1'b1, CHIP_ID, 56'h0}, returned, 1'b1);
            if (returned[63:16] !== 48'h0000_5A0F_C300)
                fail($sformatf("second SPI device read 0x%012h, the chip drives MISO while deselected",
                               returned[63:16]));
            reg_expect(CHIP_ID, CHIP_ID_VALUE, "read between second-device frames");
        end
        note("MISO released while deselected, shared with a second device");

        // Refusals with the engines running
        load_unity_feedback();
        reg_write(MU, 0);
        amp_quiet = 1'b0;
        reg_write(CTRL, 7);
        wait_cycle((cycle_now() / FRAME + 4) * FRAME);
        irq_clear_all();
        timed_write(MEM_CMD, {1'b0, 20'h0, 3'(history_memory(1)), 8'd40}, cycle_now() / FRAME * FRAME + FRAME + 380,
                    0, 1 << 30, "history read during a pass");
        post_cycle = write_done_cycle + 4;
        spi.write_register(MEM_CMD, {1'b0, 20'h0, 3'(weight_memory(0)), 8'd1});
        reg_read(IRQ_STATUS, value);
        if (!value[MEM_REFUSED])
            fail($sformatf("MEM_CMD while MEM_BUSY not refused (IRQ_STATUS 0x%02h)", value));
        mem_wait(1'b1, "history read during a pass");
        reg_expect(MEM_CMD, {1'b0, 20'h0, 3'(history_memory(1)), 8'd40}, "MEM_CMD after a refused command");
        irq_clear_all();

        sample_start = (cycle_now() / SAMPLE + 2) * SAMPLE;
        set_wdata(COEF_MEMORY, 48'h0000_0077_8899);
        timed_write(BANK_SELECT, 1, sample_start + 26, sample_start + 20, sample_start + 300, "bank switch");
        spi.write_register(MEM_CMD, {1'b1, 20'h0, 3'(COEF_MEMORY), 8'(200)});
        if (cycle_of(spi.rise_time[39]) + 4 >= sample_start + 340)
            fail("write while pending did not land before the switch (bench schedule)");
        reg_read(IRQ_STATUS, value);
        if (!value[MEM_REFUSED] || value[MEM_DONE])
            fail($sformatf("idle-bank write while BANK_PENDING not refused (IRQ_STATUS 0x%02h)", value));
        status_read(value);
        if (!value[BANK_ACTIVE] || value[BANK_PENDING])
            fail($sformatf("STATUS 0x%03h after the switch", value));
        mem_write(COEF_MEMORY, 100, 48'h0000_0000_4321, "write to the idle bank 0");
        mem_expect(COEF_MEMORY, 100, 48'h0000_0000_4321, "idle bank 0 read-back");
        irq_clear_all();
        mem_post(1'b1, COEF_MEMORY, 201);
        reg_read(IRQ_STATUS, value);
        if (!value[MEM_REFUSED])
            fail("write to the active bank 1 while ANC runs not refused");
        reg_write(CTRL, 0);
        note("MEM_CMD while busy, writes while pending and to the active bank refused");
    endtask

    // rst_n pulse released clear of the clock edges
    realtime last_edge_time;

    always @(posedge clk)
        last_edge_time = $realtime;

    task automatic pulse_reset(input real low_ns);
        rst_n = 1'b0;
        #(low_ns * 1ns);
        if ($realtime - last_edge_time < 0.3 || $realtime - last_edge_time > period_ns - 0.3)
            #0.6ns;
        rst_rise_edge = edge_count;
        rst_rise_time = $realtime;
        rst_n = 1'b1;
        find_time_base();
    endtask

    // rst_n falls after SCLK edge k of a frame and stays low for the in-frame minimum
    task automatic reset_at_edge(input int bits, input logic [63:0] frame, input int edge_index, input real low_ns);
        logic [63:0] returned;
        fork
            spi.transfer(bits, frame, returned);
            begin
                repeat (edge_index + 1) @(posedge spi_sclk);
                #10ns;
                pulse_reset(low_ns);
            end
        join
    endtask

    // rst_n falls a number of CLK cycles after SCLK edge k, or rises then
    task automatic reset_after_edge(input int bits, input logic [63:0] frame, input int edge_index, input int delay,
                                    input bit release_then);
        logic [63:0] returned;
        fork
            spi.transfer(bits, frame, returned);
            begin
                if (release_then) begin
                    repeat (edge_index - 3) @(posedge spi_sclk);
                    rst_n = 1'b0;
                    repeat (4) @(posedge spi_sclk);
                end
                else
                    repeat (edge_index + 1) @(posedge spi_sclk);
                repeat (delay) @(posedge clk);
                #($urandom_range(int'(period_ns * 900), 100) * 1ps);
                if (release_then)
                    pulse_reset(0.0);
                else
                    pulse_reset(RST_IN_FRAME_NS);
            end
        join
    endtask

    task automatic test_resets();
        logic [31:0] value;
        logic [63:0] captured;
        int frame;
        int cut_edges [4] = '{0, 7, 15, 20};

        // All three resets together at their minimum lengths, from the random power-up state
        mic_mode = MIC_NOISE;
        jtag.checking = 1'b1;
        fork
            jtag.pulse_trst(TRST_MIN_NS);
            #(RST_MIN_NS * 1ns);
        join
        pulse_reset(0.0);
        reg_expect(CHIP_ID, CHIP_ID_VALUE, "after the power-up resets");
        reg_expect(STATUS, 0, "after the power-up resets");
        reg_expect(IRQ_STATUS, 0, "after the power-up resets");
        jtag.step(1'b0);
        jtag.scan_dr(32, 64'h0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE 0x%08h after the power-up resets", captured[31:0]));
        if (irq !== 1'b0)
            fail("irq high after reset");
        note("rst_n, trst_n and spi_cs_n together at their minimum lengths");

        // rst_n alone clears the registers and leaves the TAP
        reg_write(MU, 32'h0000_BEEF);
        reg_write(IRQ_ENABLE, 32'h1F);
        reg_write(CTRL, 4);
        jtag.scan_ir(IR_BYPASS, captured[3:0]);
        @(negedge clk);
        #($urandom_range(7000, 0) * 1ps);
        pulse_reset(RST_MIN_NS);
        spi.write_register(MEM_WDATA_LO, 32'h0000_0042);
        reg_expect(MEM_WDATA_LO, 32'h0000_0042, "write right after rst_n");
        reg_expect(MU, 0, "MU after rst_n alone");
        reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n alone");
        reg_expect(CTRL, 0, "CTRL after rst_n alone");
        jtag.scan_dr(8, 64'hA6, captured);
        if (captured[7:0] !== 8'h4C)
            fail($sformatf("BYPASS lost by rst_n alone: TDO 0x%02h", captured[7:0]));
        note("rst_n alone at 58 ns clears the registers and leaves the TAP");

        // trst_n alone resets the TAP and leaves registers and audio running
        load_unity_feedback();
        reg_write(MU, 32'h0000_1357);
        start_anc(1 << ANC_EN, frame, "ANC for trst_n");
        wait_cycle(longint'(frame + 2) * FRAME);
        reg_read(FB_LATENCY, value);
        for (int index = 0; index < 4; index++) begin
            jtag.scan_ir(IR_BYPASS, captured[3:0]);
            #($urandom_range(90000, 0) * 1ps);
            jtag.pulse_trst(TRST_MIN_NS);
            jtag.step(1'b0);
            jtag.scan_dr(32, 64'h0, captured);
            if (captured[31:0] !== IDCODE_VALUE)
                fail($sformatf("IDCODE 0x%08h after trst_n alone", captured[31:0]));
        end
        reg_expect(MU, 32'h0000_1357, "MU after trst_n alone");
        reg_expect(FB_LATENCY, value, "FB_LATENCY after trst_n alone");
        status_expect_bit(ANC_RUNNING, 1'b1, "after trst_n alone");
        if (amp.gaps(32 * frame, int'(cycle_now() / SLOT) - 1 - 32 * frame) != 0)
            fail("amp_clk skipped slots around trst_n pulses");
        note("trst_n alone at 20 ns resets the TAP and leaves the audio path running");

        // rst_n in mid-adaptation, then a restart
        reg_write(MU, 0);
        reg_write(CTRL, 7);
        wait_cycle((cycle_now() / FRAME + 3) * FRAME + $urandom_range(1000, 100));
        pulse_reset(RST_MIN_NS);
        spi.write_register(CTRL, 0);
        reg_expect(STATUS, 0, "STATUS after rst_n during adaptation");
        reg_expect(LMS_PASS_CYCLES, 0, "LMS_PASS_CYCLES after rst_n");
        start_anc(7, frame, "restart after rst_n during adaptation");
        wait_cycle(longint'(frame + 3) * FRAME);
        expect_pass_cycles("restart after rst_n");
        note("rst_n during adaptation stops everything, and the engines restart");

        // spi_cs_n high for its minimum between a cut frame and a full one
        spi.transfer(20, {1'b0, MU, 32'h0000_0BAD, 24'h0}, captured);
        spi.write_register(MU, 32'h0000_2468);
        reg_expect(MU, 32'h0000_2468, "write 50 ns after a cut frame");
        spi.transfer(10, {1'b1, CHIP_ID, 56'h0}, captured);
        spi.read_register(CHIP_ID, value);
        if (value !== CHIP_ID_VALUE)
            fail("read 50 ns after a cut read frame");
        note("spi_cs_n framing at the 50 ns minimum");

        // An access in the first cycles after the release
        for (int delay = 0; delay < 4; delay++) begin
            pulse_reset(RST_MIN_NS);
            repeat (delay) @(posedge clk);
            spi.write_register(MU, 32'h0000_1000 + delay);
            reg_expect(MU, 32'h0000_1000 + delay, $sformatf("write starting %0d cycles after rst_n", delay));
        end
        note("SPI writes right after the release applied");

        // rst_n at every bit of a write and of a read
        for (int edge_index = 0; edge_index < 40; edge_index++) begin
            reset_at_edge(40, {1'b0, MU, 32'h0000_A000 + edge_index, 24'h0}, edge_index, RST_IN_FRAME_NS);
            reg_expect(MU, 0, $sformatf("write frame with rst_n after edge %0d", edge_index));
        end
        for (int edge_index = 0; edge_index < 48; edge_index++) begin
            reset_at_edge(48, {1'b1, CHIP_ID, 56'h0}, edge_index, RST_IN_FRAME_NS);
            reg_expect(CHIP_ID, CHIP_ID_VALUE, $sformatf("read after rst_n at edge %0d of a read", edge_index));
        end
        note("rst_n at each of the 40 write and 48 read bits");

        // Frame held open across rst_n. The bits after the release, counted from the first
        // SCLK edge after it, form a complete MU write, which the chip must ignore because
        // spi_cs_n has not been high since the reset.
        foreach (cut_edges[index]) begin
            automatic int edge_index = cut_edges[index];
            automatic int restart = edge_index + 4;
            automatic logic [39:0] tail = {1'b0, MU, 32'h0000_6D00 + edge_index};
            automatic logic [63:0] frame = {1'b0, MU, 32'h0000_A5A5, 24'h0};
            automatic int first_after = -1;
            for (int bit_index = 0; bit_index < 40; bit_index++)
                frame[63 - restart - bit_index] = tail[39 - bit_index];
            reset_at_edge(64, frame, edge_index, RST_IN_FRAME_NS);
            for (int bit_index = 63; bit_index >= 0; bit_index--)
                if (spi.rise_time[bit_index] > rst_rise_time)
                    first_after = bit_index;
            if (first_after != restart)
                fail($sformatf("first SCLK edge after the release is bit %0d, expected %0d (bench error)",
                               first_after, restart));
            reg_expect(MU, 0, $sformatf("MU after a frame cut at edge %0d whose tail is a write", edge_index));
            reg_write(MU, 32'h0000_0123);
            reg_expect(MU, 32'h0000_0123, "write after the cut frame");
        end
        note("frames open across rst_n ignored until spi_cs_n has been high");

        // Sweep over the CLK cycles of the write request crossing and of the read fetch
        for (int delay = 0; delay < 12; delay++) begin
            reset_after_edge(40, {1'b0, MU, 32'h0000_C000 + delay, 24'h0}, 39, delay, 1'b0);
            reg_expect(MU, 0, $sformatf("rst_n %0d cycles after the last write bit", delay));
            reset_after_edge(40, {1'b0, MU, 32'h0000_D000 + delay, 24'h0}, 39, delay, 1'b1);
            reg_expect(MU, 0, $sformatf("rst_n released %0d cycles after the last write bit", delay));
        end
        for (int delay = 0; delay < 34; delay += 3) begin
            reset_after_edge(48, {1'b1, MU, 56'h0}, 7, delay, 1'b0);
            reg_expect(CHIP_ID, CHIP_ID_VALUE, $sformatf("read after rst_n %0d cycles into a read fetch", delay));
        end
        note("rst_n swept over the CLK cycles of the SPI transfers");
    endtask

    task automatic expect_idcode(input string what);
        logic [63:0] captured;
        jtag.scan_dr(32, 64'h0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE 0x%08h", what, captured[31:0]));
    endtask

    task automatic expect_bypass(input string what);
        logic [63:0] captured;
        logic [63:0] pattern = {$urandom, $urandom};
        jtag.scan_dr(20, pattern, captured);
        if (captured[19:0] !== {pattern[18:0], 1'b0})
            fail($sformatf("%s: BYPASS shifted 0x%05h for 0x%05h", what, captured[19:0], pattern[19:0]));
    endtask

    // Coefficients grouped by value, so that MEM_WDATA_LO is written once per value
    task automatic load_coef_words(input int bank);
        logic [31:0] values [$];
        for (int index = 128 * bank; index < 128 * bank + 128; index++)
            if (!coef_image[index][32] && !(coef_image[index][31:0] inside {values}))
                values.push_back(coef_image[index][31:0]);
        foreach (values[value])
            for (int index = 128 * bank; index < 128 * bank + 128; index++)
                if (!coef_image[index][32] && coef_image[index][31:0] == values[value])
                    mem_load(COEF_MEMORY, index, {16'h0, values[value]});
    endtask

    // Chain 0 at +1, chain 1 silent and the feedback chain at -1
    task automatic load_twin_image();
        foreach (coef_image[index])
            coef_image[index] = 33'h1_0000_0000;
        for (int section = 0; section < 20; section++) begin
            coef_image[5 * section] = section == 12 ? 33'h0_00C0_0000 : 33'h0_0040_0000;
            for (int index = 1; index < 5; index++)
                coef_image[5 * section + index] = 33'h0;
        end
        coef_image[30] = 33'h0;
        select_bank(1, "twin coefficients");
        load_coef_words(0);
        select_bank(0, "twin coefficients");
        expect_no_refusal("twin coefficients");
    endtask

    // Scan shift bursts while the audio path runs. Microphone ff0 and the feedback microphone
    // hear the same bits through chains at +1 and -1, so v stays 0 and amp_dat stays the idle
    // pattern of the modulator only if scan_en clocks every gate of both CICs alike. The bursts
    // fall at sub_cnt 200, where the biquad engine and the output stage are idle.
    // The RTL has no scan chains. On a netlist with chains the bursts shift them, so this run
    // stays out of the gate-level runs.
    task automatic test_scan();
        logic [3:0] ir_capture;
        int frame;
        longint last;
        int mismatches = 0;
        longint first_bad = -1;

        mic_mode = MIC_TWIN;
        trst_hold();
        reset_chip(20 * period_ns);
        jtag.checking = 1'b1;
        jtag.trst_n = 1'b1;
        jtag.step(1'b0);
        load_twin_image();
        start_anc(1 << ANC_EN, frame, "ANC for scan shift");
        wait_cycle(longint'(frame + 17) * FRAME);
        for (int burst = 0; burst < 3; burst++) begin
            if (burst < 2)
                jtag.scan_ir(IR_SCAN_MODE, ir_capture);
            wait_cycle((cycle_now() / SAMPLE + 1) * SAMPLE + 200);
            @(negedge clk);
            scan_en = 1'b1;
            repeat (16) begin
                scan_in = 4'($urandom);
                @(negedge clk);
            end
            scan_en = 1'b0;
            scan_in = 4'h0;
            if (burst < 2)
                jtag.scan_ir(IR_IDCODE, ir_capture);
            wait_cycles(3 * SAMPLE);
        end

        last = cycle_now() / SLOT - 2;
        if (amp.gaps(32 * frame, int'(last - 32 * frame + 1)) != 0)
            fail("scan shift: amp_clk skipped slots");
        modulator_reset();
        for (longint slot = 32 * frame; slot <= last; slot++)
            if (amp.bits[slot] !== modulator_step(0)) begin
                if (first_bad < 0)
                    first_bad = slot;
                mismatches++;
            end
        if (mismatches != 0)
            fail($sformatf("scan shift: %0d of %0d amp_dat bits left the idle pattern, first in frame %0d slot %0d",
                           mismatches, last - 32 * frame + 1, first_bad / 32, first_bad % 32));
        reg_write(CTRL, 0);
        note($sformatf("three scan_en bursts of 16 cycles, two in SCAN_MODE: %0d bits of the idle pattern",
                       last - 32 * frame + 1));
    endtask

    // Acoustic loop. Microphone ff0 hears the source x, and the error microphone hears the
    // primary noise d (x through PRIMARY_DELAY slots and PRIMARY_GAIN) plus the amplifier through
    // the secondary path (SPEAKER_DELAY slots and SPEAKER_GAIN). Microphone ff1 hears silence.
    // Each microphone is a first-order modulator. The bit of slot n + 1 is formed at the
    // microphone clock's fall in slot n, after amp_dat of slot n has been launched.
    localparam int  LOOP_SLOTS    = 2048;
    localparam int  PRIMARY_DELAY = 384;
    localparam real PRIMARY_GAIN  = 0.2;
    localparam int  SPEAKER_DELAY = 24;
    localparam real SPEAKER_GAIN  = 0.6;
    localparam real TONE_LEVEL    = 0.3;
    localparam int  TONE_SLOTS    = 1024;

    // Noise band: two one-pole low-passes at 4 kHz and two high-passes at 1 kHz
    localparam real NOISE_POLE    = 0.00815;
    localparam real HIGH_POLE     = 0.00204;
    localparam real NOISE_LEVEL   = 12.0;
    localparam int  BOXCAR        = 32;

    localparam int SOURCE_TONE  = 0;
    localparam int SOURCE_NOISE = 1;

    int   loop_source_kind;
    real  loop_source [LOOP_SLOTS];
    real  loop_speaker [LOOP_SLOTS];
    logic loop_bits [3][LOOP_SLOTS];
    real  loop_integrator [3];
    real  noise_state [4];
    real  boxcar_line [2][3][BOXCAR];
    real  boxcar_sum [2][3];
    bit   loop_measuring;
    real  loop_power [2];
    int   loop_measured;

    function automatic logic loop_bit(int channel, int slot);
        return loop_bits[channel][slot % LOOP_SLOTS];
    endfunction

    task automatic loop_clear();
        foreach (loop_source[index]) begin
            loop_source[index] = 0.0;
            loop_speaker[index] = 0.0;
        end
        foreach (loop_bits[channel, index])
            loop_bits[channel][index] = index[0];
        foreach (loop_integrator[channel])
            loop_integrator[channel] = 0.0;
        foreach (boxcar_line[signal, stage, index])
            boxcar_line[signal][stage][index] = 0.0;
        foreach (boxcar_sum[signal, stage])
            boxcar_sum[signal][stage] = 0.0;
        foreach (noise_state[index])
            noise_state[index] = 0.0;
        loop_measuring = 1'b0;
    endtask

    function automatic real loop_next_source(int slot);
        real white;
        if (loop_source_kind == SOURCE_TONE)
            return TONE_LEVEL * $sin(6.283185307179586 * real'(slot % TONE_SLOTS) / real'(TONE_SLOTS));
        white = 2.0 * ($urandom / 4294967296.0) - 1.0;
        noise_state[0] += NOISE_POLE * (white - noise_state[0]);
        noise_state[1] += NOISE_POLE * (noise_state[0] - noise_state[1]);
        noise_state[2] += HIGH_POLE * (noise_state[1] - noise_state[2]);
        noise_state[3] += HIGH_POLE * (noise_state[1] - noise_state[2] - noise_state[3]);
        return NOISE_LEVEL * (noise_state[1] - noise_state[2] - noise_state[3]);
    endfunction

    function automatic logic remodulate(int channel, real level);
        logic one = loop_integrator[channel] + level >= 0.0;
        loop_integrator[channel] += level - (one ? 1.0 : -1.0);
        return one;
    endfunction

    // Three boxcars of 32 slots (nulls at every multiple of 96 kHz) keep the band that the FIR passes
    function automatic real boxcar(int signal, int slot, real value);
        for (int stage = 0; stage < 3; stage++) begin
            boxcar_sum[signal][stage] += value - boxcar_line[signal][stage][slot % BOXCAR];
            boxcar_line[signal][stage][slot % BOXCAR] = value;
            value = boxcar_sum[signal][stage] / BOXCAR;
        end
        return value;
    endfunction

    always @(negedge mic_clk_ff) begin
        if (mic_mode == MIC_LOOP && timed) begin
            automatic int now = slot_ff0;
            automatic int next = slot_ff0 + 1;
            automatic real primary;
            automatic real heard;
            loop_speaker[now % LOOP_SLOTS] = amp_quiet ? 0.0 : (amp_dat ? 1.0 : -1.0);
            loop_source[next % LOOP_SLOTS] = loop_next_source(next);
            primary = next >= PRIMARY_DELAY ? PRIMARY_GAIN * loop_source[(next - PRIMARY_DELAY) % LOOP_SLOTS] : 0.0;
            heard = primary + SPEAKER_GAIN * loop_speaker[(next + LOOP_SLOTS - SPEAKER_DELAY) % LOOP_SLOTS];
            loop_bits[0][next % LOOP_SLOTS] = remodulate(0, loop_source[next % LOOP_SLOTS]);
            loop_bits[1][next % LOOP_SLOTS] = next[0];
            loop_bits[2][next % LOOP_SLOTS] = remodulate(2, heard);
            primary = boxcar(0, next, primary);
            heard = boxcar(1, next, heard);
            if (loop_measuring) begin
                loop_power[0] += primary * primary;
                loop_power[1] += heard * heard;
                loop_measured++;
            end
        end
    end

    // Error power against the primary noise alone over a number of frames
    task automatic loop_measure(input int frames, output real attenuation_db);
        loop_power[0] = 0.0;
        loop_power[1] = 0.0;
        loop_measured = 0;
        loop_measuring = 1'b1;
        wait_cycles(frames * FRAME);
        loop_measuring = 1'b0;
        if (loop_measured < 30 * frames || loop_power[0] <= 0.0)
            fail("closed loop: the acoustic model did not run (bench error)");
        if (loop_power[1] <= 0.0)
            attenuation_db = 999.0;
        else
            attenuation_db = 10.0 * $log10(loop_power[0] / loop_power[1]);
    endtask

    // Secondary-path model: a triangle of 1.5 frames half-width round 7.44 frames, which is where
    // y[m] reaches err (output stage 2.9 frames, modulator 10 slots, SPEAKER_DELAY, CIC and FIR
    // 3.5 frames), at the path's gain SPEAKER_GAIN x 8 / 19. The blocker's tail of 1/4096 of the
    // gain per tap only acts near its 3.7 Hz corner and is left out. MBIST leaves every other
    // word of the bank at 0.
    localparam real MODEL_CENTRE = 7.44;

    task automatic load_loop_model();
        real gain = SPEAKER_GAIN * 8.0 / 19.0 * 8388608.0;
        real shape [12];
        real total = 0.0;
        foreach (shape[tap]) begin
            shape[tap] = 1.0 - (tap > MODEL_CENTRE ? tap - MODEL_CENTRE : MODEL_CENTRE - tap) / 1.5;
            shape[tap] = shape[tap] < 0.0 ? 0.0 : shape[tap];
            total += shape[tap];
        end
        foreach (shape[tap])
            if (shape[tap] > 0.0)
                mem_load(SMODEL_MEMORY, tap, {24'h0, 24'(int'(gain * shape[tap] / total))});
    endtask

    // MBIST over the TAP, which leaves every SRAM at zero after its last March element
    task automatic clear_memories();
        logic [3:0] ir_capture;
        logic [8:0] result;
        longint limit = cycle_now() + 40 * FRAME;
        jtag.trst_n = 1'b1;
        jtag.step(1'b0);
        jtag.scan_ir(IR_MBIST, ir_capture);
        do begin
            mbist_scan(result);
            if (cycle_now() > limit)
                fail("MBIST DONE not seen within 40 frames");
        end while (!result[0]);
        if (result[8:1] !== 8'h0)
            fail($sformatf("MBIST FAIL bits 0x%02h", result[8:1]));
        jtag.scan_ir(IR_IDCODE, ir_capture);
        jtag.trst_n = 1'b0;
        wait_cycles(100);
        irq_clear_all();
    endtask

    // FxLMS with the error microphone in the loop, first on band-limited noise (1 to 4 kHz) and
    // then, after rst_n, on a 3 kHz tone. MU is set for each source: the tone puts all its power
    // into one frequency, and the loop of about 8.5 frames rings above 8192 on it.
    localparam int  NOISE_MU        = 14000;
    localparam int  NOISE_FRAMES    = 390;
    localparam int  NOISE_MEASURE   = 64;
    localparam real NOISE_MIN_DB    = 3.0;
    localparam int  TONE_MU         = 8192;
    localparam int  TONE_FRAMES     = 180;
    localparam int  TONE_MEASURE    = 32;
    localparam real TONE_MIN_DB     = 20.0;

    task automatic test_loop();
        int frame;
        real noise_db;
        real tone_db;
        logic [31:0] status;

        loop_clear();
        loop_source_kind = SOURCE_NOISE;
        mic_mode = MIC_LOOP;
        trst_hold();
        reset_chip(20 * period_ns);
        clear_memories();
        load_loop_model();
        reg_write(MU, NOISE_MU);
        start_anc(7, frame, "closed loop on noise");
        wait_cycle(longint'(frame + NOISE_FRAMES) * FRAME);
        loop_measure(NOISE_MEASURE, noise_db);
        $display("FIGURE closed_loop_noise_attenuation_db %.1f", noise_db);
        note($sformatf("closed loop noise attenuation %.1f dB after %0d frames", noise_db, NOISE_FRAMES));
        status_read(status);
        if (status[1:0] !== 2'b11 || status[OVERLOAD])
            fail($sformatf("closed loop on noise: STATUS 0x%03h", status));

        // rst_n forgets the weights, and the model stays in its SRAM
        loop_source_kind = SOURCE_TONE;
        pulse_reset(RST_MIN_NS);
        reg_write(MU, TONE_MU);
        start_anc(7, frame, "closed loop on a tone");
        wait_cycle(longint'(frame + TONE_FRAMES) * FRAME);
        loop_measure(TONE_MEASURE, tone_db);
        $display("FIGURE closed_loop_tone_attenuation_db %.1f", tone_db);
        note($sformatf("closed loop tone attenuation %.1f dB after %0d frames", tone_db, TONE_FRAMES));
        status_read(status);
        if (status[1:0] !== 2'b11 || status[OVERLOAD])
            fail($sformatf("closed loop on a tone: STATUS 0x%03h", status));

        if (noise_db < NOISE_MIN_DB)
            fail($sformatf("closed loop: noise attenuated by %.1f dB, at least %.1f dB expected", noise_db, NOISE_MIN_DB));
        if (tone_db < TONE_MIN_DB)
            fail($sformatf("closed loop: tone attenuated by %.1f dB, at least %.1f dB expected", tone_db, TONE_MIN_DB));
        reg_write(CTRL, 0);
    endtask

    task automatic test_tap();
        logic [63:0] captured;
        logic [63:0] pattern;
        logic [63:0] rest;
        logic [3:0] ir_capture;

        mic_mode = MIC_NOISE;
        jtag.checking = 1'b1;
        reset_chip(20 * period_ns);
        jtag.trst_n = 1'b1;
        jtag.step(1'b0);

        expect_idcode("after trst_n");
        pattern = {$urandom, $urandom};
        jtag.scan_dr(64, pattern, captured);
        if (captured !== {pattern[31:0], IDCODE_VALUE})
            fail($sformatf("IDCODE register chain: 0x%016h", captured));
        note("IDCODE after reset");

        jtag.scan_ir(IR_BYPASS, ir_capture);
        if (ir_capture !== 4'b0101)
            fail($sformatf("IR captured %b, expected 0101", ir_capture));
        expect_bypass("BYPASS");
        for (int code = 0; code < 16; code++) begin
            if (code == IR_IDCODE || code == IR_MBIST || code == IR_SCAN_MODE)
                continue;
            jtag.scan_ir(code, ir_capture);
            if (ir_capture !== 4'b0101)
                fail($sformatf("IR captured %b after code %b", ir_capture, 4'(code)));
            expect_bypass($sformatf("code %b", 4'(code)));
        end
        jtag.scan_ir(IR_IDCODE, ir_capture);
        expect_idcode("IDCODE loaded");
        note("IR capture 0101, BYPASS of one bit capturing 0 on every other code");

        // Five TMS ones from anywhere
        jtag.scan_ir(IR_BYPASS, ir_capture);
        jtag.reset_by_tms();
        expect_idcode("after TMS reset from Run-Test/Idle");
        jtag.scan_ir(IR_BYPASS, ir_capture);
        jtag.enter_shift_dr();
        jtag.shift_bits(3, 64'h5, captured, 1'b0);
        jtag.reset_by_tms();
        expect_idcode("after TMS reset from Shift-DR");
        note("TMS reset");

        // rst_n pulsed in Shift-DR, with TCK stopped and with TCK running
        pattern = {$urandom, $urandom};
        jtag.enter_shift_dr();
        jtag.shift_bits(12, pattern, captured, 1'b0);
        pulse_reset(RST_MIN_NS);
        jtag.shift_bits(52, pattern >> 12, rest, 1'b1);
        jtag.leave_shift();
        captured = {rest[51:0], captured[11:0]};
        if (captured !== {pattern[31:0], IDCODE_VALUE})
            fail($sformatf("IDCODE chain broken by rst_n in Shift-DR: 0x%016h", captured));
        jtag.scan_ir(IR_BYPASS, ir_capture);
        pattern = {$urandom, $urandom};
        jtag.enter_shift_dr();
        fork
            jtag.shift_bits(40, pattern, captured, 1'b1);
            begin
                #1000ns;
                pulse_reset(RST_MIN_NS);
            end
        join
        jtag.leave_shift();
        if (captured[39:0] !== {pattern[38:0], 1'b0})
            fail($sformatf("BYPASS chain broken by rst_n while shifting: 0x%010h", captured[39:0]));
        expect_bypass("IR kept through rst_n");
        note("rst_n leaves the TAP in Shift-DR and the chain intact");

        // trst_n at its minimum, and a TAP access right after it
        jtag.pulse_trst(TRST_MIN_NS);
        jtag.step(1'b0);
        expect_idcode("after trst_n at 20 ns");
        jtag.enter_shift_dr();
        jtag.shift_bits(5, 64'h0, captured, 1'b0);
        jtag.pulse_trst(TRST_MIN_NS);
        jtag.step(1'b0);
        expect_idcode("after trst_n in Shift-DR");
        note("trst_n");

        // SCAN_MODE selects BYPASS; test_mode stays set until the next Update-IR
        jtag.scan_ir(IR_SCAN_MODE, ir_capture);
        expect_bypass("SCAN_MODE");
        jtag.scan_ir(IR_IDCODE, ir_capture);
        expect_idcode("after SCAN_MODE");
        reg_expect(CHIP_ID, CHIP_ID_VALUE, "SPI after SCAN_MODE");
        note("SCAN_MODE data register is BYPASS");
    endtask

    task automatic mbist_scan(output logic [8:0] result);
        logic [63:0] captured;
        jtag.scan_dr(9, 64'h0, captured);
        result = captured[8:0];
    endtask

    task automatic test_mbist();
        logic [31:0] status;
        logic [31:0] value;
        logic [8:0] result;
        logic [3:0] ir_capture;
        int frame;
        bit refused_seen;
        longint limit;

        mic_mode = MIC_DC;
        jtag.checking = 1'b1;
        reset_chip(20 * period_ns);
        jtag.trst_n = 1'b1;
        jtag.step(1'b0);
        load_unity_feedback();
        reg_write(MU, 0);
        mem_write(weight_memory(1), 9, 48'h0000_0100, "weight write");
        status_expect_bit(WEIGHTS_KEPT, 1'b1, "host weight write");
        start_anc(7, frame, "engines before MBIST");
        wait_cycle(longint'(frame + 4) * FRAME);

        // MBIST start, engines ramp down
        irq_clear_all();
        jtag.scan_ir(IR_MBIST, ir_capture);
        limit = cycle_now() + 40 * FRAME;
        do begin
            status_read(status);
            if (cycle_now() > limit)
                fail($sformatf("MBIST_ACTIVE not set within 40 frames (STATUS 0x%03h)", status));
        end while (!status[MBIST_ACTIVE]);
        mem_post(1'b0, SMODEL_MEMORY, 4);
        reg_read(IRQ_STATUS, value);
        status_read(status);
        refused_seen = value[MEM_REFUSED];
        if (status[MBIST_ACTIVE] && (!value[MEM_REFUSED] || value[MEM_DONE] || status[MEM_BUSY]))
            fail($sformatf("host access during MBIST not refused (IRQ_STATUS 0x%02h, STATUS 0x%03h)", value, status));
        while (status[1:0] !== 2'b00) begin
            if (cycle_now() > limit)
                fail($sformatf("engines still running 40 frames after the MBIST start (STATUS 0x%03h)", status));
            status_read(status);
        end
        amp_quiet = 1'b1;
        note("engines stopped and host accesses refused under MBIST");

        // Clear CTRL while MBIST runs, because the engines would otherwise restart when it ends
        reg_write(CTRL, 0);

        limit = cycle_now() + 60 * FRAME;
        do begin
            mbist_scan(result);
            if (cycle_now() > limit)
                fail("MBIST DONE not seen within 60 frames");
        end while (!result[0]);
        if (result[8:1] !== 8'h0)
            fail($sformatf("MBIST FAIL bits 0x%02h", result[8:1]));
        reg_expect(MBIST_RESULT, 32'h100, "MBIST_RESULT after a clean run");
        reg_read(IRQ_STATUS, value);
        if (!value[MBIST_DONE])
            fail("IRQ_STATUS.MBIST_DONE not set");
        if (!refused_seen)
            fail("no host access was seen refused while MBIST_ACTIVE");
        note("MBIST DONE with no FAIL on any memory");

        // Back to normal
        jtag.scan_ir(IR_IDCODE, ir_capture);
        wait_cycles(100);
        status_read(status);
        if (status[MBIST_ACTIVE] || status[WEIGHTS_KEPT])
            fail($sformatf("STATUS 0x%03h after MBIST: MBIST_ACTIVE and WEIGHTS_KEPT clear expected", status));
        reg_expect(MBIST_RESULT, 32'h100, "MBIST_RESULT kept after the instruction changed");

        // Second run, DONE cleared while it is in progress
        irq_clear_all();
        jtag.scan_ir(IR_MBIST, ir_capture);
        limit = cycle_now() + 4 * FRAME;
        do begin
            status_read(status);
            if (cycle_now() > limit)
                fail($sformatf("MBIST_ACTIVE not set by the second start (STATUS 0x%03h)", status));
        end while (!status[MBIST_ACTIVE]);
        reg_read(MBIST_RESULT, value);
        mbist_scan(result);
        status_read(status);
        if (!status[MBIST_ACTIVE])
            fail("second MBIST run ended before DONE could be read (bench schedule)");
        if (value[8] !== 1'b0 || result[0] !== 1'b0)
            fail($sformatf("DONE still set during the second run (MBIST_RESULT 0x%03h, TAP 0x%03h)", value, result));
        limit = cycle_now() + 60 * FRAME;
        do begin
            mbist_scan(result);
            if (cycle_now() > limit)
                fail("MBIST DONE not seen within 60 frames of the second start");
        end while (!result[0]);
        if (result[8:1] !== 8'h0)
            fail($sformatf("MBIST FAIL bits 0x%02h in the second run", result[8:1]));
        reg_expect(MBIST_RESULT, 32'h100, "MBIST_RESULT after the second run");
        reg_read(IRQ_STATUS, value);
        if (!value[MBIST_DONE])
            fail("IRQ_STATUS.MBIST_DONE not set by the second run");
        jtag.scan_ir(IR_IDCODE, ir_capture);
        wait_cycles(100);
        status_expect_bit(MBIST_ACTIVE, 1'b0, "after the second run");
        note("second MBIST run: DONE clear while running, set at the end");
        wait_cycles(2 * FRAME);
        irq_clear_all();
        mem_write(SMODEL_MEMORY, 4, 48'h0000_0765_4321, "model write after MBIST");
        mem_expect(SMODEL_MEMORY, 4, 48'h0000_0765_4321, "model read-back after MBIST");
        load_unity_feedback();
        start_anc(7, frame, "engines after MBIST");
        wait_cycle(longint'(frame + 3) * FRAME);
        mem_expect(weight_memory(1), 9, 48'h0, "weight cleared at the start after MBIST");
        mem_expect(weight_memory(2), 100, 48'h0, "weight cleared at the start after MBIST");
        expect_pass_cycles("after MBIST");
        reg_write(CTRL, 0);
        pulse_reset(RST_MIN_NS);
        reg_expect(MBIST_RESULT, 0, "MBIST_RESULT after rst_n");
        note("engines and host accesses back to normal, WEIGHTS_KEPT cleared by MBIST");
    endtask

    // Test selection
    initial begin
        real limit_frames;
        rst_n = 1'b1;
        scan_en = 1'b0;
        scan_in = 4'h0;
        timed = 1'b0;
        amp_quiet = 1'b0;
        mic_mode = MIC_NOISE;
        mic_slots = 0;
        lo_valid = 1'b0;
        hi_valid = 1'b0;
        release_edge = 0;
        release_time = 0;
        rst_rise_edge = 0;
        rst_rise_time = 0;
        rst_fall = 0;
        reset_applied = 1'b0;
        last_edge_time = 0;
        mic_rise_ff = 0;
        mic_rise_fb = 0;
        write_done_cycle = 0;
        read_taken_cycle = 0;
        post_cycle = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";

        case (test_name)
            "workload": limit_frames = 660;
            "fixed":    limit_frames = 130;
            "overload": limit_frames = 150;
            "bank":     limit_frames = 190;
            "modes":    limit_frames = 200;
            "idle":     limit_frames = 40;
            "spi":      limit_frames = 200;
            "resets":   limit_frames = 200;
            "tap":      limit_frames = 40;
            "mbist":    limit_frames = 200;
            "loop":     limit_frames = 800;
            "scan":     limit_frames = 60;
            default:    fail($sformatf("unknown test %s", test_name));
        endcase
        fork
            begin
                #(limit_frames * FRAME * period_ns * 1ns);
                fail($sformatf("watchdog: %s still running after %0d frames", test_name, int'(limit_frames)));
            end
        join_none

        // Two-state simulation sees no edge on a reset that starts low, so both resets
        // fall just after time zero. Nothing is judged before they act.
        #($urandom_range(3000, 1) * 1ps);
        rst_n = 1'b0;
        jtag.trst_n = 1'b0;
        case (test_name)
            "workload": test_workload();
            "fixed":    test_fixed();
            "overload": test_overload();
            "bank":     test_bank();
            "modes":    test_modes();
            "idle":     test_idle();
            "spi":      test_spi();
            "resets":   test_resets();
            "tap":      test_tap();
            "mbist":    test_mbist();
            "loop":     test_loop();
            "scan":     test_scan();
        endcase
        note(spi.frames == 0 ? "done" : $sformatf("done after %0d SPI frames", spi.frames));
        $display("BENCH PASS");
        $finish;
    end

endmodule
