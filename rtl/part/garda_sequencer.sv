// ============================================================================
// garda_sequencer.sv  Frame tokens and slot-table decode
// ============================================================================

module garda_sequencer (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        rst_n,

    // Input register
    input  logic        word_valid,
    input  logic        word_first,
    input  logic [4:0]  word_channel,
    input  logic [15:0] word_reference,

    // Frame state
    output logic        frame_active,
    output logic        frame_running,
    output logic [4:0]  running_channel,
    output logic [15:0] frame_reference,

    // Weight store
    output logic        weight_read,
    output logic        weight_write,
    output logic        weight_write_enable,
    output logic [1:0]  weight_index,

    // Coefficient store
    output logic [4:0]  coefficient_channel,
    output logic        coefficient_read,
    output logic        coefficient_odd,
    output logic [1:0]  coefficient_index,
    output logic        coefficient_hold,

    // Lanes
    output logic        estimate_issue,
    output logic        error_write,
    output logic [1:0]  error_index,
    output logic        update_issue,
    output logic        update_scale,
    output logic [1:0]  operand_index,
    output logic        weight_shift,
    output logic        coefficient_load,
    output logic        beam_second,
    output logic        accumulate,
    output logic        accumulate_first,
    output logic        accumulate_shift,

    // Beam burst
    output logic        burst
);

    // ------------------------------------------------------------------------
    // Frame tokens
    // ------------------------------------------------------------------------
    // token[k] is high while a frame is in frame cycle k. Successive frames
    // overlap from cycle 16 on, so each step below is decoded from the token
    // of its own cycle and no frame counter is shared. From cycle 16 on only
    // frames that were not aborted carry a token.
    logic [25:1] token;
    logic        start;
    logic        frame_abort;
    logic [4:0]  frame_channel;

    assign start = word_valid & word_first & ~(|token[15:1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= '0;
        end else begin
            token[1]     <= start;
            token[15:2]  <= token[14:1];
            token[16]    <= token[15] & ~frame_abort;
            token[25:17] <= token[24:16];
        end
    end

    // Abort on a missing word 1, 2 or 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_abort   <= 1'b0;
            frame_channel <= '0;
        end else begin
            if (start) begin
                frame_abort   <= 1'b0;
                frame_channel <= word_channel;
            end else if ((|token[3:1]) && !word_valid) begin
                frame_abort   <= 1'b1;
            end
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_reference <= '0;
        end else if (start) begin
            frame_reference <= word_reference;
        end
    end

    // frame_running covers frame cycles 0 to 13: the frame's last weight
    // write-back is taken in cycle 13, and cycles 14 and 15 leave both
    // stores to the configuration slave before the next frame's first read.
    assign frame_active    = start | (|token);
    assign frame_running   = start | (|token[13:1]);
    assign running_channel = start ? word_channel : frame_channel;

    // ------------------------------------------------------------------------
    // Weight store: reads at edges 1 to 4, write-backs at edges 11 to 14
    // ------------------------------------------------------------------------
    logic [1:0] read_index;
    logic [1:0] writeback_index;

    assign read_index          = {token[2] | token[3], token[1] | token[3]};
    assign writeback_index     = {token[12] | token[13], token[11] | token[13]};

    assign weight_read         = start | (|token[3:1]);
    assign weight_write        = |token[13:10];
    assign weight_write_enable = ~frame_abort;
    assign weight_index        = read_index | writeback_index;

    // ------------------------------------------------------------------------
    // Coefficient store: reads at edges 8 to 15, even lane first
    // ------------------------------------------------------------------------
    assign coefficient_channel = frame_channel;
    assign coefficient_read    = |token[14:7];
    assign coefficient_odd     = token[8] | token[10] | token[12] | token[14];
    assign coefficient_index   = {token[11] | token[12] | token[13] | token[14],
                                  token[9] | token[10] | token[13] | token[14]};
    assign coefficient_hold    = token[10] | token[12] | token[14] | token[16];

    // ------------------------------------------------------------------------
    // Lane schedule
    // ------------------------------------------------------------------------
    assign estimate_issue   = |token[6:3];
    assign weight_shift     = (|token[6:3]) | (|token[13:10]);

    assign error_write      = |token[9:6];
    assign error_index      = {token[8] | token[9], token[7] | token[9]};

    assign update_issue     = |token[10:7];
    assign update_scale     = |token[12:9];

    // e of port j is read for its update at j + 7 and for its beams at
    // 2j + 11 and 2j + 12
    assign operand_index    = {token[9] | token[10] | token[15] | token[16] | token[17] | token[18],
                               token[8] | token[10] | token[13] | token[14] | token[17] | token[18]};

    assign coefficient_load = token[11] | token[13] | token[15] | token[17];
    assign beam_second      = token[12] | token[14] | token[16] | token[18];

    assign accumulate       = |token[21:14];
    assign accumulate_first = token[14] | token[15];
    assign accumulate_shift = |token[22:14];

    // ------------------------------------------------------------------------
    // Beam burst
    // ------------------------------------------------------------------------
    assign burst = token[23] | token[24];

endmodule
