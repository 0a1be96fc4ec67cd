// Unknown control output testbench

`timescale 1ns/1ps

module x_check_tb;

    localparam logic [11:0] ADDRESS_ID      = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
    localparam logic [11:0] ADDRESS_TARGET  = 12'h008;
    localparam logic [11:0] ADDRESS_INDEX   = 12'h00C;
    localparam logic [11:0] ADDRESS_DATA    = 12'h020;
    localparam logic [11:0] ADDRESS_UNUSED  = 12'h100;

    localparam logic [2:0] TARGET_VIP    = 3'd0;
    localparam logic [2:0] TARGET_POOL   = 3'd1;
    localparam logic [2:0] TARGET_DIP    = 3'd2;
    localparam logic [2:0] TARGET_CONFIG = 3'd4;

    localparam int BUSY_POLLS = 200;

    logic          clk = 1'b0;
    logic          pclk = 1'b0;
    logic          rst_n;
    logic          presetn;
    logic          in_valid;
    wire           in_ready;
    logic [511:0]  in_head;
    logic [383:0]  in_desc;
    wire           out_valid;
    logic          out_ready;
    wire  [1023:0] out_data;
    wire  [63:0]   out_desc;
    logic          apb_psel;
    logic          apb_penable;
    logic          apb_pwrite;
    logic [11:0]   apb_paddr;
    logic [31:0]   apb_pwdata;
    wire  [31:0]   apb_prdata;
    wire           apb_pready;
    wire           apb_pslverr;
    logic          scan_en;
    logic          test_mode;
    logic [23:0]   scan_in;
    wire  [23:0]   scan_out;

    l4lb_rewrite dut (.*);

    // Run the core clock at the period of the design description (x_check_clock, written by
    // scripts/x_check.py) and the APB clock at 10 ns, with no fixed phase
    localparam realtime CLK_HIGH = x_check_clock::CLK_HIGH_NS * 1ns;
    localparam realtime CLK_LOW  = x_check_clock::CLK_LOW_NS * 1ns;
    always begin
        #CLK_HIGH clk = 1'b1;
        #CLK_LOW clk = 1'b0;
    end

    initial begin
        #3.3ns;
        forever #5ns pclk = ~pclk;
    end

    // Start with every input unknown but the resets and the mode pins
    string phase = "start";

    initial begin
        rst_n       = 1'b0;
        presetn     = 1'b0;
        test_mode   = 1'b0;
        scan_en     = 1'b0;
        scan_in     = 'x;
        in_valid    = 1'bx;
        in_head     = 'x;
        in_desc     = 'x;
        out_ready   = 1'bx;
        apb_psel    = 1'bx;
        apb_penable = 1'bx;
        apb_pwrite  = 1'bx;
        apb_paddr   = 'x;
        apb_pwdata  = 'x;
    end

    // Arm each check once its reset has acted, after the second edge that samples it low
    int  core_low_edges = 0;
    int  apb_low_edges = 0;
    bit  core_armed = 1'b0;
    bit  apb_armed = 1'b0;
    int  unknowns = 0;
    longint core_cycles = 0;
    longint apb_cycles = 0;

    always @(posedge clk) begin
        core_cycles++;
        if (rst_n === 1'b0 && core_low_edges < 2) begin
            core_low_edges++;
            if (core_low_edges == 2) core_armed = 1'b1;
        end
    end

    always @(posedge pclk) begin
        apb_cycles++;
        if (presetn === 1'b0 && apb_low_edges < 2) begin
            apb_low_edges++;
            if (apb_low_edges == 2) apb_armed = 1'b1;
        end
    end

    int unknown_count [string];

    task automatic report_unknown(string signal, logic [31:0] value);
        unknowns++;
        if (!unknown_count.exists(signal)) unknown_count[signal] = 0;
        unknown_count[signal]++;
        if (unknowns <= 10) begin
            $display("x_check_tb: %s unknown (%h) at %0t ps, in %s", signal, value, $time, phase);
        end
    endtask

    // Check the core outputs in every clk cycle
    always @(negedge clk) begin
        if (core_armed) begin
            if ($isunknown(in_ready)) report_unknown("in_ready", 32'(in_ready));
            if ($isunknown(out_valid)) report_unknown("out_valid", 32'(out_valid));
        end
    end

    // Check the APB outputs in every pclk cycle, and the read data during a read
    always @(negedge pclk) begin
        if (apb_armed) begin
            if ($isunknown(apb_pready)) report_unknown("apb_pready", 32'(apb_pready));
            if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 32'(apb_pslverr));
            if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && $isunknown(apb_prdata)) begin
                report_unknown("apb_prdata", apb_prdata);
            end
        end
    end

    // Offer heads against random back-pressure, with the data unknown while not valid
    bit traffic = 1'b0;
    bit hold_valid = 1'b0;
    logic [127:0] vip_address = 128'h2001_0db8_0000_0000_0000_0000_0000_0042;
    logic [15:0]  vip_port = 16'd443;
    logic [7:0]   vip_protocol = 8'd17;
    int accepted = 0;
    int delivered = 0;

    function automatic logic [383:0] descriptor(bit to_vip);
        logic [383:0] desc = '0;
        desc[383:256] = {$urandom, $urandom, $urandom, $urandom};
        desc[255:128] = to_vip ? vip_address : {$urandom, $urandom, $urandom, $urandom};
        desc[127:112] = 16'($urandom);
        desc[111:96]  = to_vip ? vip_port : 16'($urandom);
        desc[95:88]   = to_vip ? vip_protocol : 8'($urandom);
        desc[87:86]   = 2'($urandom_range(0, 3));
        desc[85:84]   = 2'($urandom_range(0, 2));
        desc[83:68]   = 16'($urandom_range(64, 1500));
        return desc;
    endfunction

    always @(negedge clk) begin
        if (traffic) begin
            if (in_valid === 1'b1 && in_ready === 1'b1) accepted++;
            if (out_valid === 1'b1 && out_ready === 1'b1) delivered++;
            in_valid = hold_valid || ($urandom_range(0, 3) != 0);
            out_ready = ($urandom_range(0, 4) != 0);
            if (in_valid) begin
                in_head = {16{$urandom}};
                in_desc = descriptor($urandom_range(0, 1));
            end else begin
                in_head = 'x;
                in_desc = 'x;
            end
        end
    end

    // Run one APB transfer, waiting a bounded time for pready
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int waits = 0;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = write ? data : 'x;
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1 || waits > 20) break;
            waits++;
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        if (apb_pready !== 1'b1) $display("x_check_tb: access to %h never completed", address);
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'bx;
        apb_paddr   = 'x;
        apb_pwdata  = 'x;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic error;
        apb_access(1'b1, address, data, read_data, error);
    endtask

    task automatic wait_not_busy();
        logic [31:0] read_data;
        logic error;
        for (int poll = 0; poll < BUSY_POLLS; poll++) begin
            apb_access(1'b0, ADDRESS_CONTROL, 'x, read_data, error);
            if (read_data[0] === 1'b0) return;
        end
        $display("x_check_tb: BUSY still reads %b after %0d polls", read_data[0], BUSY_POLLS);
    endtask

    // Stage a table write and send GO
    task automatic stage_write(input logic [2:0] target, input logic [31:0] index, input logic [255:0] data);
        apb_write(ADDRESS_TARGET, 32'(target));
        apb_write(ADDRESS_INDEX, index);
        for (int word = 0; word < 8; word++) begin
            apb_write(ADDRESS_DATA + 12'(4 * word), data[32 * word +: 32]);
        end
        apb_write(ADDRESS_CONTROL, 32'd1);
    endtask

    function automatic logic [7:0] vip_index(logic [151:0] key);
        logic [7:0] crc = 8'h00;
        for (int bit_index = 151; bit_index >= 0; bit_index--) begin
            logic feedback = crc[7] ^ key[bit_index];
            crc = {crc[6:0], 1'b0};
            if (feedback) crc ^= 8'h07;
        end
        return crc;
    endfunction

    // Reset, table writes, then a core reset and an APB reset in mid-traffic
    initial begin
        logic [31:0] read_data;
        logic error;
        logic [151:0] key;
        logic [255:0] pool_entry;

        $display("x_check_tb: start from unknown state, both resets low");
        repeat (3) @(negedge pclk);

        // Release both resets, with a head offered and GO as the first access
        in_valid = 1'b1;
        in_head = '0;
        in_desc = descriptor(1'b0);
        out_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        traffic = 1'b1;
        hold_valid = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        phase = "first accesses after reset";
        apb_access(1'b1, ADDRESS_CONTROL, 32'd1, read_data, error);
        $display("x_check_tb: GO as first access answered with pslverr %b", error);
        hold_valid = 1'b0;
        wait_not_busy();
        apb_access(1'b0, ADDRESS_ID, 'x, read_data, error);
        $display("x_check_tb: ID reads %h", read_data);
        apb_access(1'b0, ADDRESS_UNUSED, 'x, read_data, error);
        apb_access(1'b1, ADDRESS_UNUSED, 32'h0, read_data, error);

        // Fill one VIP with a pool of two members and their backends
        phase = "table writes";
        stage_write(TARGET_CONFIG, 32'h0, {64'h0, 8'd64, 8'd64, 16'd4789, 32'h0a00_0001, 128'hfd00_0000_0000_0000_0000_0000_0000_0001});
        wait_not_busy();
        stage_write(TARGET_DIP, 32'h010, 256'h0a01_0010);
        wait_not_busy();
        stage_write(TARGET_DIP, 32'h011, 256'h0a01_0011);
        wait_not_busy();
        pool_entry = '0;
        pool_entry[14:0] = 15'd5;
        pool_entry[29:15] = 15'd10;
        pool_entry[244:240] = 5'd2;
        pool_entry[254:245] = 10'h010;
        stage_write(TARGET_POOL, 32'h3, pool_entry);
        wait_not_busy();
        key = {vip_address, vip_port, vip_protocol};
        stage_write(TARGET_VIP, {7'b0, 1'b1, 3'b0, 1'b0, 3'b0, 1'b0, 6'b0, 2'b0, vip_index(key)}, {96'h0, 2'd1, 6'd3, key});
        wait_not_busy();
        $display("x_check_tb: %0d heads accepted, %0d delivered after the table writes", accepted, delivered);

        // Core reset alone, while a write is open and heads flow
        phase = "core reset";
        stage_write(TARGET_DIP, 32'h012, 256'h0a01_0012);
        #0.3ns;
        rst_n = 1'b0;
        $display("x_check_tb: core reset asserted at %0t ps with a write open", $time);
        repeat (6) @(posedge clk);
        hold_valid = 1'b1;
        #0.2ns;
        rst_n = 1'b1;
        phase = "after core reset";
        repeat (4) @(negedge clk);
        hold_valid = 1'b0;
        wait_not_busy();
        $display("x_check_tb: %0d heads accepted, %0d delivered after the core reset", accepted, delivered);

        // APB reset alone, while a write is open and heads flow
        phase = "APB reset";
        stage_write(TARGET_DIP, 32'h013, 256'h0a01_0013);
        #1.7ns;
        presetn = 1'b0;
        $display("x_check_tb: APB reset asserted at %0t ps with a write open", $time);
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        phase = "after APB reset";
        apb_access(1'b1, ADDRESS_CONTROL, 32'd1, read_data, error);
        $display("x_check_tb: GO in the first access after the APB reset answered with pslverr %b", error);
        wait_not_busy();
        apb_access(1'b0, ADDRESS_ID, 'x, read_data, error);
        $display("x_check_tb: ID reads %h", read_data);

        // Let the pipeline drain
        phase = "drain";
        repeat (100) @(negedge clk);
        $display("x_check_tb: %0d heads accepted, %0d delivered, %0d clk and %0d pclk cycles", accepted, delivered,
                 core_cycles, apb_cycles);
        foreach (unknown_count[signal]) begin
            $display("x_check_tb: %s unknown in %0d checked cycles", signal, unknown_count[signal]);
        end
        if (unknowns == 0 && accepted > 0 && delivered > 0) begin
            $display("x_check_tb: verdict PASS");
        end else begin
            $display("x_check_tb: verdict FAIL (%0d unknown outputs, %0d heads delivered)", unknowns, delivered);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #200us;
        $display("x_check_tb: verdict FAIL (watchdog)");
        $finish;
    end

endmodule
