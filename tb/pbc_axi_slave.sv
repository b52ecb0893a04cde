module pbc_axi_slave #(
    parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        awvalid,
    output logic        awready,
    input  logic [31:0] awaddr,
    input  logic        wvalid,
    output logic        wready,
    input  logic [63:0] wdata,
    output logic        bvalid,
    input  logic        bready,
    output logic [1:0]  bresp
);

    timeunit 1ns;
    timeprecision 1ps;

    import pbc_bench_pkg::*;

    pbc_random random = new(32'(1000 + PORT));

    // CURRENT WRITE
    bit          write_open = 1'b0;
    bit          address_taken = 1'b0;
    bit          data_taken = 1'b0;
    int          write_epoch = 0;
    logic [31:0] write_address = '0;
    logic [63:0] write_data = '0;

    // HANDSHAKE HISTORY
    bit          address_waiting = 1'b0;
    bit          data_waiting = 1'b0;
    logic [31:0] last_address = '0;
    logic [63:0] last_data = '0;

    // RESPONSE QUEUE
    longint      response_due [$];
    logic [1:0]  response_code [$];
    int          error_toggle = 0;
    bit          bready_reported = 1'b0;

    initial begin
        awready = 1'b0;
        wready = 1'b0;
        bvalid = 1'b0;
        bresp = 2'b00;
    end

    function automatic bit stalled(longint from_cycle, longint to_cycle);
        return cycle >= from_cycle && cycle < to_cycle;
    endfunction

    function automatic logic [1:0] pick_response();
        if (random.chance(axi_error_percent[PORT])) begin
            error_toggle++;
            return (error_toggle % 2 == 1) ? 2'b10 : 2'b11;
        end
        case (axi_okay_kind[PORT])
            0: return 2'b00;
            1: return 2'b01;
            default: return random.chance(50) ? 2'b01 : 2'b00;
        endcase
    endfunction

    always @(posedge clk) begin
        bit address_fire;
        bit data_fire;

        if (axi_power_reset || !axi_checks_on) begin
            write_open = 1'b0;
            address_taken = 1'b0;
            data_taken = 1'b0;
            address_waiting = 1'b0;
            data_waiting = 1'b0;
            response_due.delete();
            response_code.delete();
            axi_outstanding[PORT] = 0;
            axi_half_pending[PORT] = 0;
            awready <= #(clk_drive_delay) 1'b0;
            wready <= #(clk_drive_delay) 1'b0;
            bvalid <= #(clk_drive_delay) 1'b0;
            bresp <= #(clk_drive_delay) 2'b00;
        end else begin
            address_fire = awvalid === 1'b1 && awready;
            data_fire = wvalid === 1'b1 && wready;
            if (awvalid === 1'b1 || wvalid === 1'b1)
                axi_busy_cycles[PORT]++;

            // PROTOCOL CHECKS
            if ($isunknown(awvalid) || $isunknown(wvalid))
                fail($sformatf("port %0d: awvalid or wvalid unknown", PORT));
            if (bready !== 1'b1 && !bready_reported) begin
                fail($sformatf("port %0d: bready is not held high", PORT));
                bready_reported = 1'b1;
            end
            if (address_waiting && (awvalid !== 1'b1 || awaddr !== last_address))
                fail($sformatf("port %0d: AW dropped or changed before awready (0x%08h -> 0x%08h)",
                               PORT, last_address, awaddr));
            if (data_waiting && (wvalid !== 1'b1 || wdata !== last_data))
                fail($sformatf("port %0d: W dropped or changed before wready", PORT));
            if (awvalid === 1'b1 && $isunknown(awaddr))
                fail($sformatf("port %0d: awaddr unknown while awvalid", PORT));

            if (!write_open && (awvalid === 1'b1 || wvalid === 1'b1)) begin
                if (!(awvalid === 1'b1 && wvalid === 1'b1))
                    fail($sformatf("port %0d: AW and W of a write not presented together", PORT));
                if (frame_state == FRAME_CLOSED)
                    fail($sformatf("port %0d: write to 0x%08h presented while no frame is open",
                                   PORT, awaddr));
                write_open = 1'b1;
                address_taken = 1'b0;
                data_taken = 1'b0;
                write_epoch = model.frame_epoch;
            end else if (write_open) begin
                if (address_taken && awvalid === 1'b1)
                    fail($sformatf("port %0d: new AW before the W of the previous write", PORT));
                if (data_taken && wvalid === 1'b1)
                    fail($sformatf("port %0d: new W before the AW of the previous write", PORT));
            end

            if (address_fire && write_open && !address_taken) begin
                if (awaddr[7:6] != 2'(PORT))
                    fail($sformatf("port %0d: address 0x%08h belongs to bank %0d", PORT, awaddr,
                                   awaddr[7:6]));
                if (awaddr[2:0] != 3'b000)
                    fail($sformatf("port %0d: address 0x%08h not 8-byte aligned", PORT, awaddr));
                write_address = awaddr;
                address_taken = 1'b1;
            end
            if (data_fire && write_open && !data_taken) begin
                if ($isunknown(wdata))
                    fail($sformatf("port %0d: wdata unknown at 0x%08h", PORT, write_address));
                write_data = wdata;
                data_taken = 1'b1;
            end
            axi_half_pending[PORT] = (address_taken != data_taken) ? 1 : 0;

            if (write_open && address_taken && data_taken) begin
                model.record_write(PORT, write_epoch, write_address, write_data);
                response_due.push_back(cycle + longint'(random.range(axi_b_latency_min[PORT],
                                                                     axi_b_latency_max[PORT])));
                response_code.push_back(pick_response());
                axi_outstanding[PORT]++;
                write_open = 1'b0;
                address_taken = 1'b0;
                data_taken = 1'b0;
            end

            address_waiting = awvalid === 1'b1 && !awready;
            data_waiting = wvalid === 1'b1 && !wready;
            last_address = awaddr;
            last_data = wdata;

            // RESPONSES, in order
            if (bvalid && bready === 1'b1) begin
                if (response_code[0][1])
                    axi_errors_sent[PORT]++;
                void'(response_due.pop_front());
                void'(response_code.pop_front());
                axi_outstanding[PORT]--;
                axi_last_response_cycle = cycle;
            end
            if (!axi_b_hold[PORT] && response_due.size() > 0 && response_due[0] <= cycle + 1) begin
                bvalid <= #(clk_drive_delay) 1'b1;
                bresp <= #(clk_drive_delay) response_code[0];
            end else begin
                bvalid <= #(clk_drive_delay) 1'b0;
                bresp <= #(clk_drive_delay) 2'b00;
            end

            // READY PATTERNS
            // A toggling ready takes the parity of the cycle that this edge starts.
            if (axi_aw_toggle[PORT] >= 0)
                awready <= #(clk_drive_delay) int'((cycle + 1) % 2) == axi_aw_toggle[PORT];
            else
                awready <= #(clk_drive_delay) !stalled(axi_aw_stall_from[PORT], axi_aw_stall_to[PORT]) &&
                           random.chance(axi_aw_ready_percent[PORT]);
            if (axi_w_toggle[PORT] >= 0)
                wready <= #(clk_drive_delay) int'((cycle + 1) % 2) == axi_w_toggle[PORT];
            else
                wready <= #(clk_drive_delay) !stalled(axi_w_stall_from[PORT], axi_w_stall_to[PORT]) &&
                          random.chance(axi_w_ready_percent[PORT]);
        end
    end

endmodule
