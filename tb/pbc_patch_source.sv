module pbc_patch_source (
    input  logic         clk,
    input  logic         patch_ready,
    output logic         patch_valid,
    output logic [127:0] patch_data
);

    timeunit 1ns;
    timeprecision 1ps;

    import pbc_bench_pkg::*;

    logic [127:0] queue [$];
    pbc_random    random = new(32'd77);

    // OFFER POLICY
    int  gap_percent = 0;                 // chance of an idle cycle between offers
    bit  check_timing = 1'b0;             // patch_ready must follow the walk of the previous patch

    // ACCEPTANCE RECORD
    longint accepted = 0;
    longint accepted_tiles = 0;
    longint last_accept_cycle = -1;
    longint walk_free = -1;
    int     last_index = 0;
    int     last_walk = 1;
    longint offer_since = -1;             // first cycle of the current unbroken offer
    longint ready_low_cycles = 0;
    longint timing_misses = 0;
    longint early_accepts = 0;            // taken before the previous walk ended, within the bound

    // MERGE LATENCY
    // The merge is not visible at the ports, so the latency of a walk cycle is
    // its wait in the input register, measured here, plus the ten pipeline
    // edges of the latency table, which the ports cannot show.
    localparam int PIPELINE_EDGES = 10;
    localparam int LATENCY_LIMIT = 12;
    int     latency_max = 0;

    // STEADY WINDOW COUNTERS
    bit     window_open = 1'b0;
    longint window_cycles = 0;
    longint window_tiles = 0;

    initial begin
        patch_valid = 1'b0;
        patch_data = '0;
    end

    function automatic void push(logic [127:0] record);
        queue.push_back(record);
    endfunction

    function automatic bit idle();
        return queue.size() == 0 && !patch_valid && !drop_offer;
    endfunction

    // The offer in progress is withdrawn at the next edge
    bit drop_offer = 1'b0;

    function automatic void drop_all();
        queue.delete();
        drop_offer = 1'b1;
    endfunction

    always @(posedge clk) begin
        bit     fire;
        int     latency;

        fire = patch_valid && patch_ready === 1'b1;

        if (patch_valid && $isunknown(patch_ready))
            fail("patch_ready unknown while a patch is offered");

        if (window_open) begin
            window_cycles++;
            if (fire)
                window_tiles += patch_tiles(patch_data);
        end

        // The distributor walks one patch at a time, so a patch is due once the
        // walks of the patches before it have ended (walk_free, in acceptance
        // edges). A patch taken earlier waits in the input register, and each
        // of its walk cycles waits as long, counted from that cycle.
        if (fire) begin
            if (check_timing) begin
                latency = PIPELINE_EDGES + ((walk_free > cycle) ? int'(walk_free - cycle) : 0);
                if (latency > latency_max)
                    latency_max = latency;
                if (latency > LATENCY_LIMIT) begin
                    fail($sformatf("patch %0d accepted %0d cycles after patch %0d (%0d walk cycles), %0d cycles before the walks ahead of it end: merge after %0d cycles",
                                   patch_data[17:0], cycle - last_accept_cycle, last_index, last_walk,
                                   walk_free - cycle, latency));
                    timing_misses++;
                end
                if (cycle < walk_free)
                    early_accepts++;
            end
            model.accept_patch(patch_data);
            accepted++;
            accepted_tiles += patch_tiles(patch_data);
            last_accept_cycle = cycle;
            last_walk = patch_walk(patch_data);
            last_index = int'(patch_data[17:0]);
            walk_free = ((cycle > walk_free) ? cycle : walk_free) + last_walk;
        end else if (patch_valid) begin
            ready_low_cycles++;
            if (check_timing && walk_free >= 0 && cycle >= walk_free && offer_since <= walk_free) begin
                fail($sformatf("patch_ready low %0d cycles after the walks ahead ended (last patch %0d walk cycles), with no stall expected",
                               cycle - walk_free + 1, last_walk));
                timing_misses++;
            end
        end

        if (drop_offer) begin
            patch_valid <= #(clk_drive_delay) 1'b0;
            offer_since = -1;
            drop_offer = 1'b0;
        end else if (fire || !patch_valid) begin
            if (queue.size() > 0 && !random.chance(gap_percent)) begin
                patch_data <= #(clk_drive_delay) queue.pop_front();
                patch_valid <= #(clk_drive_delay) 1'b1;
                if (!patch_valid)
                    offer_since = cycle + 1;
            end else begin
                patch_valid <= #(clk_drive_delay) 1'b0;
                offer_since = -1;
            end
        end
    end

endmodule
