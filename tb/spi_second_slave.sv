// Second device on the SPI bus, sharing MISO with the chip
`timescale 1ns/1ps
module spi_second_slave #(
    parameter logic [47:0] PATTERN = 48'h0000_5A0F_C300
) (
    input  wire cs_n,
    input  wire sclk,
    inout  wire miso
);

    logic       drive;
    logic       value;
    int         position;

    initial begin
        drive = 1'b0;
        value = 1'b0;
        position = 0;
    end

    assign miso = drive ? value : 1'bz;

    always @(negedge cs_n) begin
        position = 0;
        value = PATTERN[47];
        drive = 1'b1;
    end

    always @(posedge cs_n) begin
        drive = 1'b0;
    end

    // Launch on the rising edge, as the chip does
    always @(posedge sclk) begin
        if (!cs_n) begin
            position = position + 1;
            value = (position < 48) ? PATTERN[47 - position] : 1'b0;
        end
    end

endmodule
