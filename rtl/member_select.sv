// Weighted member select

module member_select #(
    parameter int MEMBERS = 16
) (
    input  logic         gclk_s5,
    input  logic         gclk_s6,
    input  logic         gclk_s7,
    input  logic         gclk_s8,
    input  logic [255:0] s4_pool_word,
    input  logic [15:0]  s5_flow_hash,
    output logic         s8_no_backend,
    output logic [9:0]   s8_dip_index
);

    // Split the pool word
    logic [MEMBERS-1:0][14:0] cum;
    logic [4:0]               count;
    logic [9:0]               base;

    always_comb begin
        for (int i = 0; i < MEMBERS; i++) begin
            cum[i] = s4_pool_word[15*i +: 15];
        end
    end

    assign count = s4_pool_word[244:240];
    assign base  = s4_pool_word[254:245];

    // Select the total weight by count
    // Counts outside 1 to MEMBERS select nothing, so no cum beyond the
    // parameter is ever indexed.
    logic        count_bad;
    logic [14:0] total;

    assign count_bad = (count == 5'd0) || (count > 5'(MEMBERS));

    always_comb begin
        total = '0;
        for (int i = 0; i < MEMBERS; i++) begin
            if (count == 5'(i + 1)) begin
                total = cum[i];
            end
        end
    end

    // Stage 5
    logic [MEMBERS-1:0][14:0] s5_cum;
    logic [9:0]               s5_base;
    logic [14:0]              s5_total;
    logic                     s5_count_bad;

    always_ff @(posedge gclk_s5) begin
        s5_cum       <= cum;
        s5_base      <= base;
        s5_total     <= total;
        s5_count_bad <= count_bad;
    end

    // Multiply in two halves of the total weight
    logic [23:0] product_low;
    logic [22:0] product_high;

    assign product_low  = s5_flow_hash * s5_total[7:0];
    assign product_high = s5_flow_hash * s5_total[14:8];

    // Stage 6
    logic [MEMBERS-1:0][14:0] s6_cum;
    logic [9:0]               s6_base;
    logic [23:0]              s6_product_low;
    logic [22:0]              s6_product_high;
    logic                     s6_no_backend;

    always_ff @(posedge gclk_s6) begin
        s6_cum          <= s5_cum;
        s6_base         <= s5_base;
        s6_product_low  <= product_low;
        s6_product_high <= product_high;
        s6_no_backend   <= s5_count_bad || (s5_total == 15'd0);
    end

    // Target = (hash * total) >> 16
    logic [30:0] product;

    assign product = 31'(s6_product_low) + {s6_product_high, 8'd0};

    // Stage 7
    logic [MEMBERS-1:0][14:0] s7_cum;
    logic [9:0]               s7_base;
    logic [14:0]              s7_target;
    logic                     s7_no_backend;

    always_ff @(posedge gclk_s7) begin
        s7_cum        <= s6_cum;
        s7_base       <= s6_base;
        s7_target     <= product[30:16];
        s7_no_backend <= s6_no_backend;
    end

    // Find the first member above the target
    // The search needs no limit by count because cum[count - 1] is above the
    // target, so the first member found is always below the count.
    logic [MEMBERS-1:0] above;
    logic [MEMBERS-1:0] first;
    logic [9:0]         dip_index;

    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int i = 0; i < MEMBERS; i++) begin
            above[i] = s7_cum[i] > s7_target;
            first[i] = above[i] && !seen;
            seen = seen || above[i];
        end
    end

    // Add the base to every member in parallel and pick one
    always_comb begin
        dip_index = '0;
        for (int i = 0; i < MEMBERS; i++) begin
            if (first[i]) begin
                dip_index = dip_index | (s7_base + 10'(i));
            end
        end
    end

    // Stage 8
    always_ff @(posedge gclk_s8) begin
        s8_dip_index  <= dip_index;
        s8_no_backend <= s7_no_backend;
    end

endmodule
