// DIP table, four banks

module dip_table (
    input  logic              clk,
    input  logic              gclk_s9,
    input  logic              stall,
    input  logic              s8_head,
    input  logic              s8_dip_read,
    input  logic [9:0]        s8_dip_index,
    input  logic              s9_head,
    input  logic              dip_write,
    input  logic [9:0]        w_index,
    input  logic [127:0]      w_data,
    output logic [9:0]        s9_dip_index,
    output logic [3:0][127:0] dip_rd
);

    logic s9_read;

    // Macro controls
    // A stopped head reads again from its own S9 copy of the index.
    logic       read_now;
    logic       read_again;
    logic [7:0] address;
    logic [3:0] write_bank;
    logic [3:0] enable_bank;

    assign read_now   = !stall && s8_head && s8_dip_read;
    assign read_again = stall && s9_head && s9_read;
    assign address    = stall ? s9_dip_index[7:0] : (dip_write ? w_index[7:0] : s8_dip_index[7:0]);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_bank[b]  = dip_write && (w_index[9:8] == 2'(b));
            enable_bank[b] = (read_now && (s8_dip_index[9:8] == 2'(b)))
                          || (read_again && (s9_dip_index[9:8] == 2'(b)))
                          || write_bank[b];
        end
    end

    sram_256x128 u_dip_bank0 (
        .clk   (clk),
        .ce    (enable_bank[0]),
        .we    (write_bank[0]),
        .addr  (address),
        .wdata (w_data),
        .rdata (dip_rd[0])
    );

    sram_256x128 u_dip_bank1 (
        .clk   (clk),
        .ce    (enable_bank[1]),
        .we    (write_bank[1]),
        .addr  (address),
        .wdata (w_data),
        .rdata (dip_rd[1])
    );

    sram_256x128 u_dip_bank2 (
        .clk   (clk),
        .ce    (enable_bank[2]),
        .we    (write_bank[2]),
        .addr  (address),
        .wdata (w_data),
        .rdata (dip_rd[2])
    );

    sram_256x128 u_dip_bank3 (
        .clk   (clk),
        .ce    (enable_bank[3]),
        .we    (write_bank[3]),
        .addr  (address),
        .wdata (w_data),
        .rdata (dip_rd[3])
    );

    // Stage 9 copy of the read, index 0 where no backend was chosen
    always_ff @(posedge gclk_s9) begin
        s9_read      <= s8_dip_read;
        s9_dip_index <= s8_dip_read ? s8_dip_index : 10'd0;
    end

endmodule
