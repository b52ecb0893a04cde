module pbc_apb_master (
    input  logic        pclk,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    timeunit 1ns;
    timeprecision 1ps;

    import pbc_bench_pkg::*;

    int     timeout_cycles = 4000;
    longint accesses = 0;
    longint last_wait_cycles = 0;         // pclk cycles with pready low in the last access
    realtime last_done_ns = 0.0;          // pclk edge on which the last access completed

    // Request to the transfer process. The tasks below only post a request and
    // wait, because Verilator inlines every task call with its timing.
    bit          request = 1'b0;
    bit          request_write = 1'b0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;
    logic [31:0] response_data = '0;
    bit          response_slverr = 1'b0;

    initial begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;
    end

    function automatic bit mapped(logic [11:0] address);
        return address[11:2] <= 10'h009;
    endfunction

    // TRANSFER PROCESS
    // Signals change 1 ns after the pclk edge and are sampled on the edge.
    initial forever begin
        int waited;
        wait (request);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request_write;
        paddr = request_address;
        pwdata = request_data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
            if (waited > timeout_cycles) begin
                fail($sformatf("APB %s of 0x%03h never completes (pready low)",
                               request_write ? "write" : "read", request_address));
                break;
            end
        end while (pready !== 1'b1);
        last_wait_cycles = waited - 1;
        last_done_ns = $realtime;
        response_data = prdata;
        response_slverr = pslverr;
        if (!request_write && pready === 1'b1 && $isunknown(prdata))
            fail($sformatf("APB read of 0x%03h returns unknown data", request_address));
        if (pready === 1'b1 && response_slverr !== !mapped(request_address))
            fail($sformatf("APB %s of 0x%03h: pslverr %b", request_write ? "write" : "read",
                           request_address, response_slverr));
        #1;
        psel = 1'b0;
        penable = 1'b0;
        accesses++;
        request = 1'b0;
    end

    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
        wait (!request);
        request_write = write;
        request_address = address;
        request_data = data;
        request = 1'b1;
        wait (!request);
        read_data = response_data;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        transfer(1'b1, address, data, unused);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        transfer(1'b0, address, '0, data);
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] want,
                               input logic [31:0] mask, input string what);
        logic [31:0] data;
        transfer(1'b0, address, '0, data);
        if ((data & mask) !== (want & mask))
            fail($sformatf("%s: register 0x%03h reads 0x%08h, want 0x%08h under mask 0x%08h",
                           what, address, data, want, mask));
    endtask

endmodule
