// BIST start from tck into clk, and the result held for the TAP.
module pbc_mbist_ctl (
    // tck side
    input  logic        tck,
    input  logic        tap_rst_n,
    input  logic        tap_start,          // MBIST_CTRL update with 1
    output logic [40:0] tap_status,         // done, then 40 fail bits

    // clk side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        power_on_reset,
    output logic        run_request,        // pulse; the core decides whether to run
    input  logic        run_start,
    input  logic        run_end,
    input  logic [39:0] slice_fail
);

    // START HANDSHAKE
    logic start_request;
    logic start_acknowledge;

    pbc_event_sender u_start_send (
        .clk         (tck),
        .rst_n       (tap_rst_n),
        .event_pulse (tap_start),
        .launch      (),
        .request     (start_request),
        .acknowledge (start_acknowledge),
        .busy        ()
    );

    pbc_event_receiver u_start_receive (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (start_request),
        .acknowledge (start_acknowledge),
        .event_pulse (run_request)
    );

    // RESULT
    // The fail bits change only at the end of a run, one cycle before done
    // rises, and are read in tck only while the synchronized done is high.
    logic        done;
    logic        finished;
    logic [39:0] fail;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            finished <= 1'b0;
        end else begin
            finished <= run_end;
            if (run_start) begin
                done <= 1'b0;
            end else if (finished) begin
                done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (power_on_reset) begin
            fail <= 40'd0;
        end else if (run_end) begin
            fail <= slice_fail;
        end
    end

    // STATUS IN TCK
    logic done_sync;

    pbc_sync u_sync_done (
        .clk      (tck),
        .async_in (done),
        .sync_out (done_sync)
    );

    assign tap_status = {fail & {40{done_sync}}, done_sync};

endmodule
