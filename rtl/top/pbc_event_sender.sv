// Sending half of a four-phase request and acknowledge between clocks.
module pbc_event_sender (
    input  logic clk,
    input  logic rst_n,
    input  logic event_pulse,       // merged with any event still waiting
    output logic launch,            // request rises on this edge: load held data
    output logic request,
    input  logic acknowledge,       // from the other clock
    output logic busy
);

    logic acknowledge_sync;
    logic pending;

    pbc_sync u_sync_acknowledge (
        .clk      (clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // A new request waits until the acknowledge of the last one has fallen
    assign launch = ~request & ~acknowledge_sync & (pending | event_pulse);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            pending <= 1'b0;
        end else begin
            if (launch) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
            pending <= (pending | event_pulse) & ~launch;
        end
    end

    assign busy = request | acknowledge_sync;

endmodule
