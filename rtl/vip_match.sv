// VIP table and key match

module vip_match (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         gclk_s2,
    input  logic         gclk_s3,
    input  logic         stall,
    input  logic         s1_head,
    input  logic         s1_lookup,
    input  logic [151:0] s1_key,
    input  logic [7:0]   s1_index,
    input  logic         s2_head,
    input  logic         vip_write,
    input  logic         flip_write,
    input  logic         w_way,
    input  logic [7:0]   w_index,
    input  logic         w_valid,
    input  logic         w_version,
    input  logic [159:0] w_data,
    output logic         s3_hit,
    output logic [5:0]   s3_pool,
    output logic         s3_version,
    output logic [1:0]   s3_encap
);

    logic [151:0] s2_key;
    logic [7:0]   s2_index;
    logic         s2_lookup;
    logic [1:0]   s2_live;
    logic [1:0]   s2_version;

    // Macro controls
    // A stopped head reads again from its own S2 copy of the index, so the
    // macro output stays that of the head in S2.
    logic       read_now;
    logic       read_again;
    logic [7:0] address;
    logic [1:0] write_way;
    logic [1:0] enable_way;

    assign read_now   = !stall && s1_head && s1_lookup;
    assign read_again = stall && s2_head && s2_lookup;
    assign address    = stall ? s2_index : (vip_write ? w_index : s1_index);

    assign write_way[0]  = vip_write && !w_way;
    assign write_way[1]  = vip_write && w_way;
    assign enable_way[0] = read_now || read_again || write_way[0];
    assign enable_way[1] = read_now || read_again || write_way[1];

    // Entry words
    logic [127:0] low_word;
    logic [63:0]  high_word;

    assign low_word  = w_data[127:0];
    assign high_word = {32'd0, w_data[159:158], w_data[157:152], w_data[151:128]};

    logic [127:0] read_low [2];
    logic [63:0]  read_high [2];

    sram_256x128 u_vip_way0_lo (
        .clk   (clk),
        .ce    (enable_way[0]),
        .we    (write_way[0]),
        .addr  (address),
        .wdata (low_word),
        .rdata (read_low[0])
    );

    sram_256x128 u_vip_way1_lo (
        .clk   (clk),
        .ce    (enable_way[1]),
        .we    (write_way[1]),
        .addr  (address),
        .wdata (low_word),
        .rdata (read_low[1])
    );

    sram_256x64 u_vip_way0_hi (
        .clk   (clk),
        .ce    (enable_way[0]),
        .we    (write_way[0]),
        .addr  (address),
        .wdata (high_word),
        .rdata (read_high[0])
    );

    sram_256x64 u_vip_way1_hi (
        .clk   (clk),
        .ce    (enable_way[1]),
        .we    (write_way[1]),
        .addr  (address),
        .wdata (high_word),
        .rdata (read_high[1])
    );

    // Valid and active-version flops
    logic [1:0][255:0] entry_valid;
    logic [1:0][255:0] entry_version;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= '0;
            entry_version <= '0;
        end else if (vip_write) begin
            entry_valid[w_way][w_index]   <= w_valid;
            entry_version[w_way][w_index] <= w_version;
        end else if (flip_write) begin
            entry_version[w_way][w_index] <= w_version;
        end
    end

    // Stage 2
    always_ff @(posedge gclk_s2) begin
        s2_key        <= s1_key;
        s2_index      <= s1_index;
        s2_lookup     <= s1_lookup;
        s2_live[0]    <= s1_lookup && entry_valid[0][s1_index];
        s2_live[1]    <= s1_lookup && entry_valid[1][s1_index];
        s2_version[0] <= entry_version[0][s1_index];
        s2_version[1] <= entry_version[1][s1_index];
    end

    // Compare both ways
    logic [1:0] match;

    assign match[0] = s2_live[0] && (read_low[0] == s2_key[127:0]) && (read_high[0][23:0] == s2_key[151:128]);
    assign match[1] = s2_live[1] && (read_low[1] == s2_key[127:0]) && (read_high[1][23:0] == s2_key[151:128]);

    // Stage 3, way 0 first
    always_ff @(posedge gclk_s3) begin
        s3_hit     <= match[0] || match[1];
        s3_pool    <= match[0] ? read_high[0][29:24] : read_high[1][29:24];
        s3_encap   <= match[0] ? read_high[0][31:30] : read_high[1][31:30];
        s3_version <= match[0] ? s2_version[0] : s2_version[1];
    end

endmodule
