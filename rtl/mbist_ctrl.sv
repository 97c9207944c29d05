// Memory BIST runs March C- at speed on the eight SRAMs in turn, through their BIST ports.
// A rising edge of the synchronized MBIST enable stops the engines, and once they are idle
// bist_en rises with bist_sel low for a cycle on each side of the change. Reads are checked two
// cycles after they are issued, when the wrapper's output register holds the word, and each
// memory keeps its own fail bit. The March sequencer and the checker run on their own gated clock.
module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic       mbist_enable,
    output logic       mbist_stop,
    input  logic       engines_idle,
    output logic       bist_en,
    output logic [7:0] bist_sel,
    output logic       bist_we,
    output logic       bist_re,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    input  logic [7:0] bist_ones,
    input  logic [7:0] bist_zeros,
    output logic       active,
    output logic       done,
    output logic [7:0] fail
);

    typedef enum logic [2:0] {
        IDLE     = 3'd0,
        STOPPING = 3'd1,
        ENTERING = 3'd2,
        MARCHING = 3'd3,
        DRAINING = 3'd4,
        LEAVING  = 3'd5,
        EXITING  = 3'd6
    } mbist_state_t;

    // Start request from TCK
    logic enable_level;
    logic enable_seen;
    logic start;

    sync_2ff u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_enable),
        .q     (enable_level)
    );

    // Sequence control
    mbist_state_t state;
    logic         bist_on;
    logic         last_op;

    assign start   = enable_level & !enable_seen & !test_mode;
    assign bist_en = bist_on & !test_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 1'b0;
            state       <= IDLE;
            bist_on     <= 1'b0;
            mbist_stop  <= 1'b0;
            active      <= 1'b0;
            done        <= 1'b0;
        end else begin
            enable_seen <= enable_level;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= STOPPING;
                        mbist_stop <= 1'b1;
                        active     <= 1'b1;
                        done       <= 1'b0;
                    end
                end
                STOPPING: begin
                    if (engines_idle) begin
                        state   <= ENTERING;
                        bist_on <= 1'b1;
                    end
                end
                ENTERING: begin
                    state <= MARCHING;
                end
                MARCHING: begin
                    if (last_op) begin
                        state <= DRAINING;
                    end
                end
                DRAINING: begin
                    state <= LEAVING;
                end
                LEAVING: begin
                    state      <= EXITING;
                    bist_on    <= 1'b0;
                    mbist_stop <= 1'b0;
                    done       <= 1'b1;
                end
                EXITING: begin
                    state  <= IDLE;
                    active <= 1'b0;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // March clock gate
    logic gclk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // March C- elements
    // Elements 0 to 5 are up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up r0.
    // Element 3 starts where element 2 ended and element 5 where element 4 ended, so the address
    // holds over those two boundaries and wraps over the others.
    logic [2:0] element;
    logic       second_op;
    logic       paired;
    logic       downward;
    logic       address_done;
    logic       element_done;
    logic       memory_done;
    logic [2:0] element_next;
    logic       second_next;
    logic       paired_next;

    assign paired       = (element != 3'd0) & (element != 3'd5);
    assign downward     = (element == 3'd3) | (element == 3'd4);
    assign address_done = !paired | second_op;
    assign element_done = address_done & (downward ? (bist_addr == 8'd0) : (bist_addr == 8'd255));
    assign memory_done  = element_done & (element == 3'd5);
    assign last_op      = memory_done & bist_sel[7];

    assign element_next = memory_done ? 3'd0 : (element_done ? element + 3'd1 : element);
    assign second_next  = !address_done;
    assign paired_next  = (element_next != 3'd0) & (element_next != 3'd5);

    // Sequencer
    logic [2:0] memory_index;

    assign memory_index[0] = bist_sel[1] | bist_sel[3] | bist_sel[5] | bist_sel[7];
    assign memory_index[1] = bist_sel[2] | bist_sel[3] | bist_sel[6] | bist_sel[7];
    assign memory_index[2] = bist_sel[4] | bist_sel[5] | bist_sel[6] | bist_sel[7];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bist_sel  <= '0;
            element   <= '0;
            second_op <= 1'b0;
            bist_addr <= '0;
            bist_we   <= 1'b0;
            bist_re   <= 1'b0;
            bist_data <= 1'b0;
        end else if (state == ENTERING) begin
            bist_sel  <= 8'd1;
            element   <= 3'd0;
            second_op <= 1'b0;
            bist_addr <= 8'd0;
            bist_we   <= 1'b1;
            bist_re   <= 1'b0;
            bist_data <= 1'b0;
        end else if (state == MARCHING) begin
            if (memory_done) begin
                bist_sel <= bist_sel << 1;
            end
            element   <= element_next;
            second_op <= second_next;
            if (address_done && !(element_done && (element == 3'd2 || element == 3'd4))) begin
                bist_addr <= downward ? bist_addr - 8'd1 : bist_addr + 8'd1;
            end
            bist_we   <= !last_op & (paired_next ? second_next : (element_next == 3'd0));
            bist_re   <= !last_op & (paired_next ? !second_next : (element_next == 3'd5));
            bist_data <= paired_next & (second_next ^ (element_next == 3'd2 || element_next == 3'd4));
        end
    end

    // Read check
    logic       check_1;
    logic       check_2;
    logic       expect_1;
    logic       expect_2;
    logic [2:0] memory_1;
    logic [2:0] memory_2;
    logic       mismatch;

    assign mismatch = expect_2 ? !bist_ones[memory_2] : !bist_zeros[memory_2];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_1  <= 1'b0;
            check_2  <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
            memory_1 <= '0;
            memory_2 <= '0;
            fail     <= '0;
        end else begin
            check_1  <= bist_re;
            check_2  <= check_1;
            expect_1 <= bist_data;
            expect_2 <= expect_1;
            memory_1 <= memory_index;
            memory_2 <= memory_1;
            if (state == STOPPING) begin
                fail <= '0;
            end else if (check_2 && mismatch) begin
                fail[memory_2] <= 1'b1;
            end
        end
    end

endmodule
