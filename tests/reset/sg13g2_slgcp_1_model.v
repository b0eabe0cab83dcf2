// ============================================================================
// sg13g2_slgcp_1_model.v  Kit clock gate stand-in for the reset simulation only
// ============================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    // Latch open while CLK is low
    always @(CLK or GATE or SCE) begin
        if (CLK == 1'b0) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
