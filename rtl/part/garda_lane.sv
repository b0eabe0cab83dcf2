// ============================================================================
// garda_lane.sv  One complex multiply-accumulate lane
// ============================================================================

module garda_lane (
    input  logic        clk,
    input  logic        rst_n,

    // Frame data
    input  logic [15:0] sample,
    input  logic [15:0] reference,
    input  logic [31:0] weight,
    input  logic [47:0] coefficient,
    input  logic [3:0]  step,

    // Schedule
    input  logic        estimate_issue,
    input  logic        error_write,
    input  logic [1:0]  error_index,
    input  logic        update_issue,
    input  logic        update_scale,
    input  logic [1:0]  operand_index,
    input  logic        weight_shift,
    input  logic        coefficient_load,
    input  logic        beam_second,
    input  logic        accumulate,
    input  logic        accumulate_first,
    input  logic        accumulate_shift,

    // Results
    output logic [31:0] writeback_data,
    output logic [26:0] beam_re,
    output logic [26:0] beam_im
);

    // ------------------------------------------------------------------------
    // Arithmetic helpers
    // ------------------------------------------------------------------------
    function automatic logic [15:0] saturate_16(input logic signed [22:0] value);
        if (value > 23'sd32767) begin
            return 16'h7FFF;
        end
        if (value < -23'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // e = ((x << 15) - y + 2^12) >>> 13. With |y| <= 2^23 the result lies
    // in -1536 to 1528, so the 12-bit saturation never acts and is not built.
    function automatic logic [11:0] clean(input logic signed [7:0] x, input logic signed [24:0] y);
        logic signed [26:0] difference;
        difference = (27'(x) <<< 15) - 27'(y) + 27'sd4096;
        return 12'(difference >>> 13);
    endfunction

    // w + ((p + 2^(s-1)) >>> s) is formed as ((2w + 1) + (2p >>> s)) >>> 1,
    // which needs one adder and is also exact for s = 0. The multiplier
    // delivers 2p >>> s.
    function automatic logic [15:0] update(input logic signed [15:0] w, input logic signed [21:0] scaled);
        logic signed [23:0] total;
        total = 24'(signed'({w, 1'b1})) + 24'(scaled);
        return saturate_16(23'(total >>> 1));
    endfunction

    // ------------------------------------------------------------------------
    // Frame storage
    // ------------------------------------------------------------------------
    // x of port j is in the input register at cycle j and is needed at j + 6
    logic [5:0][15:0] x_delay;

    // The weight queue shifts at every estimate issue and every write-back,
    // so the weight of the port being written back is always at entry 3.
    logic [3:0][31:0] w_queue;

    logic [3:0][23:0] e_hold;
    logic [23:0]      c1_hold;

    logic signed [24:0] product_re;
    logic signed [24:0] product_im;

    logic [11:0] e_re;
    logic [11:0] e_im;

    assign e_re = clean(x_delay[5][7:0], product_re);
    assign e_im = clean(x_delay[5][15:8], product_im);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_delay <= '0;
            w_queue <= '0;
            e_hold  <= '0;
            c1_hold <= '0;
        end else begin
            x_delay <= {x_delay[4:0], sample};
            if (weight_shift) begin
                w_queue <= {w_queue[2:0], weight};
            end
            if (error_write) begin
                e_hold[error_index] <= {e_im, e_re};
            end
            if (coefficient_load) begin
                c1_hold <= coefficient[47:24];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------
    // The estimate takes y = w r, the update p = conj(r) e and a beam c_k e,
    // so e always enters on the narrow side.
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;

    logic signed [7:0]  r_re;
    logic signed [7:0]  r_im;
    logic [23:0]        e_operand;
    logic [23:0]        beam_c;

    assign r_re      = reference[7:0];
    assign r_im      = reference[15:8];
    assign e_operand = e_hold[operand_index];
    assign beam_c    = beam_second ? c1_hold : coefficient[23:0];

    logic signed [11:0] c_re;
    logic signed [11:0] c_im;

    assign c_re = beam_c[11:0];
    assign c_im = beam_c[23:12];

    assign a_re = estimate_issue ? weight[15:0]  : update_issue ? 16'(r_re)  : 16'(c_re);
    assign a_im = estimate_issue ? weight[31:16] : update_issue ? -16'(r_im) : 16'(c_im);
    assign b_re = estimate_issue ? 12'(r_re) : e_operand[11:0];
    assign b_im = estimate_issue ? 12'(r_im) : e_operand[23:12];

    garda_cmul u_cmul (
        .clk        (clk),
        .rst_n      (rst_n),
        .a_re       (a_re),
        .a_im       (a_im),
        .b_re       (b_re),
        .b_im       (b_im),
        .scale      (update_scale),
        .shift      (step),
        .product_re (product_re),
        .product_im (product_im)
    );

    // ------------------------------------------------------------------------
    // Weight update
    // ------------------------------------------------------------------------
    assign writeback_data = {update(w_queue[3][31:16], product_im[21:0]),
                             update(w_queue[3][15:0], product_re[21:0])};

    // ------------------------------------------------------------------------
    // Beam accumulators
    // ------------------------------------------------------------------------
    // Beam 0 and beam 1 products alternate, so the partial sums rotate
    // through two registers and one adder serves both beams. After the last
    // product, beam_* holds beam 0 and one more shift brings beam 1.
    logic signed [26:0] latest_re;
    logic signed [26:0] latest_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_re <= '0;
            latest_im <= '0;
            beam_re   <= '0;
            beam_im   <= '0;
        end else begin
            if (accumulate) begin
                latest_re <= 27'(product_re) + (accumulate_first ? 27'sd0 : signed'(beam_re));
                latest_im <= 27'(product_im) + (accumulate_first ? 27'sd0 : signed'(beam_im));
            end
            if (accumulate_shift) begin
                beam_re <= latest_re;
                beam_im <= latest_im;
            end
        end
    end

endmodule
