// ============================================================================
// garda_core_reset.sv  The core's reset synchronizer, with its first stage
// ============================================================================

// rst_n passes three clk stages in assertion and release, so the stages carry
// no reset of their own. The first stage is also the one sample of rst_n that
// the AXI side's view takes (garda_rfi.sv), so both domains act on the same
// sample of the asynchronous pin.
module garda_core_reset (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_first,
    output logic rst_n_early,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;
    logic stage3;

    always_ff @(posedge clk) begin
        {stage3, stage2, stage1} <= {stage2, stage1, rst_n_in};
    end

    assign rst_n_first = stage1;
    assign rst_n_early = test_mode ? rst_n_in : stage2;
    assign rst_n_out   = test_mode ? rst_n_in : stage3;

endmodule
