// Integrated clock gate, behavioral

module ICGx2_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_q;

    // Latch the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_q = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
