module graupel_pbc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import pbc_bench_pkg::*;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic trst_n = 1'b0;
    real  clk_period_ns = 1.0;
    localparam real TCK_PERIOD_NS = 20.0;
    real  tck_stretch_ns = 0.0;     // added once to the next low phase of tck

    // PATCH INPUT
    logic         patch_valid;
    logic         patch_ready;
    logic [127:0] patch_data;

    // AXI PORTS, indexed by bank
    logic        awvalid [4];
    logic        awready [4];
    logic [31:0] awaddr [4];
    logic        wvalid [4];
    logic        wready [4];
    logic [63:0] wdata [4];
    logic        bvalid [4];
    logic        bready [4];
    logic [1:0]  bresp [4];

    // APB
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    // TAP AND SCAN
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        scan_mode = 1'b0;
    logic        scan_enable = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    graupel_pbc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .tck           (tck),
        .trst_n        (trst_n),
        .patch_valid   (patch_valid),
        .patch_ready   (patch_ready),
        .patch_data    (patch_data),
        .axi0_awvalid  (awvalid[0]),
        .axi0_awready  (awready[0]),
        .axi0_awaddr   (awaddr[0]),
        .axi0_wvalid   (wvalid[0]),
        .axi0_wready   (wready[0]),
        .axi0_wdata    (wdata[0]),
        .axi0_bvalid   (bvalid[0]),
        .axi0_bready   (bready[0]),
        .axi0_bresp    (bresp[0]),
        .axi1_awvalid  (awvalid[1]),
        .axi1_awready  (awready[1]),
        .axi1_awaddr   (awaddr[1]),
        .axi1_wvalid   (wvalid[1]),
        .axi1_wready   (wready[1]),
        .axi1_wdata    (wdata[1]),
        .axi1_bvalid   (bvalid[1]),
        .axi1_bready   (bready[1]),
        .axi1_bresp    (bresp[1]),
        .axi2_awvalid  (awvalid[2]),
        .axi2_awready  (awready[2]),
        .axi2_awaddr   (awaddr[2]),
        .axi2_wvalid   (wvalid[2]),
        .axi2_wready   (wready[2]),
        .axi2_wdata    (wdata[2]),
        .axi2_bvalid   (bvalid[2]),
        .axi2_bready   (bready[2]),
        .axi2_bresp    (bresp[2]),
        .axi3_awvalid  (awvalid[3]),
        .axi3_awready  (awready[3]),
        .axi3_awaddr   (awaddr[3]),
        .axi3_wvalid   (wvalid[3]),
        .axi3_wready   (wready[3]),
        .axi3_wdata    (wdata[3]),
        .axi3_bvalid   (bvalid[3]),
        .axi3_bready   (bready[3]),
        .axi3_bresp    (bresp[3]),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .scan_mode     (scan_mode),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    pbc_patch_source source (
        .clk         (clk),
        .patch_ready (patch_ready),
        .patch_valid (patch_valid),
        .patch_data  (patch_data)
    );

    pbc_apb_master apb (
        .pclk    (pclk),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    pbc_tap_driver tap (
        .tck (tck),
        .tms (tms),
        .tdi (tdi),
        .tdo (tdo)
    );

    for (genvar port = 0; port < 4; port++) begin : g_l2
        pbc_axi_slave #(
            .PORT (port)
        ) bank (
            .clk     (clk),
            .awvalid (awvalid[port]),
            .awready (awready[port]),
            .awaddr  (awaddr[port]),
            .wvalid  (wvalid[port]),
            .wready  (wready[port]),
            .wdata   (wdata[port]),
            .bvalid  (bvalid[port]),
            .bready  (bready[port]),
            .bresp   (bresp[port])
        );
    end

    // CLOCK GENERATORS
    // Start offsets keep the three clocks out of phase with each other.
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 1.0;
        clk_drive_delay = clk_period_ns / 10.0;
        fork
            begin
                #0.213;
                forever #(clk_period_ns / 2.0) clk = ~clk;
            end
            begin
                #1.377;
                forever #2.5 pclk = ~pclk;
            end
            begin
                #3.791;
                forever begin
                    #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
                    #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
                    if (tck_stretch_ns > 0.0) begin
                        #(tck_stretch_ns);
                        tck_stretch_ns = 0.0;
                    end
                end
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    longint tck_count = 0;

    always @(posedge tck)
        tck_count <= tck_count + 1;

    // BENCH STATE
    // A command may wait for an earlier crossing to end. No bound is specified,
    // so the bench allows the 40 cycles given for BUFFER_LIMIT and a margin.
    localparam int COMMAND_CYCLES = 48;

    string       test_name = "";
    int unsigned seed = 1;
    pbc_random   random = new(32'd1);
    bit          monitors_on = 1'b0;
    bit          ready_allowed = 1'b0;     // patch_ready may be high
    bit          flush_waiting = 1'b0;
    logic [31:0] irq_enable_shadow = '0;
    longint      watchdog_ns = 200000;
    int          last_blocks_used = 0;
    longint      test_start_ns = 0;

    // Shadow of the programmed registers
    int          reg_tiles_x = 0;
    int          reg_tiles_y = 0;
    logic [25:0] reg_buffer_base = '0;
    int          reg_limit = 0;
    logic [17:0] reg_dir_base = '0;

    // Patch generation
    int          next_patch = 0;
    int          domain_first = 0;
    int          domain_count = 1;

    // PORT MONITORS
    int rst_low_clk = 0;
    int presetn_low_pclk = 0;
    int trst_low_tck = 0;
    int power_low_clk = 0;
    bit irq_last = 1'b0;

    always @(posedge clk) begin
        rst_low_clk = rst_n ? 0 : rst_low_clk + 1;
        power_low_clk = (!rst_n && !presetn) ? power_low_clk + 1 : 0;
        if (monitors_on) begin
            if ($isunknown(patch_ready))
                fail("patch_ready unknown");
            if (rst_low_clk >= 3 && patch_ready !== 1'b0)
                fail("patch_ready high while rst_n is asserted");
            if (!ready_allowed && patch_ready === 1'b1)
                fail("patch_ready high while no frame is open");
        end
        if (power_low_clk >= 20)
            for (int port = 0; port < 4; port++)
                if (awvalid[port] !== 1'b0 || wvalid[port] !== 1'b0)
                    fail($sformatf("port %0d: a write stays valid through a power-on reset", port));
    end

    always @(posedge pclk) begin
        presetn_low_pclk = presetn ? 0 : presetn_low_pclk + 1;
        if (monitors_on) begin
            if (presetn_low_pclk >= 3 && apb_pready !== 1'b0)
                fail("apb_pready high while presetn is asserted");
            if (presetn_low_pclk >= 4 && apb_irq !== 1'b0)
                fail("apb_irq high while presetn is asserted");
            if (presetn && presetn_low_pclk == 0 && $isunknown(apb_irq))
                fail("apb_irq unknown");
        end
        // A flush is done only when every response is back
        if (flush_waiting && apb_irq === 1'b1 && !irq_last && irq_enable_shadow == IRQ_FLUSH_DONE)
            for (int port = 0; port < 4; port++)
                if (axi_outstanding[port] != 0 || axi_half_pending[port] != 0)
                    fail($sformatf("FLUSH_DONE raised with %0d responses and %0d halves pending on port %0d",
                                   axi_outstanding[port], axi_half_pending[port], port));
        irq_last = apb_irq === 1'b1;
    end

    always @(posedge tck) begin
        trst_low_tck = trst_n ? 0 : trst_low_tck + 1;
        if (monitors_on && trst_low_tck >= 3 && tdo !== 1'b0)
            fail("tdo not low while trst_n is asserted");
    end

    // WATCHDOG
    initial begin
        #1;
        while ($time < test_start_ns + watchdog_ns)
            #1000;
        fail($sformatf("watchdog: test %s still running at %0d ns", test_name, $time));
        finish_bench();
    end

    task automatic finish_bench();
        $display("FIGURE cycles %0d", cycle);
        $display("[%0t] test %s: %0d clk cycles, %0d patches accepted, %0d entries, %0d checks failed",
                 $time, test_name, cycle, source.accepted, model.stat_entries, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failed checks, first: %s", test_name, error_count, first_error);
        $finish;
    endtask

    // WAITING
    task automatic clk_cycles(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic pclk_cycles(int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    task automatic tck_cycles(int cycles);
        repeat (cycles) @(posedge tck);
    endtask

    // RESETS
    // Every reset is asserted and released between clock edges.
    task automatic power_on(int clk_length = 100);
        monitors_on = 1'b0;
        axi_checks_on = 1'b0;
        axi_power_reset = 1'b1;
        ready_allowed = 1'b0;
        tap.check_tdo = 1'b0;
        #0.31;
        rst_n = 1'b0;
        presetn = 1'b0;
        trst_n = 1'b0;
        tap.reset_state(1'b1);
        clk_cycles(clk_length);
        tck_cycles(4);
        if (patch_ready !== 1'b0 || apb_pready !== 1'b0 || tdo !== 1'b0)
            fail($sformatf("in power-on reset: patch_ready %b, apb_pready %b, tdo %b", patch_ready,
                           apb_pready, tdo));
        #0.43;
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        tap.reset_state(1'b0);
        axi_power_reset = 1'b0;
        clear_frame_state();
        clk_cycles(1);
        axi_checks_on = 1'b1;
        monitors_on = 1'b1;
        reset_shadow();
        tap_settle();
    endtask

    function automatic void clear_frame_state();
        frame_state = FRAME_CLOSED;
        ready_allowed = 1'b0;
        source.check_timing = 1'b0;
        source.drop_all();
    endfunction

    function automatic void reset_shadow();
        reg_tiles_x = 0;
        reg_tiles_y = 0;
        reg_buffer_base = '0;
        reg_limit = 0;
        reg_dir_base = '0;
        irq_enable_shadow = '0;
    endfunction

    // rst_n alone; the frame in progress is lost
    task automatic core_reset(int clk_length);
        #0.29;
        rst_n = 1'b0;
        source.check_timing = 1'b0;
        if (frame_state != FRAME_CLOSED)
            frame_state = FRAME_LOST;
        clk_cycles(3);
        ready_allowed = 1'b0;
        source.drop_all();
        clk_cycles(clk_length - 3);
        #0.37;
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(int pclk_length);
        #0.53;
        presetn = 1'b0;
        pclk_cycles(pclk_length);
        #0.41;
        presetn = 1'b1;
        reset_shadow();
    endtask

    task automatic tap_reset(int tck_length);
        tap.check_tdo = 1'b0;
        @(negedge tck);
        #1.3;
        trst_n = 1'b0;
        tap.reset_state(1'b1);
        tck_cycles(tck_length);
        #2.9;
        trst_n = 1'b1;
        tap.reset_state(1'b0);
    endtask

    // tms is ignored on the first two tck edges after the release and sampled
    // from the third, so the first access holds it high on those two edges and
    // then enters Run-Test/Idle.
    task automatic tap_settle();
        bit unused;
        tap.step(1'b1, 1'b0, unused);
        tap.step(1'b1, 1'b0, unused);
        tap.check_tdo = 1'b1;
        tap.idle(1);
    endtask

    // REGISTER ACCESS
    task automatic configure(int tiles_x, int tiles_y, logic [25:0] buffer_base, int limit,
                           logic [17:0] dir_base);
        apb.write(REG_TILES, {17'd0, 7'(tiles_y), 1'b0, 7'(tiles_x)});
        apb.write(REG_BUFFER_BASE, {buffer_base, 6'd0});
        apb.write(REG_BUFFER_LIMIT, {14'd0, 18'(limit)});
        apb.write(REG_DIR_BASE, {dir_base, 14'd0});
        reg_tiles_x = tiles_x;
        reg_tiles_y = tiles_y;
        reg_buffer_base = buffer_base;
        reg_limit = limit;
        reg_dir_base = dir_base;
        apb.expect_read(REG_TILES, {17'd0, 7'(tiles_y), 1'b0, 7'(tiles_x)}, 32'h7F7F, "TILES");
        apb.expect_read(REG_BUFFER_LIMIT, {14'd0, 18'(limit)}, 32'h3FFFF, "BUFFER_LIMIT");
    endtask

    task automatic set_irq_enable(logic [31:0] mask);
        apb.write(REG_IRQ_ENABLE, mask);
        irq_enable_shadow = mask;
    endtask

    task automatic set_limit(int limit);
        apb.write(REG_BUFFER_LIMIT, {14'd0, 18'(limit)});
        reg_limit = limit;
        // Blocks granted under a higher limit stay valid when it is lowered
        if ((frame_state == FRAME_OPEN || frame_state == FRAME_FLUSHING) && limit > model.frame_limit)
            model.frame_limit = limit;
    endtask

    task automatic read_status(output logic [31:0] status);
        apb.read(REG_STATUS, status);
    endtask

    // Poll a register until (value & mask) == want
    task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] want,
                                 int timeout_clk, string what, output logic [31:0] value,
                                 input int gap_pclk = 8);
        longint limit_cycle;
        limit_cycle = cycle + timeout_clk;
        forever begin
            apb.read(address, value);
            if ((value & mask) == want)
                return;
            if (cycle > limit_cycle) begin
                fail($sformatf("%s: register 0x%03h still 0x%08h after %0d cycles", what, address,
                               value, timeout_clk));
                return;
            end
            pclk_cycles(gap_pclk);
        end
    endtask

    // Read STATUS back to back while the core walks a command or reset. Each
    // read must show FRAME_OPEN, BUSY and CONFIG_LOADED as one of the states of
    // the path, at or after the last one read, and the walk ends at the last state.
    task automatic follow_status(logic [2:0] path [$], int timeout_clk, string what,
                                 output logic [2:0] reads [$], output realtime read_times [$]);
        logic [31:0] value;
        longint      limit_cycle;
        int          place;
        int          found;
        string       states;

        states = "";
        foreach (path[index])
            states = {states, (index == 0) ? "" : " ", $sformatf("%03b", path[index])};
        reads.delete();
        read_times.delete();
        limit_cycle = cycle + timeout_clk;
        place = 0;
        forever begin
            read_times.push_back($realtime);
            apb.read(REG_STATUS, value);
            reads.push_back(value[2:0]);
            found = -1;
            for (int index = place; index < path.size() && found < 0; index++)
                if (path[index] == value[2:0])
                    found = index;
            if (found < 0) begin
                fail($sformatf("%s: STATUS reads 0x%08h after %03b, not on the path %s", what, value,
                               path[place], states));
                return;
            end
            place = found;
            if (place == path.size() - 1)
                return;
            if (cycle > limit_cycle) begin
                fail($sformatf("%s: STATUS still 0x%08h after %0d cycles, path %s", what, value,
                               timeout_clk, states));
                return;
            end
        end
    endtask

    function automatic int count_reads(logic [2:0] reads [$], logic [2:0] state);
        int count;
        count = 0;
        foreach (reads[index])
            if (reads[index] == state)
                count++;
        return count;
    endfunction

    task automatic wait_irq_status(logic [31:0] mask, int timeout_clk, string what,
                                   output logic [31:0] value);
        longint limit_cycle;
        limit_cycle = cycle + timeout_clk;
        forever begin
            apb.read(REG_IRQ_STATUS, value);
            if ((value & mask) != 0)
                break;
            if (cycle > limit_cycle) begin
                fail($sformatf("%s: IRQ_STATUS still 0x%08h after %0d cycles", what, value,
                               timeout_clk));
                return;
            end
            for (int i = 0; i < 24 && apb_irq !== 1'b1; i++)
                @(posedge pclk);
        end
        pclk_cycles(2);
        if (((value & irq_enable_shadow) != 0) && apb_irq !== 1'b1)
            fail($sformatf("%s: IRQ_STATUS 0x%08h under IRQ_ENABLE 0x%08h but apb_irq low", what,
                           value, irq_enable_shadow));
    endtask

    task automatic clear_irq(logic [31:0] mask);
        apb.write(REG_IRQ_STATUS, mask);
    endtask

    // FRAMES
    task automatic start_frame();
        logic [31:0] status;
        model.begin_frame(reg_tiles_x, reg_tiles_y, reg_buffer_base, reg_dir_base, reg_limit);
        frame_state = FRAME_OPEN;
        ready_allowed = 1'b1;
        if (source.idle())
            next_patch = random.range(0, 1000);
        apb.write(REG_CTRL, CTRL_START);
        apb.read(REG_STATUS, status);
        if (!(status & STATUS_BUSY))
            fail($sformatf("STATUS 0x%08h right after START, want BUSY", status));
        wait_register(REG_STATUS, STATUS_FRAME_OPEN | STATUS_BUSY | STATUS_CONFIG_LOADED,
                      STATUS_FRAME_OPEN | STATUS_CONFIG_LOADED, 3000, "frame open after START", status);
    endtask

    // Close the frame, wait for FLUSH_DONE, decode every tile
    task automatic flush_frame(int timeout_clk = 100000);
        flush_begin();
        flush_finish(timeout_clk);
    endtask

    task automatic flush_begin();
        logic [31:0] value;
        source.check_timing = 1'b0;
        frame_state = FRAME_FLUSHING;
        model.flush_issued = 1'b1;
        flush_waiting = 1'b1;
        apb.write(REG_CTRL, CTRL_FLUSH);
        fork
            begin
                clk_cycles(COMMAND_CYCLES);
                ready_allowed = 1'b0;
                source.drop_all();
            end
            begin
                apb.read(REG_STATUS, value);
                if ((value & (STATUS_BUSY | STATUS_FRAME_OPEN)) != (STATUS_BUSY | STATUS_FRAME_OPEN))
                    fail($sformatf("STATUS 0x%08h right after FLUSH, want FRAME_OPEN and BUSY", value));
            end
        join
    endtask

    task automatic flush_finish(int timeout_clk);
        logic [31:0] value;
        wait_irq_status(IRQ_FLUSH_DONE, timeout_clk, "flush", value);
        flush_waiting = 1'b0;
        for (int port = 0; port < 4; port++)
            if (axi_outstanding[port] != 0 || axi_half_pending[port] != 0)
                fail($sformatf("FLUSH_DONE read with %0d responses pending on port %0d",
                               axi_outstanding[port], port));
        clear_irq(IRQ_FLUSH_DONE);
        frame_state = FRAME_CLOSED;
        apb.expect_read(REG_STATUS, 32'h0, STATUS_FRAME_OPEN | STATUS_BUSY, "STATUS after FLUSH_DONE");
        apb.read(REG_BLOCKS_USED, value);
        last_blocks_used = int'(value[17:0]);
        if (int'(value[17:0]) > model.frame_limit)
            fail($sformatf("BLOCKS_USED %0d above the limit %0d", value[17:0], model.frame_limit));
        model.check_frame(int'(value[17:0]));
    endtask

    task automatic wait_source_idle(int timeout_clk);
        longint limit_cycle;
        limit_cycle = cycle + timeout_clk;
        while (!source.idle()) begin
            if (cycle > limit_cycle) begin
                fail($sformatf("%0d patches still waiting after %0d cycles (patch_ready stuck low)",
                               source.queue.size(), timeout_clk));
                source.drop_all();
                return;
            end
            @(posedge clk);
        end
    endtask

    // PATCH GENERATION
    task automatic queue_patch(int x0, int y0, int x1, int y1, int first, int count);
        source.push(make_patch(next_patch, first, count, x0, y0, x1, y1));
        next_patch++;
    endtask

    // Domain values that move a little or jump, to spread the code classes
    function automatic void step_domain(int jump_percent);
        if (random.chance(jump_percent)) begin
            domain_first = random.range(0, 1023);
            domain_count = random.range(0, 1023);
        end else if (random.chance(50)) begin
            domain_first = (domain_first + random.range(-3, 3)) & 1023;
            domain_count = (domain_count + random.range(-3, 3)) & 1023;
        end
    endfunction

    function automatic void random_box(int tiles_x, int tiles_y, int max_width, int max_height,
                                       output int x0, output int y0, output int x1, output int y1);
        int width;
        int height;
        width = random.range(1, (max_width < tiles_x) ? max_width : tiles_x);
        height = random.range(1, (max_height < tiles_y) ? max_height : tiles_y);
        x0 = random.range(0, tiles_x - width);
        y0 = random.range(0, tiles_y - height);
        x1 = x0 + width - 1;
        y1 = y0 + height - 1;
    endfunction

    task automatic random_traffic(int patches, int max_width, int max_height, int jump_percent,
                                  int skip_percent);
        int x0;
        int y0;
        int x1;
        int y1;
        int tiles_x;
        int tiles_y;
        // Patches queued ahead of a START follow the registers, later ones the open frame
        tiles_x = (frame_state == FRAME_OPEN) ? model.frame_tiles_x : reg_tiles_x;
        tiles_y = (frame_state == FRAME_OPEN) ? model.frame_tiles_y : reg_tiles_y;
        for (int i = 0; i < patches; i++) begin
            random_box(tiles_x, tiles_y, max_width, max_height, x0, y0, x1, y1);
            step_domain(jump_percent);
            if (random.chance(skip_percent))
                next_patch += random.range(1, 80);
            queue_patch(x0, y0, x1, y1, domain_first, domain_count);
        end
    endtask

    // Normal L2: always ready, short responses
    function automatic void l2_ideal();
        for (int port = 0; port < 4; port++) begin
            axi_aw_ready_percent[port] = 100;
            axi_w_ready_percent[port] = 100;
            axi_aw_stall_from[port] = 0;
            axi_aw_stall_to[port] = 0;
            axi_w_stall_from[port] = 0;
            axi_w_stall_to[port] = 0;
            axi_b_latency_min[port] = 1;
            axi_b_latency_max[port] = 4;
            axi_error_percent[port] = 0;
            axi_okay_kind[port] = 0;
            axi_aw_toggle[port] = -1;
            axi_w_toggle[port] = -1;
            axi_b_hold[port] = 1'b0;
        end
    endfunction

    function automatic void l2_random(int ready_low, int ready_high, int latency_max);
        for (int port = 0; port < 4; port++) begin
            axi_aw_ready_percent[port] = random.range(ready_low, ready_high);
            axi_w_ready_percent[port] = random.range(ready_low, ready_high);
            axi_b_latency_min[port] = 1;
            axi_b_latency_max[port] = latency_max;
            axi_okay_kind[port] = 2;
        end
    endfunction

    // A short frame of random traffic, flushed and decoded
    task automatic short_frame(int patches);
        start_frame();
        random_traffic(patches, 4, 4, 20, 5);
        wait_source_idle(20000);
        flush_frame();
    endtask

    // TAP
    task automatic read_idcode(output logic [31:0] idcode);
        logic [63:0] data;
        tap.load_ir(IR_IDCODE);
        tap.shift_dr(32, 64'h0, data);
        idcode = data[31:0];
    endtask

    task automatic check_idcode(string what);
        logic [31:0] idcode;
        read_idcode(idcode);
        if (idcode !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE 0x%08h, want 0x%08h", what, idcode, IDCODE_VALUE));
    endtask

    // IDCODE is the data register selected by a reset, without an IR scan
    task automatic check_reset_dr(string what);
        logic [63:0] data;
        tap.shift_dr(32, 64'h0, data);
        if (data[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: DR after reset shifts 0x%08h, want IDCODE 0x%08h", what, data[31:0],
                           IDCODE_VALUE));
    endtask

    // BIST RESULTS
    // Each slice holds four two-port register files (fail bits 5s to 5s + 3)
    // and one single-port head memory (fail bit 5s + 4).
    localparam int TWO_PORT_MEMORIES = 4 * SLICES;
    localparam int ONE_PORT_MEMORIES = SLICES;
    localparam int MEMORY_PORTS = 2 * TWO_PORT_MEMORIES + ONE_PORT_MEMORIES;

    // A run ends when done rises on this clk edge, counted from the edge on
    // which the core's synchronizer first takes the start request
    localparam int MBIST_RUN_CYCLES = 2578;

    longint  mbist_start_tck = 0;
    realtime mbist_done_ns = 0.0;

    task automatic mbist_start();
        logic [63:0] data;
        tap.load_ir(IR_MBIST_CTRL);
        tap.shift_dr(1, 64'h1, data);
        mbist_start_tck = tck_count;
        if (data[0] !== 1'b0)
            fail("MBIST_CTRL captures 1, want 0");
    endtask

    // One line per run for the log. The tck count runs from the MBIST_CTRL
    // update to the status scan that read done, so it includes the polling.
    task automatic mbist_report(string what, logic [40:0] status, logic [39:0] want_fail,
                                string end_note = "");
        string verdict;
        verdict = (status[0] === 1'b1 && status[40:1] === want_fail) ? "as expected" : "MISMATCH";
        $display("MBIST test=%s, %s: memories %0d (%0d two-port, %0d single-port), ports %0d (both ports of each two-port), tck %0d, MBIST_STATUS 0x%011h, done %0b, fail bits 0x%010h, want 0x%010h, %s%s",
                 test_name, what, MEMORIES, TWO_PORT_MEMORIES, ONE_PORT_MEMORIES, MEMORY_PORTS,
                 tck_count - mbist_start_tck, status, status[0], status[40:1], want_fail, verdict,
                 end_note);
    endtask

    task automatic mbist_status(output logic [40:0] status);
        logic [63:0] data;
        tap.load_ir(IR_MBIST_STATUS);
        tap.shift_dr(41, 64'h0, data);
        status = data[40:0];
    endtask

    // MBIST_STATUS with done as the TAP's synchronizer takes it on a tck edge
    // at sample_ns. The capture of a DR scan reads the second stage, which
    // holds what the first stage took on the scan's first edge, so the low
    // phase of tck ahead of that edge is stretched to place it. The IR must
    // hold MBIST_STATUS already.
    task automatic mbist_sample_status(realtime sample_ns, output logic [40:0] status);
        logic [63:0] data;
        @(posedge tck);
        if (sample_ns - $realtime < TCK_PERIOD_NS) begin
            fail($sformatf("BIST end check: %0.3f ns is too close to schedule a tck edge", sample_ns));
            status = 'x;
            return;
        end
        while (sample_ns - $realtime >= 2.0 * TCK_PERIOD_NS)
            @(posedge tck);
        tck_stretch_ns = sample_ns - $realtime - TCK_PERIOD_NS;
        tap.shift_dr(41, 64'h0, data);
        status = data[40:0];
    endtask

    task automatic mbist_wait(int timeout_tck, output logic [40:0] status);
        int waited;
        waited = 0;
        forever begin
            mbist_status(status);
            if (status[0] === 1'b1)
                return;
            if (waited > timeout_tck) begin
                fail($sformatf("MBIST not done after %0d tck, status 0x%011h", waited, status));
                return;
            end
            tap.idle(20);
            waited += 80;
        end
    endtask

    // Start a run, check that it is running, check the clk edge on which it
    // ends and compare the 40 fail bits. A run judges one side of that edge:
    // half a clk period before it, done must still be 0, and half a period
    // after it, done must be 1.
    task automatic mbist_run(logic [39:0] want_fail, string what, bit after_end);
        logic [40:0] status;
        logic [31:0] value;
        string       side;
        mbist_start();

        // The request rises on the next tck edge and the first stage takes it on the clk edge after
        @(posedge tck);
        @(posedge clk);
        mbist_done_ns = $realtime + MBIST_RUN_CYCLES * clk_period_ns;

        tap.idle(2);
        mbist_status(status);
        if (status !== '0)
            fail($sformatf("%s: MBIST_STATUS 0x%011h during the run, want 0", what, status));
        apb.read(REG_STATUS, value);
        if ((value & (STATUS_BUSY | STATUS_FRAME_OPEN)) != STATUS_BUSY)
            fail($sformatf("%s: STATUS 0x%08h during the run, want BUSY and no FRAME_OPEN", what, value));

        side = after_end ? "after" : "before";
        mbist_sample_status(mbist_done_ns + (after_end ? 0.5 : -0.5) * clk_period_ns, status);
        if (status[0] !== after_end)
            fail($sformatf("%s: done %b half a clk cycle %s edge %0d of the run, want %b", what,
                           status[0], side, MBIST_RUN_CYCLES, after_end));
        if (status[0] !== 1'b1)
            mbist_wait(4000, status);
        mbist_report(what, status, want_fail,
                     $sformatf(", end checked half a clk cycle %s edge %0d", side, MBIST_RUN_CYCLES));
        if (status[0] === 1'b1 && status[40:1] !== want_fail)
            fail($sformatf("%s: MBIST fail bits 0x%010h, want 0x%010h", what, status[40:1],
                           want_fail));
    endtask

    // MODEL CASES
    // A case holds the patch list of a frame and, per tile, the model's block
    // count, tail word, tail bits and number of entries.
    logic [127:0] case_patches [0:4095];
    logic [63:0]  case_tiles [0:4095];

    task automatic run_model_case(string name);
        logic [127:0] header;
        logic [63:0]  record;
        logic [63:0]  directory;
        int           patches;
        int           walk_total;
        int           entries_total;
        int           tiles;
        int           blocks;
        int           key;
        int           slice;
        int           local_tile;

        for (int i = 0; i < 4096; i++) begin
            case_patches[i] = '0;
            case_tiles[i] = '0;
        end
        $readmemh({"tests/cases/", name, ".hex"}, case_patches);
        $readmemh({"tests/cases/", name, "_dir.hex"}, case_tiles);
        header = case_patches[0];
        if (header[127:96] !== 32'h5054_4348 || case_tiles[0][63:48] !== 16'h4449) begin
            fail($sformatf("model case %s could not be read", name));
            return;
        end
        patches = int'(header[31:16]);

        configure(int'(header[6:0]), int'(header[14:8]), 26'h0C0_0000, 60000, 18'h0C800);
        start_frame();
        walk_total = 0;
        for (int i = 1; i <= patches; i++) begin
            source.push(case_patches[i]);
            walk_total += patch_walk(case_patches[i]);
        end
        if (walk_total != int'(header[95:64]))
            fail($sformatf("model case %s: %0d walk cycles by the bench, %0d by the model", name,
                           walk_total, header[95:64]));
        wait_source_idle(40000);
        flush_frame();
        if (source.accepted == 0)
            return;

        entries_total = 0;
        for (int t = 0; t < ALL_TILES; t++)
            entries_total += model.expected[t].size();
        if (entries_total != int'(header[63:32]))
            fail($sformatf("model case %s: %0d entries by the bench, %0d by the model", name,
                           entries_total, header[63:32]));
        tiles = int'(case_tiles[0][15:0]);
        blocks = 0;
        if (tiles != model.tiles_with_entries())
            fail($sformatf("model case %s: %0d tiles with entries, the model has %0d", name,
                           model.tiles_with_entries(), tiles));
        for (int i = 1; i <= tiles; i++) begin
            record = case_tiles[i];
            local_tile = int'(record[7:0]);
            slice = int'(record[11:8]);
            key = slice * TILES_PER_SLICE + local_tile;
            blocks += int'(record[47:24]);
            directory = model.image.exists(model.directory_address(slice, local_tile)) ?
                        model.image[model.directory_address(slice, local_tile)] : '0;
            if (int'(directory[35:18]) != int'(record[47:24]) ||
                int'(directory[38:36]) != int'(record[15:12]) ||
                int'(directory[45:40]) != int'(record[23:16]) ||
                model.expected[key].size() != int'(record[63:48]))
                fail($sformatf("model case %s slice %0d tile %0d: count %0d word %0d bits %0d entries %0d, model %0d %0d %0d %0d",
                               name, slice, local_tile, directory[35:18], directory[38:36],
                               directory[45:40], model.expected[key].size(), record[47:24],
                               record[15:12], record[23:16], record[63:48]));
        end
        if (blocks != int'(case_tiles[0][39:16]))
            fail($sformatf("model case %s: tile records add to %0d blocks, header %0d", name, blocks,
                           case_tiles[0][39:16]));
        $display("model case %s: %0d patches, %0d tiles compared", name, patches, tiles);
    endtask

    // TESTS
    // WORKLOAD
    // One 8-tile patch (8x1 or 1x8) offered every cycle in an 8x8 region that
    // moves over the screen. Each patch takes the domain values that keep the
    // running mean code length nearest 27.75 bits.
    task automatic test_workload();
        localparam int PATCHES = 3000;
        localparam int WINDOW_FIRST = 300;
        localparam int WINDOW_LAST = PATCHES - 200;
        bit     shadow_started [ALL_TILES];
        int     shadow_patch [ALL_TILES];
        int     shadow_first [ALL_TILES];
        int     shadow_count [ALL_TILES];
        int     keys [8];
        int     region_x;
        int     region_y;
        int     x0;
        int     y0;
        int     x1;
        int     y1;
        int     near_first;
        int     near_count;
        int     far_first;
        int     far_count;
        int     bits_near;
        int     bits_far;
        int     dp;
        longint total_bits;
        longint total_entries;
        real    target;
        real    mean_near;
        real    mean_far;
        longint window_start_ns;
        longint window_end_ns;
        real    entries_per_cycle;

        watchdog_ns = 60000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(64, 32, 26'h004_0000, 100000, 18'h00800);
        start_frame();
        while (patch_ready !== 1'b1)
            @(posedge clk);
        source.check_timing = 1'b1;

        for (int t = 0; t < ALL_TILES; t++) begin
            shadow_started[t] = 1'b0;
            shadow_patch[t] = 0;
            shadow_first[t] = 0;
            shadow_count[t] = 0;
        end
        total_bits = 0;
        total_entries = 0;
        target = 27.75;
        region_x = 0;
        region_y = 0;
        near_first = 100;
        near_count = 40;

        for (int i = 0; i < PATCHES; i++) begin
            if (i % 48 == 0) begin
                region_x = 8 * random.range(0, 7);
                region_y = 8 * random.range(0, 3);
            end
            if (random.chance(50)) begin
                x0 = region_x;
                x1 = region_x + 7;
                y0 = region_y + random.range(0, 7);
                y1 = y0;
            end else begin
                x0 = region_x + random.range(0, 7);
                x1 = x0;
                y0 = region_y;
                y1 = region_y + 7;
            end
            for (int n = 0; n < 8; n++)
                keys[n] = (x0 == x1) ? model.tile_key(x0, y0 + n) : model.tile_key(x0 + n, y0);

            near_first = (near_first + random.range(-1, 1)) & 1023;
            near_count = (near_count + random.range(-1, 1)) & 1023;
            far_first = random.range(0, 1023);
            far_count = random.range(0, 1023);
            bits_near = 0;
            bits_far = 0;
            for (int n = 0; n < 8; n++) begin
                dp = (next_patch - shadow_patch[keys[n]]) & 32'h3FFFF;
                bits_near += code_length(pick_class(shadow_started[keys[n]], dp,
                                                    near_first - shadow_first[keys[n]],
                                                    near_count - shadow_count[keys[n]]));
                bits_far += code_length(pick_class(shadow_started[keys[n]], dp,
                                                   far_first - shadow_first[keys[n]],
                                                   far_count - shadow_count[keys[n]]));
            end
            mean_near = real'(total_bits + bits_near) / real'(total_entries + 8);
            mean_far = real'(total_bits + bits_far) / real'(total_entries + 8);
            if ((mean_far - target) * (mean_far - target) < (mean_near - target) * (mean_near - target)) begin
                near_first = far_first;
                near_count = far_count;
                total_bits += bits_far;
            end else begin
                total_bits += bits_near;
            end
            total_entries += 8;
            for (int n = 0; n < 8; n++) begin
                shadow_started[keys[n]] = 1'b1;
                shadow_patch[keys[n]] = next_patch;
                shadow_first[keys[n]] = near_first;
                shadow_count[keys[n]] = near_count;
            end
            queue_patch(x0, y0, x1, y1, near_first, near_count);
        end

        while (source.accepted < WINDOW_FIRST)
            @(posedge clk);
        source.window_open = 1'b1;
        window_start_ns = $time;
        while (source.accepted < WINDOW_LAST && cycle < 40000)
            @(posedge clk);
        source.window_open = 1'b0;
        window_end_ns = $time;
        wait_source_idle(20000);
        flush_frame();

        entries_per_cycle = real'(source.window_tiles) / real'(source.window_cycles);
        $display("workload window: %0d tiles in %0d cycles, %0d cycles with patch_ready low overall",
                 source.window_tiles, source.window_cycles, source.ready_low_cycles);
        $display("code classes: C0 %0d, C1 %0d, C2 %0d, C3 %0d", model.stat_class[0], model.stat_class[1],
                 model.stat_class[2], model.stat_class[3]);
        $display("FIGURE entries_per_cycle %0.3f", entries_per_cycle);
        $display("FIGURE code_bits_mean %0.3f", real'(model.stat_code_bits) / real'(model.stat_entries));
        $display("FIGURE workload_window_start_ns %0d", window_start_ns);
        $display("FIGURE workload_window_end_ns %0d", window_end_ns);
        $display("entry latency: wait in the input register measured at the ports, plus %0d pipeline edges",
                 source.PIPELINE_EDGES);
        $display("FIGURE entry_latency_max_cycles %0d", source.latency_max);
    endtask

    // HAZARDS
    task automatic same_tile_run(int x, int y, int entries);
        for (int i = 0; i < entries; i++) begin
            if (random.chance(60))
                next_patch += random.range(0, 3);
            if (random.chance(30))
                step_domain(random.chance(30) ? 100 : 0);
            queue_patch(x, y, x, y, domain_first, domain_count);
        end
    endtask

    task automatic tile_cycle(int x [4], int y [4], int length, int rounds);
        for (int r = 0; r < rounds; r++)
            for (int n = 0; n < length; n++) begin
                if (random.chance(40))
                    step_domain(25);
                if (random.chance(30))
                    next_patch += random.range(1, 3);
                queue_patch(x[n], y[n], x[n], y[n], domain_first, domain_count);
            end
    endtask

    // Each row of eight tiles takes two entries with one domain range, a patch
    // distance of 2^k + 1 to 2^k + 4 apart for k = 2 to 17, so that every distance
    // bit alone meets the class limits. The first entries go in falling k, so the
    // second ones come in rising patch order.
    task automatic distance_sweep(int x0, int y0);
        int base;
        base = next_patch;
        step_domain(100);
        for (int k = 17; k >= 2; k--) begin
            next_patch = base + 17 - k;
            queue_patch(x0, y0 + k - 2, x0 + 7, y0 + k - 2, domain_first, domain_count);
        end
        for (int k = 2; k <= 17; k++) begin
            next_patch = base + 17 - k + (1 << k) + 1 + k % 4;
            queue_patch(x0, y0 + k - 2, x0 + 7, y0 + k - 2, domain_first, domain_count);
        end
    endtask

    task automatic test_hazards();
        int xs [4];
        int ys [4];
        int x0;
        int y0;
        int width;
        int height;
        int shapes [12][2] = '{'{2, 2}, '{3, 2}, '{2, 3}, '{4, 2}, '{2, 4}, '{3, 3}, '{8, 1},
                               '{1, 8}, '{8, 2}, '{5, 5}, '{1, 12}, '{7, 1}};

        watchdog_ns = 60000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(40, 20, 26'h010_0000, 20000, 18'h01800);
        start_frame();
        while (patch_ready !== 1'b1)
            @(posedge clk);
        source.check_timing = 1'b1;

        // A-B-C on one tile through word and block fills
        same_tile_run(5, 3, 240);

        // X-Y-X and X-Y-Z-X within one slice, and across neighbouring slices
        xs = '{2, 10, 0, 0};
        ys = '{4, 4, 0, 0};
        tile_cycle(xs, ys, 2, 60);
        xs = '{3, 11, 19, 0};
        ys = '{9, 9, 9, 0};
        tile_cycle(xs, ys, 3, 50);
        xs = '{6, 7, 6, 0};
        ys = '{6, 6, 7, 0};
        tile_cycle(xs, ys, 3, 30);
        xs = '{20, 28, 20, 36};
        ys = '{15, 15, 16, 15};
        tile_cycle(xs, ys, 4, 30);

        // Random same-tile bursts between small patches
        for (int burst = 0; burst < 60; burst++) begin
            same_tile_run(random.range(0, 39), random.range(0, 19), random.range(2, 12));
            random_traffic(random.range(0, 3), 2, 2, 30, 0);
        end

        // Columns and small boxes
        for (int i = 0; i < 120; i++) begin
            if (random.chance(50)) begin
                height = random.range(1, 20);
                x0 = random.range(0, 39);
                y0 = random.range(0, 20 - height);
                step_domain(30);
                queue_patch(x0, y0, x0, y0 + height - 1, domain_first, domain_count);
            end else begin
                width = shapes[i % 12][0];
                height = shapes[i % 12][1];
                x0 = random.range(0, 40 - width);
                y0 = random.range(0, 20 - height);
                step_domain(30);
                queue_patch(x0, y0, x0 + width - 1, y0 + height - 1, domain_first, domain_count);
            end
            // Let the word buffers drain now and then, to stay below the port bandwidth
            if (i % 16 == 15)
                same_tile_run(random.range(0, 39), random.range(0, 19), 8);
        end

        // Rows of 17 to 24 tiles: the last walk cycle follows a cycle with 9 to 16 left
        for (int i = 0; i < 16; i++) begin
            width = 17 + i % 8;
            x0 = random.range(0, 40 - width);
            y0 = random.range(0, 19);
            step_domain(30);
            queue_patch(x0, y0, x0 + width - 1, y0, domain_first, domain_count);
            queue_patch(x0, y0, x0, y0, domain_first, domain_count);
            if (i % 4 == 3)
                same_tile_run(random.range(0, 39), random.range(0, 19), 8);
        end

        // Patch distances at each power of two
        distance_sweep(random.range(0, 32), random.range(0, 4));

        wait_source_idle(20000);
        $display("acceptance timing: %0d patches, %0d misses, %0d taken before the previous walk ended",
                 source.accepted, source.timing_misses, source.early_accepts);
        flush_frame();
        run_model_case("hazards");
    endtask

    // ROW SWEEP
    task automatic test_rowsweep();
        watchdog_ns = 60000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(64, 8, 26'h020_0000, 30000, 18'h02800);
        start_frame();

        // One row, every tile taking the same entries, so the whole row fills blocks together
        for (int pass = 0; pass < 54; pass++) begin
            step_domain(100);
            for (int x = 0; x < 64; x += 8)
                queue_patch(x, 3, x + 7, 3, domain_first, domain_count);
        end

        // Every tile of the screen in step
        for (int pass = 0; pass < 36; pass++) begin
            step_domain((pass % 3 == 0) ? 100 : 0);
            for (int y = 0; y < 8; y++)
                for (int x = 0; x < 64; x += 8)
                    queue_patch(x, y, x + 7, y, domain_first, domain_count);
        end

        wait_source_idle(40000);
        flush_frame();
        run_model_case("rowsweep");
    endtask

    // EVEN SWEEP
    // Passes of equal boxes, aligned to their width from column 0 and row 0.
    // Every tile of a box sees the same patch distance and, after the first
    // pass, only C2 codes, so the tiles of a slice fill their words in step
    // unless the start offsets spread them.
    localparam int EVEN_PASSES = 20;
    localparam int EVEN_MEASURED_FROM = 2;
    localparam real EVEN_MIN_RATE = 7.6;

    typedef struct {
        int width;
        int height;
    } box_shape_t;

    real   even_rate_min = 0.0;
    string even_rate_min_where = "";

    task automatic wait_accepted(longint count, output longint accept_cycle);
        longint limit_cycle;
        limit_cycle = cycle + 40000;
        while (source.accepted < count && cycle < limit_cycle)
            @(posedge clk);
        if (source.accepted != count)
            fail($sformatf("even sweep: %0d patches accepted while waiting for patch %0d", source.accepted,
                           count));
        accept_cycle = source.last_accept_cycle;
    endtask

    // Boxes fill rows from row 0 and columns from column 0, as many as fit
    task automatic even_sweep(int columns, int rows, int width, int height, int pass_base,
                              output real rate);
        int     boxes_x;
        int     boxes_y;
        int     pass_tiles;
        int     new_tiles;
        longint accepted_before;
        longint first_cycle;
        longint last_cycle;
        longint entries;
        longint class_before [4];
        string  what;

        boxes_x = columns / width;
        boxes_y = rows / height;
        pass_tiles = boxes_x * boxes_y * width * height;
        what = $sformatf("even sweep of %0d x %0d boxes on %0d x %0d tiles", width, height, columns,
                         model.frame_tiles_y);

        // Tiles without an entry yet take C3 once
        new_tiles = 0;
        for (int y = 0; y < boxes_y * height; y++)
            for (int x = 0; x < boxes_x * width; x++)
                if (!model.tile_started[model.tile_key(x, y)])
                    new_tiles++;
        class_before = model.stat_class;

        accepted_before = source.accepted;
        for (int pass = 0; pass < EVEN_PASSES; pass++)
            for (int g = 0; g < boxes_y; g++)
                for (int b = 0; b < boxes_x; b++)
                    queue_patch(width * b, height * g, width * b + width - 1, height * g + height - 1,
                                (100 * (pass_base + pass) + g) % 1024, (37 * b) % 1024);

        // Passes 3 to 20, until the walk of the last patch ends
        wait_accepted(accepted_before + EVEN_MEASURED_FROM * boxes_x * boxes_y + 1, first_cycle);
        wait_accepted(accepted_before + EVEN_PASSES * boxes_x * boxes_y, last_cycle);
        entries = longint'(EVEN_PASSES - EVEN_MEASURED_FROM) * pass_tiles;
        rate = real'(entries) / real'(last_cycle - first_cycle + walk_cycles(0, 0, width - 1, height - 1));
        $display("%s: %0d entries from cycle %0d to the end of the walk after cycle %0d, %0.3f entries a cycle",
                 what, entries, first_cycle, last_cycle, rate);
        if (rate < EVEN_MIN_RATE)
            fail($sformatf("%s takes %0.3f entries a cycle, at least %0.1f required", what, rate,
                           EVEN_MIN_RATE));
        if (even_rate_min_where == "" || rate < even_rate_min) begin
            even_rate_min = rate;
            even_rate_min_where = what;
        end

        if (model.stat_class[0] != class_before[0] || model.stat_class[1] != class_before[1] ||
            model.stat_class[2] - class_before[2] != longint'(EVEN_PASSES) * pass_tiles - new_tiles ||
            model.stat_class[3] - class_before[3] != new_tiles)
            fail($sformatf("%s codes C0 %0d, C1 %0d, C2 %0d, C3 %0d, want C2 %0d and C3 %0d", what,
                           model.stat_class[0] - class_before[0], model.stat_class[1] - class_before[1],
                           model.stat_class[2] - class_before[2], model.stat_class[3] - class_before[3],
                           longint'(EVEN_PASSES) * pass_tiles - new_tiles, new_tiles));
    endtask

    // A frame of its own for each sweep, so that every tile starts at its start offset
    task automatic even_frame(int columns, int width, int height);
        real rate;
        configure(columns, (2048 / columns < 64) ? 2048 / columns : 64, 26'h080_0000, 262143, 18'h0C000);
        start_frame();
        even_sweep(columns, height, width, height, 0, rate);
        wait_source_idle(20000);
        flush_frame();
    endtask

    task automatic even_setup();
        l2_ideal();
        for (int port = 0; port < 4; port++)
            axi_b_latency_max[port] = 1;
        set_irq_enable(IRQ_FLUSH_DONE);
    endtask

    task automatic test_even_sweep();
        real rate_square;
        real rate_wide;

        watchdog_ns = 80000;
        power_on();
        even_setup();

        // Whole 64 x 32 screen
        configure(64, 32, 26'h080_0000, 262143, 18'h0C000);
        start_frame();
        even_sweep(64, 32, 8, 8, 0, rate_square);
        even_sweep(64, 32, 16, 8, EVEN_PASSES, rate_wide);
        wait_source_idle(20000);
        flush_frame();
        $display("FIGURE even_sweep_entries_per_cycle %0.3f", rate_square);
        $display("FIGURE even_sweep_wide_entries_per_cycle %0.3f", rate_wide);

        // Seven 8 x 24 boxes on 56 x 36 tiles, then widths that are no
        // multiple of 8, from the part of the width sweep that needs the
        // start offsets most
        even_frame(56, 8, 24);
        even_frame(58, 8, 16);
        even_frame(57, 16, 16);
        even_frame(27, 8, 32);
        $display("FIGURE even_sweep_min_entries_per_cycle %0.3f", even_rate_min);
    endtask

    // Every width from 8 to 64 columns, with every shape that fits across
    task automatic test_width_sweep();
        box_shape_t shapes [6] = '{'{8, 8}, '{8, 16}, '{8, 24}, '{8, 32}, '{16, 8}, '{16, 16}};

        watchdog_ns = 5000000;
        power_on();
        even_setup();
        for (int columns = 8; columns <= 64; columns++)
            foreach (shapes[index])
                if (shapes[index].width <= columns)
                    even_frame(columns, shapes[index].width, shapes[index].height);
        $display("width sweep: lowest %0.3f entries a cycle, %s", even_rate_min, even_rate_min_where);
        $display("FIGURE width_sweep_min_entries_per_cycle %0.3f", even_rate_min);
    endtask

    // ALLOCATOR
    task automatic test_allocator();
        logic [31:0] value;
        longint accepted_before;
        int used_before;

        watchdog_ns = 80000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE | IRQ_OVERFLOW);
        configure(32, 16, 26'h030_0000, 64, 18'h03800);
        start_frame();
        random_traffic(900, 4, 3, 20, 0);

        // Exhaustion
        wait_irq_status(IRQ_OVERFLOW, 20000, "OVERFLOW at the limit", value);
        apb.expect_read(REG_BLOCKS_USED, 32'd64, 32'h3FFFF, "BLOCKS_USED at exhaustion");
        clk_cycles(400);
        accepted_before = source.accepted;
        clk_cycles(600);
        if (source.idle())
            fail("allocator test ran out of traffic before the stall");
        else if (source.accepted != accepted_before)
            fail($sformatf("%0d patches accepted while the allocator is exhausted",
                           source.accepted - accepted_before));
        clear_irq(IRQ_OVERFLOW);
        pclk_cycles(100);
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_OVERFLOW, "OVERFLOW raised once per exhaustion");
        apb.expect_read(REG_BLOCKS_USED, 32'd64, 32'h3FFFF, "BLOCKS_USED while exhausted");

        // Limit moved, traffic resumes, second exhaustion
        set_limit(200);
        clk_cycles(200);
        if (source.accepted == accepted_before)
            fail("no patch accepted after BUFFER_LIMIT was raised");
        wait_irq_status(IRQ_OVERFLOW, 20000, "OVERFLOW at the raised limit", value);
        clk_cycles(50);
        apb.expect_read(REG_BLOCKS_USED, 32'd200, 32'h3FFFF, "BLOCKS_USED at the second exhaustion");
        clear_irq(IRQ_OVERFLOW);

        // FLUSH while exhausted: the drain needs blocks, so FLUSH_DONE waits for the limit
        flush_begin();
        clk_cycles(1500);
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_FLUSH_DONE, "no FLUSH_DONE while the drain waits for blocks");
        set_limit(6000);
        flush_finish(100000);

        // A limit written below the pointer stops granting at the next request
        start_frame();
        random_traffic(250, 3, 3, 20, 0);
        wait_source_idle(20000);
        clk_cycles(50);
        apb.read(REG_BLOCKS_USED, value);
        set_limit(int'(value[17:0]) / 2);
        random_traffic(300, 3, 3, 20, 0);
        wait_irq_status(IRQ_OVERFLOW, 20000, "OVERFLOW with the limit below the pointer", value);
        clk_cycles(300);
        accepted_before = source.accepted;
        clk_cycles(300);
        if (source.accepted != accepted_before)
            fail("patches accepted with the limit below the pointer");
        clear_irq(IRQ_OVERFLOW);
        set_limit(6000);
        wait_source_idle(20000);
        flush_frame();

        // ABORT out of an exhausted frame
        set_limit(24);
        start_frame();
        random_traffic(300, 3, 3, 20, 0);
        wait_irq_status(IRQ_OVERFLOW, 20000, "OVERFLOW before ABORT", value);
        clk_cycles(300);
        abort_frame();
        clear_irq(IRQ_OVERFLOW | IRQ_CMD_ERROR);
        set_limit(4000);
        short_frame(200);

        // Slice 5 alone asks at the limit: tiles (x + 5y) mod 8 = 5 of rows 0 to 2
        start_frame();
        clk_cycles(300);
        apb.read(REG_BLOCKS_USED, value);
        used_before = int'(value[17:0]);
        set_limit(used_before + 4);
        clk_cycles(60);
        for (int x = 5; x < 32; x += 8)
            queue_patch(x, 0, x, 0, 10, 20);
        for (int x = 0; x < 32; x += 8)
            queue_patch(x, 1, x, 1, 10, 20);
        for (int x = 3; x < 32; x += 8)
            queue_patch(x, 2, x, 2, 10, 20);
        wait_irq_status(IRQ_OVERFLOW, 3000, "OVERFLOW with slice 5 alone refused", value);
        apb.expect_read(REG_BLOCKS_USED, 32'(used_before + 4), 32'h3FFFF,
                        "BLOCKS_USED with slice 5 alone refused");
        clear_irq(IRQ_OVERFLOW);
        set_limit(4000);
        wait_source_idle(20000);
        flush_frame();

        // FLUSH with no block in the region. Each slice's first entry waits for its
        // head block with a second entry to the same tile queued behind it, and
        // the flush walk must not start until both are merged.
        set_limit(0);
        start_frame();
        wait_irq_status(IRQ_OVERFLOW, 3000, "OVERFLOW with a limit of 0", value);
        clear_irq(IRQ_OVERFLOW);
        queue_patch(8, 5, 15, 5, 100, 30);
        wait_source_idle(200);
        clk_cycles(20);
        queue_patch(8, 5, 15, 5, 100, 30);
        wait_source_idle(200);
        clk_cycles(20);
        apb.expect_read(REG_BLOCKS_USED, 32'd0, 32'h3FFFF, "BLOCKS_USED with a limit of 0");
        flush_begin();
        clk_cycles(300);
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_FLUSH_DONE, "no FLUSH_DONE while first entries wait for blocks");
        set_limit(4000);
        flush_finish(100000);
    endtask

    // TRANSFERS WHILE THE ALLOCATOR GRANTS
    longint pclk_count = 0;
    longint setup_cycle = 0;        // clk cycle of the last APB write's setup phase

    always @(posedge pclk) begin
        pclk_count <= pclk_count + 1;
        if (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1)
            setup_cycle = cycle;
    end

    // A whole-screen box takes a head block in every slice on each cycle of
    // its walk, so the allocator grants eight blocks a cycle for about 300
    // cycles. Each frame places a FLUSH and two BUFFER_LIMIT writes a third of
    // the sweep apart and the next frame moves all three 9 clk cycles later,
    // so that together they start on every third cycle of the sweep. The patch
    // is offered 0 to 4 cycles later to reach the clk cycles between pclk edges.
    localparam int TRANSFER_FRAMES = 35;
    localparam int TRANSFER_STEP = 9;
    localparam int TRANSFER_SPAN = TRANSFER_FRAMES * TRANSFER_STEP;
    localparam int TRANSFER_LIMIT = 24436;
    localparam int TRANSFER_PATCH_LEAD = 15;

    task automatic sweep_write(string kind, int frame, inout int limit, output longint setup);
        if (kind == "FLUSH") begin
            flush_begin();
        end else begin
            if (kind == "higher")
                limit = limit + 1000 + frame;
            set_limit(limit);
        end
        setup = setup_cycle;
    endtask

    task automatic test_transfer_sweep();
        string  kinds [3] = '{"FLUSH", "same", "higher"};
        int     position [3];
        int     edge_of [3];
        int     shift;
        int     limit;
        int     errors_before;
        int     offset_low;
        int     offset_high;
        longint setup [3];
        longint base_pclk;
        longint accepted_before;
        bit     done [3];

        watchdog_ns = 300000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(64, 32, 26'h1EF_1D81, TRANSFER_LIMIT, 18'h3D1A3);
        offset_low = 1000;
        offset_high = -1000;

        for (int frame = 0; frame < TRANSFER_FRAMES; frame++) begin
            errors_before = error_count;
            limit = TRANSFER_LIMIT;
            if (reg_limit != limit)
                set_limit(limit);
            start_frame();
            while (patch_ready !== 1'b1)
                @(posedge clk);

            // Start cycles of the three writes, in clk cycles from the first pclk edge
            for (int n = 0; n < 3; n++) begin
                position[n] = (TRANSFER_STEP * frame + n * TRANSFER_SPAN / 3) % TRANSFER_SPAN;
                done[n] = 1'b0;
            end
            shift = (5 - position[0] % 5) % 5;
            for (int n = 0; n < 3; n++)
                edge_of[n] = (position[n] + shift) / 5;

            @(posedge pclk);
            base_pclk = pclk_count;
            accepted_before = source.accepted;
            fork
                begin
                    clk_cycles(TRANSFER_PATCH_LEAD + shift);
                    queue_patch(0, 0, 63, 31, 100 + frame, 30);
                end
                for (int edge_index = 0; edge_index <= TRANSFER_SPAN / 5 + 1; edge_index++) begin
                    while (pclk_count < base_pclk + edge_index)
                        @(posedge pclk);
                    for (int n = 0; n < 3; n++)
                        if (!done[n] && edge_of[n] <= edge_index) begin
                            sweep_write(kinds[n], frame, limit, setup[n]);
                            done[n] = 1'b1;
                        end
                end
            join
            flush_finish(100000);

            if (source.accepted == accepted_before) begin
                $display("transfer sweep frame %0d: FLUSH reached the core before the patch", frame);
            end else begin
                for (int n = 0; n < 3; n++) begin
                    if (setup[n] - source.last_accept_cycle < offset_low)
                        offset_low = int'(setup[n] - source.last_accept_cycle);
                    if (setup[n] - source.last_accept_cycle > offset_high)
                        offset_high = int'(setup[n] - source.last_accept_cycle);
                end
            end

            // Every slice ends the frame with a full spare queue, since the limit was never reached
            if (last_blocks_used != model.block_seen.size() + SLICES * SPARE_DEPTH)
                fail($sformatf("transfer sweep frame %0d: BLOCKS_USED %0d, but %0d blocks linked and %0d spares held",
                               frame, last_blocks_used, model.block_seen.size(), SLICES * SPARE_DEPTH));
            $display("transfer sweep frame %0d: APB setup of FLUSH %0d, BUFFER_LIMIT same %0d, higher %0d clk cycles after the patch, BLOCKS_USED %0d, %0d blocks linked, %0d errors",
                     frame, setup[0] - source.last_accept_cycle, setup[1] - source.last_accept_cycle,
                     setup[2] - source.last_accept_cycle, last_blocks_used, model.block_seen.size(),
                     error_count - errors_before);
        end
        $display("transfer sweep: %0d frames, writes set up from %0d to %0d clk cycles after the patch, each kind every %0d cycles",
                 TRANSFER_FRAMES, offset_low, offset_high, TRANSFER_STEP);
    endtask

    // BACK-PRESSURE AND ERROR RESPONSES
    task automatic test_backpressure();
        logic [31:0] value;
        logic [3:0]  error_ports;

        watchdog_ns = 120000;
        power_on();
        l2_random(60, 100, 30);
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(32, 16, 26'h040_0000, 20000, 18'h04800);
        start_frame();
        random_traffic(2000, 4, 4, 30, 5);

        // Long stretches of awready low, then wready low, on each port in turn
        for (int port = 0; port < 4; port++) begin
            axi_aw_stall_from[port] = cycle + 200;
            axi_aw_stall_to[port] = cycle + 1400;
            clk_cycles(1500);
            axi_w_stall_from[port] = cycle + 50;
            axi_w_stall_to[port] = cycle + 1250;
            clk_cycles(1300);
        end
        if (source.idle())
            fail("back-pressure test ran out of traffic during the stalls");

        // SLVERR on port 1 and DECERR on port 2
        l2_random(70, 100, 60);
        axi_error_percent[1] = 5;
        axi_error_percent[2] = 5;
        random_traffic(300, 4, 4, 30, 5);
        wait_source_idle(40000);
        axi_error_percent[1] = 0;
        axi_error_percent[2] = 0;
        clk_cycles(200);
        error_ports = '0;
        for (int port = 0; port < 4; port++)
            error_ports[port] = axi_errors_sent[port] > 0;
        if (error_ports != 4'b0110)
            fail($sformatf("L2 model sent errors on ports %b, want 0110", error_ports));
        wait_irq_status(IRQ_AXI_ERROR, 2000, "AXI_ERROR", value);
        apb.expect_read(REG_STATUS, {20'd0, error_ports, 8'd0}, 32'h0F00, "STATUS.AXI_ERROR");
        set_irq_enable(IRQ_FLUSH_DONE | IRQ_AXI_ERROR);
        pclk_cycles(3);
        if (apb_irq !== 1'b1)
            fail("apb_irq low with AXI_ERROR pending and enabled");
        clear_irq(IRQ_AXI_ERROR);
        pclk_cycles(3);
        apb.expect_read(REG_STATUS, 32'h0, 32'h0F00, "STATUS.AXI_ERROR after clearing");
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_AXI_ERROR, "IRQ_STATUS.AXI_ERROR after clearing");
        if (apb_irq !== 1'b0)
            fail("apb_irq high after AXI_ERROR was cleared");
        set_irq_enable(IRQ_FLUSH_DONE);

        // Bank 2 after a backlog, then slow responses at the end of the
        // frame, so FLUSH_DONE must wait for them
        bank_backlog(2, 40);
        for (int port = 0; port < 4; port++) begin
            axi_b_latency_min[port] = 150;
            axi_b_latency_max[port] = 400;
        end
        flush_frame();
        check_backlog();
    endtask

    // FRAMES AND COMMANDS
    task automatic test_frame();
        logic [31:0] value;
        int shapes [6][2] = '{'{13, 7}, '{64, 1}, '{1, 64}, '{37, 55}, '{63, 32}, '{9, 11}};

        watchdog_ns = 150000;
        power_on();
        l2_random(80, 100, 8);

        // Registers after reset
        apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reads zero");
        apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
        apb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
        apb.expect_read(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after reset");
        apb.expect_read(REG_BUFFER_BASE, 32'h0, 32'hFFFF_FFFF, "BUFFER_BASE after reset");
        apb.expect_read(REG_BUFFER_LIMIT, 32'h0, 32'hFFFF_FFFF, "BUFFER_LIMIT after reset");
        apb.expect_read(REG_DIR_BASE, 32'h0, 32'hFFFF_FFFF, "DIR_BASE after reset");
        apb.expect_read(REG_BLOCKS_USED, 32'h0, 32'hFFFF_FFFF, "BLOCKS_USED after reset");
        wait_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_CONFIG_LOADED, 2000, "STATUS after reset", value);
        apb.write(REG_ID, 32'h0);
        apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        apb.expect_read(12'h028, 32'h0, 32'hFFFF_FFFF, "unmapped offset 0x028");
        apb.write(12'h800, 32'hFFFF_FFFF);
        apb.expect_read(12'h800, 32'h0, 32'hFFFF_FFFF, "unmapped offset 0x800");
        apb.expect_read(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped offset 0xFFC");
        apb.write(REG_STATUS, 32'hFFFF_FFFF);
        apb.write(REG_BLOCKS_USED, 32'hFFFF_FFFF);
        apb.expect_read(REG_BLOCKS_USED, 32'h0, 32'hFFFF_FFFF, "BLOCKS_USED after a write");
        apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        apb.expect_read(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE enable bits");
        apb.write(REG_BUFFER_BASE, 32'hFFFF_FFFF);
        apb.expect_read(REG_BUFFER_BASE, 32'hFFFF_FFC0, 32'hFFFF_FFC0, "BUFFER_BASE field");
        apb.write(REG_DIR_BASE, 32'hFFFF_FFFF);
        apb.expect_read(REG_DIR_BASE, 32'hFFFF_C000, 32'hFFFF_C000, "DIR_BASE field");
        set_irq_enable(IRQ_FLUSH_DONE | IRQ_CMD_ERROR);

        // FLUSH with no frame open
        apb.write(REG_CTRL, CTRL_FLUSH);
        wait_irq_status(IRQ_CMD_ERROR, 2000, "CMD_ERROR for FLUSH while closed", value);
        if (value & IRQ_FLUSH_DONE)
            fail("FLUSH with no frame open raised FLUSH_DONE");
        clear_irq(IRQ_CMD_ERROR);
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_CMD_ERROR, "CMD_ERROR cleared");

        // START and FLUSH in one write
        configure(13, 7, 26'h050_0000, 3000, 18'h05800);
        apb.write(REG_CTRL, CTRL_START | CTRL_FLUSH);
        wait_irq_status(IRQ_CMD_ERROR, 2000, "CMD_ERROR for START and FLUSH together", value);
        clear_irq(IRQ_CMD_ERROR);
        clk_cycles(300);
        apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'h7, "STATUS after START and FLUSH together");

        // START during the clear walk, START while open, register writes during the frame
        model.begin_frame(reg_tiles_x, reg_tiles_y, reg_buffer_base, reg_dir_base, reg_limit);
        frame_state = FRAME_OPEN;
        ready_allowed = 1'b1;
        apb.write(REG_CTRL, CTRL_START);
        apb.write(REG_CTRL, CTRL_START);
        wait_irq_status(IRQ_CMD_ERROR, 2000, "CMD_ERROR for START during the clear walk", value);
        clear_irq(IRQ_CMD_ERROR);
        wait_register(REG_STATUS, 32'h7, 32'h5, 3000, "frame open after START", value);
        random_traffic(200, 3, 3, 30, 5);
        apb.write(REG_CTRL, CTRL_START);
        wait_irq_status(IRQ_CMD_ERROR, 2000, "CMD_ERROR for START while open", value);
        clear_irq(IRQ_CMD_ERROR);
        apb.write(REG_TILES, {17'd0, 7'd9, 1'b0, 7'd21});
        apb.write(REG_DIR_BASE, {18'h06000, 14'd0});
        reg_tiles_x = 21;
        reg_tiles_y = 9;
        reg_dir_base = 18'h06000;
        apb.expect_read(REG_TILES, {17'd0, 7'd9, 1'b0, 7'd21}, 32'h7F7F, "TILES written in a frame");

        // FLUSH against traffic: whatever was accepted before patch_ready fell is kept
        random_traffic(400, 4, 4, 30, 5);
        clk_cycles(300);
        flush_frame();
        clear_irq(IRQ_CMD_ERROR);

        // Back-to-back frames, the first one with the registers written during the last
        start_frame();
        random_traffic(150, 4, 3, 30, 5);
        wait_source_idle(20000);
        flush_frame();
        foreach (shapes[index]) begin
            configure(shapes[index][0], shapes[index][1], 26'h050_0000 + 26'(index * 4096), 3000,
                    18'h05800 + 18'(index));
            // START against traffic: the patches wait out the clear walk
            random_traffic(120, 5, 5, 30, 5);
            start_frame();
            wait_source_idle(20000);
            if (index == 2) begin
                // A second FLUSH while the first runs is refused
                frame_state = FRAME_FLUSHING;
                model.flush_issued = 1'b1;
                apb.write(REG_CTRL, CTRL_FLUSH);
                apb.write(REG_CTRL, CTRL_FLUSH);
                clk_cycles(COMMAND_CYCLES);
                ready_allowed = 1'b0;
                wait_irq_status(IRQ_CMD_ERROR, 2000, "CMD_ERROR for FLUSH during a flush", value);
                if (value & IRQ_FLUSH_DONE)
                    fail("FLUSH_DONE before the flush walk could end");
                clear_irq(IRQ_CMD_ERROR);
                flush_waiting = 1'b1;
                wait_irq_status(IRQ_FLUSH_DONE, 100000, "FLUSH with a second FLUSH refused", value);
                flush_waiting = 1'b0;
                clear_irq(IRQ_FLUSH_DONE);
                frame_state = FRAME_CLOSED;
                apb.read(REG_BLOCKS_USED, value);
                model.check_frame(int'(value[17:0]));
            end else begin
                flush_frame();
            end
        end
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_OVERFLOW | IRQ_AXI_ERROR, "IRQ_STATUS after the frames");
    endtask

    // COMMANDS AT ONCE
    // Each command goes out in the APB access right after the read that shows
    // the previous one finished, so STATUS must agree with IRQ_STATUS there.
    task automatic expect_no_cmd_error(string what);
        logic [31:0] value;
        apb.read(REG_IRQ_STATUS, value);
        if (value & IRQ_CMD_ERROR) begin
            fail($sformatf("%s: CMD_ERROR raised (IRQ_STATUS 0x%08h)", what, value));
            clear_irq(IRQ_CMD_ERROR);
        end
    endtask

    task automatic chase_start(string what);
        logic [31:0] value;
        model.begin_frame(reg_tiles_x, reg_tiles_y, reg_buffer_base, reg_dir_base, reg_limit);
        frame_state = FRAME_OPEN;
        ready_allowed = 1'b1;
        apb.write(REG_CTRL, CTRL_START);
        wait_register(REG_STATUS, 32'h7, STATUS_FRAME_OPEN | STATUS_CONFIG_LOADED, 3000, what, value, 0);
    endtask

    // Either STATUS is polled until idle and FLUSH_DONE after it, or FLUSH_DONE
    // first and STATUS in the next access. Both leave START as the next access.
    task automatic chase_flush_done(bit status_first, string what, output logic [31:0] blocks);
        logic [31:0] value;
        if (status_first) begin
            wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 100000, what, value, 0);
            apb.read(REG_BLOCKS_USED, blocks);
            wait_register(REG_IRQ_STATUS, IRQ_FLUSH_DONE, IRQ_FLUSH_DONE, 2000, what, value, 0);
        end else begin
            wait_register(REG_IRQ_STATUS, IRQ_FLUSH_DONE, IRQ_FLUSH_DONE, 100000, what, value, 0);
            apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'h7, {what, ", STATUS read next"});
            apb.read(REG_BLOCKS_USED, blocks);
        end
        flush_waiting = 1'b0;
        frame_state = FRAME_CLOSED;
        for (int port = 0; port < 4; port++)
            if (axi_outstanding[port] != 0 || axi_half_pending[port] != 0)
                fail($sformatf("%s: FLUSH_DONE read with %0d responses pending on port %0d", what,
                               axi_outstanding[port], port));
    endtask

    // The flush walk has written everything it can once the ports have taken
    // a write and then nothing for 32 cycles
    task automatic wait_writes_quiet(string what);
        longint writes_before;
        longint limit_cycle;
        int     quiet;
        bit     writing;
        writes_before = axi_writes[0] + axi_writes[1] + axi_writes[2] + axi_writes[3];
        quiet = 0;
        limit_cycle = cycle + 20000;
        while (quiet < 32 && cycle < limit_cycle) begin
            @(posedge clk);
            writing = 1'b0;
            for (int port = 0; port < 4; port++)
                if (awvalid[port] === 1'b1 || wvalid[port] === 1'b1)
                    writing = 1'b1;
            if (writing || axi_writes[0] + axi_writes[1] + axi_writes[2] + axi_writes[3] == writes_before)
                quiet = 0;
            else
                quiet++;
        end
        if (quiet < 32)
            fail($sformatf("%s: the flush walk still writes after 20000 cycles", what));
    endtask

    // Every ABORT read path starts busy and passes CONFIG_LOADED 0, because the
    // 16-cycle ABORT reset and the reload handshake from pclk together last
    // longer than the 15 cycles between two reads
    function automatic void check_abort_reads(logic [2:0] reads [$], string what);
        if (reads.size() > 0 && !reads[0][1])
            fail($sformatf("%s: first STATUS read after the write shows %03b, want BUSY", what, reads[0]));
        if (count_reads(reads, 3'b010) == 0)
            fail($sformatf("%s: CONFIG_LOADED never read 0", what));
    endfunction

    // ABORT AT THE END OF A FLUSH
    // Once the flush walk has written its last word, the frame is decoded and
    // the responses still due on the held ports are kept back, then let go so
    // that the last one returns delay cycles after the pclk edge from which the
    // ABORT write starts. Where the held responses need more cycles than the
    // delay, the write starts whole pclk cycles later instead, so a delay below
    // zero lets the flush end before the write.
    task automatic abort_at_flush_end(int delay, logic [3:0] held_ports, int latency,
                                      output bit flush_done_seen, output real irq_ns,
                                      output real write_ns);
        logic [31:0] value;
        logic [31:0] blocks;
        logic [2:0]  path [$];
        logic [2:0]  reads [$];
        realtime     read_times [$];
        longint      release_cycle;
        longint      limit_cycle;
        int          held_max;
        int          write_wait;
        int          others;
        bit          following;
        string       what;
        string       states;
        string       flush_done_note;

        what = $sformatf("ABORT %0d cycles into the end of a flush on %0d x %0d tiles", delay, reg_tiles_x,
                         reg_tiles_y);
        random_traffic(20, 4, 4, 30, 0);
        chase_start({what, ", START"});
        wait_source_idle(20000);
        for (int port = 0; port < 4; port++) begin
            axi_b_latency_min[port] = latency;
            axi_b_latency_max[port] = latency;
        end

        flush_begin();
        wait_writes_quiet(what);
        for (int port = 0; port < 4; port++)
            axi_b_hold[port] = held_ports[port];

        // The other ports answer first. No block is granted after the walk, so
        // BLOCKS_USED is exact 40 cycles later and the streams are complete.
        limit_cycle = cycle + latency + 1000;
        do begin
            @(posedge clk);
            others = 0;
            for (int port = 0; port < 4; port++)
                if (!held_ports[port])
                    others += axi_outstanding[port];
        end while (others != 0 && cycle < limit_cycle);
        if (others != 0)
            fail($sformatf("%s: %0d responses of the ports not held still due", what, others));
        clk_cycles(40);
        apb.read(REG_BLOCKS_USED, blocks);
        model.check_frame(int'(blocks[17:0]));

        held_max = 0;
        for (int port = 0; port < 4; port++)
            if (held_ports[port] && axi_outstanding[port] > held_max)
                held_max = axi_outstanding[port];
        if (held_max == 0)
            fail($sformatf("%s: no response left to hold", what));
        write_wait = (delay > held_max) ? 0 : (held_max - delay) / 5 + 1;

        // apb_irq shows whether and when FLUSH_DONE is set, seen on pclk edges
        @(posedge pclk);
        release_cycle = cycle + 5 * write_wait + delay - held_max;
        following = 1'b1;
        irq_ns = -1.0;
        fork
            begin
                pclk_cycles(write_wait);
                frame_state = FRAME_LOST;
                apb.write(REG_CTRL, CTRL_ABORT);
                write_ns = apb.last_done_ns;
                path = {3'b111, 3'b110, 3'b010, 3'b110, 3'b100};
                follow_status(path, 4000, what, reads, read_times);
                following = 1'b0;
            end
            begin
                while (cycle < release_cycle)
                    @(posedge clk);
                for (int port = 0; port < 4; port++)
                    axi_b_hold[port] = 1'b0;
            end
            while (following && irq_ns < 0.0) begin
                @(posedge pclk);
                if (apb_irq === 1'b1)
                    irq_ns = $realtime;
            end
        join
        check_abort_reads(reads, what);
        flush_waiting = 1'b0;
        frame_state = FRAME_CLOSED;

        // FLUSH_DONE may be raised or not, within 12 pclk cycles of the close, and CMD_ERROR never
        for (int edge_index = 0; edge_index < 12; edge_index++) begin
            @(posedge pclk);
            if (apb_irq === 1'b1 && irq_ns < 0.0)
                irq_ns = $realtime;
        end
        apb.read(REG_IRQ_STATUS, value);
        flush_done_seen = (value & IRQ_FLUSH_DONE) != 0;
        if (flush_done_seen && irq_ns < 0.0)
            fail($sformatf("%s: IRQ_STATUS 0x%08h, but apb_irq stayed low", what, value));
        if (!flush_done_seen && irq_ns >= 0.0)
            fail($sformatf("%s: apb_irq rose, but IRQ_STATUS reads 0x%08h", what, value));
        if (value & IRQ_CMD_ERROR) begin
            fail($sformatf("%s: CMD_ERROR raised (IRQ_STATUS 0x%08h)", what, value));
            clear_irq(IRQ_CMD_ERROR);
        end
        if (((value & irq_enable_shadow) != 0) !== apb_irq)
            fail($sformatf("%s: apb_irq %b with IRQ_STATUS 0x%08h under IRQ_ENABLE 0x%08h", what, apb_irq,
                           value, irq_enable_shadow));
        clear_irq(IRQ_FLUSH_DONE);
        apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, {what, ", IRQ_STATUS cleared"});
        apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'hF07, {what, ", STATUS after the ABORT"});
        apb.expect_read(REG_BLOCKS_USED, 32'h0, 32'h3FFFF, {what, ", BLOCKS_USED"});
        for (int port = 0; port < 4; port++)
            if (axi_outstanding[port] != 0)
                fail($sformatf("%s: %0d responses still due on port %0d", what, axi_outstanding[port], port));

        states = "";
        foreach (reads[index])
            states = {states, (index == 0) ? "" : " ", $sformatf("%03b", reads[index])};
        if (flush_done_seen)
            flush_done_note = $sformatf("FLUSH_DONE, apb_irq seen %0.1f ns after the write completed",
                                        irq_ns - write_ns);
        else
            flush_done_note = "no FLUSH_DONE";
        $display("%s: %0d responses held, write started %0d pclk cycles after the edge, STATUS %s, %s", what,
                 held_max, write_wait, states, flush_done_note);
        l2_ideal();
    endtask

    localparam int ABORT_SWEEP_FIRST = -11;

    task automatic test_back_to_back();
        logic [31:0] value;
        logic [31:0] blocks;
        logic [2:0]  path [$];
        logic [2:0]  reads [$];
        realtime     read_times [$];
        int          first_missed;
        int          sweep_first;
        bit          flush_done_seen;
        real         irq_ns;
        real         write_ns;

        watchdog_ns = 150000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE | IRQ_CMD_ERROR);
        configure(24, 16, 26'h0C0_0000, 8000, 18'h0E000);
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 2000, "STATUS before the first START", value);

        // START, FLUSH as soon as the frame is open and idle, START as soon as the flush is done
        random_traffic(40, 4, 4, 30, 0);
        chase_start("frame open after START");
        for (int round = 0; round < 4; round++) begin
            flush_begin();
            chase_flush_done(round % 2 == 0, $sformatf("round %0d: flush", round), blocks);
            model.check_frame(int'(blocks[17:0]));
            random_traffic(40, 4, 4, 30, 0);
            chase_start($sformatf("round %0d: START right after the flush", round));
            clear_irq(IRQ_FLUSH_DONE);
            expect_no_cmd_error($sformatf("round %0d: START right after the flush", round));
        end

        // ABORT, then START as soon as STATUS shows the core loaded and idle
        random_traffic(200, 4, 4, 30, 0);
        clk_cycles(300);
        apb.write(REG_CTRL, CTRL_ABORT);
        source.check_timing = 1'b0;
        frame_state = FRAME_LOST;
        fork
            begin
                clk_cycles(COMMAND_CYCLES);
                ready_allowed = 1'b0;
                source.drop_all();
            end
            wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 4000, "idle after ABORT", value, 0);
        join
        frame_state = FRAME_CLOSED;
        random_traffic(40, 4, 4, 30, 0);
        chase_start("START right after ABORT");
        expect_no_cmd_error("START right after ABORT");
        wait_source_idle(20000);
        flush_frame();
        expect_no_cmd_error("FLUSH after the START that followed ABORT");

        // ABORT while closed and idle with the configuration loaded
        apb.read(REG_BLOCKS_USED, blocks);
        if (blocks[17:0] == 0)
            fail("BLOCKS_USED 0 before the ABORT while closed, so its clearing goes unchecked");
        apb.write(REG_CTRL, CTRL_ABORT);
        apb.write(REG_CTRL, CTRL_START);
        path = {3'b110, 3'b010, 3'b110, 3'b100};
        follow_status(path, 4000, "ABORT while closed", reads, read_times);
        check_abort_reads(reads, "ABORT while closed");
        wait_irq_status(IRQ_CMD_ERROR, 2000, "CMD_ERROR for START during ABORT", value);
        clear_irq(IRQ_CMD_ERROR);
        expect_status_stays(STATUS_CONFIG_LOADED, "no late START after ABORT while closed");
        apb.expect_read(REG_BLOCKS_USED, 32'h0, 32'h3FFFF, "BLOCKS_USED after ABORT while closed");

        // ABORT in each clk cycle around the end of a flush. The sweep starts
        // where FLUSH_DONE is raised before the write and runs six delays past
        // the first without FLUSH_DONE, where the ABORT comes first.
        if (!$value$plusargs("abort_sweep_first=%d", sweep_first))
            sweep_first = ABORT_SWEEP_FIRST;
        first_missed = -1;
        for (int delay = sweep_first; delay < 40 && (first_missed < 0 || delay <= first_missed + 6); delay++) begin
            abort_at_flush_end(delay, 4'b1111, 40, flush_done_seen, irq_ns, write_ns);
            if (delay == sweep_first && !(flush_done_seen && irq_ns <= write_ns))
                fail($sformatf("ABORT at the end of a flush: FLUSH_DONE not shown before the ABORT write at delay %0d, the sweep starts too late",
                               delay));
            if (!flush_done_seen && first_missed < 0)
                first_missed = delay;
        end
        if (first_missed < 0)
            fail("ABORT at the end of a flush: FLUSH_DONE at every delay, the ABORT never came first");

        // A small screen with every interrupt enabled and slow responses, the
        // last ones held on ports 2 and 3 until just before the ABORT write completes
        configure(6, 10, 26'h0C4_0000, 8000, 18'h0E400);
        set_irq_enable(32'hF);
        for (int delay = 11; delay <= 14; delay++)
            abort_at_flush_end(delay, 4'b1100, 150, flush_done_seen, irq_ns, write_ns);
        set_irq_enable(IRQ_FLUSH_DONE | IRQ_CMD_ERROR);

        // A frame after both
        random_traffic(40, 4, 4, 30, 0);
        chase_start("START after ABORT at the end of a flush");
        expect_no_cmd_error("START after ABORT at the end of a flush");
        wait_source_idle(20000);
        flush_frame();
        expect_no_cmd_error("FLUSH after ABORT at the end of a flush");
    endtask

    // CORE RESET
    // Leave a write pending on each port in a different order, then reset the core.
    task automatic hold_writes_outstanding();
        longint limit_cycle;
        axi_aw_ready_percent[0] = 0;         // W first
        axi_w_ready_percent[0] = 100;
        axi_aw_ready_percent[1] = 100;       // AW first
        axi_w_ready_percent[1] = 0;
        axi_aw_ready_percent[2] = 0;         // neither yet, both together later
        axi_w_ready_percent[2] = 0;
        axi_aw_ready_percent[3] = 100;       // complete, with slow error responses
        axi_w_ready_percent[3] = 100;
        axi_b_latency_min[3] = 40;
        axi_b_latency_max[3] = 400;
        axi_error_percent[3] = 100;
        limit_cycle = cycle + 6000;
        while (cycle < limit_cycle &&
               !(axi_half_pending[0] == 1 && axi_half_pending[1] == 1 && wvalid[2] === 1'b1 &&
                 axi_outstanding[3] > 0))
            @(posedge clk);
        axi_error_percent[3] = 0;
        if (cycle >= limit_cycle)
            fail("could not leave a write pending on every port before the reset");
    endtask

    task automatic release_writes();
        for (int port = 0; port < 4; port++) begin
            axi_aw_ready_percent[port] = 100;
            axi_w_ready_percent[port] = 100;
        end
    endtask

    // ABORT, then wait until the core has reloaded its configuration
    task automatic abort_frame();
        logic [31:0] value;
        apb.write(REG_CTRL, CTRL_ABORT);
        source.check_timing = 1'b0;
        if (frame_state != FRAME_CLOSED)
            frame_state = FRAME_LOST;
        clk_cycles(COMMAND_CYCLES);
        ready_allowed = 1'b0;
        source.drop_all();
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 4000, "idle after ABORT", value);
        frame_state = FRAME_CLOSED;
    endtask

    // RESET IN THE FLUSH WALK
    // The responses are held, so the walk cannot end, and rst_n falls offset
    // cycles after the pclk edge from which STATUS is read, once every 15
    // cycles. Over 15 offsets the reads sample each cycle after the reset once.
    task automatic reset_in_flush_walk(int offset, output bit unloaded_busy);
        logic [2:0] path [$];
        logic [2:0] reads [$];
        realtime    read_times [$];
        realtime    reset_entry;
        longint     limit_cycle;
        string      what;

        what = $sformatf("rst_n %0d cycles into a STATUS read in the flush walk", offset);
        start_frame();
        random_traffic(30, 4, 4, 30, 5);
        wait_source_idle(20000);
        for (int port = 0; port < 4; port++)
            axi_b_hold[port] = 1'b1;
        flush_begin();
        wait_writes_quiet(what);

        @(posedge pclk);
        fork
            begin
                clk_cycles(offset);
                core_reset(48);
            end
            begin
                @(negedge rst_n);
                clk_cycles(2);
                reset_entry = $realtime;
            end
            begin
                path = {3'b111, 3'b010, 3'b000, 3'b100};
                follow_status(path, 4000, what, reads, read_times);
            end
        join
        flush_waiting = 1'b0;
        clear_frame_state();

        if (reads[0] != 3'b111)
            fail($sformatf("%s: STATUS %03b before the reset, want open, busy and loaded", what, reads[0]));
        if (count_reads(reads, 3'b010) > 1)
            fail($sformatf("%s: BUSY with CONFIG_LOADED 0 in %0d reads, 15 cycles apart", what,
                           count_reads(reads, 3'b010)));
        unloaded_busy = count_reads(reads, 3'b010) > 0;
        if (count_reads(reads, 3'b000) == 0)
            fail($sformatf("%s: CONFIG_LOADED never read 0 in a 48-cycle reset", what));
        foreach (reads[index])
            if (reads[index] == 3'b111 && read_times[index] >= reset_entry + 4 * 5.0)
                fail($sformatf("%s: STATUS %03b in a read from %0t, 4 pclk cycles into the reset from %0t",
                               what, reads[index], read_times[index], reset_entry));
        apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_FLUSH_DONE | IRQ_CMD_ERROR, {what, ", IRQ_STATUS"});

        // The held responses return after the release and are counted
        for (int port = 0; port < 4; port++)
            axi_b_hold[port] = 1'b0;
        limit_cycle = cycle + 4000;
        while (cycle < limit_cycle &&
               axi_outstanding[0] + axi_outstanding[1] + axi_outstanding[2] + axi_outstanding[3] != 0)
            @(posedge clk);
        if (cycle >= limit_cycle)
            fail($sformatf("%s: held responses still due 4000 cycles after their release", what));
    endtask

    task automatic test_reset_core();
        logic [31:0] value;
        int          unloaded_busy_offsets;
        bit          unloaded_busy;

        watchdog_ns = 150000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE | IRQ_AXI_ERROR);
        configure(29, 23, 26'h060_0000, 12000, 18'h07000);
        start_frame();
        random_traffic(1500, 4, 4, 30, 5);
        clk_cycles(300);

        // rst_n alone with writes pending in every order; TILES written in the frame
        hold_writes_outstanding();
        apb.write(REG_TILES, {17'd0, 7'd17, 1'b0, 7'd31});
        reg_tiles_x = 31;
        reg_tiles_y = 17;
        fork
            core_reset(90);
            begin
                clk_cycles(30);
                apb.expect_read(REG_STATUS, 32'h0, 32'h7, "STATUS while the core is in reset");
                apb.write(REG_CTRL, CTRL_ABORT);
                apb.expect_read(REG_IRQ_STATUS, 32'h0, IRQ_CMD_ERROR, "ABORT in reset is ignored");
            end
        join
        clear_frame_state();

        // An offer and a register read from the first cycle after the release
        source.push(make_patch(0, 1, 1, 0, 0, 0, 0));
        apb.read(REG_STATUS, value);
        if (value & STATUS_FRAME_OPEN)
            fail("frame open after rst_n");
        clk_cycles(100);
        source.drop_all();
        release_writes();
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 4000, "CONFIG_LOADED after rst_n", value);
        apb.expect_read(REG_TILES, {17'd0, 7'd17, 1'b0, 7'd31}, 32'h7F7F, "TILES kept through rst_n");

        // The error responses of port 3 return after the release
        wait_irq_status(IRQ_AXI_ERROR, 4000, "AXI_ERROR from responses after rst_n", value);
        apb.expect_read(REG_STATUS, 32'h0800, 32'h0F00, "STATUS.AXI_ERROR after rst_n");
        clear_irq(IRQ_AXI_ERROR);
        set_irq_enable(IRQ_FLUSH_DONE);
        l2_ideal();

        // A START with the kept configuration, no register written
        start_frame();
        random_traffic(400, 4, 4, 30, 5);
        wait_source_idle(20000);
        flush_frame();

        // rst_n again in traffic, at the minimum length
        start_frame();
        random_traffic(600, 4, 4, 30, 5);
        clk_cycles(500);
        core_reset(16);
        clear_frame_state();
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 4000,
                      "CONFIG_LOADED after the second rst_n", value);

        // rst_n in the flush walk, in each cycle of the STATUS read period. The
        // phase shows BUSY with CONFIG_LOADED 0 for at most two clk cycles, so
        // at most two offsets read it.
        unloaded_busy_offsets = 0;
        for (int offset = 0; offset < 15; offset++) begin
            reset_in_flush_walk(offset, unloaded_busy);
            if (unloaded_busy)
                unloaded_busy_offsets++;
        end
        if (unloaded_busy_offsets > 2)
            fail($sformatf("rst_n in the flush walk: BUSY with CONFIG_LOADED 0 read at %0d of 15 offsets",
                           unloaded_busy_offsets));
        short_frame(100);

        // ABORT with writes pending
        start_frame();
        random_traffic(1200, 4, 4, 30, 5);
        clk_cycles(400);
        hold_writes_outstanding();
        fork
            abort_frame();
            begin
                clk_cycles(100);
                release_writes();
            end
        join
        clear_irq(32'hF);
        l2_ideal();
        short_frame(300);
    endtask

    // APB AND TAP RESETS
    task automatic test_reset_apb_tap();
        logic [31:0] value;
        logic [40:0] status;

        watchdog_ns = 150000;
        power_on();
        l2_random(80, 100, 10);
        check_idcode("after power-on");
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(48, 40, 26'h070_0000, 20000, 18'h08000);
        start_frame();
        random_traffic(1200, 4, 4, 30, 5);
        clk_cycles(600);

        // presetn alone in traffic: the frame goes on, registers return to reset
        apb_reset(12);
        apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read from the first cycle after presetn");
        if (apb.last_wait_cycles < 1)
            fail("APB access in the first cycle after presetn completed without waiting");
        pclk_cycles(3);
        apb.expect_read(REG_STATUS, STATUS_FRAME_OPEN | STATUS_CONFIG_LOADED, 32'hFFFF_FFFF,
                        "STATUS after presetn in a frame");
        apb.expect_read(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after presetn");
        apb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after presetn");
        apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn");
        apb.expect_read(REG_BUFFER_BASE, 32'h0, 32'hFFFF_FFFF, "BUFFER_BASE after presetn");
        apb.expect_read(REG_BUFFER_LIMIT, 32'h0, 32'hFFFF_FFFF, "BUFFER_LIMIT after presetn");
        apb.expect_read(REG_DIR_BASE, 32'h0, 32'hFFFF_FFFF, "DIR_BASE after presetn");
        set_irq_enable(IRQ_FLUSH_DONE);

        // trst_n alone in traffic
        tap.load_ir(IR_MBIST_STATUS);
        tap_reset(6);
        tap_settle();
        check_reset_dr("first access after trst_n in traffic");
        wait_source_idle(40000);
        flush_frame();

        // trst_n alone while the BIST runs: the run goes on
        mbist_start();
        tap.idle(5);
        tap_reset(4);
        tap_settle();
        check_reset_dr("first access after trst_n in a BIST run");
        mbist_wait(4000, status);
        mbist_report("BIST across trst_n", status, '0);
        if (status[40:1] !== '0)
            fail($sformatf("BIST across trst_n: fail bits 0x%010h", status[40:1]));

        // presetn alone while the BIST runs
        mbist_start();
        tap.idle(5);
        apb_reset(8);
        apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn in a BIST run");
        pclk_cycles(3);
        apb.expect_read(REG_STATUS, STATUS_BUSY | STATUS_CONFIG_LOADED, 32'h7, "STATUS after presetn in a BIST run");
        mbist_wait(4000, status);
        mbist_report("BIST across presetn", status, '0);
        if (status[40:1] !== '0)
            fail($sformatf("BIST across presetn: fail bits 0x%010h", status[40:1]));

        // presetn across the end of a flush: FLUSH_DONE is lost, the frame still closes
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(48, 40, 26'h070_0000, 20000, 18'h08000);
        start_frame();
        random_traffic(300, 4, 4, 30, 5);
        wait_source_idle(20000);
        flush_begin();
        apb_reset(800);
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 20000, "frame closed after a flush in presetn",
                      value);
        flush_waiting = 1'b0;
        frame_state = FRAME_CLOSED;
        apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, "FLUSH_DONE raised in presetn is lost");
        for (int port = 0; port < 4; port++)
            if (axi_outstanding[port] != 0 || axi_half_pending[port] != 0)
                fail($sformatf("frame closed with %0d responses pending on port %0d",
                               axi_outstanding[port], port));
        apb.read(REG_BLOCKS_USED, value);
        model.check_frame(int'(value[17:0]));

        // Scan mode bypasses the reset synchronizers, so the logic behind each port
        // is in reset as soon as its pin falls
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(48, 40, 26'h070_0000, 20000, 18'h08000);
        start_frame();
        for (int i = 0; i < 200 && patch_ready !== 1'b1; i++)
            @(posedge clk);
        if (patch_ready !== 1'b1)
            fail("patch_ready low 200 cycles after the frame opened");
        #0.3;
        scan_mode = 1'b1;
        clk_cycles(4);
        #0.29;
        rst_n = 1'b0;
        #0.05;
        if (patch_ready !== 1'b0)
            fail("patch_ready still high after rst_n fell in scan mode");
        source.check_timing = 1'b0;
        frame_state = FRAME_LOST;
        ready_allowed = 1'b0;
        clk_cycles(16);
        #0.37;
        rst_n = 1'b1;
        clk_cycles(4);
        #0.3;
        scan_mode = 1'b0;
        recover_after_core_reset("idle after rst_n in scan mode");

        @(posedge pclk);
        #0.3;
        scan_mode = 1'b1;
        pclk_cycles(2);
        #0.53;
        presetn = 1'b0;
        #0.05;
        if (apb_pready !== 1'b0)
            fail("apb_pready still high after presetn fell in scan mode");
        pclk_cycles(8);
        #0.41;
        presetn = 1'b1;
        reset_shadow();
        pclk_cycles(4);
        #0.3;
        scan_mode = 1'b0;
        apb.expect_read(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after presetn in scan mode");
        apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'h7, "STATUS after presetn in scan mode");

        // A frame after both, with every register written again
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(48, 40, 26'h070_0000, 20000, 18'h08000);
        short_frame(300);
    endtask

    // MINIMUM RESET LENGTHS
    task automatic random_start_state();
        random_traffic(random.range(100, 400), 5, 5, 30, 5);
        clk_cycles(random.range(50, 700));
    endtask

    task automatic recover_after_core_reset(string what);
        logic [31:0] value;
        clear_frame_state();
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 4000, what, value);
        clear_irq(32'hF);
    endtask

    // A command or BIST start pending at a reset is carried out before it or dropped,
    // never carried out late: the state must stay as it settled.
    task automatic expect_status_stays(logic [31:0] want, string what);
        clk_cycles(150);
        apb.expect_read(REG_STATUS, want, 32'h7, what);
    endtask

    task automatic test_reset_min();
        logic [31:0] value;
        logic [40:0] status;

        watchdog_ns = 400000;
        power_on();
        l2_random(70, 100, 20);
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(40, 30, 26'h080_0000, 20000, 18'h09000);

        // rst_n alone at 16 cycles, from traffic
        start_frame();
        random_start_state();
        core_reset(16);
        recover_after_core_reset("idle after rst_n at the minimum length");

        // presetn alone at 8 cycles, from traffic
        start_frame();
        random_start_state();
        apb_reset(8);
        apb.expect_read(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after presetn at the minimum length");
        set_irq_enable(IRQ_FLUSH_DONE);
        wait_source_idle(20000);
        flush_frame();
        configure(40, 30, 26'h080_0000, 20000, 18'h09000);

        // trst_n alone at 4 cycles, from an IR other than IDCODE
        tap.load_ir(IR_BYPASS);
        tap_reset(4);
        tap_settle();
        check_reset_dr("after trst_n at the minimum length");

        // All three together at their minimum lengths, from traffic
        start_frame();
        random_start_state();
        #0.31;
        axi_power_reset = 1'b1;
        axi_checks_on = 1'b0;
        monitors_on = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
        trst_n = 1'b0;
        tap.check_tdo = 1'b0;
        tap.reset_state(1'b1);
        fork
            begin
                // Together with trst_n, rst_n lasts past the third tck edge
                clk_cycles(64);
                #0.2 rst_n = 1'b1;
            end
            begin
                pclk_cycles(8);
                #0.2 presetn = 1'b1;
            end
            begin
                tck_cycles(4);
                #0.2 trst_n = 1'b1;
                tap.reset_state(1'b0);
            end
        join
        clear_frame_state();
        if (patch_ready !== 1'b0)
            fail("patch_ready high after the power-on reset");
        for (int port = 0; port < 4; port++)
            if (awvalid[port] !== 1'b0 || wvalid[port] !== 1'b0)
                fail($sformatf("port %0d: a write is still valid after the power-on reset", port));
        axi_power_reset = 1'b0;
        clk_cycles(1);
        axi_checks_on = 1'b1;
        monitors_on = 1'b1;
        reset_shadow();
        tap_settle();
        check_reset_dr("after all resets at the minimum length");
        apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after all resets");
        wait_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_CONFIG_LOADED, 2000, "STATUS after all resets",
                      value);
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(40, 30, 26'h080_0000, 20000, 18'h09000);
        short_frame(150);

        // rst_n in each clk cycle of a START crossing: the frame must end closed
        for (int offset = 0; offset < 26; offset++) begin
            model.begin_frame(reg_tiles_x, reg_tiles_y, reg_buffer_base, reg_dir_base, reg_limit);
            frame_state = FRAME_OPEN;
            ready_allowed = 1'b1;
            apb.write(REG_CTRL, CTRL_START);
            clk_cycles(offset);
            core_reset(16);
            recover_after_core_reset($sformatf("idle after rst_n %0d cycles into START", offset));
            expect_status_stays(STATUS_CONFIG_LOADED,
                                $sformatf("no late START after rst_n %0d cycles into it", offset));
        end

        // presetn in each pclk cycle of a START crossing: carried out or dropped
        for (int offset = 0; offset < 8; offset++) begin
            model.begin_frame(reg_tiles_x, reg_tiles_y, reg_buffer_base, reg_dir_base, reg_limit);
            frame_state = FRAME_OPEN;
            ready_allowed = 1'b1;
            apb.write(REG_CTRL, CTRL_START);
            pclk_cycles(offset);
            apb_reset(8);
            clk_cycles(400);
            apb.read(REG_STATUS, value);
            if (value[2:0] == 3'b101) begin
                expect_status_stays(STATUS_FRAME_OPEN | STATUS_CONFIG_LOADED,
                                    $sformatf("START kept after presetn %0d cycles into it", offset));
                abort_frame();
            end else if (value[2:0] == 3'b100) begin
                clear_frame_state();
                expect_status_stays(STATUS_CONFIG_LOADED,
                                    $sformatf("START dropped after presetn %0d cycles into it", offset));
            end else begin
                fail($sformatf("STATUS 0x%08h after presetn %0d cycles into START", value, offset));
                abort_frame();
            end
            set_irq_enable(IRQ_FLUSH_DONE);
            configure(40, 30, 26'h080_0000, 20000, 18'h09000);
        end
        short_frame(100);

        // rst_n in each clk cycle of an MBIST start crossing, counted from Update-DR,
        // and every fourth cycle of the acknowledge's return through tck: a start
        // is taken and ended by the reset, or dropped, never started after the release
        for (int offset = 0; offset < 112; offset += (offset < 32) ? 1 : 4) begin
            fork
                mbist_start();
                begin
                    wait (tap.in_update_dr);
                    clk_cycles(offset);
                    core_reset(16);
                end
            join
            recover_after_core_reset($sformatf("idle after rst_n %0d cycles into an MBIST start",
                                               offset));
            expect_status_stays(STATUS_CONFIG_LOADED,
                                $sformatf("no BIST run after rst_n %0d cycles into its start", offset));
        end
        mbist_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS 0x%011h after the rst_n sweep, want 0", status));
        mbist_run('0, "BIST after the rst_n sweep", 1'b1);

        // trst_n in each tck cycle of an MBIST start handshake: the start is
        // taken or dropped, and a run that was taken finishes and passes
        for (int offset = 0; offset < 8; offset++) begin
            core_reset(16);
            recover_after_core_reset("idle before an MBIST start");
            fork
                mbist_start();
                begin
                    wait (tap.in_update_dr);
                    tck_cycles(offset);
                    tap_reset(4);
                end
            join
            tap_settle();
            apb.read(REG_STATUS, value);
            if (value & STATUS_BUSY) begin
                wait_register(REG_STATUS, STATUS_BUSY, 32'h0, 4000,
                              $sformatf("BIST end, trst_n %0d tck into the start", offset), value);
                mbist_status(status);
                mbist_report($sformatf("BIST with trst_n %0d tck into its start", offset), status, '0);
                if (status !== {40'd0, 1'b1})
                    fail($sformatf("MBIST_STATUS 0x%011h after a run with trst_n %0d tck into its start",
                                   status, offset));
            end else begin
                expect_status_stays(STATUS_CONFIG_LOADED,
                                    $sformatf("no late BIST run, trst_n %0d tck into its start", offset));
            end
        end
        short_frame(100);
    endtask

    // TAP AND BIST
    task automatic test_tap_bist();
        logic [63:0] data;
        logic [40:0] status;
        logic [31:0] value;

        watchdog_ns = 300000;
        power_on();
        l2_ideal();

        // IDCODE by reset and by IR scan
        check_reset_dr("after power-on");
        check_idcode("IDCODE by IR scan");

        // BYPASS, an unassigned opcode and 0000
        tap.load_ir(IR_BYPASS);
        tap.shift_dr(33, 64'h1_A5C3_0F96, data);
        if (data[32:0] !== {32'hA5C3_0F96, 1'b0})
            fail($sformatf("BYPASS shifts 0x%09h, want 0x%09h", data[32:0], {32'hA5C3_0F96, 1'b0}));
        tap.load_ir(4'b0101);
        tap.shift_dr(9, 64'h1FF, data);
        if (data[8:0] !== 9'h1FE)
            fail($sformatf("opcode 0101 is not BYPASS: 0x%03h", data[8:0]));
        tap.load_ir(4'b0000);
        tap.shift_dr(5, 64'h15, data);
        if (data[4:0] !== 5'h0A)
            fail($sformatf("opcode 0000 is not BYPASS: 0x%02h", data[4:0]));
        tap.reset_by_tms();
        check_reset_dr("after five TMS ones");

        // Status before any run, and an MBIST_CTRL update with 0
        mbist_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS 0x%011h before a run, want 0", status));
        tap.load_ir(IR_MBIST_CTRL);
        tap.shift_dr(1, 64'h0, data);
        tap.idle(4);
        apb.expect_read(REG_STATUS, 32'h0, STATUS_BUSY, "STATUS after MBIST_CTRL update with 0");

        // A run, with the TAP and APB used while it goes on
        mbist_start();
        tap.idle(2);
        check_idcode("IDCODE during a run");
        set_irq_enable(IRQ_CMD_ERROR);
        apb.write(REG_CTRL, CTRL_START);
        wait_irq_status(IRQ_CMD_ERROR, 2000, "START during a BIST run", value);
        clear_irq(IRQ_CMD_ERROR);
        apb.expect_read(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_FRAME_OPEN, "STATUS during a run");
        mbist_wait(4000, status);
        mbist_report("first BIST run", status, '0);
        if (status[40:1] !== '0)
            fail($sformatf("first BIST run: fail bits 0x%010h", status[40:1]));
        apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'h7, "STATUS after a run");

        // Scans through Pause-IR and Pause-DR
        tap.shift_paused(1'b1, 4, 2, 3, {60'd0, IR_MBIST_STATUS}, data);
        if (data[3:0] !== 4'b0001)
            fail($sformatf("IR scan through Pause-IR captures %b, want 0001", data[3:0]));
        tap.shift_paused(1'b0, 41, 17, 4, 64'h0, data);
        if (data[40:0] !== {40'd0, 1'b1})
            fail($sformatf("MBIST_STATUS through Pause-DR shifts 0x%011h, want done and no fail bit",
                           data[40:0]));
        tap.shift_paused(1'b1, 4, 4, 2, {60'd0, IR_BYPASS}, data);
        tap.shift_dr(33, 64'h1_3C5A_96E1, data);
        if (data[32:0] !== {32'h3C5A_96E1, 1'b0})
            fail($sformatf("BYPASS loaded from Exit2-IR shifts 0x%09h, want 0x%09h", data[32:0],
                           {32'h3C5A_96E1, 1'b0}));

        // Capture and update without a shift
        tap.capture_update(1'b1);
        tap.shift_paused(1'b0, 32, 12, 3, 64'h0, data);
        if (data[31:0] !== IDCODE_VALUE)
            fail($sformatf("IR updated from its capture, then Pause-DR: DR shifts 0x%08h, want IDCODE 0x%08h",
                           data[31:0], IDCODE_VALUE));
        tap.shift_paused(1'b0, 32, 32, 2, 64'h0, data);
        if (data[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE updated from Exit2-DR shifts 0x%08h", data[31:0]));
        tap.load_ir(IR_MBIST_CTRL);
        tap.capture_update(1'b0);
        tap.idle(10);
        apb.expect_read(REG_STATUS, 32'h0, STATUS_BUSY, "STATUS after MBIST_CTRL updated without a shift");
        mbist_status(status);
        if (status !== {40'd0, 1'b1})
            fail($sformatf("MBIST_STATUS 0x%011h after MBIST_CTRL updated without a shift, want the last result",
                           status));

        // A run through the checked sequence, then a frame
        mbist_run('0, "second BIST run", 1'b0);
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(32, 32, 26'h090_0000, 8000, 18'h0A000);
        start_frame();
        random_traffic(300, 4, 4, 30, 5);

        // An MBIST start while the frame is open is dropped
        mbist_start();
        tap.idle(10);
        mbist_status(status);
        if (status !== {40'd0, 1'b1})
            fail($sformatf("MBIST_STATUS 0x%011h after a start in an open frame, want the last result",
                           status));
        wait_source_idle(20000);
        flush_frame();
        mbist_run('0, "third BIST run", 1'b1);

        bist_during_abort();
    endtask

    // BIST START DURING AN ABORT
    // The TAP's start request rises a swept delay after the pclk edge on which
    // an ABORT write completes, and the core takes it on the second clk edge
    // after the request, or the third if its synchronizer goes metastable. A
    // start taken while the ABORT runs is dropped, and one taken after it
    // runs. The bench sees the end of the ABORT only through STATUS, and a read
    // shows the core's state at a time from four to one pclk cycles before it
    // completes, so a start taken between the two bounds may go either way.
    localparam real BIST_ABORT_STEP_NS = 2.0;
    localparam real BIST_ABORT_LAST_NS = 160.0;
    localparam real STATUS_AGE_MAX_NS = 20.0;
    localparam real STATUS_AGE_MIN_NS = 5.0;
    localparam real SCAN_AHEAD_NS = 126.0;

    realtime pclk_edge_ns = 0.0;

    always @(posedge pclk)
        pclk_edge_ns = $realtime;

    // STATUS back to back until until_ns. Each read must follow the ABORT's
    // path, then maybe a BIST run, and is kept with the pclk edge on which it
    // completed, relative to from_ns.
    task automatic abort_status_reads(realtime from_ns, realtime until_ns, string what,
                                      output logic [2:0] reads [$], output real read_ns [$]);
        logic [2:0]  path [5] = '{3'b110, 3'b010, 3'b110, 3'b100, 3'b110};
        logic [31:0] value;
        int          place;
        int          found;
        reads.delete();
        read_ns.delete();
        place = 0;
        while ($realtime < until_ns) begin
            apb.read(REG_STATUS, value);
            reads.push_back(value[2:0]);
            read_ns.push_back(apb.last_done_ns - from_ns);
            found = -1;
            for (int index = place; index < 5 && found < 0; index++)
                if (path[index] == value[2:0])
                    found = index;
            if (found < 0 || value[31:3] != 0) begin
                fail($sformatf("%s: STATUS reads 0x%08h %0.1f ns after the ABORT write, after %03b", what,
                               value, apb.last_done_ns - from_ns, path[place]));
                return;
            end
            place = found;
        end
    endtask

    function automatic string status_list(logic [2:0] reads [$], real read_ns [$]);
        string text;
        text = "";
        foreach (reads[index])
            text = {text, (index == 0) ? "" : " ", $sformatf("%03b@%0.0f", reads[index], read_ns[index])};
        return text;
    endfunction

    task automatic abort_until_idle(string what);
        logic [31:0] value;
        apb.write(REG_CTRL, CTRL_ABORT);
        wait_register(REG_STATUS, 32'h7, STATUS_CONFIG_LOADED, 4000, what, value, 0);
    endtask

    task automatic bist_during_abort();
        logic [63:0] data;
        logic [40:0] status;
        logic [2:0]  reads [$];
        real         read_ns [$];
        real         busy_last;
        real         idle_first;
        real         delay;
        real         write_ns;
        real         rise_ns;
        real         edge_ns;
        real         take_first;
        real         take_last;
        realtime     t0;
        realtime     abort_edge;
        realtime     request_ns;
        bit          unloaded;
        bit          ran;
        int          runs_after;
        int          dropped;
        int          free_runs;
        int          free_drops;
        string       what;
        string       verdict;
        string       outcome;

        set_irq_enable(IRQ_CMD_ERROR);
        configure(6, 9, 26'h0A8_0000, 262143, 18'h0B400);
        abort_until_idle("idle before the BIST starts during ABORT");
        mbist_status(status);
        if (status !== '0)
            fail($sformatf("MBIST_STATUS 0x%011h after ABORT, want 0", status));

        // Bounds of the ABORT, from reads in three pclk phases: it still runs
        // STATUS_AGE_MAX_NS before the last BUSY read that follows CONFIG_LOADED 0,
        // and it has ended STATUS_AGE_MIN_NS before the first idle read.
        busy_last = -1.0;
        idle_first = 1.0e9;
        for (int phase = 0; phase < 3; phase++) begin
            apb.write(REG_CTRL, CTRL_ABORT);
            write_ns = apb.last_done_ns;
            pclk_cycles(phase);
            abort_status_reads(write_ns, write_ns + 150.0, "ABORT without a BIST start", reads, read_ns);
            unloaded = 1'b0;
            foreach (reads[index]) begin
                if (reads[index] == 3'b010)
                    unloaded = 1'b1;
                if (unloaded && reads[index][1] && read_ns[index] > busy_last)
                    busy_last = read_ns[index];
                if (reads[index] == 3'b100 && read_ns[index] < idle_first)
                    idle_first = read_ns[index];
            end
            $display("ABORT without a BIST start, reads from pclk phase %0d: STATUS %s", phase,
                     status_list(reads, read_ns));
        end
        if (busy_last < 0.0 || idle_first > 1.0e8 || idle_first < busy_last)
            fail($sformatf("ABORT bounds not found: last BUSY read at %0.1f ns, first idle read at %0.1f ns",
                           busy_last, idle_first));
        $display("ABORT bounds: running %0.1f ns after the write completes, ended by %0.1f ns",
                 busy_last - STATUS_AGE_MAX_NS, idle_first - STATUS_AGE_MIN_NS);

        runs_after = 0;
        dropped = 0;
        free_runs = 0;
        free_drops = 0;
        delay = 0.0;
        while (runs_after < 2 && delay <= BIST_ABORT_LAST_NS) begin
            what = $sformatf("BIST start %0.1f ns after an ABORT write", delay);

            // The request rises on the seventh tck edge after t0, after a
            // stretched low phase. The ABORT write starts from a pclk edge about
            // SCAN_AHEAD_NS later and completes three pclk edges after that.
            tap.load_ir(IR_MBIST_CTRL);
            @(posedge tck);
            t0 = $realtime;
            abort_edge = pclk_edge_ns + 5.0 * $ceil((t0 + SCAN_AHEAD_NS - pclk_edge_ns) / 5.0);
            request_ns = abort_edge + 15.0 + delay;
            tck_stretch_ns = request_ns - t0 - 7.0 * TCK_PERIOD_NS;
            fork
                begin
                    tap.shift_dr(1, 64'h1, data);
                    if (data[0] !== 1'b0)
                        fail($sformatf("%s: MBIST_CTRL captures 1, want 0", what));
                    @(posedge tck);
                    rise_ns = $realtime;
                    @(posedge clk);
                    edge_ns = $realtime;
                end
                begin
                    #(abort_edge - $realtime - 1.0);
                    @(posedge pclk);
                    apb.write(REG_CTRL, CTRL_ABORT);
                    write_ns = apb.last_done_ns;
                    abort_status_reads(write_ns, request_ns + 200.0, what, reads, read_ns);
                end
            join
            if ((write_ns - abort_edge - 15.0) ** 2 > 0.0001 || (rise_ns - request_ns) ** 2 > 0.0001)
                fail($sformatf("%s: the ABORT write completed at %0.1f ns and the request rose at %0.1f ns, planned %0.1f and %0.1f",
                               what, write_ns, rise_ns, abort_edge + 15.0, request_ns));
            take_first = edge_ns + 2.0 * clk_period_ns - write_ns;
            take_last = edge_ns + 3.0 * clk_period_ns - write_ns;
            ran = reads.size() > 0 && reads[reads.size() - 1][1];

            // A read with CONFIG_LOADED 0 shows the ABORT later than the take, so no run may follow
            foreach (reads[index])
                if (ran && reads[index] == 3'b010 && read_ns[index] - STATUS_AGE_MAX_NS > take_last)
                    fail($sformatf("%s: a run, although STATUS reads CONFIG_LOADED 0 %0.1f ns after the write, after the take",
                                   what, read_ns[index]));

            if (ran) begin
                // The run ends on the 2,578th clk edge from the first stage's, and passes
                mbist_done_ns = edge_ns + MBIST_RUN_CYCLES * clk_period_ns;
                tap.load_ir(IR_MBIST_STATUS);
                mbist_sample_status(mbist_done_ns + 0.5 * clk_period_ns, status);
                if (status !== {40'd0, 1'b1})
                    fail($sformatf("%s: MBIST_STATUS 0x%011h half a clk cycle after edge %0d of the run, want done",
                                   what, status, MBIST_RUN_CYCLES));
                apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'h7, {what, ", STATUS after the run"});
                abort_until_idle({what, ", ABORT after the run"});
            end else begin
                // Dropped: nothing runs and MBIST_STATUS stays 0
                mbist_status(status);
                if (status !== '0)
                    fail($sformatf("%s: MBIST_STATUS 0x%011h after a start that was dropped, want 0", what,
                                   status));
                apb.expect_read(REG_STATUS, STATUS_CONFIG_LOADED, 32'h7, {what, ", no late run"});
            end

            if (take_last <= busy_last - STATUS_AGE_MAX_NS) begin
                verdict = "taken while the ABORT runs";
                if (ran)
                    fail($sformatf("%s: taken %0.1f ns after the write, while the ABORT runs, and the run started",
                                   what, take_first));
                dropped++;
            end else if (take_first > idle_first - STATUS_AGE_MIN_NS) begin
                verdict = "taken after the ABORT";
                if (!ran)
                    fail($sformatf("%s: taken %0.1f ns after the write, after the ABORT ended, and dropped", what,
                                   take_first));
                else
                    runs_after++;
            end else begin
                verdict = "taken at the end of the ABORT, free";
                if (ran)
                    free_runs++;
                else
                    free_drops++;
            end
            outcome = ran ? "ran" : "dropped";
            $display("%s: request at %0.1f ns, taken %0.1f to %0.1f ns after the write, %s, %s, STATUS %s", what,
                     rise_ns, take_first, take_last, verdict, outcome, status_list(reads, read_ns));
            delay += BIST_ABORT_STEP_NS;
        end
        if (runs_after < 2 || dropped == 0)
            fail($sformatf("BIST starts during ABORT: %0d delays dropped while it runs and %0d runs after it, up to %0.1f ns",
                           dropped, runs_after, delay));
        $display("BIST starts during ABORT: %0d dropped while it ran, %0d ran and %0d dropped at its end, %0d ran after it",
                 dropped, free_runs, free_drops, runs_after);
        expect_no_cmd_error("BIST starts during ABORT");
    endtask

    // PLANTED FAULTS
    // Paths are patterns, "*" for any text: a netlist's flattening may prefix levels
    localparam int    FAULT_SLICE = 5;
    localparam int    FAULT_MEMORY = 2;
    localparam string FAULT_PATH = "g_slice[5].u_slice.*g_context[2].u_sram";
    localparam int    HEAD_FAULT_SLICE = 2;
    localparam int    HEAD_MEMORY = 4;
    localparam string HEAD_FAULT_PATH = "g_slice[2].u_slice.*u_head_sram";

    // One row and bit of the memories that the pattern names read as value
    task automatic planted_run(string path, int row, int bit_index, logic value, logic [39:0] want,
                               string what, bit after_end);
        pbc_tb_pkg::fault_path = path;
        pbc_tb_pkg::fault_row = row;
        pbc_tb_pkg::fault_bit = bit_index;
        pbc_tb_pkg::fault_value = value;
        pbc_tb_pkg::fault_enable = 1'b1;
        mbist_run(want, what, after_end);
    endtask

    task automatic test_bist_fault();
        logic [39:0] want;

        watchdog_ns = 100000;
        power_on();
        l2_ideal();

        // Two-port register file
        want = '0;
        want[5 * FAULT_SLICE + FAULT_MEMORY] = 1'b1;
        planted_run(FAULT_PATH, 77, 41, 1'b1, want, "BIST with a stuck-at-1 bit", 1'b0);
        planted_run(FAULT_PATH, 0, 3, 1'b0, want, "BIST with a stuck-at-0 bit in row 0", 1'b1);

        // Single-port head memory, in rows that only its eighth address bit reaches
        want = '0;
        want[5 * HEAD_FAULT_SLICE + HEAD_MEMORY] = 1'b1;
        planted_run(HEAD_FAULT_PATH, 200, 17, 1'b1, want, "BIST with a stuck-at-1 bit in a head memory", 1'b0);
        planted_run(HEAD_FAULT_PATH, 255, 63, 1'b0, want, "BIST with a stuck-at-0 bit in row 255 of a head memory", 1'b1);

        // Every memory at once, so each of the 40 must report
        planted_run("u_ram", 100, 0, 1'b1, '1, "BIST with a stuck-at-1 bit in every memory", 1'b0);

        pbc_tb_pkg::fault_enable = 1'b0;
        mbist_run('0, "BIST with the fault removed", 1'b1);
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(16, 16, 26'h0A0_0000, 4000, 18'h0B000);
        short_frame(200);
    endtask

    // RANDOM
    task automatic test_random();
        int tiles_x;
        int tiles_y;
        int frames;
        logic [25:0] buffer_base;

        watchdog_ns = 150000;
        power_on();
        frames = 3;
        for (int frame = 0; frame < frames; frame++) begin
            do begin
                tiles_x = random.range(1, 64);
                tiles_y = random.range(1, 64);
            end while (tiles_x * tiles_y > 2048);
            l2_random(50, 100, 20);
            buffer_base = 26'(random.range(0, 32'h3F_FFFF)) | 26'h100_0000;
            set_irq_enable(IRQ_FLUSH_DONE);
            configure(tiles_x, tiles_y, buffer_base, 20000, 18'(random.range(0, 32'hFFFF)));
            start_frame();
            source.gap_percent = random.range(0, 30);
            for (int burst = 0; burst < 12; burst++) begin
                case (random.range(0, 3))
                    0: random_traffic(random.range(20, 80), 2, 2, 20, 5);
                    1: random_traffic(random.range(20, 60), 8, 8, 40, 5);
                    2: random_traffic(random.range(2, 6), 64, 64, 50, 5);
                    default: same_tile_run(random.range(0, tiles_x - 1), random.range(0, tiles_y - 1),
                                           random.range(2, 30));
                endcase
            end
            wait_source_idle(60000);
            source.gap_percent = 0;
            flush_frame();
        end
        l2_random(50, 100, 20);
        run_model_case("shape10x7");
        run_model_case("shape60x34");
        run_model_case("shape32x64");
    endtask

    // BANK BACKLOG
    // One port is stopped while every slice queues words for its bank and the
    // other banks drain. The port then takes a write every other cycle, so its
    // bank grants in alternate cycles. The grants made before the release are
    // the ones in the bank buffer and the master's payload and skid registers,
    // and the wait of each slice is judged on the later writes once the flush
    // has shown which slice owns each block.
    localparam int BANK_WAIT_GRANTS = 7;
    localparam int BANK_HELD_GRANTS = 12;

    int backlog_port = -1;
    int backlog_released = 0;
    int backlog_last = 0;

    task automatic bank_backlog(int port, int patches);
        longint other_writes [4];
        int     x0;
        int     y0;
        int     quiet;
        int     size;

        l2_ideal();
        axi_w_stall_from[port] = cycle;
        axi_w_stall_to[port] = cycle + 1000000;
        for (int i = 0; i < patches; i++) begin
            step_domain(10);
            if (random.chance(50)) begin
                x0 = 8 * random.range(0, reg_tiles_x / 8 - 1);
                y0 = random.range(0, reg_tiles_y - 1);
                queue_patch(x0, y0, x0 + 7, y0, domain_first, domain_count);
            end else begin
                x0 = random.range(0, reg_tiles_x - 1);
                y0 = 8 * random.range(0, reg_tiles_y / 8 - 1);
                queue_patch(x0, y0, x0, y0 + 7, domain_first, domain_count);
            end
        end
        wait_source_idle(20000);
        clk_cycles(600);

        // Release, then wait until the port has had nothing to write for 100 cycles
        for (int other = 0; other < 4; other++)
            other_writes[other] = axi_writes[other];
        backlog_port = port;
        backlog_released = model.write_order[port].size();
        axi_w_stall_to[port] = cycle;
        axi_w_toggle[port] = 0;
        quiet = 0;
        size = backlog_released;
        while (quiet < 100) begin
            @(posedge clk);
            quiet = (model.write_order[port].size() == size) ? quiet + 1 : 0;
            size = model.write_order[port].size();
        end
        backlog_last = size;
        axi_w_toggle[port] = -1;
        for (int other = 0; other < 4; other++)
            if (other != port && axi_writes[other] != other_writes[other])
                fail($sformatf("bank backlog: port %0d wrote %0d words while port %0d drained", other,
                               axi_writes[other] - other_writes[other], port));
    endtask

    function automatic void check_backlog();
        model.check_bank_wait(backlog_port, backlog_released, backlog_released + BANK_HELD_GRANTS,
                              backlog_last, BANK_WAIT_GRANTS);
    endfunction

    // WREADY TOGGLING
    // Rows and columns of eight tiles on a 16 x 16 screen keep every bank busy,
    // first with wready toggling every cycle, then with awready toggling too,
    // in antiphase on ports 0 and 1 and in phase on ports 2 and 3.
    task automatic toggle_phase(string what, int cycles);
        longint writes_before [4];
        longint busy_before [4];
        longint writes;
        longint busy;
        for (int port = 0; port < 4; port++) begin
            writes_before[port] = axi_writes[port];
            busy_before[port] = axi_busy_cycles[port];
        end
        clk_cycles(cycles);
        for (int port = 0; port < 4; port++) begin
            writes = axi_writes[port] - writes_before[port];
            busy = axi_busy_cycles[port] - busy_before[port];
            $display("%s: port %0d wrote %0d words and held a write %0d of %0d cycles", what, port,
                     writes, busy, cycles);
            if (busy * 10 < longint'(cycles) * 9)
                fail($sformatf("%s: port %0d held a write only %0d of %0d cycles, traffic not sustained",
                               what, port, busy, cycles));
        end
    endtask

    task automatic test_wready_toggle();
        localparam int PATCHES = 1800;
        int x0;
        int y0;

        watchdog_ns = 60000;
        power_on();
        l2_ideal();
        set_irq_enable(IRQ_FLUSH_DONE);
        configure(16, 16, 26'h0B0_0000, 20000, 18'h0D000);
        for (int port = 0; port < 4; port++)
            axi_w_toggle[port] = 0;
        start_frame();

        for (int i = 0; i < PATCHES; i++) begin
            step_domain(10);
            if (random.chance(50)) begin
                x0 = 8 * random.range(0, 1);
                y0 = random.range(0, 15);
                queue_patch(x0, y0, x0 + 7, y0, domain_first, domain_count);
            end else begin
                x0 = random.range(0, 15);
                y0 = 8 * random.range(0, 1);
                queue_patch(x0, y0, x0, y0 + 7, domain_first, domain_count);
            end
        end
        while (source.accepted < 100)
            @(posedge clk);
        clk_cycles(200);
        toggle_phase("wready toggling", 700);

        for (int port = 0; port < 4; port++)
            axi_aw_toggle[port] = (port < 2) ? 1 : 0;
        clk_cycles(20);
        toggle_phase("awready and wready toggling", 700);
        if (source.idle())
            fail("toggling test ran out of traffic before the end of its phases");
        wait_source_idle(20000);
        bank_backlog(1, 40);
        flush_frame();
        check_backlog();
        l2_ideal();
    endtask

    // TEST SELECTION
    // Each test runs in a process of its own, so that its generated code
    // stays in a function of its own.
    // A run can take several tests, separated by commas, one after another.
    bit    test_go = 1'b0;
    string test_list [$];
    int    test_step = 0;

    initial begin
        int start;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random = new(seed);
        source.random = new(seed + 17);
        start = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                test_list.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end
        foreach (test_list[step])
            if (!(test_list[step] inside {"workload", "hazards", "rowsweep", "allocator", "backpressure",
                                          "frame", "reset_core", "reset_apb_tap", "reset_min", "tap_bist",
                                          "bist_fault", "random", "wready_toggle", "transfer_sweep",
                                          "even_sweep", "back_to_back", "width_sweep"})) begin
                fail($sformatf("unknown test %s", test_list[step]));
                finish_bench();
            end
        test_go = 1'b1;
        wait (test_step == test_list.size());
        finish_bench();
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "workload") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_workload();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "hazards") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_hazards();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "rowsweep") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_rowsweep();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "allocator") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_allocator();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "backpressure") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_backpressure();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "frame") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_frame();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "reset_core") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_reset_core();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "reset_apb_tap") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_reset_apb_tap();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "reset_min") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_reset_min();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "tap_bist") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_tap_bist();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "bist_fault") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_bist_fault();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "random") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_random();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "transfer_sweep") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_transfer_sweep();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "even_sweep") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_even_sweep();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "width_sweep") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_width_sweep();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "back_to_back") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_back_to_back();
                test_step++;
            end
    end

    initial begin
        wait (test_go);
        foreach (test_list[step])
            if (test_list[step] == "wready_toggle") begin
                wait (test_step == step);
                test_start_ns = $time;
                test_wready_toggle();
                test_step++;
            end
    end

endmodule
