// ============================================================================
// garda_beam_sum.sv  Lane sum and beam burst registers
// ============================================================================

module garda_beam_sum #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   lane_clk,
    input  logic                   rst_n,
    input  logic [LANES-1:0][26:0] beam_re,
    input  logic [LANES-1:0][26:0] beam_im,
    input  logic                   burst,
    output logic                   beam_valid,
    output logic [57:0]            beam_data
);

    logic signed [28:0] total_re;
    logic signed [28:0] total_im;
    logic signed [28:0] sum_re;
    logic signed [28:0] sum_im;

    // ------------------------------------------------------------------------
    // Lane sum, beam 0 then beam 1
    // ------------------------------------------------------------------------
    always_comb begin
        total_re = '0;
        total_im = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            total_re = total_re + 29'(signed'(beam_re[lane]));
            total_im = total_im + 29'(signed'(beam_im[lane]));
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re    <= '0;
            sum_im    <= '0;
            beam_data <= '0;
        end else begin
            sum_re <= total_re;
            sum_im <= total_im;
            if (burst) begin
                beam_data <= {sum_im, sum_re};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Burst valid
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
        end else begin
            beam_valid <= burst;
        end
    end

endmodule
