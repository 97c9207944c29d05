// IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN_MODE and MBIST.
// The controller and the instruction register are reset only by trst_n and Test-Logic-Reset, so a
// chip reset never disturbs a JTAG chain. The SCAN_MODE and MBIST enables are separate registers
// that Update-IR loads, and rst_n_pad clears them as well. The instruction and the enables change
// on the falling edge of TCK, as does TDO.
module jtag_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    input  logic       rst_n_pad,
    output logic       tdo,
    output logic       tdo_en,
    output logic       test_mode,
    output logic       mbist_enable,
    input  logic       mbist_done,
    input  logic [7:0] mbist_fail
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
    localparam logic [3:0] CAPTURE_DR       = 4'h3;
    localparam logic [3:0] SHIFT_DR         = 4'h4;
    localparam logic [3:0] EXIT1_DR         = 4'h5;
    localparam logic [3:0] PAUSE_DR         = 4'h6;
    localparam logic [3:0] EXIT2_DR         = 4'h7;
    localparam logic [3:0] UPDATE_DR        = 4'h8;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
    localparam logic [3:0] CAPTURE_IR       = 4'hA;
    localparam logic [3:0] SHIFT_IR         = 4'hB;
    localparam logic [3:0] EXIT1_IR         = 4'hC;
    localparam logic [3:0] PAUSE_IR         = 4'hD;
    localparam logic [3:0] EXIT2_IR         = 4'hE;
    localparam logic [3:0] UPDATE_IR        = 4'hF;

    localparam logic [3:0]  INSTRUCTION_IDCODE    = 4'b0001;
    localparam logic [3:0]  INSTRUCTION_SCAN_MODE = 4'b1000;
    localparam logic [3:0]  INSTRUCTION_MBIST     = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE            = 4'b0101;
    localparam logic [31:0] IDCODE                = 32'h10A5_C0DF;

    // Controller
    logic [3:0] state;
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= INSTRUCTION_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= INSTRUCTION_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // Test mode enables
    logic enable_reset_n;

    assign enable_reset_n = trst_n & rst_n_pad;

    always_ff @(negedge tck or negedge enable_reset_n) begin
        if (!enable_reset_n) begin
            test_mode    <= 1'b0;
            mbist_enable <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode    <= 1'b0;
            mbist_enable <= 1'b0;
        end else if (state == UPDATE_IR) begin
            test_mode    <= (ir_shift == INSTRUCTION_SCAN_MODE);
            mbist_enable <= (ir_shift == INSTRUCTION_MBIST);
        end
    end

    // MBIST result from CLK
    // The fail bits change only while DONE is low, so they are taken as held data once the
    // synchronized DONE is high.
    logic done_level;

    sync_2ff u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_level)
    );

    // Data registers
    // One shift register serves every instruction. TDI enters at the top of the selected
    // register's length (32, 9 or 1 bits) and TDO leaves from bit 0.
    logic [31:0] dr_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                INSTRUCTION_IDCODE: dr_shift <= IDCODE;
                INSTRUCTION_MBIST:  dr_shift <= {23'd0, mbist_fail & {8{done_level}}, done_level};
                default:            dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                INSTRUCTION_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                INSTRUCTION_MBIST:  dr_shift <= {23'd0, tdi, dr_shift[8:1]};
                default:            dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // Test data out
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo    <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
