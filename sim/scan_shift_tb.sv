// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int LEAD_BITS = 32;
    localparam int MARKER_BITS = 16;
    localparam int TAIL_BITS = 32;
    localparam time HALF_PERIOD = 5ns;

    function automatic int longest();
        int result = 0;
        foreach (CHAIN_LENGTH[index]) begin
            if (CHAIN_LENGTH[index] > result) result = CHAIN_LENGTH[index];
        end
        return result;
    endfunction

    localparam int CYCLES = LEAD_BITS + MARKER_BITS + longest() + TAIL_BITS;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic [23:0] scan_in = '0;
    wire  [23:0] scan_out;

    l4lb_rewrite dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .in_valid    (1'b0),
        .in_ready    (),
        .in_head     ('0),
        .in_desc     ('0),
        .out_valid   (),
        .out_ready   (1'b0),
        .out_data    (),
        .out_desc    (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   ('0),
        .apb_pwdata  ('0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run both clocks in phase at 10 ns, as in shift mode
    always begin
        #HALF_PERIOD;
        clk = ~clk;
        pclk = ~pclk;
    end

    // Pattern of one chain: 0011 repeated, a marker that names the chain, then 0011 again
    function automatic logic pattern(int chain, int cycle);
        logic [MARKER_BITS-1:0] marker;
        marker = {4'b1011, 6'(chain), ~6'(chain)};
        if (cycle >= LEAD_BITS && cycle < LEAD_BITS + MARKER_BITS) begin
            return marker[MARKER_BITS - 1 - (cycle - LEAD_BITS)];
        end
        return (cycle % 4) >= 2;
    endfunction

    logic observed [CHAIN_COUNT][CYCLES];

    initial begin
        int errors;
        int failed_chains;
        int length;
        int measured;
        int cycle;
        logic expected;
        bit marker_seen;

        $display("scan_shift_tb: %0d chains, %0d shift cycles", CHAIN_COUNT, CYCLES);

        // Sample each output, then drive the next input bit, at every falling edge
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern(chain, cycle);
            end
            if (cycle % 128 == 0) $display("scan_shift_tb: cycle %0d", cycle);
        end

        // Check each chain at its traced length, and find the length at which its marker came out
        failed_chains = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            length = CHAIN_LENGTH[chain];
            measured = -1;
            errors = 0;
            for (cycle = length; cycle < CYCLES; cycle++) begin
                expected = pattern(chain, cycle - length) ^ CHAIN_INVERTS[chain];
                if (observed[chain][cycle] !== expected) begin
                    if (errors < 3) begin
                        $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, observed[chain][cycle], expected);
                    end
                    errors++;
                end
            end
            for (int delay = 0; delay + LEAD_BITS + MARKER_BITS <= CYCLES && measured < 0; delay++) begin
                marker_seen = 1'b1;
                for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
                    cycle = LEAD_BITS + bit_index;
                    if (observed[chain][cycle + delay] !== (pattern(chain, cycle) ^ CHAIN_INVERTS[chain])) begin
                        marker_seen = 1'b0;
                    end
                end
                if (marker_seen) measured = delay;
            end
            if (errors == 0 && measured == length) begin
                $display("scan_shift_tb: chain %0d shifts, marker out after %0d cycles", chain, measured);
            end else begin
                $display("scan_shift_tb: chain %0d FAILS, %0d wrong bits, marker out after %0d cycles, traced length %0d",
                         chain, errors, measured, length);
                failed_chains++;
            end
        end

        if (failed_chains == 0) begin
            $display("scan_shift_tb: verdict PASS");
        end else begin
            $display("scan_shift_tb: verdict FAIL (%0d chains)", failed_chains);
        end
        $finish;
    end

endmodule
