// SPI mode 0 host with a chip select for the chip and one for the second device
`timescale 1ns/1ps
module spi_master (
    output logic sclk,
    output logic mosi,
    output logic cs_n,
    output logic second_cs_n,
    input  wire  miso
);

    real         half_ns;
    real         gap_ns;
    bit          busy;
    int unsigned frames;
    realtime     rise_time [0:63];
    realtime     cs_rise;

    initial begin
        half_ns = 25.0;
        gap_ns = 50.0;
        busy = 1'b0;
        frames = 0;
        cs_rise = 0;
        sclk = 1'b0;
        mosi = 1'b0;
        cs_n = 1'b1;
        second_cs_n = 1'b1;
        foreach (rise_time[index])
            rise_time[index] = 0;
    end

    // Frame bit i goes out from out_bits[63 - i] and comes back in in_bits[63 - i]. MISO is
    // sampled just before each rising edge, where a host captures it.
    task automatic transfer(input int bits, input logic [63:0] out_bits,
                            output logic [63:0] in_bits, input bit second = 1'b0);
        if (busy) begin
            $display("BENCH FAIL: two SPI frames at once (bench error)");
            $finish;
            #1ns;
        end
        busy = 1'b1;
        in_bits = '0;
        mosi = out_bits[63];
        if (second)
            second_cs_n = 1'b0;
        else
            cs_n = 1'b0;
        for (int index = 0; index < bits; index++) begin
            mosi = out_bits[63 - index];
            #(half_ns * 1ns);
            in_bits[63 - index] = miso;
            rise_time[index] = $realtime;
            sclk = 1'b1;
            #(half_ns * 1ns);
            sclk = 1'b0;
        end
        cs_n = 1'b1;
        second_cs_n = 1'b1;
        cs_rise = $realtime;
        mosi = 1'b0;
        #(gap_ns * 1ns);
        frames = frames + 1;
        busy = 1'b0;
    endtask

    task automatic write_register(input logic [6:0] address, input logic [31:0] data);
        logic [63:0] ignored;
        transfer(40, {1'b0, address, data, 24'h0}, ignored);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [31:0] data);
        logic [63:0] returned;
        transfer(48, {1'b1, address, 56'h0}, returned);
        data = returned[47:16];
    endtask

endmodule
