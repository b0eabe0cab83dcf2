// ============================================================================
// garda_cmul_wide.sv  Pipelined 29 x 12 bit complex multiplier
// ============================================================================

module garda_cmul_wide (
    input  logic               clk,

    input  logic signed [28:0] a_re,
    input  logic signed [28:0] a_im,
    input  logic signed [11:0] b_re,
    input  logic signed [11:0] b_im,

    output logic signed [41:0] product_re,
    output logic signed [41:0] product_im
);

    // Each real product is split at bit 6 of the coefficient: a signed upper
    // part and an unsigned lower part, each fitting 35 bits.
    logic signed [34:0] re_re_high;
    logic signed [34:0] re_re_low;
    logic signed [34:0] im_im_high;
    logic signed [34:0] im_im_low;
    logic signed [34:0] re_im_high;
    logic signed [34:0] re_im_low;
    logic signed [34:0] im_re_high;
    logic signed [34:0] im_re_low;

    logic signed [40:0] re_re;
    logic signed [40:0] im_im;
    logic signed [40:0] re_im;
    logic signed [40:0] im_re;

    logic signed [6:0]  b_re_low;
    logic signed [6:0]  b_im_low;
    logic signed [5:0]  b_re_high;
    logic signed [5:0]  b_im_high;

    assign b_re_low  = {1'b0, b_re[5:0]};
    assign b_im_low  = {1'b0, b_im[5:0]};
    assign b_re_high = b_re[11:6];
    assign b_im_high = b_im[11:6];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        re_re_high <= 35'(a_re) * 35'(b_re_high);
        re_re_low  <= 35'(a_re) * 35'(b_re_low);
        im_im_high <= 35'(a_im) * 35'(b_im_high);
        im_im_low  <= 35'(a_im) * 35'(b_im_low);
        re_im_high <= 35'(a_re) * 35'(b_im_high);
        re_im_low  <= 35'(a_re) * 35'(b_im_low);
        im_re_high <= 35'(a_im) * 35'(b_re_high);
        im_re_low  <= 35'(a_im) * 35'(b_re_low);
    end

    // ------------------------------------------------------------------------
    // Real products
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        re_re <= (41'(re_re_high) <<< 6) + 41'(re_re_low);
        im_im <= (41'(im_im_high) <<< 6) + 41'(im_im_low);
        re_im <= (41'(re_im_high) <<< 6) + 41'(re_im_low);
        im_re <= (41'(im_re_high) <<< 6) + 41'(im_re_low);
    end

    // ------------------------------------------------------------------------
    // Complex combine
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        product_re <= 42'(re_re) - 42'(im_im);
        product_im <= 42'(re_im) + 42'(im_re);
    end

endmodule
