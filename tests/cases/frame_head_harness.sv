// Frame walk control and its mutant over one shared model of the head memory.
module frame_head_harness (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         frame_clear,
    input  logic         frame_flush,
    input  logic [25:0]  buffer_base,
    input  logic [20:0]  dir_base,
    input  logic         drained,
    input  logic         buffer_full,
    input  logic         buffer_empty,
    input  logic [89:0]  ctx_read_data0,
    input  logic [89:0]  ctx_read_data1,
    input  logic         link_head_enable,
    input  logic         link_head_write,
    input  logic [7:0]   link_head_row,
    input  logic [63:0]  link_head_write_data,
    input  logic [63:0]  row_value,         // content of the row read on this edge
    input  logic [63:0]  gold_idle_value,   // output after an edge without an access
    input  logic [63:0]  gate_idle_value
);

    // Flags: frame_busy, spare_clear, walk_select, walk_head_enable, walk_head_write, walk_push_valid
    logic [5:0]   gold_flags;
    logic [1:0]   gold_read_enable;
    logic [6:0]   gold_read_row;
    logic [1:0]   gold_write_enable;
    logic [6:0]   gold_write_row;
    logic [255:0] gold_write_data;
    logic [7:0]   gold_head_row;
    logic [63:0]  gold_head_write_data;
    logic [28:0]  gold_push_address;
    logic [63:0]  gold_push_data;
    logic [63:0]  gold_head_read;
    logic [5:0]   gate_flags;
    logic [1:0]   gate_read_enable;
    logic [6:0]   gate_read_row;
    logic [1:0]   gate_write_enable;
    logic [6:0]   gate_write_row;
    logic [255:0] gate_write_data;
    logic [7:0]   gate_head_row;
    logic [63:0]  gate_head_write_data;
    logic [28:0]  gate_push_address;
    logic [63:0]  gate_push_data;
    logic [63:0]  gate_head_read;

    gold u_gold (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_enable          (1'b0),
        .frame_clear          (frame_clear),
        .frame_flush          (frame_flush),
        .frame_busy           (gold_flags[0]),
        .buffer_base          (buffer_base),
        .dir_base             (dir_base),
        .drained              (drained),
        .buffer_full          (buffer_full),
        .buffer_empty         (buffer_empty),
        .spare_clear          (gold_flags[1]),
        .walk_select          (gold_flags[2]),
        .walk_read_enable     (gold_read_enable),
        .walk_read_row        (gold_read_row),
        .ctx_read_data0       (ctx_read_data0),
        .ctx_read_data1       (ctx_read_data1),
        .walk_write_enable    (gold_write_enable),
        .walk_write_row       (gold_write_row),
        .walk_write_data0     (gold_write_data[127:0]),
        .walk_write_data1     (gold_write_data[255:128]),
        .walk_head_enable     (gold_flags[3]),
        .walk_head_write      (gold_flags[4]),
        .walk_head_row        (gold_head_row),
        .walk_head_write_data (gold_head_write_data),
        .head_read_data       (gold_head_read[35:0]),
        .walk_push_valid      (gold_flags[5]),
        .walk_push_address    (gold_push_address),
        .walk_push_data       (gold_push_data)
    );

    gate u_gate (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_enable          (1'b0),
        .frame_clear          (frame_clear),
        .frame_flush          (frame_flush),
        .frame_busy           (gate_flags[0]),
        .buffer_base          (buffer_base),
        .dir_base             (dir_base),
        .drained              (drained),
        .buffer_full          (buffer_full),
        .buffer_empty         (buffer_empty),
        .spare_clear          (gate_flags[1]),
        .walk_select          (gate_flags[2]),
        .walk_read_enable     (gate_read_enable),
        .walk_read_row        (gate_read_row),
        .ctx_read_data0       (ctx_read_data0),
        .ctx_read_data1       (ctx_read_data1),
        .walk_write_enable    (gate_write_enable),
        .walk_write_row       (gate_write_row),
        .walk_write_data0     (gate_write_data[127:0]),
        .walk_write_data1     (gate_write_data[255:128]),
        .walk_head_enable     (gate_flags[3]),
        .walk_head_write      (gate_flags[4]),
        .walk_head_row        (gate_head_row),
        .walk_head_write_data (gate_head_write_data),
        .head_read_data       (gate_head_read[35:0]),
        .walk_push_valid      (gate_flags[5]),
        .walk_push_address    (gate_push_address),
        .walk_push_data       (gate_push_data)
    );

    // HEAD MEMORY PORTS, as the slice selects them
    logic        gold_enable;
    logic        gold_write;
    logic [7:0]  gold_row;
    logic [63:0] gold_data;
    logic        gate_enable;
    logic        gate_write;
    logic [7:0]  gate_row;
    logic [63:0] gate_data;

    assign gold_enable = gold_flags[2] ? gold_flags[3] : link_head_enable;
    assign gold_write = gold_flags[2] ? gold_flags[4] : link_head_write;
    assign gold_row = gold_flags[2] ? gold_head_row : link_head_row;
    assign gold_data = gold_flags[2] ? gold_head_write_data : link_head_write_data;
    assign gate_enable = gate_flags[2] ? gate_flags[3] : link_head_enable;
    assign gate_write = gate_flags[2] ? gate_flags[4] : link_head_write;
    assign gate_row = gate_flags[2] ? gate_head_row : link_head_row;
    assign gate_data = gate_flags[2] ? gate_head_write_data : link_head_write_data;

    // HEAD MEMORY MODEL
    // Both copies see the same contents as long as their writes agree, which is
    // checked below, so one free value stands for the row read on an edge. A read
    // repeats the value of the read before it when it has the same row and no
    // write came between. The macro clock runs on an access or in reset, and an
    // edge without an access gives each copy its own free value.
    logic        last_valid = 1'b0;
    logic [7:0]  last_row;
    logic [63:0] last_value;
    logic        repeat_read;

    assign repeat_read = last_valid && (gold_enable ? gold_row : gate_row) == last_row;

    always @(posedge clk) begin
        if (gold_enable)
            gold_head_read <= row_value;
        else if (!rst_n)
            gold_head_read <= gold_idle_value;
        if (gate_enable)
            gate_head_read <= row_value;
        else if (!rst_n)
            gate_head_read <= gate_idle_value;

        if (gold_enable || gate_enable) begin
            last_valid <= !(gold_enable && gold_write) && !(gate_enable && gate_write);
            last_row <= gold_enable ? gold_row : gate_row;
            last_value <= row_value;
        end
    end

    // RULES
    // Function mode with BIST idle, so scan_enable is tied to 0 and the BIST
    // select of the memory wrapper is left out. The core control starts BIST
    // only with every walk finished. The monitor holds the memory model to its
    // repeat rule.
    logic legal = 1'b1;
    logic legal_now;

    assign legal_now = !((gold_enable || gate_enable) && repeat_read && row_value != last_value);

    always @(posedge clk)
        legal <= legal & legal_now;

    // PORTS COMPARED
    // The head memory is compared at its write port and at the reads that both
    // copies make, and the push fields whenever the walk drives the buffer
    // inputs, because the buffer slots load on every reset edge.
    always @* begin
        if (legal && legal_now) begin
            assert (gold_flags[2:0] == gate_flags[2:0] && gold_flags[5] == gate_flags[5]
                    && gold_read_enable == gate_read_enable
                    && gold_write_enable == gate_write_enable
                    && (gold_enable && gold_write) == (gate_enable && gate_write));
            if (gold_read_enable != 2'b00)
                assert (gold_read_row == gate_read_row);
            if (gold_write_enable != 2'b00)
                assert (gold_write_row == gate_write_row && gold_write_data == gate_write_data);
            if (gold_enable && gold_write)
                assert (gold_row == gate_row && gold_data == gate_data);
            if (gold_enable && gate_enable)
                assert (gold_row == gate_row);
            if (gold_flags[2])
                assert (gold_push_address == gate_push_address && gold_push_data == gate_push_data);
        end
    end

endmodule
