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

    // Form the partial products of hash * total
    localparam int PRODUCT_BITS = 31;

    typedef logic [PRODUCT_BITS-1:0] row_t;

    row_t partial [15];

    always_comb begin
        for (int i = 0; i < 15; i++) begin
            partial[i] = s5_total[i] ? (row_t'(s5_flow_hash) << i) : '0;
        end
    end

    // Add three rows into a sum row and a carry row
    function automatic logic [1:0][PRODUCT_BITS-1:0] compress(input row_t a, input row_t b, input row_t c);
        row_t sum;
        row_t carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Reduce 15 rows to two in six levels of full adders
    row_t level1 [10];
    row_t level2 [7];
    row_t level3 [5];
    row_t level4 [4];
    row_t level5 [3];
    row_t level6 [2];

    always_comb begin
        for (int g = 0; g < 5; g++) begin
            {level1[2*g+1], level1[2*g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
        end

        for (int g = 0; g < 3; g++) begin
            {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        level2[6] = level1[9];

        for (int g = 0; g < 2; g++) begin
            {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end
        level3[4] = level2[6];

        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        level4[3] = level3[4];

        {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];

        {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    end

    // Stage 6
    logic [MEMBERS-1:0][14:0] s6_cum;
    logic [9:0]               s6_base;
    row_t                     s6_sum;
    row_t                     s6_carry;
    logic                     s6_no_backend;

    always_ff @(posedge gclk_s6) begin
        s6_cum        <= s5_cum;
        s6_base       <= s5_base;
        s6_sum        <= level6[0];
        s6_carry      <= level6[1];
        s6_no_backend <= s5_count_bad || (s5_total == 15'd0);
    end

    // Target = (hash * total) >> 16
    row_t product;

    assign product = s6_sum + s6_carry;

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

    // Compare as a tree of greater and equal terms, four levels deep
    function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] more;
        logic [15:0] same;
        more = a & ~b;
        same = ~(a ^ b);
        for (int width = 1; width < 16; width = width * 2) begin
            for (int i = 0; i + width < 16; i = i + 2 * width) begin
                more[i] = more[i+width] || (same[i+width] && more[i]);
                same[i] = same[i+width] && same[i];
            end
        end
        return more[0];
    endfunction

    always_comb begin
        for (int i = 0; i < MEMBERS; i++) begin
            above[i] = greater({1'b0, s7_cum[i]}, {1'b0, s7_target});
        end
    end

    // Each member checks all members below it at once, so the search is a
    // short OR tree rather than a chain through the members.
    always_comb begin
        logic [MEMBERS-1:0] below;
        for (int i = 0; i < MEMBERS; i++) begin
            below    = (MEMBERS'(1) << i) - MEMBERS'(1);
            first[i] = above[i] && ((above & below) == '0);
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
