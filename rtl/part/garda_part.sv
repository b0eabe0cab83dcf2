// ============================================================================
// garda_part.sv  Interference-canceller partition with four lanes
// ============================================================================

module garda_part #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        vec_valid,
    input  logic        vec_first,
    input  logic [4:0]  vec_chan,
    input  logic [15:0] vec_ref,
    input  logic [63:0] vec_data,

    output logic        beam_valid,
    output logic [57:0] beam_data,

    input  logic        cfg_req_valid,
    input  logic [15:0] cfg_req_data,
    output logic        cfg_rsp_valid,
    output logic [15:0] cfg_rsp_data,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int PAIRS = LANES / 2;

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Reset and clocks
    // ------------------------------------------------------------------------
    // Registers clear asynchronously from the synchronized reset. SRAM
    // enables clear from its early output, one cycle ahead of the rest, and
    // SRAM address and data registers have no reset.
    logic rst_n_early;
    logic rst_n_core;
    logic lane_clk;
    logic cfg_clk;
    logic frame_active;
    logic capture;
    logic cfg_gate_enable;

    garda_reset_sync #(
        .SYNC_ASSERT (1)
    ) u_reset_sync (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (test_mode),
        .rst_n_early (rst_n_early),
        .rst_n_out   (rst_n_core)
    );

    // Both gates also open while the core is in reset, so that registers
    // behind them clear even when the reset input is low from power-up and
    // their reset pins never see a falling edge.
    garda_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (frame_active | capture | ~rst_n_core),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    garda_clock_gate u_cfg_gate (
        .clk     (clk),
        .enable  (cfg_gate_enable | ~rst_n_core),
        .scan_en (scan_en),
        .gclk    (cfg_clk)
    );

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    logic        word_valid;
    logic        word_first;
    logic [4:0]  word_channel;
    logic [15:0] word_reference;
    logic [63:0] word_data;
    logic        request_valid;
    logic [15:0] request_data;

    garda_part_input u_input (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .vec_valid      (vec_valid),
        .vec_first      (vec_first),
        .vec_chan       (vec_chan),
        .vec_ref        (vec_ref),
        .vec_data       (vec_data),
        .cfg_req_valid  (cfg_req_valid),
        .cfg_req_data   (cfg_req_data),
        .word_valid     (word_valid),
        .word_first     (word_first),
        .word_channel   (word_channel),
        .word_reference (word_reference),
        .word_data      (word_data),
        .request_valid  (request_valid),
        .request_data   (request_data)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic        frame_running;
    logic [4:0]  running_channel;
    logic [15:0] frame_reference;
    logic        weight_read;
    logic        weight_write;
    logic        weight_write_enable;
    logic [1:0]  weight_index;
    logic [4:0]  coefficient_channel;
    logic        coefficient_read;
    logic        coefficient_odd;
    logic [1:0]  coefficient_index;
    logic        coefficient_hold;
    logic        estimate_issue;
    logic        error_write;
    logic [1:0]  error_index;
    logic        update_issue;
    logic        update_scale;
    logic        weight_shift;
    logic        coefficient_load;
    logic        beam_second;
    logic [1:0]  operand_index;
    logic        accumulate_first;
    logic        accumulate;
    logic        accumulate_shift;
    logic        burst;

    garda_sequencer u_sequencer (
        .clk                 (clk),
        .lane_clk            (lane_clk),
        .rst_n               (rst_n_core),
        .word_valid          (word_valid),
        .word_first          (word_first),
        .word_channel        (word_channel),
        .word_reference      (word_reference),
        .frame_active        (frame_active),
        .frame_running       (frame_running),
        .running_channel     (running_channel),
        .frame_reference     (frame_reference),
        .weight_read         (weight_read),
        .weight_write        (weight_write),
        .weight_write_enable (weight_write_enable),
        .weight_index        (weight_index),
        .coefficient_channel (coefficient_channel),
        .coefficient_read    (coefficient_read),
        .coefficient_odd     (coefficient_odd),
        .coefficient_index   (coefficient_index),
        .coefficient_hold    (coefficient_hold),
        .estimate_issue      (estimate_issue),
        .error_write         (error_write),
        .error_index         (error_index),
        .update_issue        (update_issue),
        .update_scale        (update_scale),
        .weight_shift        (weight_shift),
        .coefficient_load    (coefficient_load),
        .beam_second         (beam_second),
        .operand_index       (operand_index),
        .accumulate          (accumulate),
        .accumulate_first    (accumulate_first),
        .accumulate_shift    (accumulate_shift),
        .burst               (burst)
    );

    // ------------------------------------------------------------------------
    // Configuration slave
    // ------------------------------------------------------------------------
    logic                  config_weight;
    logic                  config_coefficient;
    logic                  config_store;
    logic                  config_write;
    logic [7:0]            config_address;
    logic [31:0]           config_data;
    logic [3:0]            config_strobe;
    logic                  config_half;
    logic [3:0]            step;
    logic [PAIRS-1:0][31:0] config_weight_word;
    logic [PAIRS-1:0][47:0] config_coefficient_word;

    garda_part_cfg u_cfg (
        .clk                (clk),
        .cfg_clk            (cfg_clk),
        .rst_n              (rst_n_core),
        .request_valid      (request_valid),
        .request_data       (request_data),
        .response_valid     (cfg_rsp_valid),
        .response_data      (cfg_rsp_data),
        .weight_busy        (weight_read | weight_write),
        .coefficient_busy   (coefficient_read),
        .frame_running      (frame_running),
        .running_channel    (running_channel),
        .weight_access      (config_weight),
        .coefficient_access (config_coefficient),
        .store              (config_store),
        .write              (config_write),
        .address            (config_address),
        .write_data         (config_data),
        .strobe             (config_strobe),
        .half               (config_half),
        .weight_word        (config_weight_word),
        .coefficient_word   (config_coefficient_word),
        .capture            (capture),
        .gate_enable        (cfg_gate_enable),
        .step               (step)
    );

    // ------------------------------------------------------------------------
    // Weight and coefficient stores, one pair of lanes each
    // ------------------------------------------------------------------------
    logic [LANES-1:0][31:0] lane_weight;
    logic [LANES-1:0][47:0] lane_coefficient;
    logic [LANES-1:0][31:0] lane_writeback;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair

        logic [47:0] coefficient_word;
        logic [47:0] coefficient_held;

        garda_weight_store u_weight_store (
            .clk            (clk),
            .lane_clk       (lane_clk),
            .rst_n_early    (rst_n_early),
            .rst_n          (rst_n_core),
            .test_mode      (test_mode),
            .channel        (running_channel),
            .read           (weight_read),
            .write          (weight_write),
            .write_enable   (weight_write_enable),
            .index          (weight_index),
            .even_data      (lane_writeback[2*pair]),
            .odd_data       (lane_writeback[2*pair+1]),
            .config_access  (config_weight && config_store == 1'(pair)),
            .config_write   (config_write),
            .config_address (config_address),
            .config_data    (config_data),
            .config_strobe  (config_strobe),
            .even_weight    (lane_weight[2*pair]),
            .odd_weight     (lane_weight[2*pair+1])
        );

        garda_coef_store u_coef_store (
            .clk            (clk),
            .lane_clk       (lane_clk),
            .rst_n_early    (rst_n_early),
            .rst_n          (rst_n_core),
            .test_mode      (test_mode),
            .channel        (coefficient_channel),
            .read           (coefficient_read),
            .odd            (coefficient_odd),
            .index          (coefficient_index),
            .hold           (coefficient_hold),
            .config_access  (config_coefficient && config_store == 1'(pair)),
            .config_write   (config_write),
            .config_address (config_address),
            .config_data    ({config_data[27:16], config_data[11:0]}),
            .config_strobe  (config_strobe),
            .config_half    (config_half),
            .word           (coefficient_word),
            .held_word      (coefficient_held)
        );

        assign lane_coefficient[2*pair]   = coefficient_held;
        assign lane_coefficient[2*pair+1] = coefficient_word;
        assign config_weight_word[pair]      = lane_weight[2*pair];
        assign config_coefficient_word[pair] = coefficient_word;

    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    logic [LANES-1:0][26:0] beam_re;
    logic [LANES-1:0][26:0] beam_im;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        garda_lane u_lane (
            .clk              (lane_clk),
            .rst_n            (rst_n_core),
            .sample           (word_data[16*lane +: 16]),
            .reference        (frame_reference),
            .weight           (lane_weight[lane]),
            .coefficient      (lane_coefficient[lane]),
            .step             (step),
            .estimate_issue   (estimate_issue),
            .error_write      (error_write),
            .error_index      (error_index),
            .update_issue     (update_issue),
            .update_scale     (update_scale),
            .operand_index    (operand_index),
            .weight_shift     (weight_shift),
            .coefficient_load (coefficient_load),
            .beam_second      (beam_second),
            .accumulate       (accumulate),
            .accumulate_first (accumulate_first),
            .accumulate_shift (accumulate_shift),
            .writeback_data   (lane_writeback[lane]),
            .beam_re          (beam_re[lane]),
            .beam_im          (beam_im[lane])
        );

    end

    // ------------------------------------------------------------------------
    // Beam sum
    // ------------------------------------------------------------------------
    garda_beam_sum #(
        .LANES (LANES)
    ) u_beam_sum (
        .clk        (clk),
        .lane_clk   (lane_clk),
        .rst_n      (rst_n_core),
        .beam_re    (beam_re),
        .beam_im    (beam_im),
        .burst      (burst),
        .beam_valid (beam_valid),
        .beam_data  (beam_data)
    );

endmodule
