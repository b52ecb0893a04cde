// Block allocator: every requesting slice granted each cycle from one bump pointer.
module pbc_allocator (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   request,
    input  logic         frame_start,
    input  logic [17:0]  limit,
    input  logic         limit_update,

    output logic [7:0]   grant,
    output logic [143:0] grant_block,
    output logic         overflow,      // pulse, once for each stop
    output logic [17:0]  blocks_used
);

    // PENDING REQUESTS
    logic [4:0]  pending [8];
    logic [7:0]  pending_nonzero;
    logic [7:0]  grant_now;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (!rst_n) begin
                pending[s] <= 5'd0;
                pending_nonzero[s] <= 1'b0;
            end else begin
                pending[s] <= pending[s] + {4'd0, request[s]} - {4'd0, grant_now[s]};
                if (request[s]) begin
                    pending_nonzero[s] <= 1'b1;
                end else if (grant_now[s]) begin
                    pending_nonzero[s] <= pending[s] >= 5'd2;
                end
            end
        end
    end

    // ROOM LEFT BELOW THE LIMIT
    // room and room less 8 are kept as registers, so the grant decision only
    // needs their signs and three low bits.
    logic [17:0] pointer;
    logic [18:0] room;
    logic [18:0] room_less8;
    logic        stopped;
    logic        recompute;
    logic        resume_check;
    logic        room_ge8;
    logic [2:0]  room_small;
    logic        room_positive;

    assign room_ge8 = ~room_less8[18];
    assign room_small = room[18] ? 3'd0 : room[2:0];
    assign room_positive = ~room[18] & (room != 19'd0);

    // GRANTS IN SLICE ORDER
    logic [7:0]  active;
    logic [2:0]  prefix [8];
    logic [7:0]  fits;
    logic [3:0]  active_count;
    logic [3:0]  grant_count;
    logic        refused;
    logic        grant_hold;

    // Requests also wait in the frame_start and limit_update cycles, whose
    // branches below leave pointer, room and stopped as they are.
    assign grant_hold = stopped | recompute | resume_check | frame_start | limit_update;
    assign active = pending_nonzero & {8{~grant_hold}};

    always_comb begin
        logic [2:0] running;
        running = 3'd0;
        for (int s = 0; s < 8; s++) begin
            prefix[s] = running;
            fits[s] = room_ge8 | (running < room_small);
            running = running + {2'b00, active[s]};
        end
    end

    assign active_count = 4'($countones(active));
    assign grant_now = active & fits;
    assign refused = |(active & ~fits);

    always_comb begin
        if (room_ge8 || active_count <= {1'b0, room_small}) begin
            grant_count = active_count;
        end else begin
            grant_count = {1'b0, room_small};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 18'd0;
            room <= 19'd0;
            room_less8 <= 19'h7FFF8;
            stopped <= 1'b0;
            recompute <= 1'b0;
            resume_check <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow <= refused & ~stopped;
            if (frame_start) begin
                pointer <= 18'd0;
                stopped <= 1'b0;
                recompute <= 1'b1;
            end else if (limit_update) begin
                recompute <= 1'b1;
            end else if (recompute) begin
                room <= {1'b0, limit} - {1'b0, pointer};
                room_less8 <= {1'b0, limit} - {1'b0, pointer} - 19'd8;
                recompute <= 1'b0;
                resume_check <= 1'b1;
            end else if (resume_check) begin
                stopped <= stopped & ~room_positive;
                resume_check <= 1'b0;
            end else begin
                pointer <= pointer + {14'd0, grant_count};
                room <= room - {15'd0, grant_count};
                room_less8 <= room_less8 - {15'd0, grant_count};
                if (refused) begin
                    stopped <= 1'b1;
                end
            end
        end
    end

    // GRANT REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant <= 8'h00;
        end else begin
            grant <= grant_now;
        end
        for (int s = 0; s < 8; s++) begin
            grant_block[18 * s +: 18] <= pointer + {15'd0, prefix[s]};
        end
    end

    assign blocks_used = pointer;

    // ASSERTIONS
    logic [17:0] pointer_last;
    logic [3:0]  granted_last;
    logic        checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    always_ff @(posedge clk) begin
        pointer_last <= pointer;
        granted_last <= rst_n ? 4'($countones(grant_now)) : 4'd0;
        if (rst_n) begin
            for (int s = 0; s < 8; s++) begin
                a_pending_range: assert (pending[s] <= 5'd16);
            end
        end
        if (checks_armed && granted_last != 4'd0) begin
            a_pointer_step: assert (pointer == pointer_last + {14'd0, granted_last});
        end
    end

endmodule
