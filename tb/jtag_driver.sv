// JTAG host at 10 MHz with its own model of the TAP controller
`timescale 1ns/1ps
module jtag_driver (
    output logic tck,
    output logic tms,
    output logic tdi,
    output logic trst_n,
    inout  wire  tdo
);

    typedef enum logic [3:0] {
        RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t  state;
    real         half_ns;
    bit          probe;
    bit          probe_phase;
    bit          checking;
    realtime     last_fall;
    realtime     last_trst;
    int unsigned clocks;

    // Outside the shift states the line must float. With the probe off the pull-up is seen,
    // and with the probe driving 0 a 1 from the chip still shows, because drivers resolve as an OR.
    assign tdo = probe ? 1'b0 : 1'bz;

    initial begin
        state = RESET;
        half_ns = 50.0;
        probe = 1'b0;
        probe_phase = 1'b0;
        checking = 1'b0;
        last_fall = 0;
        last_trst = 0;
        clocks = 0;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b1;
    end

    task automatic fail(input string message);
        $display("BENCH FAIL: %s (at %0t)", message, $realtime);
        $finish;
        #1ns;
    endtask

    function automatic tap_state_t next_state(tap_state_t current, logic select);
        case (current)
            RESET:      return select ? RESET : IDLE;
            IDLE:       return select ? SELECT_DR : IDLE;
            SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:   return select ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   return select ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  return select ? SELECT_DR : IDLE;
            SELECT_IR:  return select ? RESET : CAPTURE_IR;
            CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:   return select ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   return select ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
            default:    return select ? SELECT_DR : IDLE;
        endcase
    endfunction

    function automatic bit shifting(tap_state_t current);
        return current == SHIFT_DR || current == SHIFT_IR;
    endfunction

    // TDO may change only on a falling edge of TCK, or asynchronously in a TAP reset
    always @(tdo) begin
        if (checking && trst_n && $realtime != last_fall && $realtime != last_trst)
            fail($sformatf("tdo changed outside a falling edge of tck (state %s)", state.name()));
    end

    always @(trst_n) begin
        last_trst = $realtime;
        if (!trst_n) begin
            state = RESET;
            probe = 1'b0;
        end
    end

    // One TCK period, returning TDO as sampled at the rising edge
    task automatic clock(input logic select, input logic data, output logic sampled);
        tms = select;
        tdi = data;
        #(half_ns * 1ns);
        sampled = tdo;
        if (checking && !shifting(state)) begin
            if (probe && tdo !== 1'b0)
                fail($sformatf("tdo driven high in state %s", state.name()));
            if (!probe && tdo !== 1'b1)
                fail($sformatf("tdo driven low in state %s", state.name()));
        end
        tck = 1'b1;
        clocks = clocks + 1;
        if (trst_n)
            state = next_state(state, select);
        #(half_ns * 1ns);
        last_fall = $realtime;
        tck = 1'b0;
        probe_phase = !probe_phase;
        probe = checking && !shifting(state) && probe_phase;
    endtask

    task automatic step(input logic select);
        logic ignored;
        clock(select, 1'b0, ignored);
    endtask

    task automatic reset_by_tms();
        repeat (5) step(1'b1);
        if (state != RESET)
            fail("bench TAP model not in Test-Logic-Reset after five TMS ones");
        step(1'b0);
    endtask

    task automatic pulse_trst(input real low_ns);
        trst_n = 1'b0;
        #(low_ns * 1ns);
        trst_n = 1'b1;
    endtask

    // Shifts count bits in Shift-IR or Shift-DR, bit 0 first, and leaves on the last one if asked
    task automatic shift_bits(input int count, input logic [63:0] data_in, output logic [63:0] data_out,
                              input bit last);
        logic sampled;
        data_out = '0;
        for (int index = 0; index < count; index++) begin
            clock(last && index == count - 1, data_in[index], sampled);
            data_out[index] = sampled;
        end
    endtask

    task automatic enter_shift_dr();
        if (state != IDLE)
            fail($sformatf("enter_shift_dr from %s (bench error)", state.name()));
        step(1'b1);
        step(1'b0);
        step(1'b0);
    endtask

    task automatic enter_shift_ir();
        if (state != IDLE)
            fail($sformatf("enter_shift_ir from %s (bench error)", state.name()));
        step(1'b1);
        step(1'b1);
        step(1'b0);
        step(1'b0);
    endtask

    task automatic leave_shift();
        step(1'b1);
        step(1'b0);
    endtask

    task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
        logic [63:0] returned;
        enter_shift_ir();
        shift_bits(4, {60'h0, code}, returned, 1'b1);
        leave_shift();
        captured = returned[3:0];
    endtask

    task automatic scan_dr(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
        enter_shift_dr();
        shift_bits(count, data_in, data_out, 1'b1);
        leave_shift();
    endtask

endmodule
