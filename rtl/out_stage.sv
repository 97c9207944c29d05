// Output stage: sum of all paths, 8x linear interpolator, ramp gain and the fourth-order
// one-bit delta-sigma modulator that drives amp_dat.
// Every bit slot runs one short sequence after amp_launch: the interpolator advances, the ramp
// gain is applied by shift and add, and the four integrators are updated one after another
// through a single adder, then clamped (or cleared on lasting overload) in a second sweep.
// The control state (ramp gain, start and mute, slot sequence) is on the free clock, and the
// datapath sits behind the stage's own clock gate.
module out_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        enable,
    input  logic        fb_valid,
    input  logic        in_valid,
    input  logic [23:0] y_ff0,
    input  logic [23:0] y_ff1,
    input  logic [23:0] y_fb,
    input  logic [23:0] y_lms,
    input  logic        interp_load,
    input  logic        amp_launch,
    output logic        amp_dat,
    output logic        amp_run,
    output logic        quiet,
    output logic        overload,
    output logic [7:0]  fb_latency
);

    // Modulator feedback constants in units of the first integrator
    localparam logic [30:0] A1 = 31'd19922944;
    localparam logic [30:0] A2 = 31'd51763322;
    localparam logic [30:0] A3 = 31'd61397297;
    localparam logic [30:0] A4 = 31'd80057137;

    // Slot sequence, in cycles after amp_launch
    // From UPDATE_FIRST on each integrator takes three steps: its operands are compressed into
    // sum and carry, then the lower half is added into the tail as the ring turns, and then
    // the upper half.
    localparam logic [4:0] ADVANCE_STEP = 5'd1;
    localparam logic [4:0] TERM_FIRST = 5'd2;
    localparam logic [4:0] GAIN_FIRST = 5'd3;
    localparam logic [4:0] GAIN_LAST = 5'd9;
    localparam logic [4:0] UPDATE_FIRST = 5'd10;
    localparam logic [4:0] CHECK_LAST = 5'd22;
    localparam logic [4:0] CLAMP_FIRST = 5'd23;
    localparam logic [4:0] CLAMP_LAST = 5'd26;

    localparam logic [4:0] OVERLOAD_LIMIT = 5'd31;

    // Parallel-prefix adder. A plain + is mapped to a ripple chain, which leaves too little
    // margin at the slow corner for the sums here.
    function automatic logic [30:0] add_prefix(logic [30:0] a, logic [30:0] b, logic carry_in);
        logic [30:0] generate_bits;
        logic [30:0] propagate_bits;
        logic [30:0] half_sum;
        half_sum = a ^ b;
        generate_bits = (a & b) | {30'd0, half_sum[0] & carry_in};
        propagate_bits = half_sum;
        for (int distance = 1; distance < 31; distance = distance * 2) begin
            generate_bits = generate_bits | (propagate_bits & (generate_bits << distance));
            propagate_bits = propagate_bits & ((propagate_bits << distance) | 31'((32'd1 << distance) - 32'd1));
        end
        return half_sum ^ {generate_bits[29:0], carry_in};
    endfunction

    // Frame position
    // The frame boundary is found from the feedback CIC's valid: the one of sub_index 3 comes
    // at frame_cnt 1,420, so frame_cnt 1,439 is 19 cycles later. ANC_EN is taken there, at the
    // same edge as in the register file.
    logic       run_delayed;
    logic       start;
    logic [1:0] sample_index;
    logic [7:0] latency_count;
    logic       frame_last;

    assign start = run & ~run_delayed;
    assign frame_last = run && sample_index == 2'd0 && latency_count == 8'd19;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_delayed   <= 1'b0;
            sample_index  <= 2'd0;
            latency_count <= 8'd0;
        end else begin
            run_delayed <= run;
            if (start) begin
                sample_index <= 2'd0;
            end else if (fb_valid) begin
                sample_index <= sample_index + 2'd1;
            end
            if (fb_valid) begin
                latency_count <= 8'd1;
            end else if (latency_count != 8'hff) begin
                latency_count <= latency_count + 8'd1;
            end
        end
    end

    // Start, ramp gain and mute
    // The stage restarts at a frame boundary when ANC_EN returns after the mute while run is
    // still high (the FxLMS engine can hold it high while its own ramp runs down).
    logic       enable_frame;
    logic       interp_step;
    logic       restart;
    logic [6:0] ga;
    logic [6:0] ga_next;
    logic       mute;

    assign restart = start | (frame_last & enable & ~amp_run);
    assign ga_next = enable_frame ? ((ga == 7'd64) ? ga : ga + 7'd1) : ((ga == 7'd0) ? ga : ga - 7'd1);
    assign mute = amp_run & interp_step & ~enable_frame & (ga_next == 7'd0);
    assign quiet = (ga == 7'd0) & ~amp_run;

    // The interpolator and the gain act in the cycle after interp_load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interp_step <= 1'b0;
        end else begin
            interp_step <= run & amp_run & interp_load & ~restart;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_frame <= 1'b0;
            ga           <= 7'd0;
            amp_run      <= 1'b0;
        end else if (!run) begin
            enable_frame <= 1'b0;
            ga           <= 7'd0;
            amp_run      <= 1'b0;
        end else begin
            if (start) begin
                enable_frame <= 1'b1;
            end else if (frame_last) begin
                enable_frame <= enable;
            end
            if (restart) begin
                ga      <= 7'd0;
                amp_run <= 1'b1;
            end else if (interp_step) begin
                ga <= ga_next;
                if (mute) begin
                    amp_run <= 1'b0;
                end
            end
        end
    end

    // Input register strobes and latency
    logic [1:0] sum_strobe;
    logic       input_load;

    assign input_load = sum_strobe[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_strobe <= 2'd0;
            fb_latency <= 8'd0;
        end else begin
            sum_strobe <= {sum_strobe[0], run & in_valid};
            if (input_load) begin
                fb_latency <= (latency_count == 8'hff) ? latency_count : latency_count + 8'd1;
            end
        end
    end

    // Slot sequence
    // The per-step controls are registered from the next step, because most of them select a
    // whole word.
    logic [4:0] slot_step;
    logic [4:0] step_next;
    logic       slot_start;
    logic [6:0] gain_shift;
    logic       advance_step;
    logic       term_load;
    logic       gain_halve;
    logic       gain_final;
    logic       compress_first;
    logic       compress_q;
    logic       compress_step;
    logic       lower_step;
    logic       upper_step;
    logic       check_first;
    logic       check_step;
    logic       check_last;
    logic       ring_shift;
    logic [4:0] word_step;
    logic [3:0] reset_sweep;
    logic [3:0] reset_next;
    logic       first_load;
    logic       load_end_point;
    logic       load_zero;

    assign slot_start = amp_run & amp_launch;

    always_comb begin
        if (restart || mute || !run) begin
            step_next = 5'd0;
        end else if (slot_start) begin
            step_next = 5'd1;
        end else if (slot_step == CLAMP_LAST || slot_step == 5'd0) begin
            step_next = 5'd0;
        end else begin
            step_next = slot_step + 5'd1;
        end
        reset_next = restart ? 4'b1111 : {1'b0, reset_sweep[3:1]};
        word_step = step_next - UPDATE_FIRST;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_step     <= 5'd0;
            advance_step  <= 1'b0;
            term_load     <= 1'b0;
            gain_halve    <= 1'b0;
            gain_final    <= 1'b0;
            compress_first <= 1'b0;
            compress_q     <= 1'b0;
            compress_step  <= 1'b0;
            lower_step    <= 1'b0;
            upper_step    <= 1'b0;
            check_first   <= 1'b0;
            check_step    <= 1'b0;
            check_last    <= 1'b0;
            ring_shift    <= 1'b0;
            reset_sweep   <= 4'd0;
        end else begin
            slot_step     <= step_next;
            advance_step  <= step_next == ADVANCE_STEP;
            term_load     <= step_next >= TERM_FIRST && step_next < GAIN_LAST;
            gain_halve    <= step_next >= GAIN_FIRST && step_next < GAIN_LAST;
            gain_final    <= step_next == GAIN_LAST;
            compress_first <= word_step == 5'd0;
            compress_q     <= word_step == 5'd9;
            compress_step  <= word_step == 5'd0 || word_step == 5'd3 || word_step == 5'd6 || word_step == 5'd9;
            lower_step    <= word_step == 5'd1 || word_step == 5'd4 || word_step == 5'd7 || word_step == 5'd10;
            upper_step    <= word_step == 5'd2 || word_step == 5'd5 || word_step == 5'd8 || word_step == 5'd11;
            check_first   <= word_step == 5'd3;
            check_step    <= word_step == 5'd6 || word_step == 5'd9;
            check_last    <= step_next == CHECK_LAST;
            ring_shift    <= word_step == 5'd1 || word_step == 5'd4 || word_step == 5'd7 || word_step == 5'd10
                             || (step_next >= CLAMP_FIRST && step_next <= CLAMP_LAST) || reset_next[0];
            reset_sweep   <= reset_next;
        end
    end

    // A slot's sequence ends well inside its 45 cycles, and the interpolator loads at bit_phase
    // 0, before the sequence that reads it starts. Written without implication for Icarus.
    slot_sequence_fits : assert property (
        @(posedge clk) disable iff (!rst_n)
        !slot_start || (slot_step == 5'd0 && !interp_step)
    );

    // Gain bits, least significant first, and the first interpolator load after a start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_shift     <= 7'd0;
            first_load     <= 1'b0;
            load_end_point <= 1'b0;
            load_zero      <= 1'b0;
        end else begin
            load_end_point <= run & amp_run & interp_load & ~restart & ~first_load;
            load_zero      <= run & amp_run & interp_load & ~restart & first_load;
            if (slot_start) begin
                gain_shift <= ga;
            end else if (term_load) begin
                gain_shift <= {1'b0, gain_shift[6:1]};
            end
            if (restart) begin
                first_load <= 1'b1;
            end else if (interp_step) begin
                first_load <= 1'b0;
            end
        end
    end

    // Datapath clock
    logic gclk;
    logic gate_enable;

    assign gate_enable = run & (in_valid | (sum_strobe != 2'd0) | interp_step | (slot_step != 5'd0)
                                | reset_sweep[0]);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Sum of all paths and the input register
    // The four paths are compressed into sum and carry straight from the ports, because they
    // arrive late from the other units. The carry chain starts from registers.
    logic [25:0]        path_a;
    logic [25:0]        path_b;
    logic [25:0]        path_c;
    logic [25:0]        path_d;
    logic [25:0]        first_sum;
    logic [25:0]        first_carry;
    logic [25:0]        paths_sum;
    logic [25:0]        paths_carry;
    logic signed [25:0] path_sum;
    logic signed [23:0] v;

    assign path_a = 26'(signed'(y_ff0));
    assign path_b = 26'(signed'(y_ff1));
    assign path_c = 26'(signed'(y_fb));
    assign path_d = 26'(signed'(y_lms));
    assign first_sum = path_a ^ path_b ^ path_c;
    assign first_carry = ((path_a & path_b) | (path_a & path_c) | (path_b & path_c)) << 1;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            paths_sum   <= '0;
            paths_carry <= '0;
            path_sum    <= '0;
            v           <= '0;
        end else begin
            paths_sum   <= first_sum ^ first_carry ^ path_d;
            paths_carry <= ((first_sum & first_carry) | (first_sum & path_d) | (first_carry & path_d)) << 1;
            path_sum    <= 26'(add_prefix(31'(paths_sum), 31'(paths_carry), 1'b0));
            if (input_load) begin
                if (path_sum[25:23] != {3{path_sum[25]}}) begin
                    v <= {path_sum[25], {23{~path_sum[25]}}};
                end else begin
                    v <= path_sum[23:0];
                end
            end
        end
    end

    // Interpolator
    // scaled holds 8 * prev + (n + 1) * (end - prev), so u is its upper bits and the last slot
    // of a sample ends exactly on the new end point. After a start the first end point is 0,
    // as no sample of the path exists before it.
    logic signed [23:0] end_point;
    logic signed [24:0] slope;
    logic signed [26:0] scaled;
    logic signed [23:0] u;

    assign u = scaled[26:3];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            end_point <= '0;
            slope     <= '0;
            scaled    <= '0;
        end else if (load_zero) begin
            end_point <= '0;
            slope     <= '0;
            scaled    <= '0;
        end else if (load_end_point) begin
            end_point <= v;
            slope     <= 25'(add_prefix(31'(v), ~31'(end_point), 1'b1));
            scaled    <= {end_point, 3'b000};
        end else if (advance_step) begin
            scaled <= 27'(add_prefix(31'(scaled), 31'(slope), 1'b0));
        end
    end

    // Ramp gain
    // q = (u * ga) >>> 6 by shift and add from the least significant bit of ga. Each step
    // rounds toward minus infinity, and so do the six together, so the result is exact.
    logic signed [23:0] q;
    logic signed [23:0] gain_term;
    logic signed [24:0] gain_sum;

    assign gain_sum = 25'(add_prefix(31'(q), 31'(gain_term), 1'b0));

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_term <= '0;
        end else if (term_load) begin
            gain_term <= gain_shift[0] ? u : 24'sd0;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            q <= '0;
        end else if (advance_step) begin
            q <= '0;
        end else if (gain_halve) begin
            q <= gain_sum[24:1];
        end else if (gain_final) begin
            q <= gain_sum[23:0];
        end
    end

    // Modulator integrators
    // The ring holds x4, x3, x2, x1 from the head. The first sweep turns it four times and
    // writes each unclamped 31-bit sum to the tail, and the second sweep turns it four times
    // more and clamps each word, or clears all four when the overload count completes. After a
    // start a sweep of zeros gives the reset state.
    logic [30:0] ring [4];
    logic [30:0] operand;
    logic [30:0] feedback;
    logic [30:0] partial_sum;
    logic [30:0] partial_carry;
    logic [16:0] lower_sum;
    logic        lower_carry;
    logic [14:0] upper_sum;
    logic        tail_clamped;
    logic        slot_clamped;
    logic [4:0]  overload_count;
    logic        clear_states;
    logic [30:0] clamped_head;

    // A launched one feeds back -A, a zero +A
    always_comb begin
        logic [30:0] level;
        case (slot_step)
            UPDATE_FIRST:        level = A4;
            UPDATE_FIRST + 5'd3: level = A3;
            UPDATE_FIRST + 5'd6: level = A2;
            default:             level = A1;
        endcase
        feedback = amp_dat ? (~level + 31'd1) : level;
    end

    // The ring has turned once between two integrators, so the next x is always at ring[1]
    always_comb begin
        if (compress_first) begin
            operand = {ring[1][30], ring[1][30:1]};
        end else if (compress_q) begin
            operand = 31'(q);
        end else begin
            operand = {{2{ring[1][30]}}, ring[1][30:2]};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            partial_sum   <= '0;
            partial_carry <= '0;
        end else if (compress_step) begin
            partial_sum   <= ring[0] ^ operand ^ feedback;
            partial_carry <= ((ring[0] & operand) | (ring[0] & feedback) | (operand & feedback)) << 1;
        end
    end

    assign lower_sum = 17'(add_prefix({15'd0, partial_sum[15:0]}, {15'd0, partial_carry[15:0]}, 1'b0));
    assign upper_sum = 15'(add_prefix({16'd0, partial_sum[30:16]}, {16'd0, partial_carry[30:16]}, lower_carry));
    assign tail_clamped = ring[3][30] != ring[3][29];
    assign clamped_head = (ring[0][30] != ring[0][29]) ? {{2{ring[0][30]}}, {29{~ring[0][30]}}} : ring[0];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lower_carry <= 1'b0;
        end else if (lower_step) begin
            lower_carry <= lower_sum[16];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                ring[i] <= '0;
            end
        end else if (ring_shift) begin
            for (int i = 0; i < 3; i++) begin
                ring[i] <= ring[i + 1];
            end
            if (lower_step) begin
                ring[3] <= {partial_sum[30:16], lower_sum[15:0]};
            end else if (clear_states || reset_sweep[0]) begin
                ring[3] <= '0;
            end else begin
                ring[3] <= clamped_head;
            end
        end else if (upper_step) begin
            ring[3][30:16] <= upper_sum;
        end
    end

    // Overload recovery, checked on each new sum in the cycle after it reaches the tail
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_clamped   <= 1'b0;
            clear_states   <= 1'b0;
            overload_count <= 5'd0;
        end else if (reset_sweep[0] || mute) begin
            slot_clamped   <= 1'b0;
            clear_states   <= 1'b0;
            overload_count <= 5'd0;
        end else if (check_first) begin
            slot_clamped <= tail_clamped;
        end else if (check_step) begin
            slot_clamped <= slot_clamped | tail_clamped;
        end else if (check_last) begin
            if (slot_clamped || tail_clamped) begin
                clear_states   <= overload_count == OVERLOAD_LIMIT;
                overload_count <= (overload_count == OVERLOAD_LIMIT) ? 5'd0 : overload_count + 5'd1;
            end else begin
                clear_states   <= 1'b0;
                overload_count <= (overload_count == 5'd0) ? 5'd0 : overload_count - 5'd1;
            end
        end
    end

    assign overload = overload_count != 5'd0;

    // Amplifier bit, x4 >= 0 as the last step left it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amp_dat <= 1'b0;
        end else if (amp_launch) begin
            amp_dat <= amp_run & ~ring[0][30];
        end
    end

endmodule
