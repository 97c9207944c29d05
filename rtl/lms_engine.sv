// FxLMS controller: runs one pass per reference sample over three lanes, as history move,
// phase F (adaptive filter), phase S (secondary-path filter on lanes 0 and 1) and phase U
// (weight update). A phase counter drives every lane SRAM request and MAC operation on
// registered buses, the model SRAM feeds the lane coefficients in phase S, and the lane
// partials come back to one adder that rounds y and the two new x' values. Host accesses are
// slotted into the same buses wherever the engine leaves a memory free.
module lms_engine #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        enable,
    input  logic        adapt,
    input  logic [15:0] mu,
    input  logic        in_valid,
    input  logic [23:0] ref0,
    input  logic [23:0] ref1,
    input  logic [23:0] err,
    input  logic        lms_load,
    output logic [23:0] y,
    output logic        quiet,
    output logic        busy,
    output logic [10:0] pass_cycles,
    output logic        weights_kept,
    input  logic [6:0]  host_req,
    input  logic        host_we,
    input  logic [7:0]  host_addr,
    input  logic [47:0] host_wdata,
    output logic        host_ack,
    output logic [47:0] host_rdata,
    input  logic        bist_en,
    input  logic [6:0]  bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    output logic [6:0]  bist_ones,
    output logic [6:0]  bist_zeros
);

    // The lanes are instantiated one by one, because a generate loop would put them under a
    // generate scope and change the memory instance names
    if (LANES != 3) begin : g_lanes_check
        $error("lms_engine: the memory map, the host and BIST ports and the lane instances are laid out for LANES = 3");
    end

    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_F    = 2'd1;
    localparam logic [1:0] MODE_S    = 2'd2;
    localparam logic [1:0] MODE_U    = 2'd3;

    // Cycles from an issue to the SRAM request in the lane (controller and lane bus registers)
    localparam logic [10:0] LANE_REQUEST_DELAY = 11'd2;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_CLEAR,
        PHASE_MOVE,
        PHASE_F,
        PHASE_S,
        PHASE_XPRIME,
        PHASE_U,
        PHASE_TAIL
    } phase_t;

    // Clock gate and frame count, on the free-running clock
    logic       active;
    logic [1:0] linger;
    logic       gate_enable;
    logic [6:0] frame_index;
    logic       gclk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            linger      <= '0;
            gate_enable <= 1'b0;
            frame_index <= '0;
        end else begin
            if (active) begin
                linger <= 2'd3;
            end else if (linger != 2'd0) begin
                linger <= linger - 2'd1;
            end
            gate_enable <= active | (linger != 2'd0);
            if (lms_load) begin
                frame_index <= frame_index + 7'd1;
            end
        end
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Start, pending pass and phase counter
    phase_t      phase;
    logic [7:0]  index;
    logic        phase_last;
    logic        run_q;
    logic        clear_pending;
    logic        clear_weights;
    logic        pass_pending;
    logic        start_clear;
    logic        start_pass;
    logic        pass_end;
    logic [6:0]  pointer;
    logic        adapt_q;

    always_comb begin
        unique case (phase)
            PHASE_MOVE:   phase_last = (index == 8'd5);
            PHASE_XPRIME: phase_last = (index == 8'd8);
            PHASE_TAIL:   phase_last = (index == 8'd3);
            default:      phase_last = (index == 8'd255);
        endcase
    end

    assign start_clear = (phase == PHASE_IDLE) && clear_pending;
    assign start_pass  = (phase == PHASE_IDLE) && !clear_pending && run && (pass_pending || in_valid);

    phase_t     phase_next;
    logic [7:0] index_next;

    always_comb begin
        phase_next = phase;
        index_next = index;
        if (start_clear) begin
            phase_next = PHASE_CLEAR;
            index_next = '0;
        end else if (start_pass) begin
            phase_next = PHASE_MOVE;
            index_next = '0;
        end else if (phase != PHASE_IDLE) begin
            if (phase_last) begin
                index_next = '0;
                unique case (phase)
                    PHASE_MOVE:   phase_next = PHASE_F;
                    PHASE_F:      phase_next = PHASE_S;
                    PHASE_S:      phase_next = PHASE_XPRIME;
                    PHASE_XPRIME: phase_next = PHASE_U;
                    PHASE_U:      phase_next = PHASE_TAIL;
                    default:      phase_next = PHASE_IDLE;
                endcase
            end else begin
                index_next = index + 8'd1;
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            index <= '0;
        end else begin
            phase <= phase_next;
            index <= index_next;
        end
    end

    // Wide selects, decoded from the next phase and index so that they leave flip-flops. The
    // clear select has one copy per lane and one for the weight data, to keep each fanout
    // near 48.
    logic [3:0] select_clear;
    logic [2:0] select_move;
    logic       select_move_second;
    logic       select_xprime;
    logic       select_lane2_sum;
    logic       select_y_pass;
    logic       select_coef_stage;
    logic       select_coef_model;
    logic       select_coef_g;
    logic       weight_free;
    logic       hist_free;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            select_clear       <= '0;
            select_move        <= '0;
            select_move_second <= 1'b0;
            select_xprime      <= 1'b0;
            select_lane2_sum   <= 1'b0;
            select_y_pass      <= 1'b0;
            select_coef_stage  <= 1'b0;
            select_coef_model  <= 1'b0;
            select_coef_g      <= 1'b0;
            weight_free        <= 1'b1;
            hist_free          <= 1'b1;
            pass_end           <= 1'b0;
        end else begin
            select_clear       <= {4{phase_next == PHASE_CLEAR}};
            select_move        <= {3{(phase_next == PHASE_MOVE) && (index_next[7:1] == 7'd2)}};
            select_move_second <= index_next[0];
            select_xprime      <= (phase_next == PHASE_XPRIME) && ((index_next == 8'd7) || (index_next == 8'd8));
            select_lane2_sum   <= (phase_next == PHASE_S);
            select_y_pass      <= (phase_next == PHASE_S) && (index_next == 8'd7);
            select_coef_stage  <= (phase_next == PHASE_S) && index_next[0];
            select_coef_model  <= ((phase_next == PHASE_S) && !index_next[0] && (index_next != 8'd0))
                                || ((phase_next == PHASE_XPRIME) && (index_next == 8'd0));
            select_coef_g      <= (phase_next == PHASE_XPRIME) && (index_next == 8'd7);
            weight_free        <= !((phase_next == PHASE_CLEAR) || (phase_next == PHASE_F)
                                    || (phase_next == PHASE_U) || (phase_next == PHASE_TAIL));
            hist_free          <= (phase_next == PHASE_IDLE);
            pass_end           <= (phase_next == PHASE_TAIL) && (index_next == 8'd3);
        end
    end

    // Frame m's sample arrives before the load of frame m + 1, so p = m mod 128 is one less
    // than the loads counted so far
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            run_q         <= 1'b0;
            clear_pending <= 1'b0;
            clear_weights <= 1'b0;
            pass_pending  <= 1'b0;
            pointer       <= '0;
            adapt_q       <= 1'b0;
        end else begin
            run_q <= run;

            if (run && !run_q) begin
                clear_pending <= 1'b1;
            end else if (start_clear) begin
                clear_pending <= 1'b0;
            end

            if (start_clear) begin
                clear_weights <= !weights_kept;
            end

            if (!run || start_pass) begin
                pass_pending <= 1'b0;
            end else if (in_valid) begin
                pass_pending <= 1'b1;
            end

            if (start_pass) begin
                pointer <= frame_index - 7'd1;
            end

            // The pass starts just before the frame boundary, so the update takes its enables
            // in the x' phase, inside the frame in which the pass runs
            if ((phase == PHASE_XPRIME) && (index == 8'd0)) begin
                adapt_q <= adapt && enable;
            end
        end
    end

    // Pass length, from in_valid to the cycle in which the lanes perform the last weight write
    logic        timing;
    logic [10:0] elapsed;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            timing      <= 1'b0;
            elapsed     <= '0;
            pass_cycles <= '0;
        end else begin
            if (in_valid && run) begin
                timing  <= 1'b1;
                elapsed <= 11'd1;
            end else if (timing) begin
                elapsed <= elapsed + 11'd1;
            end

            if (pass_end) begin
                timing      <= 1'b0;
                pass_cycles <= elapsed + LANE_REQUEST_DELAY + 11'd1;
            end
        end
    end

    // Engine operations of this cycle
    logic [2:0] op_hist_read;
    logic [2:0] op_hist_write;
    logic       op_hist_write_x;
    logic       op_hist_addressed;
    logic [7:0] op_hist_addr;
    logic [2:0] op_weight_read;
    logic [2:0] op_weight_write;
    logic [7:0] op_weight_write_addr;
    logic [5:0] op_mode;
    logic       op_swap;
    logic       op_first;
    logic       op_update;
    logic       op_model_read;
    logic [7:0] model_step;
    logic [6:0] tap_pointer;
    logic [6:0] model_tap_pointer;
    logic [3:0] update_pipe;
    logic [7:0] update_addr;

    assign tap_pointer       = pointer - index[6:0];
    assign model_tap_pointer = pointer - index[7:1];
    assign model_step        = index + 8'd2;

    always_comb begin
        op_hist_read      = 3'b000;
        op_hist_write     = 3'b000;
        op_hist_write_x   = 1'b1;
        op_hist_addressed = 1'b0;
        op_hist_addr      = {index[0], pointer};
        op_weight_read    = 3'b000;
        op_mode           = {MODE_NONE, MODE_NONE, MODE_NONE};
        op_first          = 1'b0;
        op_swap           = 1'b0;
        op_update         = 1'b0;

        unique case (phase)
            PHASE_CLEAR: begin
                op_hist_write     = 3'b111;
                op_hist_addressed = 1'b1;
                op_hist_addr      = index;
            end
            PHASE_MOVE: begin
                if (index[7:1] == 7'd0) begin
                    op_hist_read      = 3'b111;
                    op_hist_addressed = 1'b1;
                end
                if (index[7:1] == 7'd2) begin
                    op_hist_write     = 3'b111;
                    op_hist_addressed = 1'b1;
                end
            end
            PHASE_F: begin
                op_hist_read      = 3'b111;
                op_hist_addressed = 1'b1;
                op_hist_addr      = {index[7], tap_pointer};
                op_weight_read    = 3'b111;
                op_mode           = {MODE_F, MODE_F, MODE_F};
                op_first          = (index == 8'd0);
            end
            PHASE_S: begin
                op_hist_read      = 3'b011;
                op_hist_addressed = 1'b1;
                op_hist_addr      = {index[0], model_tap_pointer};
                op_mode           = {MODE_NONE, MODE_S, MODE_S};
                op_first          = (index[7:1] == 7'd0);
            end
            PHASE_XPRIME: begin
                // Index 0 swaps the S sums once more, so that x'_0 follows x'_1 out
                if (index == 8'd0) begin
                    op_mode = {MODE_NONE, MODE_S, MODE_S};
                    op_swap = 1'b1;
                end
                if ((index == 8'd7) || (index == 8'd8)) begin
                    op_hist_write     = 3'b001;
                    op_hist_write_x   = 1'b0;
                    op_hist_addressed = 1'b1;
                    op_hist_addr      = {index[0], pointer};
                end
            end
            PHASE_U: begin
                op_hist_read      = 3'b111;
                op_hist_addressed = 1'b1;
                op_hist_addr      = {index[7], tap_pointer};
                op_weight_read    = 3'b111;
                op_mode           = {MODE_U, MODE_U, MODE_U};
                op_update         = 1'b1;
            end
            default: begin
            end
        endcase
    end

    // Port B writes: the start clear, and every update four cycles after its read
    always_comb begin
        if (phase == PHASE_CLEAR) begin
            op_weight_write      = clear_weights ? 3'b111 : 3'b000;
            op_weight_write_addr = index;
        end else begin
            op_weight_write      = (update_pipe[3] && adapt_q) ? 3'b111 : 3'b000;
            op_weight_write_addr = update_addr;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            update_pipe <= '0;
            update_addr <= '0;
        end else begin
            update_pipe <= {update_pipe[2:0], op_update};
            if (start_pass) begin
                update_addr <= '0;
            end else if (update_pipe[3]) begin
                update_addr <= update_addr + 8'd1;
            end
        end
    end

    // Host slots
    logic [2:0] host_weight;
    logic [2:0] host_hist;
    logic       host_busy;
    logic [1:0] host_wait;
    logic       host_serve;
    logic [47:0] host_word;

    assign host_weight = {host_req[5], host_req[3], host_req[1]};
    assign host_hist   = {host_req[6], host_req[4], host_req[2]};

    // The request is still high in the ack cycle, so nothing is served then
    assign host_serve = !host_busy && !host_ack
                      && ((host_req[0] && !op_model_read)
                          || ((host_weight != 3'b000) && weight_free)
                          || ((host_hist != 3'b000) && hist_free));

    // Lane bus registers
    logic [2:0]  bus_hist_read;
    logic [2:0]  bus_hist_write;
    logic        bus_hist_write_x;
    logic [7:0]  bus_hist_addr;
    logic [47:0] bus_hist_wdata [3];
    logic [2:0]  bus_weight_read;
    logic [7:0]  bus_weight_read_addr;
    logic [2:0]  bus_weight_write;
    logic [7:0]  bus_weight_write_addr;
    logic [31:0] bus_weight_wdata;
    logic [5:0]  mode_pipe [2];
    logic [1:0]  first_pipe;
    logic [1:0]  swap_pipe;
    logic [5:0]  bus_mode;
    logic        bus_first;
    logic        bus_swap;
    logic [23:0] bus_coef [3];
    logic [55:0] lane_partial [3];
    logic [47:0] lane_hist_rdata [3];
    logic [31:0] lane_weight_rdata [3];
    logic [23:0] rounded;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bus_hist_read         <= '0;
            bus_hist_write        <= '0;
            bus_hist_write_x      <= 1'b0;
            bus_hist_addr         <= '0;
            bus_weight_read       <= '0;
            bus_weight_read_addr  <= '0;
            bus_weight_write      <= '0;
            bus_weight_write_addr <= '0;
            bus_weight_wdata      <= '0;
        end else begin
            bus_hist_read    <= op_hist_read;
            bus_hist_write   <= op_hist_write;
            bus_hist_write_x <= op_hist_write_x;
            if (op_hist_addressed) begin
                bus_hist_addr <= op_hist_addr;
            end

            bus_weight_read  <= op_weight_read;
            bus_weight_write <= op_weight_write;
            if (op_weight_read != 3'b000) begin
                bus_weight_read_addr <= index;
            end
            if (op_weight_write != 3'b000) begin
                bus_weight_write_addr <= op_weight_write_addr;
            end
            bus_weight_wdata <= select_clear[3] ? 32'd0 : host_wdata[31:0];

            if (host_serve && (host_hist != 3'b000)) begin
                bus_hist_addr    <= host_addr;
                bus_hist_write_x <= 1'b1;
                if (host_we) begin
                    bus_hist_write <= host_hist;
                end else begin
                    bus_hist_read <= host_hist;
                end
            end

            if (host_serve && (host_weight != 3'b000)) begin
                if (host_we) begin
                    bus_weight_write      <= host_weight;
                    bus_weight_write_addr <= host_addr;
                end else begin
                    bus_weight_read      <= host_weight;
                    bus_weight_read_addr <= host_addr;
                end
            end
        end
    end

    // History write data. A host write finds its word here in any cycle outside the engine
    // writes, because the host holds the data until the ack.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                bus_hist_wdata[n] <= '0;
            end
        end else begin
            for (int n = 0; n < 3; n++) begin
                if (select_clear[n]) begin
                    bus_hist_wdata[n] <= '0;
                end else if (select_move[n]) begin
                    if (n == 0) begin
                        bus_hist_wdata[n] <= {select_move_second ? ref1 : ref0, 24'd0};
                    end else begin
                        bus_hist_wdata[n] <= lane_hist_rdata[n-1];
                    end
                end else if (select_xprime && (n == 0)) begin
                    bus_hist_wdata[n] <= {24'd0, rounded};
                end else begin
                    bus_hist_wdata[n] <= host_wdata;
                end
            end
        end
    end

    // MAC operations reach the lanes with the read data of their entry, three cycles after issue
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mode_pipe[0] <= '0;
            mode_pipe[1] <= '0;
            first_pipe   <= '0;
            swap_pipe    <= '0;
            bus_mode     <= '0;
            bus_first    <= 1'b0;
            bus_swap     <= 1'b0;
        end else begin
            mode_pipe[0] <= op_mode;
            mode_pipe[1] <= mode_pipe[0];
            first_pipe   <= {first_pipe[0], op_first};
            swap_pipe    <= {swap_pipe[0], op_swap};
            bus_mode     <= mode_pipe[1];
            bus_first    <= first_pipe[1];
            bus_swap     <= swap_pipe[1];
        end
    end

    // Model reads run two cycles ahead of phase S, tap t for lane 0 and then tap t + 128 for lane 1
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            op_model_read <= 1'b0;
        end else if ((phase == PHASE_F) && (index == 8'd253)) begin
            op_model_read <= 1'b1;
        end else if ((phase == PHASE_S) && (index == 8'd253)) begin
            op_model_read <= 1'b0;
        end
    end

    // Model SRAM
    logic        model_enable;
    logic        model_we;
    logic        model_re;
    logic [7:0]  model_addr;
    logic [31:0] model_wdata;
    logic [31:0] model_rdata;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            model_enable <= 1'b0;
            model_we     <= 1'b0;
            model_re     <= 1'b0;
            model_addr   <= '0;
        end else if (host_serve && host_req[0]) begin
            model_enable <= 1'b1;
            model_we     <= host_we;
            model_re     <= !host_we;
            model_addr   <= host_addr;
        end else if (op_model_read) begin
            model_enable <= 1'b1;
            model_we     <= 1'b0;
            model_re     <= 1'b1;
            model_addr   <= {model_step[0], model_step[7:1]};
        end else begin
            model_enable <= 1'b0;
            model_we     <= 1'b0;
            model_re     <= 1'b0;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            model_wdata <= '0;
        end else begin
            model_wdata <= host_wdata[31:0];
        end
    end

    sram_sp_256x32 u_smodel_ram (
        .clk        (gclk),
        .rst_n      (rst_n),
        .men        (model_enable),
        .we         (model_we),
        .re         (model_re),
        .addr       (model_addr),
        .wdata      (model_wdata),
        .wmask      ({32{1'b1}}),
        .rdata      (model_rdata),
        .bist_en    (bist_en),
        .bist_sel   (bist_sel[0]),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_ones  (bist_ones[0]),
        .bist_zeros (bist_zeros[0])
    );

    // Error step g = sat_24((err * MU + 2^15) >>> 16), one MU bit per cycle from bit 0.
    // The half is added in the last step, and the result fits 24 bits because MU < 2^16.
    logic [4:0]  g_count;
    logic [15:0] g_bits;
    logic [24:0] g_acc;
    logic [24:0] g_sum;
    logic        g_ready;

    lms_adder #(
        .WIDTH (25)
    ) u_g_adder (
        .a        (g_acc),
        .b        (g_bits[0] ? {err[23], err} : 25'd0),
        .carry_in (g_count == 5'd1),
        .sum      (g_sum)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            g_count <= '0;
            g_bits  <= '0;
            g_acc   <= '0;
            g_ready <= 1'b0;
        end else begin
            g_ready <= (g_count == 5'd1);
            if (start_pass) begin
                g_count <= 5'd16;
                g_bits  <= mu;
                g_acc   <= '0;
            end else if (g_count != 5'd0) begin
                g_count <= g_count - 5'd1;
                g_bits  <= g_bits >> 1;
                g_acc   <= {g_sum[24], g_sum[24:1]};
            end
        end
    end

    // Lane coefficients: model taps in phase S, g in phase U. Lane 0 takes its tap one cycle
    // late from a staging register, so that both lanes change together. Lane 2 idles in phase
    // S, so its register holds g from early in the pass, and lanes 0 and 1 copy it only after
    // their last taps have passed the Booth stage.
    logic [23:0] coef_staging;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            coef_staging <= '0;
            for (int n = 0; n < 3; n++) begin
                bus_coef[n] <= '0;
            end
        end else begin
            if (select_coef_stage) begin
                coef_staging <= model_rdata[23:0];
            end

            if (select_coef_model) begin
                bus_coef[0] <= coef_staging;
                bus_coef[1] <= model_rdata[23:0];
            end else if (select_coef_g) begin
                bus_coef[0] <= bus_coef[2];
                bus_coef[1] <= bus_coef[2];
            end

            if (g_ready) begin
                bus_coef[2] <= g_acc[23:0];
            end
        end
    end

    // Lanes
    lms_lane #(
        .ROUNDING (1'b1)
    ) u_lane_0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .gate_request      (gate_enable),
        .hist_read         (bus_hist_read[0]),
        .hist_write        (bus_hist_write[0]),
        .hist_write_x      (bus_hist_write_x),
        .hist_addr         (bus_hist_addr),
        .hist_wdata        (bus_hist_wdata[0]),
        .weight_read       (bus_weight_read[0]),
        .weight_read_addr  (bus_weight_read_addr),
        .weight_write      (bus_weight_write[0]),
        .weight_write_addr (bus_weight_write_addr),
        .weight_wdata      (bus_weight_wdata),
        .mac_mode          (bus_mode[1:0]),
        .mac_first         (bus_first),
        .mac_swap          (bus_swap),
        .coef              (bus_coef[0]),
        .partial           (lane_partial[0]),
        .hist_rdata        (lane_hist_rdata[0]),
        .weight_rdata      (lane_weight_rdata[0]),
        .bist_en           (bist_en),
        .bist_sel_weight   (bist_sel[1]),
        .bist_sel_hist     (bist_sel[2]),
        .bist_we           (bist_we),
        .bist_re           (bist_re),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_ones_weight  (bist_ones[1]),
        .bist_zeros_weight (bist_zeros[1]),
        .bist_ones_hist    (bist_ones[2]),
        .bist_zeros_hist   (bist_zeros[2])
    );

    lms_lane u_lane_1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .gate_request      (gate_enable),
        .hist_read         (bus_hist_read[1]),
        .hist_write        (bus_hist_write[1]),
        .hist_write_x      (bus_hist_write_x),
        .hist_addr         (bus_hist_addr),
        .hist_wdata        (bus_hist_wdata[1]),
        .weight_read       (bus_weight_read[1]),
        .weight_read_addr  (bus_weight_read_addr),
        .weight_write      (bus_weight_write[1]),
        .weight_write_addr (bus_weight_write_addr),
        .weight_wdata      (bus_weight_wdata),
        .mac_mode          (bus_mode[3:2]),
        .mac_first         (bus_first),
        .mac_swap          (bus_swap),
        .coef              (bus_coef[1]),
        .partial           (lane_partial[1]),
        .hist_rdata        (lane_hist_rdata[1]),
        .weight_rdata      (lane_weight_rdata[1]),
        .bist_en           (bist_en),
        .bist_sel_weight   (bist_sel[3]),
        .bist_sel_hist     (bist_sel[4]),
        .bist_we           (bist_we),
        .bist_re           (bist_re),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_ones_weight  (bist_ones[3]),
        .bist_zeros_weight (bist_zeros[3]),
        .bist_ones_hist    (bist_ones[4]),
        .bist_zeros_hist   (bist_zeros[4])
    );

    lms_lane u_lane_2 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .gate_request      (gate_enable),
        .hist_read         (bus_hist_read[2]),
        .hist_write        (bus_hist_write[2]),
        .hist_write_x      (bus_hist_write_x),
        .hist_addr         (bus_hist_addr),
        .hist_wdata        (bus_hist_wdata[2]),
        .weight_read       (bus_weight_read[2]),
        .weight_read_addr  (bus_weight_read_addr),
        .weight_write      (bus_weight_write[2]),
        .weight_write_addr (bus_weight_write_addr),
        .weight_wdata      (bus_weight_wdata),
        .mac_mode          (bus_mode[5:4]),
        .mac_first         (bus_first),
        .mac_swap          (bus_swap),
        .coef              (bus_coef[2]),
        .partial           (lane_partial[2]),
        .hist_rdata        (lane_hist_rdata[2]),
        .weight_rdata      (lane_weight_rdata[2]),
        .bist_en           (bist_en),
        .bist_sel_weight   (bist_sel[5]),
        .bist_sel_hist     (bist_sel[6]),
        .bist_we           (bist_we),
        .bist_re           (bist_re),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_ones_weight  (bist_ones[5]),
        .bist_zeros_weight (bist_zeros[5]),
        .bist_ones_hist    (bist_ones[6]),
        .bist_zeros_hist   (bist_zeros[6])
    );

    // Partial sums, added every cycle and saturated after the sum register. The F sum is
    // complete for one cycle before the first S product replaces it (taken at S index 7), and
    // the S sums follow the last product and the extra swap (x'_1 at index 7 and x'_0 at index
    // 8 of the x' phase). Lane 2 holds its F sum through phase S, so it is left out of the x'
    // sums.
    logic [55:0] sum_input [3];
    logic [57:0] sum_total;
    logic [34:0] sum_q;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                sum_input[n] <= '0;
            end
            sum_q <= '0;
        end else begin
            sum_input[0] <= lane_partial[0];
            sum_input[1] <= lane_partial[1];
            sum_input[2] <= select_lane2_sum ? lane_partial[2] : 56'd0;
            sum_q        <= sum_total[57:23];
        end
    end

    // Lane 0 holds the rounding half in its partials, so the sum rounds as it stands
    logic [57:0] sum_wide [3];
    logic [57:0] sum_save;
    logic [57:0] sum_carry;

    always_comb begin
        for (int n = 0; n < 3; n++) begin
            sum_wide[n] = {{2{sum_input[n][55]}}, sum_input[n]};
        end
    end

    assign sum_save  = sum_wide[0] ^ sum_wide[1] ^ sum_wide[2];
    assign sum_carry = {(sum_wide[0][56:0] & sum_wide[1][56:0]) | (sum_wide[0][56:0] & sum_wide[2][56:0])
                        | (sum_wide[1][56:0] & sum_wide[2][56:0]), 1'b0};

    lms_adder #(
        .WIDTH (58)
    ) u_sum_adder (
        .a        (sum_save),
        .b        (sum_carry),
        .carry_in (1'b0),
        .sum      (sum_total)
    );

    always_comb begin
        if (sum_q[34:23] == {12{sum_q[23]}}) begin
            rounded = sum_q[23:0];
        end else begin
            rounded = {sum_q[34], {23{~sum_q[34]}}};
        end
    end

    // Ramp gain. After every pass we form y * gl for both possible steps of gl, most
    // significant gl bit first, so the load only picks one of them
    logic [23:0] y_pass;
    logic [23:0] y_result;
    logic        y_fresh;
    logic [6:0]  gl;
    logic [6:0]  gl_up;
    logic [6:0]  gl_down;
    logic [3:0]  scale_count;
    logic        scale_switch;
    logic [6:0]  scale_bits;
    logic [29:0] product;
    logic [29:0] product_sum;
    logic [23:0] y_up;

    assign gl_up   = gl + {6'd0, !gl[6]};
    assign gl_down = gl - {6'd0, gl != 7'd0};

    lms_adder #(
        .WIDTH (30)
    ) u_scale_adder (
        .a        ({product[28:0], 1'b0}),
        .b        (scale_bits[6] ? {{6{y_result[23]}}, y_result} : 30'd0),
        .carry_in (1'b0),
        .sum      (product_sum)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            y_pass       <= '0;
            y_result     <= '0;
            y_fresh      <= 1'b0;
            scale_count  <= '0;
            scale_switch <= 1'b0;
            scale_bits   <= '0;
            product      <= '0;
            y_up         <= '0;
        end else begin
            if (select_y_pass) begin
                y_pass <= rounded;
            end

            if (pass_end) begin
                y_result <= y_pass;
            end

            if (start_clear || lms_load) begin
                y_fresh <= 1'b0;
            end else if (pass_end) begin
                y_fresh <= 1'b1;
            end

            scale_switch <= (scale_count == 4'd9);
            if (pass_end) begin
                scale_count <= 4'd14;
                scale_bits  <= gl_up;
                product     <= '0;
            end else if (scale_switch) begin
                y_up        <= product_sum[29:6];
                scale_count <= scale_count - 4'd1;
                scale_bits  <= gl_down;
                product     <= '0;
            end else if (scale_count != 4'd0) begin
                scale_count <= scale_count - 4'd1;
                scale_bits  <= scale_bits << 1;
                product     <= product_sum;
            end
        end
    end

    // Adaptive output register
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            y  <= '0;
            gl <= '0;
        end else if (lms_load && y_fresh) begin
            if (run && enable) begin
                y  <= y_up;
                gl <= gl_up;
            end else begin
                y  <= product[29:6];
                gl <= gl_down;
            end
        end
    end

    assign quiet = (gl == 7'd0);

    // Host completion
    always_comb begin
        host_word = '0;
        for (int n = 0; n < 3; n++) begin
            if (host_weight[n]) begin
                host_word = {16'd0, lane_weight_rdata[n]};
            end
            if (host_hist[n]) begin
                host_word = lane_hist_rdata[n];
            end
        end
        if (host_req[0]) begin
            host_word = {16'd0, model_rdata};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy  <= 1'b0;
            host_wait  <= '0;
            host_ack   <= 1'b0;
            host_rdata <= '0;
        end else begin
            host_ack <= 1'b0;
            if (host_serve) begin
                host_busy <= 1'b1;
                host_wait <= host_req[0] ? 2'd2 : 2'd3;
            end else if (host_busy) begin
                if (host_wait != 2'd0) begin
                    host_wait <= host_wait - 2'd1;
                end else begin
                    host_busy <= 1'b0;
                    host_ack  <= 1'b1;
                    if (!host_we) begin
                        host_rdata <= host_word;
                    end
                end
            end
        end
    end

    // WEIGHTS_KEPT
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            weights_kept <= 1'b0;
        end else if (bist_en) begin
            weights_kept <= 1'b0;
        end else if ((host_serve && (host_weight != 3'b000) && host_we) || pass_end) begin
            weights_kept <= 1'b1;
        end
    end

    // A start clear or a pass is under way: the phase counter is not idle. Once started, a pass
    // runs to its end whatever run does.
    assign busy = (phase != PHASE_IDLE);

    // Clock gate request
    assign active = run || run_q || clear_pending || pass_pending || (phase != PHASE_IDLE)
                  || host_busy || host_ack || (host_req != 7'd0) || !quiet
                  || (scale_count != 4'd0) || (g_count != 5'd0) || g_ready || bist_en;

    // Protocol assumptions that the pass schedule rests on
    a_host_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
        (host_req & (host_req - 7'd1)) == 7'd0);

    a_pass_in_frame: assert property (@(posedge clk) disable iff (!rst_n)
        !timing || (elapsed < 11'd1440));

    a_scaled_before_load: assert property (@(posedge clk) disable iff (!rst_n)
        !lms_load || (scale_count == 4'd0));

    a_quiet_output: assert property (@(posedge clk) disable iff (!rst_n)
        !quiet || (y == 24'd0));

endmodule
