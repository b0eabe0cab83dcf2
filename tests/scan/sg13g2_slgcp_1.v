// ============================================================================
// sg13g2_slgcp_1.v  Clock gate with test enable, from its Liberty function
// ============================================================================

// The cell's Liberty view describes it by a statetable, which read_liberty
// leaves out of the generated models, so it is written here.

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
