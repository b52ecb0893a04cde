// Receiving half of a four-phase request and acknowledge between clocks.
module pbc_event_receiver (
    input  logic clk,
    input  logic rst_n,
    input  logic request,           // from the other clock
    output logic acknowledge,
    output logic event_pulse        // one cycle per request, never in reset
);

    logic request_sync;

    pbc_sync u_sync_request (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    // The acknowledge follows the synchronizer also in reset, so a request
    // pending at the release is dropped rather than carried out late.
    always_ff @(posedge clk) begin
        acknowledge <= request_sync;
    end

    assign event_pulse = rst_n & request_sync & ~acknowledge;

endmodule
