// Control and status registers, posted memory access, interrupt and engine run control.
// Host registers sit behind their own clock gate, which opens for a register request and while a
// posted access waits, so idle can always be left over SPI. The run state, the memory request,
// the interrupt status and the edge detectors on status inputs stay on the ungated clock.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        reg_wr,
    input  logic        reg_rd,
    input  logic [6:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_rdone,
    input  logic        frame_end,
    output logic        anc_enable,
    output logic        anc_run,
    output logic        lms_enable,
    output logic        lms_run,
    output logic        adapt_enable,
    output logic [15:0] mu,
    output logic        bank_select,
    input  logic        bank_active,
    input  logic        out_quiet,
    input  logic        lms_quiet,
    input  logic        lms_busy,
    input  logic        overload,
    input  logic        weights_kept,
    input  logic [10:0] pass_cycles,
    input  logic [7:0]  fb_latency,
    input  logic        mbist_stop,
    output logic        engines_idle,
    input  logic        mbist_active,
    input  logic        mbist_done,
    input  logic [7:0]  mbist_fail,
    output logic [7:0]  host_req,
    output logic        host_we,
    output logic [7:0]  host_addr,
    output logic [47:0] host_wdata,
    input  logic        bq_host_ack,
    input  logic [31:0] bq_host_rdata,
    input  logic        lms_host_ack,
    input  logic [47:0] lms_host_rdata,
    output logic        irq
);

    localparam logic [6:0] ADDR_CHIP_ID         = 7'h00;
    localparam logic [6:0] ADDR_CTRL            = 7'h01;
    localparam logic [6:0] ADDR_STATUS          = 7'h02;
    localparam logic [6:0] ADDR_BANK_SELECT     = 7'h03;
    localparam logic [6:0] ADDR_MU              = 7'h04;
    localparam logic [6:0] ADDR_IRQ_STATUS      = 7'h05;
    localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h06;
    localparam logic [6:0] ADDR_MEM_CMD         = 7'h08;
    localparam logic [6:0] ADDR_MEM_WDATA_LO    = 7'h09;
    localparam logic [6:0] ADDR_MEM_WDATA_HI    = 7'h0A;
    localparam logic [6:0] ADDR_MEM_RDATA_LO    = 7'h0B;
    localparam logic [6:0] ADDR_MEM_RDATA_HI    = 7'h0C;
    localparam logic [6:0] ADDR_LMS_PASS_CYCLES = 7'h10;
    localparam logic [6:0] ADDR_FB_LATENCY      = 7'h11;
    localparam logic [6:0] ADDR_MBIST_RESULT    = 7'h12;

    localparam logic [31:0] CHIP_ID = 32'h4D41_4E43;

    // Interrupt status bits
    localparam int MEM_DONE      = 0;
    localparam int MEM_REFUSED   = 1;
    localparam int BANK_SWITCHED = 2;
    localparam int OVERLOAD      = 3;
    localparam int MBIST_DONE    = 4;

    logic       ctrl_anc_en;
    logic       ctrl_lms_en;
    logic       ctrl_adapt_en;
    logic [4:0] irq_status;
    logic [4:0] irq_events;
    logic       bank_active_last;
    logic       overload_last;
    logic       mbist_done_last;
    logic       lms_running;

    // Register writes
    // The address is decoded into registered strobes and the write lands one cycle after reg_wr,
    // which splits the decode from the wide enables. reg_wdata holds until the next request.
    logic write_ctrl;
    logic write_bank_select;
    logic write_mu;
    logic write_irq_status;
    logic write_irq_enable;
    logic write_mem_cmd;
    logic write_wdata_lo;
    logic write_wdata_hi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ctrl        <= 1'b0;
            write_bank_select <= 1'b0;
            write_mu          <= 1'b0;
            write_irq_status  <= 1'b0;
            write_irq_enable  <= 1'b0;
            write_mem_cmd     <= 1'b0;
            write_wdata_lo    <= 1'b0;
            write_wdata_hi    <= 1'b0;
        end else begin
            write_ctrl        <= reg_wr & (reg_addr == ADDR_CTRL);
            write_bank_select <= reg_wr & (reg_addr == ADDR_BANK_SELECT);
            write_mu          <= reg_wr & (reg_addr == ADDR_MU);
            write_irq_status  <= reg_wr & (reg_addr == ADDR_IRQ_STATUS);
            write_irq_enable  <= reg_wr & (reg_addr == ADDR_IRQ_ENABLE);
            write_mem_cmd     <= reg_wr & (reg_addr == ADDR_MEM_CMD);
            write_wdata_lo    <= reg_wr & (reg_addr == ADDR_MEM_WDATA_LO);
            write_wdata_hi    <= reg_wr & (reg_addr == ADDR_MEM_WDATA_HI);
        end
    end

    // Posted access and refusals
    logic       bank_pending;
    logic       mem_busy;
    logic       command_write;
    logic [2:0] command_memory;
    logic [7:0] command_address;
    logic       command_refused;
    logic       command_accepted;
    logic       bank_refused;
    logic       host_ack;
    logic       read_done;

    assign bank_pending    = (bank_select != bank_active);
    assign mem_busy        = |host_req;
    assign command_write   = reg_wdata[31];
    assign command_memory  = reg_wdata[10:8];
    assign command_address = reg_wdata[7:0];

    assign command_refused = mem_busy
                           | mbist_active
                           | (command_write & (command_memory == 3'd0)
                              & (bank_pending | (command_address[7] == bank_active)));

    assign command_accepted = write_mem_cmd & !command_refused;
    assign bank_refused     = write_bank_select & (bank_pending | host_req[0]);
    assign host_ack         = (host_req[0] & bq_host_ack) | (|host_req[7:1] & lms_host_ack);
    assign read_done        = host_ack & !host_we;

    // Host register clock gate
    logic gclk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reg_rd | mem_busy | write_mu | write_irq_enable | write_mem_cmd
                      | write_wdata_lo | write_wdata_hi),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Host registers
    logic [4:0]  irq_enable;
    logic [31:0] wdata_lo;
    logic [15:0] wdata_hi;
    logic [47:0] rdata;
    logic        mem_ready;
    logic [2:0]  host_memory;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mu         <= '0;
            irq_enable <= '0;
            host_we     <= 1'b0;
            host_memory <= '0;
            host_addr   <= '0;
            wdata_lo   <= '0;
            wdata_hi   <= '0;
            host_wdata <= '0;
            rdata      <= '0;
            mem_ready  <= 1'b0;
            reg_rdata  <= '0;
        end else begin
            if (write_mu) begin
                mu <= reg_wdata[15:0];
            end
            if (write_irq_enable) begin
                irq_enable <= reg_wdata[4:0];
            end
            if (write_wdata_lo) begin
                wdata_lo <= reg_wdata;
            end
            if (write_wdata_hi) begin
                wdata_hi <= reg_wdata[15:0];
            end

            // The write data are copied at posting, so that the host may load the next word while
            // the access waits for its slot. The copy needs only an idle port, not the whole
            // refusal check, because no access uses it until the next one is accepted.
            if (write_mem_cmd && !mem_busy) begin
                host_wdata <= {wdata_hi, wdata_lo};
            end
            if (command_accepted) begin
                host_we     <= command_write;
                host_memory <= command_memory;
                host_addr   <= command_address;
                mem_ready   <= 1'b0;
            end else if (read_done) begin
                rdata     <= host_req[0] ? {16'd0, bq_host_rdata} : lms_host_rdata;
                mem_ready <= 1'b1;
            end

            if (reg_rd) begin
                case (reg_addr)
                    ADDR_CHIP_ID:         reg_rdata <= CHIP_ID;
                    ADDR_CTRL:            reg_rdata <= {29'd0, ctrl_adapt_en, ctrl_lms_en, ctrl_anc_en};
                    ADDR_STATUS:          reg_rdata <= {23'd0, overload, mbist_active, weights_kept,
                                                        mem_ready, mem_busy, bank_pending,
                                                        bank_active, lms_running, anc_run};
                    ADDR_BANK_SELECT:     reg_rdata <= {31'd0, bank_select};
                    ADDR_MU:              reg_rdata <= {16'd0, mu};
                    ADDR_IRQ_STATUS:      reg_rdata <= {27'd0, irq_status};
                    ADDR_IRQ_ENABLE:      reg_rdata <= {27'd0, irq_enable};
                    ADDR_MEM_CMD:         reg_rdata <= {host_we, 20'd0, host_memory, host_addr};
                    ADDR_MEM_WDATA_LO:    reg_rdata <= wdata_lo;
                    ADDR_MEM_WDATA_HI:    reg_rdata <= {16'd0, wdata_hi};
                    ADDR_MEM_RDATA_LO:    reg_rdata <= rdata[31:0];
                    ADDR_MEM_RDATA_HI:    reg_rdata <= {16'd0, rdata[47:32]};
                    ADDR_LMS_PASS_CYCLES: reg_rdata <= {21'd0, pass_cycles};
                    ADDR_FB_LATENCY:      reg_rdata <= {24'd0, fb_latency};
                    ADDR_MBIST_RESULT:    reg_rdata <= {23'd0, mbist_done, mbist_fail};
                    default:              reg_rdata <= '0;
                endcase
            end
        end
    end

    // Memory request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req <= '0;
        end else if (command_accepted) begin
            host_req <= 8'd1 << command_memory;
        end else if (host_ack) begin
            host_req <= '0;
        end
    end

    // Control and bank select
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_anc_en  <= 1'b0;
            ctrl_lms_en  <= 1'b0;
            ctrl_adapt_en <= 1'b0;
            bank_select  <= 1'b0;
        end else begin
            if (write_ctrl) begin
                ctrl_anc_en  <= reg_wdata[0];
                ctrl_lms_en  <= reg_wdata[1];
                ctrl_adapt_en <= reg_wdata[2];
            end
            if (write_bank_select && !bank_pending && !host_req[0]) begin
                bank_select <= reg_wdata[0];
            end
        end
    end

    // Interrupt status
    assign irq_events[MEM_DONE]      = host_ack;
    assign irq_events[MEM_REFUSED]   = (write_mem_cmd & command_refused) | bank_refused;
    assign irq_events[BANK_SWITCHED] = bank_active ^ bank_active_last;
    assign irq_events[OVERLOAD]      = overload & !overload_last;
    assign irq_events[MBIST_DONE]    = mbist_done & !mbist_done_last;

    // An event in the cycle of a write-1-to-clear sets its bit again, so that no event is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status       <= '0;
            bank_active_last <= 1'b0;
            overload_last    <= 1'b0;
            mbist_done_last  <= 1'b0;
            irq              <= 1'b0;
            reg_rdone        <= 1'b0;
        end else begin
            if (write_irq_status) begin
                irq_status <= (irq_status & ~reg_wdata[4:0]) | irq_events;
            end else begin
                irq_status <= irq_status | irq_events;
            end
            bank_active_last <= bank_active;
            overload_last    <= overload;
            mbist_done_last  <= mbist_done;
            irq              <= |(irq_status & irq_enable);
            reg_rdone        <= reg_rd;
        end
    end

    // Engine run control
    logic anc_next;
    logic lms_wanted;

    assign anc_enable   = ctrl_anc_en & !mbist_stop;
    assign lms_wanted   = ctrl_lms_en & ctrl_anc_en & !mbist_stop;
    assign engines_idle = !anc_run & !lms_run & !mem_busy;
    // LMS_RUNNING: the run flag, and after it clears at a frame boundary, the pass that began
    // before that boundary until the engine's phase counter is idle again
    assign lms_running  = lms_run | lms_busy;

    always_comb begin
        anc_next = anc_run;
        if (!anc_run && anc_enable) begin
            anc_next = 1'b1;
        end else if (anc_run && !anc_enable && out_quiet && !lms_run) begin
            anc_next = 1'b0;
        end
    end

    // The FxLMS engine takes LMS_EN and ADAPT_EN at frame boundaries only, so a pass sees one
    // value however the CTRL write falls in the frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_enable   <= 1'b0;
            adapt_enable <= 1'b0;
        end else if (frame_end) begin
            lms_enable   <= lms_wanted;
            adapt_enable <= ctrl_adapt_en;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            anc_run <= 1'b0;
            lms_run <= 1'b0;
        end else if (frame_end) begin
            anc_run <= anc_next;
            if (!lms_run && lms_wanted && anc_next) begin
                lms_run <= 1'b1;
            end else if (lms_run && !lms_wanted && lms_quiet) begin
                lms_run <= 1'b0;
            end
        end
    end

endmodule
