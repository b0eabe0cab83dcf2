// ============================================================================
// garda_distribution.sv  Vector stations from ingress to the partitions
// ============================================================================

module garda_distribution (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [63:0]      word_data,
    input  logic [15:0]      word_ref,
    input  logic [3:0]       word_valid,
    input  logic [3:0]       word_first,
    input  logic [4:0]       word_channel,

    output logic [3:0]       vec_valid,
    output logic [3:0]       vec_first,
    output logic [3:0][4:0]  vec_chan,
    output logic [3:0][15:0] vec_ref,
    output logic [3:0][63:0] vec_data
);

    // First stage, one per partition pair (0 and 1 west, 2 and 3 east)
    logic [1:0]       pair_valid [2];
    logic [1:0]       pair_first [2];
    logic [1:0][4:0]  pair_chan;
    logic [1:0][15:0] pair_ref;
    logic [1:0][63:0] pair_data;
    logic [1:0]       pair_clk;
    logic [1:0]       station_clk;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    // Each station loads only the words of its own pair of partitions. This
    // also keeps the two pairs' copies apart, so synthesis cannot merge them.
    for (genvar s = 0; s < 2; s++) begin : g_pair_gate
        garda_clock_gate u_gate (
            .clk     (clk),
            .enable  (|word_valid[2*s +: 2]),
            .scan_en (scan_en),
            .gclk    (pair_clk[s])
        );
    end

    for (genvar s = 0; s < 2; s++) begin : g_station_gate
        garda_clock_gate u_gate (
            .clk     (clk),
            .enable  (|pair_valid[s]),
            .scan_en (scan_en),
            .gclk    (station_clk[s])
        );
    end

    // ------------------------------------------------------------------------
    // Station 1
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 2; s++) begin
                pair_valid[s] <= 2'd0;
                pair_first[s] <= 2'd0;
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                pair_valid[s] <= word_valid[2*s +: 2];
                pair_first[s] <= word_first[2*s +: 2];
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_pair
        logic [4:0]  chan_q;
        logic [15:0] ref_q;
        logic [63:0] data_q;

        always_ff @(posedge pair_clk[s]) begin
            chan_q <= word_channel;
            ref_q  <= word_ref;
            data_q <= word_data;
        end

        assign pair_chan[s] = chan_q;
        assign pair_ref[s]  = ref_q;
        assign pair_data[s] = data_q;
    end

    // ------------------------------------------------------------------------
    // Station 2
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_valid <= 4'd0;
            vec_first <= 4'd0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                vec_valid[p] <= pair_valid[p/2][p%2];
                vec_first[p] <= pair_first[p/2][p%2];
            end
        end
    end

    // The second station is shared by the two partitions of a pair: its word
    // goes to both, and each partition takes it only with its own vec_valid
    // (specification, section 3.2). One bus per pair then runs east along
    // the horizontal channel, where one bus per partition did not fit.
    for (genvar s = 0; s < 2; s++) begin : g_station
        logic [4:0]  chan_q;
        logic [15:0] ref_q;
        logic [63:0] data_q;

        always_ff @(posedge station_clk[s]) begin
            chan_q <= pair_chan[s];
            ref_q  <= pair_ref[s];
            data_q <= pair_data[s];
        end

        for (genvar k = 0; k < 2; k++) begin : g_partition
            assign vec_chan[2*s+k] = chan_q;
            assign vec_ref[2*s+k]  = ref_q;
            assign vec_data[2*s+k] = data_q;
        end
    end

endmodule
