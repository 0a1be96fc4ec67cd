// APB registers and write staging

module apb_regs (
    input  logic         pclk,
    input  logic         rst_n,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    output logic         wr_req,
    output logic [2:0]   wr_target,
    output logic [9:0]   wr_index,
    output logic         wr_way,
    output logic         wr_version,
    output logic         wr_valid,
    output logic [255:0] wr_data,

    input  logic         core_ack,
    input  logic         core_busy
);

    localparam logic [31:0] ID_VALUE = 32'h4C34_4C42;

    localparam logic [9:0] WORD_ID      = 10'h000;
    localparam logic [9:0] WORD_CONTROL = 10'h001;
    localparam logic [9:0] WORD_TARGET  = 10'h002;
    localparam logic [9:0] WORD_INDEX   = 10'h003;

    localparam logic [2:0] TARGET_LAST = 3'd4;

    // Synchronize the core's handshake
    logic ack_synced;
    logic core_busy_synced;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (ack_synced)
    );

    // Reset this one to busy, because the core may still hold a write until
    // the synchronizer has shown otherwise.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_core_busy_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_busy),
        .q     (core_busy_synced)
    );

    logic busy;

    assign busy = wr_req || ack_synced || core_busy_synced;

    // Decode the word address
    logic [9:0] word;
    logic       select_id;
    logic       select_control;
    logic       select_target;
    logic       select_index;
    logic       select_data;
    logic       select_staging;
    logic       mapped;

    assign word           = apb_paddr[11:2];
    assign select_id      = (word == WORD_ID);
    assign select_control = (word == WORD_CONTROL);
    assign select_target  = (word == WORD_TARGET);
    assign select_index   = (word == WORD_INDEX);
    assign select_data    = (word[9:3] == 7'd1);
    assign select_staging = select_target || select_index || select_data;
    assign mapped         = select_id || select_control || select_staging;

    // Refuse writes by the register map's rules
    logic access;
    logic write_access;
    logic go;
    logic write_refused;
    logic write_done;

    assign access        = apb_psel && apb_penable && rst_n;
    assign write_access  = access && apb_pwrite;
    assign go            = select_control && apb_pwdata[0];
    assign write_refused = !mapped || (busy && (select_control || select_staging)) || (go && (wr_target > TARGET_LAST));
    assign write_done    = write_access && !write_refused;

    // Answer without wait states
    assign apb_pready  = rst_n;
    assign apb_pslverr = access && (apb_pwrite ? write_refused : !mapped);

    // Select the read data
    logic [31:0] read_word;
    logic [31:0] data_word;

    assign data_word = wr_data[32 * word[2:0] +: 32];

    always_comb begin
        read_word = '0;
        if (select_id) begin
            read_word = ID_VALUE;
        end
        if (select_control) begin
            read_word[0] = busy;
        end
        if (select_target) begin
            read_word[2:0] = wr_target;
        end
        if (select_index) begin
            read_word[9:0] = wr_index;
            read_word[16]  = wr_way;
            read_word[20]  = wr_version;
            read_word[24]  = wr_valid;
        end
        if (select_data) begin
            read_word = data_word;
        end
    end

    assign apb_prdata = (apb_psel && !apb_pwrite) ? read_word : '0;

    // Load the staging registers
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            wr_target  <= '0;
            wr_index   <= '0;
            wr_way     <= 1'b0;
            wr_version <= 1'b0;
            wr_valid   <= 1'b0;
        end else begin
            if (write_done && select_target) begin
                wr_target <= apb_pwdata[2:0];
            end
            if (write_done && select_index) begin
                wr_index   <= apb_pwdata[9:0];
                wr_way     <= apb_pwdata[16];
                wr_version <= apb_pwdata[20];
                wr_valid   <= apb_pwdata[24];
            end
        end
    end

    // Load one staged data word per access
    // Each word has its own enable. A part-select at a variable offset on the
    // left-hand side was read as a 32-bit mask by one front end, which
    // dropped every word above DATA0.
    for (genvar slot = 0; slot < 8; slot++) begin : g_data_word
        always_ff @(posedge pclk) begin
            if (!rst_n) begin
                wr_data[32 * slot +: 32] <= '0;
            end else if (write_done && select_data && (word[2:0] == 3'(slot))) begin
                wr_data[32 * slot +: 32] <= apb_pwdata;
            end
        end
    end

    // Raise the request on GO and drop it on the acknowledge
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            wr_req <= 1'b0;
        end else if (write_done && go) begin
            wr_req <= 1'b1;
        end else if (ack_synced) begin
            wr_req <= 1'b0;
        end
    end

endmodule
