// Core control: frame commands, configuration copy, drain and flush, BIST runs.
module pbc_core_ctl (
    input  logic         clk,
    input  logic         rst_sync_n,        // from the reset synchronizer
    input  logic         power_on_reset,
    input  logic         scan_mode,
    input  logic         scan_enable,
    output logic         core_rst_n,        // datapath reset, rst_n or ABORT

    // configuration and commands from pclk
    input  logic         config_request,
    output logic         config_acknowledge,
    input  logic [71:0]  config_data,

    // datapath state
    input  logic         distributor_idle,
    input  logic [7:0]   slice_busy,
    input  logic [7:0]   slice_mbist_done,
    input  logic         xbar_idle,
    input  logic [3:0]   axi_idle,
    input  logic         overflow,
    input  logic [17:0]  blocks_used,

    // datapath control
    output logic         accept_open,       // frame accepts patches after this edge
    output logic [2:0]   lane_control,      // mbist_start, frame_flush, frame_clear
    output logic         alloc_start,
    output logic [17:0]  limit,
    output logic         limit_update,
    output logic [6:0]   tiles_x,
    output logic [25:0]  buffer_base,
    output logic [17:0]  dir_base,
    output logic         table_step,
    output logic [2:0]   table_index,
    output logic [63:0]  row_base,

    // BIST
    input  logic         bist_request,
    output logic         bist_run_start,
    output logic         bist_run_end,

    // status and events toward pclk
    output logic [2:0]   status_phase,      // Gray-stepped CONFIG_LOADED, FRAME_OPEN, BUSY
    output logic         flush_done_request,
    input  logic         flush_done_acknowledge,
    output logic         overflow_request,
    input  logic         overflow_acknowledge,
    output logic         cmd_error_request,
    input  logic         cmd_error_acknowledge,
    output logic         blocks_request,
    input  logic         blocks_acknowledge,
    output logic [17:0]  blocks_hold
);

    // ABORT AND DATAPATH RESET
    // ABORT holds the datapath in reset for the 16-cycle rst_n minimum.
    // Its counter and busy flag see only rst_n, so they outlast the reset
    // they cause.
    logic [4:0] abort_count;
    logic       abort_hold;         // abort_count not zero
    logic       abort_busy;
    logic       abort_event;
    logic       config_loaded;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            abort_count <= 5'd0;
            abort_hold <= 1'b0;
            abort_busy <= 1'b0;
        end else begin
            if (abort_event) begin
                abort_count <= 5'd16;
            end else if (abort_count != 5'd0) begin
                abort_count <= abort_count - 5'd1;
            end
            abort_hold <= abort_event | (abort_count > 5'd1);
            if (abort_event) begin
                abort_busy <= 1'b1;
            end else if (abort_count == 5'd0 && core_rst_n && config_loaded) begin
                abort_busy <= 1'b0;
            end
        end
    end

    // No register after the synchronizer, so the core enters and leaves
    // reset on the edges the interface gives
    assign core_rst_n = rst_sync_n & (scan_mode | ~abort_hold);

    // CONFIGURATION TRANSFER
    logic       config_event;
    logic       command_abort;
    logic       command_flush;
    logic       command_start;

    pbc_event_receiver u_config_receive (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .request     (config_request),
        .acknowledge (config_acknowledge),
        .event_pulse (config_event)
    );

    assign command_abort = config_data[71];
    assign command_flush = config_data[70];
    assign command_start = config_data[69];
    assign abort_event = config_event & command_abort;

    // FRAME STATE
    typedef enum logic [2:0] {
        CLOSED   = 3'd0,
        CLEARING = 3'd1,
        OPEN     = 3'd2,
        DRAINING = 3'd3,
        FLUSHING = 3'd4,
        BIST     = 3'd5
    } frame_state_t;

    // Synthesis keeps the RTL encoding, so that the netlist's state
    // registers match the RTL's one for one in the equivalence proofs.
    (* fsm_encoding = "none" *) frame_state_t state;
    frame_state_t state_next;
    logic [3:0]   guard;
    logic         tables_busy;
    logic         start_now;
    logic         flush_now;
    logic         bist_now;
    logic         refuse;
    logic         load_config;
    logic         slices_idle;
    logic         flush_done;

    assign start_now = config_event & ~command_abort & command_start & (state == CLOSED);
    assign flush_now = config_event & ~command_abort & command_flush & ~command_start & (state == OPEN);
    assign refuse = config_event & ~command_abort & ((command_start & ~start_now) | (command_flush & ~flush_now));
    // A BIST start is dropped while any command runs, ABORT included up to
    // the cycle after its reload.
    assign bist_now = bist_request & ~start_now & ~abort_event & ~abort_busy & (state == CLOSED);
    assign load_config = start_now | (config_event & ~command_abort & ~config_loaded);
    assign slices_idle = ~|slice_busy;

    always_comb begin
        state_next = state;
        flush_done = 1'b0;
        case (state)
            CLOSED: begin
                if (start_now) begin
                    state_next = CLEARING;
                end else if (bist_now) begin
                    state_next = BIST;
                end
            end
            CLEARING: begin
                if (guard == 4'd0 && !tables_busy && slices_idle) begin
                    state_next = OPEN;
                end
            end
            OPEN: begin
                if (flush_now) begin
                    state_next = DRAINING;
                end
            end
            DRAINING: begin
                if (guard == 4'd0 && distributor_idle) begin
                    state_next = FLUSHING;
                end
            end
            FLUSHING: begin
                if (guard == 4'd0 && slices_idle && xbar_idle && &axi_idle) begin
                    state_next = CLOSED;
                    flush_done = 1'b1;
                end
            end
            BIST: begin
                if (guard == 4'd0 && &slice_mbist_done) begin
                    state_next = CLOSED;
                end
            end
            default: state_next = CLOSED;
        endcase
    end

    assign accept_open = state_next == OPEN;

    // Allocator and BIST starts go out with the clear and BIST commands
    assign alloc_start = lane_control[0];
    assign bist_run_start = lane_control[2];

    // The guard covers the trip of a command to the slices and of their
    // busy or done flags back, before those flags are trusted.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            state <= CLOSED;
            guard <= 4'd0;
            lane_control <= 3'b000;
            bist_run_end <= 1'b0;
        end else begin
            state <= state_next;
            lane_control <= 3'b000;
            bist_run_end <= 1'b0;
            if (guard != 4'd0) begin
                guard <= guard - 4'd1;
            end
            if (state == CLOSED && state_next == CLEARING) begin
                lane_control <= 3'b001;
                guard <= 4'd15;
            end
            // The distributor's idle is a cycle old, and a patch may be
            // taken on the edge that enters DRAINING.
            if (state == OPEN && state_next == DRAINING) begin
                guard <= 4'd2;
            end
            if (state == DRAINING && state_next == FLUSHING) begin
                lane_control <= 3'b010;
                guard <= 4'd15;
            end
            if (state == CLOSED && state_next == BIST) begin
                lane_control <= 3'b100;
                guard <= 4'd15;
            end
            if (state == BIST && state_next == CLOSED) begin
                bist_run_end <= 1'b1;
            end
        end
    end

    // CONFIGURATION COPY
    logic config_clk;

    pbc_clock_gate u_config_gate (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .enable      (load_config),
        .test_enable (scan_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!core_rst_n) begin
            tiles_x <= 7'd0;
            buffer_base <= 26'd0;
            dir_base <= 18'd0;
        end else begin
            tiles_x <= config_data[68:62];
            buffer_base <= config_data[61:36];
            dir_base <= config_data[35:18];
        end
    end

    // BUFFER_LIMIT comes with every transfer
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            limit <= 18'd0;
            limit_update <= 1'b0;
            config_loaded <= 1'b0;
        end else begin
            limit_update <= config_event & ~command_abort;
            if (config_event && !command_abort) begin
                limit <= config_data[17:0];
            end
            if (load_config) begin
                config_loaded <= 1'b1;
            end
        end
    end

    // INDEX TABLES
    // g * tiles_x for the eight row groups, built in eight steps after each
    // load while the lanes build their prefix tables from the same steps.
    logic       table_clk;
    logic [7:0] group_sum;
    logic [7:0] group_value;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            tables_busy <= 1'b0;
            table_index <= 3'd0;
        end else if (load_config) begin
            tables_busy <= 1'b1;
            table_index <= 3'd0;
        end else if (tables_busy) begin
            table_index <= table_index + 3'd1;
            tables_busy <= table_index != 3'd7;
        end
    end

    assign table_step = tables_busy;
    assign group_value = (table_index == 3'd0) ? 8'd0 : group_sum;

    pbc_clock_gate u_table_gate (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .enable      (tables_busy),
        .test_enable (scan_enable),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (!core_rst_n) begin
            row_base <= 64'd0;
            group_sum <= 8'd0;
        end else begin
            row_base <= {group_value, row_base[63:8]};
            group_sum <= group_value + {1'b0, tiles_x};
        end
    end

    // STATUS PHASE
    // CONFIG_LOADED, FRAME_OPEN and BUSY pass one synchronizer per bit into
    // pclk. They travel as one code that changes a single bit per clk edge,
    // so a pclk sample always decodes to a state the core has shown.
    //   loaded:     000 closed, 001 closed busy, 011 open, 010 open busy
    //   not loaded: 100 idle, 101 111 110 busy
    logic       target_loaded;
    logic       target_open;
    logic       target_busy;
    logic [2:0] phase_target;
    logic [2:0] phase_next;
    logic [2:0] ring_forward;
    logic [2:0] ring_back;

    // While the core is in reset, only the ABORT hold reads busy
    always_comb begin
        if (core_rst_n) begin
            target_loaded = config_loaded | load_config;
            target_open = state_next == OPEN || state_next == DRAINING || state_next == FLUSHING;
            target_busy = (state_next != CLOSED && state_next != OPEN) || abort_busy || abort_event;
        end else begin
            target_loaded = 1'b0;
            target_open = 1'b0;
            target_busy = abort_busy;
        end
    end

    assign phase_target = target_loaded ? {1'b0, target_open, target_open ^ target_busy} : {2'b10, target_busy};

    // Neighbours on the loaded ring 000, 001, 011, 010
    always_comb begin
        case (status_phase[1:0])
            2'b00: begin
                ring_forward = 3'b001;
                ring_back = 3'b010;
            end
            2'b01: begin
                ring_forward = 3'b011;
                ring_back = 3'b000;
            end
            2'b11: begin
                ring_forward = 3'b010;
                ring_back = 3'b001;
            end
            default: begin
                ring_forward = 3'b000;
                ring_back = 3'b011;
            end
        endcase
    end

    // One step toward the target. From 000 toward 101 the step passes 001,
    // so that BUSY rises before CONFIG_LOADED falls, and 111 leaves through
    // 101 rather than 011, so that FRAME_OPEN cannot read 1 again.
    always_comb begin
        phase_next = status_phase;
        if (phase_target != status_phase) begin
            case (status_phase)
                3'b000, 3'b001, 3'b011, 3'b010: begin
                    if (!phase_target[2]) begin
                        phase_next = (phase_target == ring_back) ? ring_back : ring_forward;
                    end else if (status_phase == 3'b000 && phase_target == 3'b101) begin
                        phase_next = 3'b001;
                    end else begin
                        phase_next = {1'b1, status_phase[1:0]};
                    end
                end
                3'b100: phase_next = phase_target[2] ? 3'b101 : 3'b000;
                3'b101: phase_next = phase_target[2] ? 3'b100 : 3'b001;
                3'b111: phase_next = 3'b101;
                3'b110: phase_next = (phase_target == 3'b100) ? 3'b100 : 3'b111;
            endcase
        end
    end

    // Reset by a power-on reset alone. After rst_n or ABORT it walks to the
    // reset code itself, which keeps BUSY high through the ABORT hold.
    always_ff @(posedge clk) begin
        if (power_on_reset) begin
            status_phase <= 3'b100;
        end else begin
            status_phase <= phase_next;
        end
    end

    // EVENTS TOWARD PCLK
    pbc_event_sender u_flush_done_send (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (flush_done),
        .launch      (),
        .request     (flush_done_request),
        .acknowledge (flush_done_acknowledge),
        .busy        ()
    );

    pbc_event_sender u_overflow_send (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (overflow),
        .launch      (),
        .request     (overflow_request),
        .acknowledge (overflow_acknowledge),
        .busy        ()
    );

    pbc_event_sender u_cmd_error_send (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (refuse),
        .launch      (),
        .request     (cmd_error_request),
        .acknowledge (cmd_error_acknowledge),
        .busy        ()
    );

    // BLOCKS_USED snapshot, refreshed after every handshake
    logic blocks_launch;

    pbc_event_sender u_blocks_send (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (1'b1),
        .launch      (blocks_launch),
        .request     (blocks_request),
        .acknowledge (blocks_acknowledge),
        .busy        ()
    );

    // Not reset, so it stays stable while a request is still being read
    always_ff @(posedge clk) begin
        if (blocks_launch) begin
            blocks_hold <= blocks_used;
        end
    end

    // ASSERTIONS
    logic       checks_armed;
    logic [2:0] phase_last;
    logic       phase_checked;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (~power_on_reset),
        .armed (checks_armed)
    );

    always_ff @(posedge clk) begin
        phase_last <= status_phase;
        phase_checked <= ~power_on_reset;
        if (checks_armed && phase_checked) begin
            a_status_one_bit: assert ($countones(status_phase ^ phase_last) <= 1)
                else $error("status phase %b to %b", phase_last, status_phase);
        end
    end

endmodule
