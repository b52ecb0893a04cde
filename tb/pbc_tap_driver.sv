module pbc_tap_driver (
    input  logic tck,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

    timeunit 1ns;
    timeprecision 1ps;

    import pbc_bench_pkg::*;

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t state = TEST_LOGIC_RESET;  // the controller state that the bench expects
    bit         check_tdo = 1'b0;
    bit         in_update_dr = 1'b0;     // the controller is in Update-DR now

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    function automatic tap_state_t next_state(tap_state_t current, bit tms_value);
        case (current)
            TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
            default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // The controller stays in Test-Logic-Reset while trst_n is asserted
    bit held_in_reset = 1'b0;

    function automatic void reset_state(bit held);
        state = TEST_LOGIC_RESET;
        held_in_reset = held;
    endfunction

    // Request to the stepping process: up to 128 tck cycles of tms and tdi,
    // returning tdo. The tasks below only build a request, because Verilator
    // inlines every task call with its timing.
    bit           request = 1'b0;
    int           request_steps = 0;
    logic [127:0] request_tms = '0;
    logic [127:0] request_tdi = '0;
    logic [127:0] response_tdo = '0;

    // STEPPING PROCESS
    // Drive on the falling edge, sample tdo on the rising edge
    initial forever begin
        wait (request);
        for (int i = 0; i < request_steps; i++) begin
            @(negedge tck);
            tms <= request_tms[i];
            tdi <= request_tdi[i];
            @(posedge tck);
            response_tdo[i] = tdo;
            if (check_tdo) begin
                if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
                    fail($sformatf("tdo is %b outside Shift-DR and Shift-IR (state %s)", tdo,
                                   state.name()));
                if ((state == SHIFT_DR || state == SHIFT_IR) && $isunknown(tdo))
                    fail($sformatf("tdo unknown in %s", state.name()));
            end
            state = held_in_reset ? TEST_LOGIC_RESET : next_state(state, request_tms[i]);
            in_update_dr = state == UPDATE_DR;
        end
        request = 1'b0;
    end

    task automatic run_steps(input int steps, input logic [127:0] tms_bits,
                             input logic [127:0] tdi_bits, output logic [127:0] tdo_bits);
        wait (!request);
        request_steps = steps;
        request_tms = tms_bits;
        request_tdi = tdi_bits;
        request = 1'b1;
        wait (!request);
        tdo_bits = response_tdo;
    endtask

    task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
        logic [127:0] tdo_bits;
        run_steps(1, {127'd0, tms_value}, {127'd0, tdi_value}, tdo_bits);
        tdo_value = tdo_bits[0];
    endtask

    task automatic idle(int cycles);
        logic [127:0] tdo_bits;
        run_steps(cycles, '0, '0, tdo_bits);
    endtask

    task automatic reset_by_tms();
        logic [127:0] tdo_bits;
        run_steps(6, 128'h1F, '0, tdo_bits);
        if (state != RUN_TEST_IDLE)
            fail("TAP driver lost its state after five TMS ones");
    endtask

    // From Run-Test/Idle: Select-DR, Select-IR, Capture-IR, Shift-IR x4, Update-IR, Run-Test/Idle
    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic [127:0] tdo_bits;
        if (state != RUN_TEST_IDLE)
            fail($sformatf("IR scan started from %s", state.name()));
        run_steps(10, 128'b01_1000_0011, {122'd0, code, 4'd0}, tdo_bits);
        captured = tdo_bits[7:4];
    endtask

    // From Run-Test/Idle: Select-DR, Capture-DR, Shift-DR x length, Update-DR, Run-Test/Idle
    task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        logic [127:0] tms_bits;
        logic [127:0] tdo_bits;
        if (state != RUN_TEST_IDLE)
            fail($sformatf("DR scan started from %s", state.name()));
        tms_bits = 128'b1;
        tms_bits[length + 2] = 1'b1;
        tms_bits[length + 3] = 1'b1;
        run_steps(length + 5, tms_bits, {61'd0, data_in, 3'd0}, tdo_bits);
        data_out = '0;
        for (int i = 0; i < length; i++)
            data_out[i] = tdo_bits[i + 3];
    endtask

    // A DR or IR scan that leaves Shift after its first bits, waits in Pause and
    // goes through Exit2 back to Shift. With first equal to length, Exit2 goes
    // straight to Update.
    task automatic shift_paused(input bit instruction, input int length, input int first,
                                input int pause_cycles, input logic [63:0] data_in,
                                output logic [63:0] data_out);
        logic [127:0] tms_bits;
        logic [127:0] tdi_bits;
        logic [127:0] tdo_bits;
        int           shift_step [64];
        int           steps;
        if (state != RUN_TEST_IDLE)
            fail($sformatf("paused scan started from %s", state.name()));
        tms_bits = '0;
        tdi_bits = '0;
        steps = 0;

        // Select-DR, Select-IR, Capture, Shift
        tms_bits[steps++] = 1'b1;
        if (instruction)
            tms_bits[steps++] = 1'b1;
        steps += 2;

        for (int i = 0; i < length; i++) begin
            shift_step[i] = steps;
            tdi_bits[steps] = data_in[i];
            tms_bits[steps] = (i == first - 1) || (i == length - 1);
            steps++;
            if (i == first - 1) begin
                steps += pause_cycles;
                tms_bits[steps++] = 1'b1;
                if (first < length)
                    steps++;
            end
        end

        // Update, Run-Test/Idle
        tms_bits[steps++] = 1'b1;
        steps++;
        run_steps(steps, tms_bits, tdi_bits, tdo_bits);
        data_out = '0;
        for (int i = 0; i < length; i++)
            data_out[i] = tdo_bits[shift_step[i]];
    endtask

    // Capture, then Exit1 and Update without a shift
    task automatic capture_update(input bit instruction);
        logic [127:0] tdo_bits;
        if (state != RUN_TEST_IDLE)
            fail($sformatf("capture and update started from %s", state.name()));
        if (instruction)
            run_steps(6, 128'b01_1011, '0, tdo_bits);
        else
            run_steps(5, 128'b0_1101, '0, tdo_bits);
    endtask

    task automatic load_ir(input logic [3:0] code);
        logic [3:0] captured;
        shift_ir(code, captured);
        if (captured !== 4'b0001)
            fail($sformatf("IR capture reads %b, want 0001", captured));
    endtask

endmodule
