// Time base, microphone and amplifier clocks, CLK reset release and the SPI clock select.
// The frame counter runs 0 to 1,439 beside its bit-phase, bit-slot and sub-sample parts, and every
// strobe is registered one cycle ahead so that it is high exactly in the cycle the specification
// names. The microphone and amplifier clocks are plain registers on CLK.
module clk_reset (
    input  logic        clk,
    input  logic        rst_n_pad,
    input  logic        sclk,
    input  logic        test_mode,
    input  logic        amp_run,
    output logic        rst_n,
    output logic        spi_clk,
    output logic [10:0] frame_cnt,
    output logic [1:0]  sub_index,
    output logic        pdm_capture,
    output logic        cic_dump,
    output logic        amp_launch,
    output logic        frame_end,
    output logic        lms_load,
    output logic        interp_load,
    output logic        mic_clk_ff,
    output logic        mic_clk_fb,
    output logic        amp_clk
);

    // Reset release
    logic reset_sync_n;

    sync_2ff u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (reset_sync_n)
    );

    // An OR rather than a mux, so that a change of test_mode cannot glitch the reset while both
    // inputs are high. The synchronizer is cleared by rst_n_pad, so the pad still asserts it.
    assign rst_n = reset_sync_n | (test_mode & rst_n_pad);

    // SPI shift clock
    clock_mux u_spi_clock_mux (
        .clk0    (sclk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (spi_clk)
    );

    // Frame counter
    logic [5:0] bit_phase;
    logic [2:0] bit_slot;
    logic       slot_last;
    logic       sample_last;
    logic       frame_last;

    assign slot_last   = (bit_phase == 6'd44);
    assign sample_last = slot_last & (bit_slot == 3'd7);
    assign frame_last  = sample_last & (sub_index == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_phase <= '0;
            bit_slot  <= '0;
            sub_index <= '0;
            frame_cnt <= '0;
        end else begin
            bit_phase <= slot_last ? 6'd0 : bit_phase + 6'd1;
            if (slot_last) begin
                bit_slot <= bit_slot + 3'd1;
            end
            if (sample_last) begin
                sub_index <= sub_index + 2'd1;
            end
            frame_cnt <= frame_last ? 11'd0 : frame_cnt + 11'd1;
        end
    end

    // Strobes, decoded one cycle early
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pdm_capture <= 1'b0;
            cic_dump    <= 1'b0;
            amp_launch  <= 1'b0;
            frame_end   <= 1'b0;
            lms_load    <= 1'b0;
            interp_load <= 1'b0;
        end else begin
            pdm_capture <= (bit_phase == 6'd18);
            cic_dump    <= (bit_slot == 3'd7) & (bit_phase == 6'd18);
            amp_launch  <= (bit_phase == 6'd6);
            frame_end   <= (sub_index == 2'd3) & (bit_slot == 3'd7) & (bit_phase == 6'd43);
            lms_load    <= (sub_index == 2'd0) & (bit_slot == 3'd7) & (bit_phase == 6'd23);
            interp_load <= (bit_slot == 3'd1) & (bit_phase == 6'd43);
        end
    end

    // Microphone and amplifier clocks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mic_clk_ff <= 1'b0;
            mic_clk_fb <= 1'b0;
            amp_clk    <= 1'b0;
        end else if (slot_last) begin
            mic_clk_ff <= 1'b1;
            mic_clk_fb <= 1'b1;
            amp_clk    <= amp_run;
        end else if (bit_phase == 6'd21) begin
            mic_clk_ff <= 1'b0;
            mic_clk_fb <= 1'b0;
            amp_clk    <= 1'b0;
        end
    end

    // Capture and launch phases
    // The multicycle paths on mic_dat_* and amp_dat in the SDC rest on these three properties.
    // Each is written as a plain expression because Icarus parses no implication, and a
    // frame_cnt below the window length means that a reset fell inside the window.
    mic_ff_capture : assert property (
        @(posedge clk) disable iff (!rst_n)
        !($past($rose(mic_clk_ff), 19) && (frame_cnt >= 11'd19)) || pdm_capture
    );

    mic_fb_capture : assert property (
        @(posedge clk) disable iff (!rst_n)
        !($past($rose(mic_clk_fb), 19) && (frame_cnt >= 11'd19)) || pdm_capture
    );

    amp_dat_launch : assert property (
        @(posedge clk) disable iff (!rst_n)
        !($past($rose(amp_clk), 7) && (frame_cnt >= 11'd7)) || amp_launch
    );

endmodule
