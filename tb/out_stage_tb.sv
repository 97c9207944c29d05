// Output stage unit test: modulator clamps and overload reset against the specification's loop,
// and FB_LATENCY's count against the input register
`timescale 1ns/1ps
module out_stage_tb;

    localparam longint A1 = 19922944;
    localparam longint A2 = 51763322;
    localparam longint A3 = 61397297;
    localparam longint A4 = 80057137;
    localparam longint TOP = 536870911;
    localparam longint BOTTOM = -536870912;

    logic        clk;
    logic        rst_n;
    logic        run;
    logic        enable;
    logic [23:0] y_fb;
    wire         amp_dat;
    wire         amp_run;
    wire         quiet;
    wire         overload;
    wire  [7:0]  fb_latency;

    // Time base of the specification, frame_cnt from 0 after the release
    int   frame_cnt;
    int   sub_cnt;
    int   bit_phase;
    int   bit_slot;
    logic amp_launch;
    logic interp_load;
    logic fb_valid;
    logic in_valid;
    logic fb_hold;

    assign sub_cnt     = frame_cnt % 360;
    assign bit_phase   = frame_cnt % 45;
    assign bit_slot    = sub_cnt / 45;
    assign amp_launch  = rst_n && bit_phase == 7;
    assign interp_load = rst_n && bit_slot == 1 && bit_phase == 44;
    assign fb_valid    = rst_n && sub_cnt == 340 && !fb_hold;
    assign in_valid    = rst_n && sub_cnt == 14;

    out_stage dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .run         (run),
        .enable      (enable),
        .fb_valid    (fb_valid),
        .in_valid    (in_valid),
        .y_ff0       (24'd0),
        .y_ff1       (24'd0),
        .y_fb        (y_fb),
        .y_lms       (24'd0),
        .interp_load (interp_load),
        .amp_launch  (amp_launch),
        .amp_dat     (amp_dat),
        .amp_run     (amp_run),
        .quiet       (quiet),
        .overload    (overload),
        .fb_latency  (fb_latency)
    );

    initial begin
        clk = 1'b0;
        forever #3.6169 clk = !clk;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            frame_cnt <= 0;
        else
            frame_cnt <= frame_cnt == 1439 ? 0 : frame_cnt + 1;

    // Reference loop, x[0] to x[3] for x1 to x4
    longint x [4];
    int     count;
    int     clamped_slots;
    int     resets;
    int     misses;

    function automatic longint clamp(longint value);
        return value > TOP ? TOP : (value < BOTTOM ? BOTTOM : value);
    endfunction

    function automatic logic reference_step(longint q);
        logic   launched = x[3] >= 0;
        longint feedback = launched ? 1 : -1;
        longint sums [4];
        bit     clamped;
        sums[3] = x[3] + (x[2] >>> 1) - feedback * A4;
        sums[2] = x[2] + (x[1] >>> 2) - feedback * A3;
        sums[1] = x[1] + (x[0] >>> 2) - feedback * A2;
        sums[0] = x[0] + q - feedback * A1;
        clamped = 1'b0;
        for (int index = 0; index < 4; index++)
            clamped = clamped | (sums[index] != clamp(sums[index]));
        if (clamped) begin
            count = count + 1;
            clamped_slots = clamped_slots + 1;
        end
        else if (count > 0)
            count = count - 1;
        for (int index = 0; index < 4; index++)
            x[index] = count == 32 ? 0 : clamp(sums[index]);
        if (count == 32) begin
            count = 0;
            resets = resets + 1;
        end
        return launched;
    endfunction

    function automatic longint ring_word(int index);
        return longint'(signed'(dut.ring[index]));
    endfunction

    task automatic fail(input string message);
        $display("OUT-STAGE FAIL: %s (frame_cnt %0d, at %0t)", message, frame_cnt, $realtime);
        $finish;
    endtask

    task automatic wait_phase(input int phase);
        do
            @(posedge clk);
        while (bit_phase != phase);
    endtask

    // The ring holds x4, x3, x2 and x1 from its head between two slot sequences
    task automatic inject(input longint x1, input longint x2, input longint x3, input longint x4);
        wait_phase(40);
        @(negedge clk);
        dut.ring[0] = x4[30:0];
        dut.ring[1] = x3[30:0];
        dut.ring[2] = x2[30:0];
        dut.ring[3] = x1[30:0];
        x[0] = x1;
        x[1] = x2;
        x[2] = x3;
        x[3] = x4;
    endtask

    // Every slot: the launched bit, the four states after the step and OVERLOAD
    task automatic follow(input int slots, input longint q, input string what);
        logic expected;
        for (int slot = 0; slot < slots; slot++) begin
            wait_phase(9);
            expected = reference_step(q);
            if (amp_dat !== expected)
                fail($sformatf("%s: slot %0d launched %b, the loop launches %b", what, slot, amp_dat, expected));
            wait_phase(40);
            for (int index = 0; index < 4; index++)
                if (ring_word(3 - index) != x[index])
                    fail($sformatf("%s: slot %0d x%0d is %0d, the loop has %0d", what, slot, index + 1,
                                   ring_word(3 - index), x[index]));
            if (overload !== (count != 0))
                fail($sformatf("%s: slot %0d overload %b with a count of %0d", what, slot, overload, count));
        end
    endtask

    // Waits for the negative edge in the cycle of sub_cnt = sub
    task automatic wait_sub(input int sub);
        do
            @(negedge clk);
        while (sub_cnt != sub);
    endtask

    // Puts a new DC level on y_fb in the cycle of a CIC valid, counts the cycles until the input
    // register first holds a new value, and compares FB_LATENCY with the count
    task automatic measure_latency(input longint new_level, input string what);
        logic [23:0] old_v;
        int          cycles;
        wait_sub(340);
        if (!fb_valid)
            fail($sformatf("%s: no CIC valid at sub_cnt 340", what));
        old_v = dut.v;
        y_fb = new_level[23:0];
        cycles = 0;
        do begin
            @(negedge clk);
            cycles = cycles + 1;
            if (cycles > 360)
                fail($sformatf("%s: the input register holds its value 360 cycles after the CIC valid", what));
        end while (dut.v === old_v);
        if (dut.v !== new_level[23:0])
            fail($sformatf("%s: the input register holds %0d, %0d expected", what, dut.v, new_level[23:0]));
        if (fb_latency !== 8'(cycles))
            fail($sformatf("%s: FB_LATENCY %0d, the input register took the new sample %0d cycles after the CIC valid",
                           what, fb_latency, cycles));
        $display("%s: FB_LATENCY %0d, input register loaded %0d cycles after the CIC valid", what, fb_latency, cycles);
    endtask

    longint level;

    initial begin
        rst_n = 1'b0;
        fb_hold = 1'b0;
        run = 1'b0;
        enable = 1'b0;
        y_fb = 24'd0;
        count = 0;
        clamped_slots = 0;
        resets = 0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Start at a frame boundary on a DC of half full scale, and wait for the interpolator to
        // settle and ga to reach 64, so that q equals v in every slot
        level = 64'sd4194304;
        y_fb = level[23:0];
        wait (frame_cnt == 1439);
        @(negedge clk);
        run = 1'b1;
        enable = 1'b1;
        repeat (20 * 1440) @(posedge clk);
        if (!amp_run || overload)
            fail("stage not running at full gain without overload");

        // A state at the edge of the stable range clamps in 12 slots and recovers (found by a search
        // over random states of the same loop)
        inject(64'sd340275435, 64'sd29532777, 64'sd465857236, 64'sd490788372);
        follow(200, level, "single excursion");
        if (clamped_slots == 0 || resets != 0 || overload)
            fail($sformatf("single excursion: %0d clamped slots and %0d resets, overload %b", clamped_slots, resets, overload));
        $display("single excursion: %0d clamped slots, no reset, overload cleared", clamped_slots);

        // A state far out drives the loop into a limit cycle that only the overload reset ends
        clamped_slots = 0;
        inject(-64'sd536870912, 64'sd536870911, -64'sd536870912, 64'sd536870911);
        follow(600, level, "limit cycle");
        if (resets == 0 || overload)
            fail($sformatf("limit cycle: %0d clamped slots and %0d resets, overload %b", clamped_slots, resets, overload));
        $display("limit cycle: %0d clamped slots, %0d overload resets, overload cleared", clamped_slots, resets);

        // FB_LATENCY: cycles from the feedback CIC's valid to the first cycle in which the input
        // register holds the new v[k], counted here from a step on y_fb, and 255 at most
        measure_latency(level + 64'sd4096, "step up");
        measure_latency(level, "step down");
        fb_hold = 1'b1;
        wait_sub(340);
        wait_sub(20);
        fb_hold = 1'b0;
        if (fb_latency !== 8'd255)
            fail($sformatf("FB_LATENCY of a sample 394 cycles after the last CIC valid: %0d, 255 expected",
                           fb_latency));
        $display("no CIC valid in the 394 cycles before a sample: FB_LATENCY 255");
        measure_latency(level + 64'sd4096, "after the missing valid");

        $display("OUT-STAGE PASS");
        $finish;
    end

    initial begin
        #20ms;
        fail("watchdog");
    end

endmodule
