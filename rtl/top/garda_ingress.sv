// ============================================================================
// garda_ingress.sv  Ingress register, vector framing and error handling
// ============================================================================

module garda_ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic        in_sos,
    input  logic [63:0] in_data,
    input  logic        ref_valid,
    input  logic [15:0] ref_data,

    output logic [63:0] word_data,
    output logic [15:0] word_ref,
    output logic [3:0]  word_valid,
    output logic [3:0]  word_first,
    output logic [4:0]  word_channel,

    output logic        record_start,
    output logic        record_sos,
    output logic        record_void,

    output logic        event_gap,
    output logic        event_noref,
    output logic        event_overrun,
    output logic        event_early_sos,
    output logic        event_missing_sos,
    output logic        event_spectrum
);

    typedef enum logic [1:0] {
        WAIT_SOS = 2'd0,
        IN_SYNC  = 2'd1,
        LOST     = 2'd2
    } mode_t;

    logic        valid_q;
    logic        sos_q;
    logic        ref_valid_q;
    logic [63:0] data_q;
    logic [15:0] ref_q;

    mode_t       mode;
    logic [1:0]  word_count;
    logic [6:0]  channel;
    logic        sending;
    logic [3:0]  guard [4];

    logic        in_sync;
    logic        expect_first;
    logic        start_plain;
    logic        start;
    logic        group_start;
    logic        gap;
    logic        cut;
    logic        abort;
    logic [6:0]  start_channel;
    logic [1:0]  partition;
    logic        noref;
    logic        overrun;
    logic        send_first;
    logic        send_next;
    logic        missing_sos;
    logic        early_sos;

    logic [4:1]  track_start;
    logic [4:1]  track_sos;
    logic [4:1]  track_void;

    // ------------------------------------------------------------------------
    // Ingress register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q     <= 1'b0;
            sos_q       <= 1'b0;
            ref_valid_q <= 1'b0;
        end else begin
            valid_q     <= in_valid;
            sos_q       <= in_valid & in_sos;
            ref_valid_q <= ref_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= in_data;
        ref_q  <= ref_data;
    end

    // ------------------------------------------------------------------------
    // Word classification
    // ------------------------------------------------------------------------
    assign in_sync       = (mode == IN_SYNC);
    assign expect_first  = (word_count == 2'd0);

    // A word with in_sos starts channel 0 in every mode
    assign start_plain   = in_sync & expect_first & valid_q & ~sos_q;
    assign start         = sos_q | start_plain;
    assign group_start   = (mode == LOST) & expect_first & valid_q & ~sos_q;

    assign gap           = in_sync & ~expect_first & ~valid_q;
    assign cut           = in_sync & ~expect_first & sos_q;
    assign abort         = gap | cut;

    assign start_channel = sos_q ? 7'd0 : channel + 7'd1;
    assign partition     = start_channel[1:0];

    assign missing_sos   = start_plain & (channel == 7'd127);
    assign early_sos     = sos_q & in_sync & ~(expect_first & channel == 7'd127);

    assign noref         = start & ~ref_valid_q;
    assign overrun       = start & (guard[partition] != 4'd0);
    assign send_first    = start & ~noref & ~overrun;
    assign send_next     = in_sync & ~expect_first & valid_q & ~sos_q & sending;

    // ------------------------------------------------------------------------
    // Framing state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= WAIT_SOS;
            word_count <= 2'd0;
            channel    <= 7'd0;
            sending    <= 1'b0;
        end else if (start) begin
            mode       <= IN_SYNC;
            word_count <= 2'd1;
            channel    <= start_channel;
            sending    <= send_first;
        end else if (gap) begin
            mode       <= LOST;
            sending    <= 1'b0;
        end else if (valid_q && mode != WAIT_SOS) begin
            word_count <= word_count + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Partition guard
    // ------------------------------------------------------------------------
    // A partition takes a new vector no sooner than 16 cycles after the
    // previous one, so each guard counts down from 15 after a word 0 is sent.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                guard[p] <= 4'd0;
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (send_first && partition == p[1:0]) begin
                    guard[p] <= 4'd15;
                end else if (guard[p] != 4'd0) begin
                    guard[p] <= guard[p] - 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Words toward the partitions
    // ------------------------------------------------------------------------
    always_comb begin
        word_valid = 4'd0;
        word_first = 4'd0;
        if (send_first) begin
            word_valid[partition] = 1'b1;
            word_first[partition] = 1'b1;
        end else if (send_next) begin
            word_valid[channel[1:0]] = 1'b1;
        end
    end

    assign word_data    = data_q;
    assign word_ref     = ref_q;
    assign word_channel = start_channel[6:2];

    // ------------------------------------------------------------------------
    // Vector records
    // ------------------------------------------------------------------------
    // A record enters at word 0 and leaves after word 3, when a gap or a cut
    // can no longer void it. The vector at word k sits in stage k.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_start <= '0;
            track_sos   <= '0;
            track_void  <= '0;
        end else begin
            track_start[1] <= start | group_start;
            track_sos[1]   <= start & (start_channel == 7'd0);
            track_void[1]  <= group_start | noref | overrun;
            for (int k = 1; k < 4; k++) begin
                track_start[k+1] <= track_start[k];
                track_sos[k+1]   <= track_sos[k];
                track_void[k+1]  <= track_void[k] | (abort & word_count == k[1:0]);
            end
        end
    end

    assign record_start = track_start[4];
    assign record_sos   = track_sos[4];
    assign record_void  = track_void[4];

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_gap         <= 1'b0;
            event_noref       <= 1'b0;
            event_overrun     <= 1'b0;
            event_early_sos   <= 1'b0;
            event_missing_sos <= 1'b0;
            event_spectrum    <= 1'b0;
        end else begin
            event_gap         <= gap;
            event_noref       <= noref;
            event_overrun     <= overrun;
            event_early_sos   <= early_sos;
            event_missing_sos <= missing_sos;
            event_spectrum    <= sos_q;
        end
    end

endmodule
