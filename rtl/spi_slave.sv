// SPI mode 0 slave and its handshake into CLK.
// The frame logic runs on spi_clk and is cleared while cs_n is high. Because no SCLK edge follows
// a frame, the address and write data are left in holding registers that cs_n does not clear, and
// each request flips a toggle that CLK synchronizes before it takes the held data once. Read data
// come back the same way, held in reg_file and announced by a toggle that SCLK synchronizes.
module spi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_pad,
    input  logic        test_mode,
    input  logic        spi_clk,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    output logic        miso_en,
    output logic        reg_wr,
    output logic        reg_rd,
    output logic [6:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_rdone
);

    // Post-reset block
    // A frame that was open while rst_n_pad was low is ignored until cs_n has been high. These
    // flops sample the pad reset on CLK and are cleared by cs_n itself, because no SCLK edge comes
    // once the frame has ended. Under test_mode the pad reset clears them instead, so that no scan
    // chain passes a flop held by cs_n.
    logic block_reset_n;
    logic reset_seen;
    logic frame_blocked;

    assign block_reset_n = test_mode ? rst_n_pad : !cs_n;

    sync_2ff u_reset_seen_sync (
        .clk   (clk),
        .rst_n (block_reset_n),
        .d     (!rst_n_pad),
        .q     (reset_seen)
    );

    always_ff @(posedge clk or negedge block_reset_n) begin
        if (!block_reset_n) begin
            frame_blocked <= 1'b0;
        end else if (reset_seen) begin
            frame_blocked <= 1'b1;
        end
    end

    // Frame logic
    logic        frame_reset_n;
    logic [5:0]  edge_count;
    logic [31:0] shift;
    logic        reading;
    logic        read_ready;
    logic        write_toggle;
    logic        read_toggle;
    logic [6:0]  held_addr;
    logic [31:0] held_wdata;
    logic        ack_level;
    logic        miso_drive;

    assign frame_reset_n = rst_n_pad & (test_mode | (!cs_n & !frame_blocked));
    assign read_ready    = (ack_level == read_toggle);
    assign miso          = shift[31];

    // The pad enable also follows CS_N directly, so MISO is released while deselected in
    // SCAN_MODE too, where CS_N does not reset the frame logic.
    assign miso_en       = miso_drive & !cs_n;

    always_ff @(posedge spi_clk or negedge frame_reset_n) begin
        if (!frame_reset_n) begin
            edge_count <= '0;
            shift      <= '0;
            reading    <= 1'b0;
            miso_drive <= 1'b0;
        end else begin
            miso_drive <= 1'b1;
            if (edge_count != 6'd48) begin
                edge_count <= edge_count + 6'd1;
            end
            if (edge_count == 6'd7) begin
                reading <= shift[6];
            end

            // Bit 31 is launched at edge 15 and zeros follow bit 0. Below the data phase only
            // bits 30:0 shift, so MISO stays 0 during writes and the turnaround.
            if (reading && edge_count == 6'd15) begin
                shift <= read_ready ? reg_rdata : 32'd0;
            end else if (reading && edge_count > 6'd15) begin
                shift <= {shift[30:0], 1'b0};
            end else begin
                shift[30:0] <= {shift[29:0], mosi};
            end
        end
    end

    // Holding registers and requests
    always_ff @(posedge spi_clk or negedge rst_n_pad) begin
        if (!rst_n_pad) begin
            held_addr    <= '0;
            held_wdata   <= '0;
            write_toggle <= 1'b0;
            read_toggle  <= 1'b0;
        end else begin
            if (edge_count == 6'd7) begin
                held_addr <= {shift[5:0], mosi};
                if (shift[6]) begin
                    read_toggle <= !read_toggle;
                end
            end
            if (!reading && edge_count == 6'd39) begin
                held_wdata   <= {shift[30:0], mosi};
                write_toggle <= !write_toggle;
            end
        end
    end

    // Read acknowledge into SCLK
    logic ack_toggle;

    sync_2ff u_ack_sync (
        .clk   (spi_clk),
        .rst_n (rst_n_pad),
        .d     (ack_toggle),
        .q     (ack_level)
    );

    // Requests into CLK
    logic write_level;
    logic write_seen;
    logic read_level;
    logic read_seen;
    logic write_request;
    logic read_request;

    sync_2ff u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_toggle),
        .q     (write_level)
    );

    sync_2ff u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_toggle),
        .q     (read_level)
    );

    assign write_request = write_level ^ write_seen;
    assign read_request  = read_level ^ read_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
            read_seen  <= 1'b0;
            reg_wr     <= 1'b0;
            reg_rd     <= 1'b0;
            reg_addr   <= '0;
            reg_wdata  <= '0;
            ack_toggle <= 1'b0;
        end else begin
            write_seen <= write_level;
            read_seen  <= read_level;
            reg_wr     <= write_request;
            reg_rd     <= read_request;
            if (write_request || read_request) begin
                reg_addr <= held_addr;
            end
            if (write_request) begin
                reg_wdata <= held_wdata;
            end
            if (reg_rdone) begin
                ack_toggle <= !ack_toggle;
            end
        end
    end

    // The SDC cuts the falling CS_N to MISO arc, which rests on this
    a_enable_low_at_select: assert property (@(negedge cs_n) disable iff (test_mode) !miso_drive);

endmodule
