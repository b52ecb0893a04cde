// AXI4 write master of one L2 bank: single-beat writes, responses counted.
module pbc_axi_wr #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic        clk,
    input  logic        power_on_reset,     // clears pending halves and the count
    input  logic        rst_n,              // rst_n alone leaves a write in progress

    input  logic        head_valid,
    input  logic [28:0] head_addr,
    input  logic [63:0] head_data,
    output logic        pop,

    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [63:0] wdata,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,          // OKAY and EXOKAY differ only in bit 0

    output logic        idle,
    output logic        error_request,
    input  logic        error_acknowledge
);

    localparam int COUNT_BITS = 8;

    logic                  address_done;
    logic                  data_done;
    logic                  finished;
    logic                  load;
    logic                  skid_valid;
    logic [28:0]           skid_addr;
    logic [63:0]           skid_data;
    logic                  response_valid;
    logic                  response_error;
    logic [COUNT_BITS-1:0] outstanding;
    logic                  count_room;

    // ISSUE
    // awready and wready arrive 500 ps into the cycle at the east edge, so
    // they reach only this master's flops. pop depends on registers alone,
    // and a word popped while the bus is busy waits in the skid register.
    assign address_done = ~awvalid | awready;
    assign data_done = ~wvalid | wready;
    assign finished = (awvalid | wvalid) & address_done & data_done;
    assign count_room = outstanding < COUNT_BITS'(2 ** COUNT_BITS - 2);
    assign pop = head_valid & rst_n & count_room & ~skid_valid;
    assign load = ((skid_valid & rst_n) | pop) & address_done & data_done;

    always_ff @(posedge clk) begin
        if (power_on_reset) begin
            awvalid <= 1'b0;
            wvalid <= 1'b0;
        end else begin
            awvalid <= load | (awvalid & ~awready);
            wvalid <= load | (wvalid & ~wready);
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            awaddr <= skid_valid ? {skid_addr, 3'b000} : {head_addr, 3'b000};
            wdata <= skid_valid ? skid_data : head_data;
        end
    end

    // SKID REGISTER
    // A word not yet on the bus goes with the bank buffer on rst_n.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (pop) begin
            skid_valid <= ~(address_done & data_done);
        end else if (address_done & data_done) begin
            skid_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            skid_addr <= head_addr;
            skid_data <= head_data;
        end
    end

    // Responses are always taken, also during a power-on reset
    assign bready = 1'b1;

    // RESPONSES
    always_ff @(posedge clk) begin
        if (power_on_reset) begin
            response_valid <= 1'b0;
            response_error <= 1'b0;
            outstanding <= '0;
        end else begin
            response_valid <= bvalid;
            response_error <= bresp[1];
            if (finished) begin
                outstanding <= response_valid ? outstanding : outstanding + 1'b1;
            end else begin
                outstanding <= response_valid ? outstanding - 1'b1 : outstanding;
            end
        end
    end

    assign idle = ~awvalid & ~wvalid & ~skid_valid & ~response_valid & (outstanding == '0);

    // SLVERR and DECERR raise the port's sticky error bit
    pbc_event_sender u_error_send (
        .clk         (clk),
        .rst_n       (~power_on_reset),
        .event_pulse (response_valid & response_error),
        .launch      (),
        .request     (error_request),
        .acknowledge (error_acknowledge),
        .busy        ()
    );

    // ASSERTIONS
    logic        address_held;
    logic        data_held;
    logic [31:0] address_last;
    logic [63:0] data_last;
    // The checks start once a power-on reset has lasted eight cycles: from an
    // unknown start the synchronizers and the reset register can show a reset
    // for three cycles at most, and the state before a real one means nothing.
    logic        checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (~power_on_reset),
        .armed (checks_armed)
    );

    always_ff @(posedge clk) begin
        address_held <= awvalid & ~awready & ~power_on_reset;
        data_held <= wvalid & ~wready & ~power_on_reset;
        address_last <= awaddr;
        data_last <= wdata;
        if (checks_armed && !power_on_reset) begin
            a_awvalid_held: assert (!address_held || (awvalid && awaddr == address_last));
            a_wvalid_held: assert (!data_held || (wvalid && wdata == data_last));
            a_address_bank: assert (!awvalid || awaddr[7:6] == BANK);
            a_no_stray_response: assert (!(response_valid && outstanding == '0 && !finished));
            a_skid_behind_bus: assert (!skid_valid || awvalid || wvalid);
        end
    end

endmodule
