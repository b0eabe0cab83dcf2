// ============================================================================
// garda_cmul.sv  Three-stage pipelined complex multiplier
// ============================================================================

module garda_cmul (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] a_re,
    input  logic signed [15:0] a_im,
    input  logic signed [11:0] b_re,
    input  logic signed [11:0] b_im,
    input  logic               scale,
    input  logic [3:0]         shift,
    output logic signed [24:0] product_re,
    output logic signed [24:0] product_im
);

    logic signed [15:0] a_re_q;
    logic signed [15:0] a_im_q;
    logic signed [11:0] b_re_q;
    logic signed [11:0] b_im_q;

    // Every operand pair that a lane issues (16 x 8 or 12 x 12 bits) has a
    // product of at most 2^22 in magnitude, so 24 bits hold it exactly.
    logic signed [23:0] re_re_q;
    logic signed [23:0] im_im_q;
    logic signed [23:0] re_im_q;
    logic signed [23:0] im_re_q;

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_re_q <= '0;
            a_im_q <= '0;
            b_re_q <= '0;
            b_im_q <= '0;
        end else begin
            a_re_q <= a_re;
            a_im_q <= a_im;
            b_re_q <= b_re;
            b_im_q <= b_im;
        end
    end

    // ------------------------------------------------------------------------
    // Real products
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_re_q <= '0;
            im_im_q <= '0;
            re_im_q <= '0;
            im_re_q <= '0;
        end else begin
            re_re_q <= 24'(a_re_q) * 24'(b_re_q);
            im_im_q <= 24'(a_im_q) * 24'(b_im_q);
            re_im_q <= 24'(a_re_q) * 24'(b_im_q);
            im_re_q <= 24'(a_im_q) * 24'(b_re_q);
        end
    end

    // ------------------------------------------------------------------------
    // Complex combine
    // ------------------------------------------------------------------------
    // A weight update leaves here as 2p >>> s, so that only its add and
    // saturation fall in the cycle before the SRAM write-back.
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;

    assign sum_re = 25'(re_re_q) - 25'(im_im_q);
    assign sum_im = 25'(re_im_q) + 25'(im_re_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_re <= '0;
            product_im <= '0;
        end else if (scale) begin
            product_re <= (sum_re <<< 1) >>> shift;
            product_im <= (sum_im <<< 1) >>> shift;
        end else begin
            product_re <= sum_re;
            product_im <= sum_im;
        end
    end

endmodule
