// Biquad engine: 20 transposed direct form II sections per 384 kHz sample on one multiply-accumulator.
// After in_valid the b0 products of the three chains go first, interleaved so that each chain gets
// one slot every four cycles, and the 120 state-update products follow, section 19 down to 0.
// During the sample a section's s1 register holds its y_full, because the new s1 is formed
// from s2, and the reverse order keeps every section's input (the previous y_full) until it is used.
// A product passes five stages after its coefficient read: operand, Booth tree, product add,
// accumulate and write back.
module bq_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        in_valid,
    input  logic [15:0] x_ff0,
    input  logic [15:0] x_ff1,
    input  logic [15:0] x_fb,
    input  logic        bank_select,
    output logic        bank_active,
    output logic        valid,
    output logic [23:0] y_ff0,
    output logic [23:0] y_ff1,
    output logic [23:0] y_fb,
    input  logic        host_req,
    input  logic        host_we,
    input  logic [7:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic [31:0] host_rdata,
    input  logic        bist_en,
    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_ones,
    output logic        bist_zeros
);

    typedef enum logic [2:0] {
        PRODUCT_B0,
        PRODUCT_B1,
        PRODUCT_A1_HIGH,
        PRODUCT_A1_LOW,
        PRODUCT_B2,
        PRODUCT_A2_HIGH,
        PRODUCT_A2_LOW
    } product_kind_t;

    typedef struct packed {
        logic          valid;
        product_kind_t kind;
        logic [4:0]    section;
    } product_t;

    // Step counting after in_valid, 0 is the in_valid cycle
    localparam logic [7:0] UPDATE_START = 8'd32;
    localparam logic [7:0] LAST_STEP    = 8'd157;

    // Run control and bank
    logic run_q;
    logic start;
    logic stop;

    assign start = run & ~run_q;
    assign stop  = ~run & run_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q       <= 1'b0;
            bank_active <= 1'b0;
        end else begin
            run_q <= run;
            if (in_valid) begin
                bank_active <= bank_select;
            end
        end
    end

    // Sequencer
    logic       active;
    logic [7:0] step;
    logic       update_active;
    logic [4:0] update_section;
    logic [2:0] update_product;
    logic       sample_start;
    logic [7:0] time_step;

    assign sample_start = in_valid & run;
    assign time_step = sample_start ? 8'd0 : step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            step           <= '0;
            update_active  <= 1'b0;
            update_section <= '0;
            update_product <= '0;
        end else if (!run) begin
            active        <= 1'b0;
            update_active <= 1'b0;
        end else if (sample_start) begin
            active        <= 1'b1;
            step          <= 8'd1;
            update_active <= 1'b0;
        end else if (active) begin
            step <= step + 8'd1;
            if (step == LAST_STEP) begin
                active <= 1'b0;
            end
            if (step == UPDATE_START) begin
                update_active  <= 1'b1;
                update_section <= 5'd19;
                update_product <= '0;
            end else if (update_active) begin
                if (update_product == 3'd5) begin
                    update_product <= '0;
                    update_section <= update_section - 5'd1;
                    if (update_section == '0) begin
                        update_active <= 1'b0;
                    end
                end else begin
                    update_product <= update_product + 3'd1;
                end
            end
        end
    end

    // Product issued in this cycle, at its coefficient read
    product_t   issue;
    logic [1:0] feed_slot;
    logic [2:0] feed_window;
    logic       reads_coefficient;
    logic [2:0] coefficient_offset;
    logic [6:0] coefficient_word;

    assign feed_slot   = time_step[1:0];
    assign feed_window = time_step[4:2];

    always_comb begin
        issue = '0;
        if ((sample_start | active) && time_step < 8'd32) begin
            issue.kind = PRODUCT_B0;
            case (feed_slot)
                2'd0: begin
                    issue.valid   = 1'b1;
                    issue.section = 5'd12 + 5'(feed_window);
                end
                2'd1: begin
                    issue.valid   = feed_window < 3'd6;
                    issue.section = 5'(feed_window);
                end
                2'd2: begin
                    issue.valid   = feed_window < 3'd6;
                    issue.section = 5'd6 + 5'(feed_window);
                end
                default: begin
                    issue.valid = 1'b0;
                end
            endcase
        end else if (update_active) begin
            issue.valid   = 1'b1;
            issue.kind    = product_kind_t'(update_product + 3'd1);
            issue.section = update_section;
        end
    end

    // The second product of a1 and of a2 reuses the word still held in the SRAM read register.
    always_comb begin
        reads_coefficient = issue.valid;
        coefficient_offset = 3'd0;
        case (issue.kind)
            PRODUCT_B1: begin
                coefficient_offset = 3'd1;
            end
            PRODUCT_B2: begin
                coefficient_offset = 3'd2;
            end
            PRODUCT_A1_HIGH: begin
                coefficient_offset = 3'd3;
            end
            PRODUCT_A2_HIGH: begin
                coefficient_offset = 3'd4;
            end
            PRODUCT_A1_LOW, PRODUCT_A2_LOW: begin
                reads_coefficient = 1'b0;
            end
            default: begin
                coefficient_offset = 3'd0;
            end
        endcase
        coefficient_word = {issue.section, 2'b00} + 7'(issue.section) + 7'(coefficient_offset);
    end

    // Host access
    logic [2:0] host_stage;
    logic       host_busy;
    logic       host_serve;

    assign host_busy  = |host_stage;
    assign host_serve = host_req & ~host_busy & ~issue.valid & ~bist_en;
    assign host_ack   = host_stage[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_stage <= '0;
        end else begin
            host_stage <= {host_stage[1:0], host_serve};
        end
    end

    // Engine clock gate
    logic engine_clk;
    logic engine_enable;

    assign engine_enable = sample_start | active | start | stop | host_req | host_busy | bist_en;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    // Coefficient SRAM
    logic        ram_men;
    logic        ram_we;
    logic        ram_re;
    logic [7:0]  ram_addr;
    logic [31:0] ram_rdata;
    logic        bank_next;

    assign bank_next = in_valid ? bank_select : bank_active;
    assign ram_men   = (issue.valid & reads_coefficient) | host_serve;
    assign ram_we    = host_serve & host_we;
    assign ram_re    = (issue.valid & reads_coefficient) | (host_serve & ~host_we);
    assign ram_addr  = issue.valid ? {bank_next, coefficient_word} : host_addr;

    sram_sp_256x32 u_coef_ram (
        .clk        (engine_clk),
        .rst_n      (rst_n),
        .men        (ram_men),
        .we         (ram_we),
        .re         (ram_re),
        .addr       (ram_addr),
        .wdata      (host_wdata),
        .wmask      ({32{1'b1}}),
        .rdata      (ram_rdata),
        .bist_en    (bist_en),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_ones  (bist_ones),
        .bist_zeros (bist_zeros)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata <= '0;
        end else if (host_stage[1] && !host_we) begin
            host_rdata <= ram_rdata;
        end
    end

    // Control pipeline
    product_t operand_step;
    product_t tree_step;
    product_t add_step;
    product_t accumulate_step;
    product_t write_step;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_step    <= '0;
            tree_step       <= '0;
            add_step        <= '0;
            accumulate_step <= '0;
            write_step      <= '0;
        end else begin
            operand_step          <= issue;
            operand_step.valid    <= issue.valid & run;
            tree_step             <= operand_step;
            tree_step.valid       <= operand_step.valid & run;
            add_step              <= tree_step;
            add_step.valid        <= tree_step.valid & run;
            accumulate_step       <= add_step;
            accumulate_step.valid <= add_step.valid & run;
            write_step            <= accumulate_step;
            write_step.valid      <= accumulate_step.valid & run;
        end
    end

    // Section states
    logic [47:0] state1 [20];
    logic [47:0] state2 [20];
    logic [47:0] state_write_data;
    logic [19:0] state1_write;
    logic [19:0] state2_write;
    logic        update_is_input;
    logic        update_chain_start;
    logic [4:0]  update_index;
    logic [4:0]  state1_index;
    logic [47:0] state_data;
    logic [47:0] accumulator_init;

    assign update_is_input = update_product == 3'd0 || update_product == 3'd3;
    assign update_chain_start = update_section == 5'd0 || update_section == 5'd6 || update_section == 5'd12;
    assign update_index = (update_is_input && !update_chain_start) ? update_section - 5'd1 : update_section;

    // Both reads are registered a stage ahead of use. The s1 port serves the b0 phase at the
    // product add stage and the update phase at the coefficient read, which never overlap.
    assign state1_index = update_active ? update_index : add_step.section;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_data       <= '0;
            accumulator_init <= '0;
        end else begin
            state_data <= state1[state1_index];
            if (add_step.kind == PRODUCT_B1) begin
                accumulator_init <= state2[add_step.section];
            end else begin
                accumulator_init <= state1[state1_index];
            end
        end
    end

    for (genvar i = 0; i < 20; i++) begin : section_state
        logic        state1_clk;
        logic        state2_clk;
        logic [47:0] state1_value;
        logic [47:0] state2_value;

        assign state1[i] = state1_value;
        assign state2[i] = state2_value;

        assign state1_write[i] = start | (write_step.valid && write_step.section == 5'(i)
            && (write_step.kind == PRODUCT_B0 || write_step.kind == PRODUCT_A1_LOW));
        assign state2_write[i] = start | (write_step.valid && write_step.section == 5'(i)
            && write_step.kind == PRODUCT_A2_LOW);

        // The section gates hang from CLK beside the engine gate, not below it, so that the
        // state registers sit one gate from the tap like every other register. Each enable
        // includes the engine enable, so the clock pulses are those of a gate below engine_clk.
        clock_gate u_state1_gate (
            .clk         (clk),
            .enable      (engine_enable & state1_write[i]),
            .test_enable (scan_en),
            .gclk        (state1_clk)
        );

        clock_gate u_state2_gate (
            .clk         (clk),
            .enable      (engine_enable & state2_write[i]),
            .test_enable (scan_en),
            .gclk        (state2_clk)
        );

        always_ff @(posedge state1_clk or negedge rst_n) begin
            if (!rst_n) begin
                state1_value <= '0;
            end else begin
                state1_value <= state_write_data;
            end
        end

        always_ff @(posedge state2_clk or negedge rst_n) begin
            if (!rst_n) begin
                state2_value <= '0;
            end else begin
                state2_value <= state_write_data;
            end
        end
    end

    // Round and saturate to the next section input
    logic [49:0] accumulator;
    logic [28:0] round_input;
    logic [27:0] round_sum;
    logic [23:0] rounded;
    logic        round_from_state;

    // The select is a register of its own because it fans out to the whole rounding adder.
    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            round_from_state <= 1'b0;
        end else begin
            round_from_state <= update_active;
        end
    end

    // Adding half and shifting by 22 is the upper bits plus bit 21.
    assign round_input = round_from_state ? {{2{state_data[47]}}, state_data[47:21]} : accumulator[49:21];

    bq_adder #(
        .WIDTH (28)
    ) u_round_adder (
        .a        (round_input[28:1]),
        .b        ('0),
        .carry_in (round_input[0]),
        .sum      (round_sum)
    );

    always_comb begin
        if (round_sum[27:23] == '0 || round_sum[27:23] == '1) begin
            rounded = round_sum[23:0];
        end else begin
            rounded = {round_sum[27], {23{~round_sum[27]}}};
        end
    end

    // Operand stage
    logic [24:0] operand_data;
    logic [24:0] operand_next;
    logic        chain_start;
    logic [15:0] chain_input;

    assign chain_start = operand_step.section == 5'd0 || operand_step.section == 5'd6 || operand_step.section == 5'd12;

    always_comb begin
        if (operand_step.section == 5'd0) begin
            chain_input = x_ff0;
        end else if (operand_step.section == 5'd6) begin
            chain_input = x_ff1;
        end else begin
            chain_input = x_fb;
        end

        case (operand_step.kind)
            PRODUCT_A1_HIGH, PRODUCT_A2_HIGH: begin
                operand_next = {state_data[47], state_data[47:24]};
            end
            PRODUCT_A1_LOW, PRODUCT_A2_LOW: begin
                operand_next = {1'b0, state_data[23:0]};
            end
            default: begin
                if (chain_start) begin
                    operand_next = {chain_input[15], chain_input, 8'b0};
                end else begin
                    operand_next = {rounded[23], rounded};
                end
            end
        endcase
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_data <= '0;
        end else begin
            operand_data <= operand_next;
        end
    end

    // Booth tree, coefficient straight from the SRAM read register
    logic [48:0] tree_sum_next;
    logic [48:0] tree_carry_next;
    logic [48:0] tree_sum;
    logic [48:0] tree_carry;

    bq_multiplier u_multiplier (
        .data        (operand_data),
        .coefficient (ram_rdata[23:0]),
        .sum_row     (tree_sum_next),
        .carry_row   (tree_carry_next)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_sum   <= '0;
            tree_carry <= '0;
        end else begin
            tree_sum   <= tree_sum_next;
            tree_carry <= tree_carry_next;
        end
    end

    // Product add, scale and sign
    logic [48:0] product;
    logic [49:0] product_scaled;
    logic [49:0] product_term;
    logic        product_subtract;

    bq_adder #(
        .WIDTH (49)
    ) u_product_adder (
        .a        (tree_sum),
        .b        (tree_carry),
        .carry_in (1'b0),
        .sum      (product)
    );

    always_comb begin
        case (add_step.kind)
            PRODUCT_A1_HIGH, PRODUCT_A2_HIGH: begin
                product_scaled = {product[47:0], 2'b00};
            end
            PRODUCT_A1_LOW, PRODUCT_A2_LOW: begin
                product_scaled = 50'($signed(product[48:22]));
            end
            default: begin
                product_scaled = {product[48], product};
            end
        endcase
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_term     <= '0;
            product_subtract <= 1'b0;
        end else begin
            if (add_step.kind == PRODUCT_B0 || add_step.kind == PRODUCT_B1 || add_step.kind == PRODUCT_B2) begin
                product_term     <= product_scaled;
                product_subtract <= 1'b0;
            end else begin
                product_term     <= ~product_scaled;
                product_subtract <= 1'b1;
            end
        end
    end

    // Accumulator
    // The largest sum, s2 + b1 x - a1 y_full / 2^22 with a1 = -2, stays below 2^49, so 50 bits
    // hold every partial sum without wrapping and only the final value is saturated.
    logic [49:0] accumulator_base;
    logic [49:0] accumulator_next;

    always_comb begin
        case (accumulate_step.kind)
            PRODUCT_B0, PRODUCT_B1: begin
                accumulator_base = {{2{accumulator_init[47]}}, accumulator_init};
            end
            PRODUCT_B2: begin
                accumulator_base = '0;
            end
            default: begin
                accumulator_base = accumulator;
            end
        endcase
    end

    bq_adder #(
        .WIDTH (50)
    ) u_accumulator_adder (
        .a        (accumulator_base),
        .b        (product_term),
        .carry_in (product_subtract),
        .sum      (accumulator_next)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else begin
            accumulator <= accumulator_next;
        end
    end

    // Write back
    always_comb begin
        if (start) begin
            state_write_data = '0;
        end else if (accumulator[49:47] == '0 || accumulator[49:47] == '1) begin
            state_write_data = accumulator[47:0];
        end else begin
            state_write_data = {accumulator[49], {47{~accumulator[49]}}};
        end
    end

    // Chain outputs
    logic [23:0] hold_ff0;
    logic [23:0] hold_ff1;
    logic        feed_done;

    assign feed_done = write_step.valid && write_step.kind == PRODUCT_B0;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_ff0 <= '0;
            hold_ff1 <= '0;
        end else begin
            if (feed_done && write_step.section == 5'd5) begin
                hold_ff0 <= rounded;
            end
            if (feed_done && write_step.section == 5'd11) begin
                hold_ff1 <= rounded;
            end
        end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            y_ff0 <= '0;
            y_ff1 <= '0;
            y_fb  <= '0;
        end else if (!run) begin
            valid <= 1'b0;
            y_ff0 <= '0;
            y_ff1 <= '0;
            y_fb  <= '0;
        end else if (feed_done && write_step.section == 5'd19) begin
            valid <= 1'b1;
            y_ff0 <= hold_ff0;
            y_ff1 <= hold_ff1;
            y_fb  <= rounded;
        end else begin
            valid <= 1'b0;
        end
    end

endmodule
