// APB registers on pclk, with the pclk ends of the crossings to the core.
module pbc_apb_regs (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // commands and configuration toward the core
    output logic        config_request,
    input  logic        config_acknowledge,
    output logic [71:0] config_data,

    // core status
    input  logic [2:0]  core_status_phase,

    // core events
    input  logic        flush_done_request,
    output logic        flush_done_acknowledge,
    input  logic        overflow_request,
    output logic        overflow_acknowledge,
    input  logic        cmd_error_request,
    output logic        cmd_error_acknowledge,
    input  logic [3:0]  axi_error_request,
    output logic [3:0]  axi_error_acknowledge,

    // blocks used snapshot
    input  logic        blocks_request,
    output logic        blocks_acknowledge,
    input  logic [17:0] blocks_hold
);

    localparam logic [31:0] BLOCK_ID = 32'h5042_4301;

    // VERSION BYTE
    // ID bits 7:0 come from tie cells, so that a metal-only release can change
    // the version without new base layers.
    logic [7:0] version;

    for (genvar b = 0; b < 8; b++) begin : g_version
        pbc_revision_bit #(
            .VALUE (BLOCK_ID[b])
        ) u_revision_bit (
            .level (version[b])
        );
    end

    // CORE STATUS
    // The phase code changes one bit per clk edge, so the three bits may
    // pass separate synchronizers and still decode to one core state.
    logic [2:0] phase;
    logic       frame_open;
    logic       core_busy;
    logic       config_loaded;

    for (genvar b = 0; b < 3; b++) begin : g_phase
        pbc_sync u_sync_phase (
            .clk      (pclk),
            .async_in (core_status_phase[b]),
            .sync_out (phase[b])
        );
    end

    assign config_loaded = ~phase[2];
    assign frame_open = ~phase[2] & phase[1];
    assign core_busy = phase[2] ? (phase[1:0] != 2'b00) : (phase[1] ^ phase[0]);

    // CORE EVENTS
    logic       flush_done_event;
    logic       overflow_event;
    logic       core_cmd_error_event;
    logic [3:0] axi_error_event;
    logic       blocks_event;

    pbc_event_receiver u_flush_done_receive (
        .clk         (pclk),
        .rst_n       (rst_n),
        .request     (flush_done_request),
        .acknowledge (flush_done_acknowledge),
        .event_pulse (flush_done_event)
    );

    pbc_event_receiver u_overflow_receive (
        .clk         (pclk),
        .rst_n       (rst_n),
        .request     (overflow_request),
        .acknowledge (overflow_acknowledge),
        .event_pulse (overflow_event)
    );

    pbc_event_receiver u_cmd_error_receive (
        .clk         (pclk),
        .rst_n       (rst_n),
        .request     (cmd_error_request),
        .acknowledge (cmd_error_acknowledge),
        .event_pulse (core_cmd_error_event)
    );

    for (genvar b = 0; b < 4; b++) begin : g_axi_error
        pbc_event_receiver u_receive (
            .clk         (pclk),
            .rst_n       (rst_n),
            .request     (axi_error_request[b]),
            .acknowledge (axi_error_acknowledge[b]),
            .event_pulse (axi_error_event[b])
        );
    end

    pbc_event_receiver u_blocks_receive (
        .clk         (pclk),
        .rst_n       (rst_n),
        .request     (blocks_request),
        .acknowledge (blocks_acknowledge),
        .event_pulse (blocks_event)
    );

    // APB DECODE
    logic [9:0] word_index;
    logic       mapped;
    logic       write;

    assign word_index = apb_paddr[11:2];
    assign mapped = word_index <= 10'd9;
    assign write = apb_psel & apb_penable & apb_pready & apb_pwrite & mapped;

    logic write_ctrl;
    logic write_irq_status;
    logic write_irq_enable;
    logic write_tiles;
    logic write_buffer_base;
    logic write_buffer_limit;
    logic write_dir_base;

    assign write_ctrl = write & (word_index == 10'd1);
    assign write_irq_status = write & (word_index == 10'd3);
    assign write_irq_enable = write & (word_index == 10'd4);
    assign write_tiles = write & (word_index == 10'd5);
    assign write_buffer_base = write & (word_index == 10'd6);
    assign write_buffer_limit = write & (word_index == 10'd7);
    assign write_dir_base = write & (word_index == 10'd8);

    // CONFIGURATION REGISTERS
    logic        config_clk;
    logic [6:0]  tiles_x;
    logic [6:0]  tiles_y;
    logic [25:0] buffer_base;
    logic [17:0] buffer_limit;
    logic [17:0] dir_base;
    logic [3:0]  irq_enable;

    pbc_clock_gate u_config_gate (
        .clk         (pclk),
        .rst_n       (rst_n),
        .enable      (write_tiles | write_buffer_base | write_buffer_limit | write_dir_base | write_irq_enable),
        .test_enable (scan_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!rst_n) begin
            tiles_x <= 7'd0;
            tiles_y <= 7'd0;
            buffer_base <= 26'd0;
            buffer_limit <= 18'd0;
            dir_base <= 18'd0;
            irq_enable <= 4'd0;
        end else begin
            if (write_tiles) begin
                tiles_x <= apb_pwdata[6:0];
                tiles_y <= apb_pwdata[14:8];
            end
            if (write_buffer_base) begin
                buffer_base <= apb_pwdata[31:6];
            end
            if (write_buffer_limit) begin
                buffer_limit <= apb_pwdata[17:0];
            end
            if (write_dir_base) begin
                dir_base <= apb_pwdata[31:14];
            end
            if (write_irq_enable) begin
                irq_enable <= apb_pwdata[3:0];
            end
        end
    end

    // COMMANDS
    // A command is checked against STATUS as a read would show it now.
    logic pending_start;
    logic pending_flush;
    logic pending_abort;
    logic pending_limit;
    logic command_sent;
    logic sender_busy;
    logic launch;
    logic status_busy;
    logic take_start;
    logic take_flush;
    logic take_abort;
    logic local_cmd_error;

    assign status_busy = core_busy | pending_start | pending_flush | pending_abort
                         | (command_sent & sender_busy);

    assign take_abort = write_ctrl & apb_pwdata[2] & config_loaded;
    assign take_start = write_ctrl & ~apb_pwdata[2] & apb_pwdata[0] & ~apb_pwdata[1]
                        & config_loaded & ~frame_open & ~status_busy;
    assign take_flush = write_ctrl & ~apb_pwdata[2] & apb_pwdata[1] & ~apb_pwdata[0]
                        & config_loaded & frame_open & ~status_busy;
    assign local_cmd_error = write_ctrl & ~apb_pwdata[2] & (apb_pwdata[1] | apb_pwdata[0])
                             & ~take_start & ~take_flush;

    // The core asks for its configuration while CONFIG_LOADED reads 0
    pbc_event_sender u_config_send (
        .clk         (pclk),
        .rst_n       (rst_n),
        .event_pulse (pending_start | pending_flush | pending_abort | pending_limit | ~config_loaded),
        .launch      (launch),
        .request     (config_request),
        .acknowledge (config_acknowledge),
        .busy        (sender_busy)
    );

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            pending_start <= 1'b0;
            pending_flush <= 1'b0;
            pending_abort <= 1'b0;
            pending_limit <= 1'b0;
            command_sent <= 1'b0;
        end else begin
            pending_start <= (pending_start & ~launch) | take_start;
            pending_flush <= (pending_flush & ~launch) | take_flush;
            pending_abort <= (pending_abort & ~launch) | take_abort;
            pending_limit <= (pending_limit & ~launch) | write_buffer_limit;
            if (launch) begin
                command_sent <= pending_start | pending_flush | pending_abort;
            end else if (!sender_busy) begin
                command_sent <= 1'b0;
            end
        end
    end

    // Held for the core from the launch until the next one
    logic config_hold_clk;

    pbc_clock_gate u_hold_gate (
        .clk         (pclk),
        .rst_n       (rst_n),
        .enable      (launch),
        .test_enable (scan_enable),
        .gated_clk   (config_hold_clk)
    );

    always_ff @(posedge config_hold_clk) begin
        config_data <= {pending_abort, pending_flush, pending_start, tiles_x, buffer_base, dir_base, buffer_limit};
    end

    // STATUS AND INTERRUPTS
    logic [3:0]  irq_status;
    logic [3:0]  irq_set;
    logic [3:0]  axi_error;
    logic        clear_axi_error;
    logic [17:0] blocks_used;

    assign irq_set = {core_cmd_error_event | local_cmd_error, |axi_error_event, overflow_event, flush_done_event};
    assign clear_axi_error = write_irq_status & apb_pwdata[2];

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            axi_error <= 4'd0;
            blocks_used <= 18'd0;
            apb_irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~({4{write_irq_status}} & apb_pwdata[3:0])) | irq_set;
            axi_error <= (axi_error & ~{4{clear_axi_error}}) | axi_error_event;
            if (blocks_event) begin
                blocks_used <= blocks_hold;
            end
            apb_irq <= |(irq_status & irq_enable);
        end
    end

    // READY
    // Gated so no transfer completes from the edge the APB logic enters
    // reset, one edge before the register clears
    logic ready;

    assign apb_pready = ready & rst_n;

    // READ DATA
    // Loaded on every edge with psel high, the completing one included, so
    // an access that waits out a reset still returns its own data.
    logic [31:0] read_value;

    always_comb begin
        case (word_index)
            10'd0:   read_value = {BLOCK_ID[31:8], version};
            10'd2:   read_value = {20'd0, axi_error, 5'd0, config_loaded, status_busy, frame_open};
            10'd3:   read_value = {28'd0, irq_status};
            10'd4:   read_value = {28'd0, irq_enable};
            10'd5:   read_value = {17'd0, tiles_y, 1'b0, tiles_x};
            10'd6:   read_value = {buffer_base, 6'd0};
            10'd7:   read_value = {14'd0, buffer_limit};
            10'd8:   read_value = {dir_base, 14'd0};
            10'd9:   read_value = {14'd0, blocks_used};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            ready <= 1'b1;
            if (apb_psel) begin
                apb_prdata <= apb_pwrite ? 32'd0 : read_value;
                apb_pslverr <= ~mapped;
            end
        end
    end

    // ASSERTIONS
    logic checks_armed;
    logic flush_done_shown;
    logic abort_after_flush;

    pbc_check_arm u_check_arm (
        .clk   (pclk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // A command's own BUSY term ends with its handshake, by which time the
    // core's busy must be seen, unless rst_n dropped the command (phase 100).
    // FLUSH_DONE reaches IRQ_STATUS only after STATUS shows the frame closed,
    // unless an ABORT written after the FLUSH has made the core busy again.
    always_ff @(posedge pclk) begin
        flush_done_shown <= rst_n & flush_done_event;
        if (!rst_n || take_flush) begin
            abort_after_flush <= 1'b0;
        end else if (take_abort) begin
            abort_after_flush <= 1'b1;
        end
        if (checks_armed && rst_n) begin
            if (command_sent && !sender_busy) begin
                a_command_busy: assert (core_busy || phase == 3'b100);
            end
            if (flush_done_shown && !abort_after_flush) begin
                a_flush_done_closed: assert (!frame_open && !core_busy);
            end
        end
    end

endmodule
