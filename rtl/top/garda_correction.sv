// ============================================================================
// garda_correction.sv  Beam-to-beam leakage correction and output rounding
// ============================================================================

module garda_correction (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             rst_n_early,
    input  logic             scan_en,
    input  logic             test_mode,

    input  logic [3:0][57:0] station_data,
    input  logic [5:0]       shift,

    input  logic             vector_start,
    input  logic             vector_sos,
    input  logic             vector_read,
    input  logic [37:29]     vector_active,

    input  logic             config_valid,
    input  logic             config_write,
    input  logic [8:0]       config_index,
    input  logic [23:0]      config_wdata,
    input  logic [3:0]       config_strobe,
    output logic             config_done,
    output logic [23:0]      config_rdata,

    output logic [63:0]      corrected,
    output logic             saturated
);

    logic               datapath_enable;
    logic               datapath_clk;
    logic               coefficient_clk;
    logic               config_clk;
    logic               low_clk;

    logic [6:0]         channel;
    logic [6:0]         channel_now;
    logic               read_first;
    logic               read_second;
    logic               config_grant;
    logic               config_sample;
    logic               config_capture;
    logic               config_ready;
    logic               config_busy;

    logic               sram_men;
    logic               sram_wen;
    logic [7:0]         sram_addr;
    logic [23:0]        sram_mask;
    logic [47:0]        sram_bm;
    logic [47:0]        sram_dout;
    logic [47:0]        coefficient_q;
    logic [47:0]        config_q;

    logic [57:0]        merged;
    logic [57:0]        beam;
    logic [57:0]        beam_delay;
    logic               replay;
    logic               use_high_next;
    logic [47:0]        coefficient_next;
    logic [23:0]        operand_coefficient;
    logic signed [41:0] product_re;
    logic signed [41:0] product_im;
    logic signed [41:0] previous_re;
    logic signed [41:0] previous_im;

    logic [5:0]         shift_next;
    logic [5:0]         shift_clamped;
    logic signed [43:0] round_constant;
    logic signed [43:0] sum_re;
    logic signed [43:0] sum_im;
    logic signed [43:0] shifted_re;
    logic signed [43:0] shifted_im;
    logic               overflow_re;
    logic               overflow_im;
    logic [15:0]        rounded_re;
    logic [15:0]        rounded_im;
    logic [31:0]        word_q;
    logic               word_sat_q;
    logic [31:0]        low_q;
    logic               low_sat_q;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    assign datapath_enable = |vector_active[37:29];

    garda_clock_gate u_gate_datapath (
        .clk     (clk),
        .enable  (datapath_enable),
        .scan_en (scan_en),
        .gclk    (datapath_clk)
    );

    garda_clock_gate u_gate_coefficient (
        .clk     (clk),
        .enable  (vector_active[29] | vector_active[31]),
        .scan_en (scan_en),
        .gclk    (coefficient_clk)
    );

    garda_clock_gate u_gate_config (
        .clk     (clk),
        .enable  (config_capture),
        .scan_en (scan_en),
        .gclk    (config_clk)
    );

    garda_clock_gate u_gate_low (
        .clk     (clk),
        .enable  (vector_active[36]),
        .scan_en (scan_en),
        .gclk    (low_clk)
    );

    // ------------------------------------------------------------------------
    // Channel of the vector at the coefficient read
    // ------------------------------------------------------------------------
    // The channel is counted again here from the vector records, every
    // started vector adding one, so no channel number rides the delay line.
    assign channel_now = vector_sos ? 7'd0 : channel + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= 7'd0;
        end else if (vector_start) begin
            channel <= channel_now;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient memory access
    // ------------------------------------------------------------------------
    // The datapath reads {K01, K00} at edge 29 and {K11, K10} at edge 31 of
    // every complete vector, and configuration takes any other edge. The
    // second read can use the channel register because no vector starts
    // within four cycles after a complete one.
    assign read_first   = vector_read;
    assign read_second  = vector_active[29];
    assign config_busy  = config_sample | config_capture | config_ready;
    assign config_grant = config_valid & ~config_busy & ~read_first & ~read_second;

    always_ff @(posedge clk or negedge rst_n_early) begin
        if (!rst_n_early) begin
            sram_men <= 1'b0;
        end else begin
            sram_men <= read_first | read_second | config_grant;
        end
    end

    always_ff @(posedge clk) begin
        sram_wen <= config_grant & config_write;
        if (read_first) begin
            sram_addr <= {channel_now, 1'b0};
        end else if (read_second) begin
            sram_addr <= {channel, 1'b1};
        end else begin
            sram_addr <= config_index[8:1];
        end
    end

    assign sram_mask = {{4{config_strobe[3]}}, {8{config_strobe[2]}},
                        {4{config_strobe[1]}}, {8{config_strobe[0]}}};
    assign sram_bm   = config_index[0] ? {sram_mask, 24'd0} : {24'd0, sram_mask};

    garda_sram_1p_256x48 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (sram_men),
        .wen       (sram_wen),
        .addr      (sram_addr),
        .din       ({config_wdata, config_wdata}),
        .bm        (sram_bm),
        .dout      (sram_dout)
    );

    always_ff @(posedge coefficient_clk) begin
        coefficient_q <= sram_dout;
    end

    always_ff @(posedge config_clk) begin
        config_q <= sram_dout;
    end

    // ------------------------------------------------------------------------
    // Configuration access sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_sample  <= 1'b0;
            config_capture <= 1'b0;
            config_ready   <= 1'b0;
        end else begin
            config_sample  <= config_grant;
            config_capture <= config_sample & ~config_write;
            config_ready   <= config_capture;
        end
    end

    assign config_done  = (config_sample & config_write) | config_ready;
    assign config_rdata = config_index[0] ? config_q[47:24] : config_q[23:0];

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // Complete vectors start at least four cycles apart and burst for two,
    // so no two stations carry a beat in one cycle, and the stations carry
    // zero between beats.
    assign merged = station_data[0] | station_data[1] | station_data[2] | station_data[3];

    // The issue order is K00 b0, K01 b1, K10 b0, K11 b1 on cycles 31 to 34,
    // so the merge register takes b0 and b1 from the stations and then once
    // more from its own delayed copy.
    assign replay   = vector_active[31] | vector_active[32];

    always_ff @(posedge datapath_clk) begin
        beam       <= replay ? beam_delay : merged;
        beam_delay <= beam;
    end

    // The operand is registered a cycle ahead, from what coefficient_q and
    // use_high will hold, so the select does not lie on the multiplier's
    // path. The record delay line moves every cycle, so use_high's next
    // value is that of stages 30 and 32 now.
    assign coefficient_next = (vector_active[29] | vector_active[31]) ? sram_dout : coefficient_q;
    assign use_high_next    = vector_active[30] | vector_active[32];

    always_ff @(posedge datapath_clk) begin
        operand_coefficient <= use_high_next ? coefficient_next[47:24] : coefficient_next[23:0];
    end

    garda_cmul_wide u_cmul (
        .clk        (datapath_clk),
        .a_re       (beam[28:0]),
        .a_im       (beam[57:29]),
        .b_re       (operand_coefficient[11:0]),
        .b_im       (operand_coefficient[23:12]),
        .product_re (product_re),
        .product_im (product_im)
    );

    // ------------------------------------------------------------------------
    // Sums with the rounding constant
    // ------------------------------------------------------------------------
    // The shift is taken once per vector, so the four components of a word
    // round alike while CONTROL changes. Shifts of 43 and more all give
    // zero, so the shift is clamped at 43.
    // The rounding constant is registered with the shift, so the shifter
    // that makes it stays off the sums' path.
    assign shift_next = (shift > 6'd43) ? 6'd43 : shift;

    always_ff @(posedge datapath_clk) begin
        if (vector_active[33]) begin
            shift_clamped  <= shift_next;
            round_constant <= (shift_next == 6'd0) ? 44'sd0 : (44'sd1 <<< (shift_next - 6'd1));
        end
    end

    always_ff @(posedge datapath_clk) begin
        previous_re <= product_re;
        previous_im <= product_im;
        sum_re      <= 44'(product_re) + 44'(previous_re) + round_constant;
        sum_im      <= 44'(product_im) + 44'(previous_im) + round_constant;
    end

    // ------------------------------------------------------------------------
    // Shift and saturation
    // ------------------------------------------------------------------------
    assign shifted_re  = sum_re >>> shift_clamped;
    assign shifted_im  = sum_im >>> shift_clamped;
    assign overflow_re = (shifted_re[43:15] != {29{shifted_re[43]}});
    assign overflow_im = (shifted_im[43:15] != {29{shifted_im[43]}});
    assign rounded_re  = overflow_re ? {shifted_re[43], {15{~shifted_re[43]}}} : shifted_re[15:0];
    assign rounded_im  = overflow_im ? {shifted_im[43], {15{~shifted_im[43]}}} : shifted_im[15:0];

    always_ff @(posedge datapath_clk) begin
        word_q     <= {rounded_im, rounded_re};
        word_sat_q <= overflow_re | overflow_im;
    end

    always_ff @(posedge low_clk) begin
        low_q     <= word_q;
        low_sat_q <= word_sat_q;
    end

    assign corrected = {word_q, low_q};
    assign saturated = word_sat_q | low_sat_q;

endmodule
