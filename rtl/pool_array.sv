// Pool table, one macro per version

module pool_array (
    input  logic         clk,
    input  logic         gclk_s4,
    input  logic         stall,
    input  logic         s3_head,
    input  logic         s3_hit,
    input  logic [5:0]   s3_pool,
    input  logic         s3_version,
    input  logic         s4_head,
    input  logic         pool_write,
    input  logic         w_version,
    input  logic [5:0]   w_index,
    input  logic [255:0] w_data,
    output logic [255:0] s4_pool_word
);

    logic       s4_read;
    logic [5:0] s4_pool;
    logic       s4_version;

    // Macro controls
    // A stopped head reads again from its own S4 copy of the entry address.
    logic       read_now;
    logic       read_again;
    logic [5:0] address;
    logic [1:0] write_version;
    logic [1:0] enable_version;

    assign read_now   = !stall && s3_head && s3_hit;
    assign read_again = stall && s4_head && s4_read;
    assign address    = stall ? s4_pool : (pool_write ? w_index : s3_pool);

    assign write_version[0]  = pool_write && !w_version;
    assign write_version[1]  = pool_write && w_version;
    assign enable_version[0] = (read_now && !s3_version) || (read_again && !s4_version) || write_version[0];
    assign enable_version[1] = (read_now && s3_version) || (read_again && s4_version) || write_version[1];

    logic [255:0] read_word [2];

    sram_64x256 u_pool_v0 (
        .clk   (clk),
        .ce    (enable_version[0]),
        .we    (write_version[0]),
        .addr  (address),
        .wdata (w_data),
        .rdata (read_word[0])
    );

    sram_64x256 u_pool_v1 (
        .clk   (clk),
        .ce    (enable_version[1]),
        .we    (write_version[1]),
        .addr  (address),
        .wdata (w_data),
        .rdata (read_word[1])
    );

    // Stage 4 copy of the read
    always_ff @(posedge gclk_s4) begin
        s4_read    <= s3_hit;
        s4_pool    <= s3_pool;
        s4_version <= s3_version;
    end

    assign s4_pool_word = s4_version ? read_word[1] : read_word[0];

endmodule
