// IEEE 1149.1 test access port with IDCODE, BYPASS and the two BIST registers.
module pbc_tap (
    input  logic        tck,
    input  logic        rst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic [40:0] mbist_status,
    output logic        mbist_start      // Update-DR of MBIST_CTRL with 1
);

    localparam logic [31:0] IDCODE_VALUE = 32'h0504_2001;

    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR        = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR        = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    // CONTROLLER
    // The state and the instruction register stay out of the scan chains.
    logic [3:0] state;
    logic [3:0] state_next;
    logic [3:0] instruction;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    logic [3:0] shift_instruction;

    always_ff @(posedge tck) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
            instruction <= IR_IDCODE;
        end else begin
            state <= state_next;
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= shift_instruction;
            end
        end
    end

    // INSTRUCTION SHIFT
    always_ff @(posedge tck) begin
        if (!rst_n) begin
            shift_instruction <= IR_IDCODE;
        end else if (state == CAPTURE_IR) begin
            shift_instruction <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            shift_instruction <= {tdi, shift_instruction[3:1]};
        end
    end

    // VERSION FIELD
    // Bits 31:28 come from tie cells, so that a metal-only release can change
    // the version without new base layers.
    logic [3:0] version;

    for (genvar b = 0; b < 4; b++) begin : g_version
        pbc_revision_bit #(
            .VALUE (IDCODE_VALUE[28 + b])
        ) u_revision_bit (
            .level (version[b])
        );
    end

    // DATA REGISTERS
    // One shift register serves all four; tdi enters at the top bit of the
    // selected length and bit 0 goes to tdo.
    logic        select_idcode;
    logic        select_ctrl;
    logic        select_status;
    logic [40:0] data_shift;
    logic [40:0] capture_value;
    logic [5:0]  data_top;

    assign select_idcode = instruction == IR_IDCODE;
    assign select_ctrl = instruction == IR_MBIST_CTRL;
    assign select_status = instruction == IR_MBIST_STATUS;

    always_comb begin
        if (select_idcode) begin
            capture_value = {9'd0, version, IDCODE_VALUE[27:0]};
            data_top = 6'd31;
        end else if (select_status) begin
            capture_value = mbist_status;
            data_top = 6'd40;
        end else begin
            capture_value = 41'd0;
            data_top = 6'd0;
        end
    end

    always_ff @(posedge tck) begin
        if (!rst_n) begin
            data_shift <= 41'd0;
        end else if (state == CAPTURE_DR) begin
            data_shift <= capture_value;
        end else if (state == SHIFT_DR) begin
            for (int i = 0; i < 41; i++) begin
                if (6'(i) == data_top) begin
                    data_shift[i] <= tdi;
                end else if (i < 40) begin
                    data_shift[i] <= data_shift[i + 1];
                end
            end
        end
    end

    always_ff @(posedge tck) begin
        if (!rst_n) begin
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= (state == UPDATE_DR) & select_ctrl & data_shift[0];
        end
    end

    // TDO ON THE FALLING EDGE
    always_ff @(negedge tck) begin
        if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo <= shift_instruction[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
