// Block chaining of the tile streams: spare blocks, links and head memory updates.
module pbc_block_link
    import pbc_slice_pkg::*;
#(
    parameter int SPARE_DEPTH = 16,
    parameter int UPDATE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // ALLOCATOR PINS
    output logic        alloc_req,
    input  logic        alloc_grant,
    input  logic [17:0] alloc_block,
    input  logic        spare_clear,
    input  logic [25:0] buffer_base,

    // LINK STAGE
    input  logic        link_advance,
    input  logic [7:0]  link_tile,
    input  logic        link_take,
    input  logic        link_started,
    input  logic [17:0] link_block,
    input  logic [25:0] link_address,   // buffer base plus link block
    input  logic        link_emit,
    input  logic        link_emit_last,
    input  logic [2:0]  link_word,
    input  logic [63:0] link_data,
    output logic [17:0] link_tail_block,
    output logic [25:0] link_tail_address,
    output logic        spare_empty,       // no block in the head register
    output logic        update_full,

    // WORD BUFFER
    output logic        push_valid,
    output logic [28:0] push_address,
    output logic [63:0] push_data,

    // HEAD MEMORY
    output logic        head_enable,
    output logic        head_write,
    output logic [7:0]  head_row,
    output logic [63:0] head_write_data,
    input  logic [35:0] head_read_data,

    output logic        link_idle
);

    localparam int STORE_DEPTH = SPARE_DEPTH - 2;
    localparam int SPARE_POINTER_BITS = $clog2(STORE_DEPTH);
    localparam int SPARE_COUNT_BITS = $clog2(SPARE_DEPTH + 1);
    localparam int UPDATE_POINTER_BITS = $clog2(UPDATE_DEPTH);
    localparam int UPDATE_COUNT_BITS = $clog2(UPDATE_DEPTH + 1);
    localparam int UPDATE_BITS = 27;

    typedef enum logic {
        HEAD_IDLE,
        HEAD_WRITE
    } head_state_t;

    // SPARE QUEUE
    logic                          grant_valid;
    logic [17:0]                   grant_block;
    logic                          allocation_enabled;
    logic [STORE_DEPTH-1:0][17:0]  spare_store;
    logic [STORE_DEPTH-1:0]        spare_clk;
    logic [SPARE_POINTER_BITS-1:0] spare_write_pointer;
    logic [SPARE_POINTER_BITS-1:0] spare_read_pointer;
    logic [SPARE_COUNT_BITS-1:0]   stored;         // blocks behind the head register
    logic [SPARE_COUNT_BITS-1:0]   requested;      // asked for and not yet granted
    logic [SPARE_COUNT_BITS:0]     spare_total;
    logic                          request;
    logic                          spare_push;
    logic                          spare_pop;
    logic                          next_valid;
    logic [17:0]                   next_block;
    logic                          next_load;
    logic                          spare_valid;
    logic [17:0]                   spare_head;
    logic [25:0]                   spare_address;
    logic                          head_load;
    logic                          store_push;
    logic                          store_pop;

    // UPDATE QUEUE
    logic [UPDATE_DEPTH-1:0][UPDATE_BITS-1:0] update_store;
    logic [UPDATE_DEPTH-1:0]        update_clk;
    logic [UPDATE_POINTER_BITS-1:0] update_write_pointer;
    logic [UPDATE_POINTER_BITS-1:0] update_read_pointer;
    logic [UPDATE_COUNT_BITS-1:0]   update_count;
    logic [UPDATE_COUNT_BITS-1:0]   update_count_next;
    logic                           update_push;
    logic                           update_pop;
    logic [7:0]                     front_tile;
    logic                           front_first;
    logic [17:0]                    front_block;
    head_state_t                    head_state;

    // CHECKS
    logic                           checked_head_read;
    logic [7:0]                     checked_head_row;

    // ALLOCATOR INPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
        end else begin
            grant_valid <= alloc_grant;
        end
    end

    always_ff @(posedge clk) begin
        grant_block <= alloc_block;
    end

    // SPARE QUEUE
    // A grant in the input register when the frame is cleared belongs to the old frame
    // and is dropped, but it still settles its request.
    assign spare_push = grant_valid & ~spare_clear;
    assign spare_pop = link_advance & link_take;
    assign spare_total = {1'b0, stored} + {1'b0, requested} + (SPARE_COUNT_BITS + 1)'(next_valid)
                       + (SPARE_COUNT_BITS + 1)'(spare_valid);
    assign request = allocation_enabled & (spare_total < (SPARE_COUNT_BITS + 1)'(SPARE_DEPTH));

    // Two registers sit in front of the queue: the next block, then the head block with
    // its address. The link stage sees neither the queue read nor the address adder.
    assign head_load = (~spare_valid | spare_pop) & next_valid;
    assign next_load = (~next_valid | head_load) & ((stored != '0) | spare_push);
    assign store_pop = next_load & (stored != '0);
    assign store_push = spare_push & ~(next_load & (stored == '0));

    for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_spare
        pbc_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (store_push & (spare_write_pointer == SPARE_POINTER_BITS'(i))),
            .test_enable (scan_enable),
            .gated_clk   (spare_clk[i])
        );

        logic [17:0] block;

        always_ff @(posedge spare_clk[i]) begin
            block <= grant_block;
        end

        assign spare_store[i] = block;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocation_enabled <= 1'b0;
            spare_write_pointer <= '0;
            spare_read_pointer <= '0;
            stored <= '0;
            next_valid <= 1'b0;
            spare_valid <= 1'b0;
            requested <= '0;
            alloc_req <= 1'b0;
        end else begin
            alloc_req <= request;
            requested <= requested + SPARE_COUNT_BITS'(request) - SPARE_COUNT_BITS'(grant_valid);
            if (spare_clear) begin
                allocation_enabled <= 1'b1;
                spare_write_pointer <= '0;
                spare_read_pointer <= '0;
                stored <= '0;
                next_valid <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                if (store_push) begin
                    spare_write_pointer <= (spare_write_pointer == SPARE_POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : spare_write_pointer + 1'b1;
                end
                if (store_pop) begin
                    spare_read_pointer <= (spare_read_pointer == SPARE_POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : spare_read_pointer + 1'b1;
                end
                stored <= stored + SPARE_COUNT_BITS'(store_push) - SPARE_COUNT_BITS'(store_pop);
                next_valid <= next_load | (next_valid & ~head_load);
                spare_valid <= head_load | (spare_valid & ~spare_pop);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (next_load) begin
            next_block <= (stored != '0) ? spare_store[spare_read_pointer] : grant_block;
        end
        if (head_load) begin
            spare_head <= next_block;
            spare_address <= buffer_base + {8'd0, next_block};
        end
    end

    assign spare_empty = ~spare_valid;

    // TAIL ADVANCE AND LINK FIELD
    // A first entry takes its head block, and a full word 7 links to a new block.
    assign link_tail_block = link_take ? spare_head : link_block;
    assign link_tail_address = link_take ? spare_address : link_address;
    assign push_valid = link_advance & link_emit;
    assign push_address = {link_started ? link_address : spare_address, link_word};
    assign push_data = link_emit_last ? {spare_head, link_data[45:0]} : link_data;

    // UPDATE QUEUE
    assign update_push = link_advance & link_take;
    assign {front_tile, front_first, front_block} = update_store[update_read_pointer];
    assign update_count_next = update_count + UPDATE_COUNT_BITS'(update_push) - UPDATE_COUNT_BITS'(update_pop);

    for (genvar i = 0; i < UPDATE_DEPTH; i++) begin : g_update
        pbc_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (update_push & (update_write_pointer == UPDATE_POINTER_BITS'(i))),
            .test_enable (scan_enable),
            .gated_clk   (update_clk[i])
        );

        logic [UPDATE_BITS-1:0] update;

        always_ff @(posedge update_clk[i]) begin
            update <= {link_tile, ~link_started, spare_head};
        end

        assign update_store[i] = update;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_write_pointer <= '0;
            update_read_pointer <= '0;
            update_count <= '0;
            update_full <= 1'b0;
        end else begin
            if (update_push) begin
                update_write_pointer <= (update_write_pointer == UPDATE_POINTER_BITS'(UPDATE_DEPTH - 1)) ? '0 : update_write_pointer + 1'b1;
            end
            if (update_pop) begin
                update_read_pointer <= (update_read_pointer == UPDATE_POINTER_BITS'(UPDATE_DEPTH - 1)) ? '0 : update_read_pointer + 1'b1;
            end
            update_count <= update_count_next;
            update_full <= update_count_next == UPDATE_COUNT_BITS'(UPDATE_DEPTH);
        end
    end

    // HEAD MEMORY PORT
    // A first head is written without a read. A count increment reads the row and writes
    // it back in the next cycle, straight from the memory output through the incrementer,
    // which leaves more than half the cycle for the write setup.
    always_comb begin
        head_enable = 1'b0;
        head_write = 1'b0;
        head_row = front_tile;
        head_write_data = {28'd0, 18'd1, front_block};
        update_pop = 1'b0;
        case (head_state)
            HEAD_IDLE: begin
                if (update_count != '0) begin
                    head_enable = 1'b1;
                    head_write = front_first;
                    update_pop = front_first;
                end
            end
            HEAD_WRITE: begin
                head_enable = 1'b1;
                head_write = 1'b1;
                head_write_data = {28'd0, head_read_data[35:18] + 18'd1, head_read_data[17:0]};
                update_pop = 1'b1;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_state <= HEAD_IDLE;
        end else begin
            case (head_state)
                HEAD_IDLE: begin
                    if (update_count != '0 && !front_first) begin
                        head_state <= HEAD_WRITE;
                    end
                end
                default: begin
                    head_state <= HEAD_IDLE;
                end
            endcase
        end
    end

    assign link_idle = (update_count == '0) & (head_state == HEAD_IDLE);

    // Checks start after a reset of eight cycles
    logic checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && spare_pop) begin
            a_spare_available: assert (!spare_empty);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && store_push) begin
            a_spare_overflow: assert (stored != SPARE_COUNT_BITS'(STORE_DEPTH));
        end
    end

    // Last cycle's head memory access, for the check below only
    always_ff @(posedge clk) begin
        checked_head_read <= head_enable & ~head_write;
        checked_head_row <= head_row;
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && head_state == HEAD_WRITE) begin
            a_head_read_requested: assert (checked_head_read && checked_head_row == front_tile);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && spare_valid) begin
            a_spare_address: assert (spare_address == buffer_base + {8'd0, spare_head});
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && grant_valid) begin
            a_grant_requested: assert (requested != '0);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && update_push) begin
            a_update_overflow: assert (!update_full);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && spare_pop) begin
            a_head_new_block: assert (spare_head != NO_BLOCK);
        end
    end

endmodule
