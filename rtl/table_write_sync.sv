// Table write capture and handshake

module table_write_sync (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         wr_req,
    input  logic [2:0]   wr_target,
    input  logic [9:0]   wr_index,
    input  logic         wr_way,
    input  logic         wr_version,
    input  logic         wr_valid,
    input  logic [255:0] wr_data,

    output logic         core_ack,
    output logic         core_busy,

    output logic         write_pending,
    input  logic         slot_done,

    output logic [2:0]   w_target,
    output logic [9:0]   w_index,
    output logic         w_way,
    output logic         w_version,
    output logic         w_valid,
    output logic [255:0] w_data
);

    typedef enum logic [2:0] {
        SETTLE  = 3'd0,
        IDLE    = 3'd1,
        CHECK   = 3'd2,
        PENDING = 3'd3,
        ACK     = 3'd4
    } state_t;

    localparam logic [1:0] COUNT_LAST = 2'd2;

    // Synchronize the request
    logic request;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_req),
        .q     (request)
    );

    // Track the handshake
    state_t     state_q;
    state_t     state_next;
    logic [1:0] count_q;
    logic [1:0] count_next;
    logic       held_q;
    logic       held_next;
    logic       capture;

    // SETTLE waits until the request synchronizer holds a sampled value, after
    // a reset and after a write whose request fell. core_busy stays high
    // through it, so that BUSY never reads 0 while a stale request can still
    // be captured.
    //
    // CHECK commits a capture only if the request stays high for three more
    // cycles. A request cleared by an APB reset has reached the synchronizer's
    // output by then, so a capture of half-cleared staging is dropped.
    //
    // PENDING acknowledges only a request that stayed high since its capture.
    // A request that fell was cleared by an APB reset, or acknowledged before
    // a core reset, so whatever is open afterwards is captured afresh from
    // SETTLE once the slot is done.
    always_comb begin
        state_next = state_q;
        count_next = count_q;
        held_next  = held_q && request;
        capture    = 1'b0;
        case (state_q)
            SETTLE: begin
                if (count_q != COUNT_LAST) begin
                    count_next = count_q + 2'd1;
                end else if (request) begin
                    capture    = 1'b1;
                    state_next = CHECK;
                end else begin
                    state_next = IDLE;
                end
            end
            IDLE: begin
                if (request) begin
                    capture    = 1'b1;
                    state_next = CHECK;
                end
            end
            CHECK: begin
                if (!request) begin
                    state_next = IDLE;
                end else if (count_q == COUNT_LAST) begin
                    state_next = PENDING;
                end else begin
                    count_next = count_q + 2'd1;
                end
            end
            PENDING: begin
                if (slot_done && held_q && request) begin
                    state_next = ACK;
                end else if (slot_done) begin
                    state_next = SETTLE;
                end
            end
            ACK: begin
                if (!request) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = SETTLE;
            end
        endcase
        if (capture) begin
            count_next = '0;
            held_next  = 1'b1;
        end
        if (state_next == SETTLE && state_q != SETTLE) begin
            count_next = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q       <= SETTLE;
            count_q       <= '0;
            held_q        <= 1'b0;
            core_ack      <= 1'b0;
            core_busy     <= 1'b1;
            write_pending <= 1'b0;
        end else begin
            state_q       <= state_next;
            count_q       <= count_next;
            held_q        <= held_next;
            core_ack      <= (state_next == ACK);
            core_busy     <= (state_next != IDLE);
            write_pending <= (state_next == PENDING);
        end
    end

    // Capture the staged write, enabled only by the synchronized request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_target  <= '0;
            w_index   <= '0;
            w_way     <= 1'b0;
            w_version <= 1'b0;
            w_valid   <= 1'b0;
            w_data    <= '0;
        end else if (capture) begin
            w_target  <= wr_target;
            w_index   <= wr_index;
            w_way     <= wr_way;
            w_version <= wr_version;
            w_valid   <= wr_valid;
            w_data    <= wr_data;
        end
    end

endmodule
