// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage1_q;
    logic stage2_q;

    // Shift the pin in, so that assertion and release are both synchronous.
    // The flops carry no reset of their own because the scan flops have none.
    always_ff @(posedge clk) begin
        stage1_q <= rst_n_pin;
        stage2_q <= stage1_q;
    end

    // Bypass in test mode
    assign rst_n_sync = test_mode ? rst_n_pin : stage2_q;

endmodule
