// ============================================================================
// garda_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module garda_reset_sync #(
    parameter int SYNC_ASSERT = 1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_early,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    generate
        if (SYNC_ASSERT != 0) begin : g_sync_assert

            // Assertion and release both pass through the stages, so the
            // stages carry no reset of their own.
            logic stage3;

            always_ff @(posedge clk) begin
                stage1 <= rst_n_in;
                stage2 <= stage1;
                stage3 <= stage2;
            end

            assign rst_n_early = test_mode ? rst_n_in : stage2;
            assign rst_n_out   = test_mode ? rst_n_in : stage3;

        end else begin : g_async_assert

            always_ff @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end

            assign rst_n_early = test_mode ? rst_n_in : stage2;
            assign rst_n_out   = test_mode ? rst_n_in : stage2;

        end
    endgenerate

endmodule
