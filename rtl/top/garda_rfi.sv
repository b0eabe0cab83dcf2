// ============================================================================
// garda_rfi.sv  Garda-RFI interference canceller top level
// ============================================================================

module garda_rfi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_aclk,
    // verilator lint_off SYNCASYNCNET
    input  logic        axi_aresetn,
    // verilator lint_on SYNCASYNCNET

    input  logic        in_valid,
    input  logic        in_sos,
    input  logic [63:0] in_data,
    input  logic        ref_valid,
    input  logic [15:0] ref_data,

    output logic        out_valid,
    output logic        out_sos,
    output logic [63:0] out_data,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [20:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [20:0] scan_out
);

    // Resets
    logic             core_rst_early;
    logic             core_rst_n;
    logic             axi_rst_n;
    logic             core_rst_first;
    logic             core_early_axi;
    logic             core_out_axi;
    logic             core_run;

    // Ingress to distribution
    logic [63:0]      word_data;
    logic [15:0]      word_ref;
    logic [3:0]       word_valid;
    logic [3:0]       word_first;
    logic [4:0]       word_channel;

    // Partition buses
    logic [3:0]       vec_valid;
    logic [3:0]       vec_first;
    logic [3:0][4:0]  vec_chan;
    logic [3:0][15:0] vec_ref;
    logic [3:0][63:0] vec_data;
    logic [3:0]       beam_valid;
    logic [3:0][57:0] beam_data;
    logic [3:0]       cfg_req_valid;
    logic [3:0][15:0] cfg_req_data;
    logic [3:0]       cfg_rsp_valid;
    logic [3:0][15:0] cfg_rsp_data;

    // Vector records
    logic             record_start;
    logic             record_sos;
    logic             record_void;
    logic             vector_start;
    logic             vector_sos;
    logic             vector_read;
    logic [37:29]     vector_active;

    // Correction
    logic [3:0][57:0] station_data;
    logic [63:0]      corrected;
    logic             saturated;
    logic [5:0]       shift;

    // Status events
    logic             event_gap;
    logic             event_noref;
    logic             event_overrun;
    logic             event_early_sos;
    logic             event_missing_sos;
    logic             event_spectrum;
    logic             event_zero;
    logic             event_saturated;

    // Register access
    logic             request;
    logic             request_write;
    logic [15:2]      request_address;
    logic [31:0]      request_wdata;
    logic [3:0]       request_strobe;
    logic             acknowledge;
    logic             core_busy;
    logic             response_okay;
    logic [31:0]      response_rdata;
    logic             access_write;
    logic [14:2]      access_address;
    logic [31:0]      access_wdata;
    logic [3:0]       access_strobe;
    logic             coefficient_valid;
    logic             coefficient_done;
    logic [23:0]      coefficient_rdata;
    logic             partition_valid;
    logic             partition_done;
    logic [31:0]      partition_rdata;

    // ========================================================================
    // Reset synchronizers
    // ========================================================================
    garda_core_reset u_reset_core (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (test_mode),
        .rst_n_first (core_rst_first),
        .rst_n_early (core_rst_early),
        .rst_n_out   (core_rst_n)
    );

    // The asynchronous form gives one output on both pins
    // verilator lint_off PINCONNECTEMPTY
    garda_reset_sync #(.SYNC_ASSERT(0)) u_reset_axi (
        .clk         (axi_aclk),
        .rst_n_in    (axi_aresetn),
        .test_mode   (test_mode),
        .rst_n_early (),
        .rst_n_out   (axi_rst_n)
    );
    // verilator lint_on PINCONNECTEMPTY

    // rst_n into axi_aclk. The AXI side takes the core synchronizer's first
    // stage, a clk register, into two rising-edge stages: a synchronous
    // transfer, timed like the others, so the view falls at the first
    // rising axi_aclk edge after that stage falls (clk edge t+1 or t+2) and
    // never after the core is cleared, whatever the offset of the clock
    // pins within its tolerance. It runs from the first of the two stages to
    // the second, so it covers the whole time that the core is cleared.
    always_ff @(posedge axi_aclk) begin
        core_early_axi <= core_rst_first;
        core_out_axi   <= core_early_axi;
    end

    assign core_run = test_mode ? rst_n : (core_early_axi & core_out_axi);

    // ========================================================================
    // Vector path
    // ========================================================================
    garda_ingress u_ingress (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .in_valid          (in_valid),
        .in_sos            (in_sos),
        .in_data           (in_data),
        .ref_valid         (ref_valid),
        .ref_data          (ref_data),
        .word_data         (word_data),
        .word_ref          (word_ref),
        .word_valid        (word_valid),
        .word_first        (word_first),
        .word_channel      (word_channel),
        .record_start      (record_start),
        .record_sos        (record_sos),
        .record_void       (record_void),
        .event_gap         (event_gap),
        .event_noref       (event_noref),
        .event_overrun     (event_overrun),
        .event_early_sos   (event_early_sos),
        .event_missing_sos (event_missing_sos),
        .event_spectrum    (event_spectrum)
    );

    garda_distribution u_distribution (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .word_data    (word_data),
        .word_ref     (word_ref),
        .word_valid   (word_valid),
        .word_first   (word_first),
        .word_channel (word_channel),
        .vec_valid    (vec_valid),
        .vec_first    (vec_first),
        .vec_chan     (vec_chan),
        .vec_ref      (vec_ref),
        .vec_data     (vec_data)
    );

    // ========================================================================
    // Partitions
    // ========================================================================
    garda_part u_part0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_valid     (vec_valid[0]),
        .vec_first     (vec_first[0]),
        .vec_chan      (vec_chan[0]),
        .vec_ref       (vec_ref[0]),
        .vec_data      (vec_data[0]),
        .beam_valid    (beam_valid[0]),
        .beam_data     (beam_data[0]),
        .cfg_req_valid (cfg_req_valid[0]),
        .cfg_req_data  (cfg_req_data[0]),
        .cfg_rsp_valid (cfg_rsp_valid[0]),
        .cfg_rsp_data  (cfg_rsp_data[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    garda_part u_part1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_valid     (vec_valid[1]),
        .vec_first     (vec_first[1]),
        .vec_chan      (vec_chan[1]),
        .vec_ref       (vec_ref[1]),
        .vec_data      (vec_data[1]),
        .beam_valid    (beam_valid[1]),
        .beam_data     (beam_data[1]),
        .cfg_req_valid (cfg_req_valid[1]),
        .cfg_req_data  (cfg_req_data[1]),
        .cfg_rsp_valid (cfg_rsp_valid[1]),
        .cfg_rsp_data  (cfg_rsp_data[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    garda_part u_part2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_valid     (vec_valid[2]),
        .vec_first     (vec_first[2]),
        .vec_chan      (vec_chan[2]),
        .vec_ref       (vec_ref[2]),
        .vec_data      (vec_data[2]),
        .beam_valid    (beam_valid[2]),
        .beam_data     (beam_data[2]),
        .cfg_req_valid (cfg_req_valid[2]),
        .cfg_req_data  (cfg_req_data[2]),
        .cfg_rsp_valid (cfg_rsp_valid[2]),
        .cfg_rsp_data  (cfg_rsp_data[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    garda_part u_part3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_valid     (vec_valid[3]),
        .vec_first     (vec_first[3]),
        .vec_chan      (vec_chan[3]),
        .vec_ref       (vec_ref[3]),
        .vec_data      (vec_data[3]),
        .beam_valid    (beam_valid[3]),
        .beam_data     (beam_data[3]),
        .cfg_req_valid (cfg_req_valid[3]),
        .cfg_req_data  (cfg_req_data[3]),
        .cfg_rsp_valid (cfg_rsp_valid[3]),
        .cfg_rsp_data  (cfg_rsp_data[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    // The top's own chains are stitched in the flow
    assign scan_out[20:16] = 5'd0;

    // ========================================================================
    // Beam path
    // ========================================================================
    garda_return u_return (
        .clk           (clk),
        .beam_valid    (beam_valid),
        .beam_data     (beam_data),
        .station_data  (station_data)
    );

    garda_correction u_correction (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rst_n_early   (core_rst_early),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .station_data  (station_data),
        .shift         (shift),
        .vector_start  (vector_start),
        .vector_sos    (vector_sos),
        .vector_read   (vector_read),
        .vector_active (vector_active),
        .config_valid  (coefficient_valid),
        .config_write  (access_write),
        .config_index  (access_address[10:2]),
        .config_wdata  ({access_wdata[27:16], access_wdata[11:0]}),
        .config_strobe (access_strobe),
        .config_done   (coefficient_done),
        .config_rdata  (coefficient_rdata),
        .corrected     (corrected),
        .saturated     (saturated)
    );

    garda_egress u_egress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .record_start    (record_start),
        .record_sos      (record_sos),
        .record_void     (record_void),
        .vector_start    (vector_start),
        .vector_sos      (vector_sos),
        .vector_read     (vector_read),
        .vector_active   (vector_active),
        .corrected       (corrected),
        .saturated       (saturated),
        .out_valid       (out_valid),
        .out_sos         (out_sos),
        .out_data        (out_data),
        .event_zero      (event_zero),
        .event_saturated (event_saturated)
    );

    // ========================================================================
    // Control
    // ========================================================================
    garda_axi_slave u_axi_slave (
        .axi_aclk        (axi_aclk),
        .rst_n           (axi_rst_n),
        .core_run        (core_run),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_strobe  (request_strobe),
        .acknowledge     (acknowledge),
        .core_busy       (core_busy),
        .response_okay   (response_okay),
        .response_rdata  (response_rdata)
    );

    garda_regfile u_regfile (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .request_strobe    (request_strobe),
        .acknowledge       (acknowledge),
        .busy              (core_busy),
        .response_okay     (response_okay),
        .response_rdata    (response_rdata),
        .event_gap         (event_gap),
        .event_noref       (event_noref),
        .event_overrun     (event_overrun),
        .event_early_sos   (event_early_sos),
        .event_missing_sos (event_missing_sos),
        .event_saturated   (event_saturated),
        .event_spectrum    (event_spectrum),
        .event_word        (out_valid),
        .event_zero        (event_zero),
        .shift             (shift),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_wdata      (access_wdata),
        .access_strobe     (access_strobe),
        .coefficient_valid (coefficient_valid),
        .coefficient_done  (coefficient_done),
        .coefficient_rdata (coefficient_rdata),
        .partition_valid   (partition_valid),
        .partition_done    (partition_done),
        .partition_rdata   (partition_rdata)
    );

    garda_cfg_master u_cfg_master (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .access_valid   (partition_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_strobe  (access_strobe),
        .access_done    (partition_done),
        .access_rdata   (partition_rdata),
        .cfg_req_valid  (cfg_req_valid),
        .cfg_req_data   (cfg_req_data),
        .cfg_rsp_valid  (cfg_rsp_valid),
        .cfg_rsp_data   (cfg_rsp_data)
    );

endmodule
