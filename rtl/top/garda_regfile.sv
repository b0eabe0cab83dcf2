// ============================================================================
// garda_regfile.sv  Core-domain register file and access decoder
// ============================================================================

module garda_regfile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        request,
    input  logic        request_write,
    input  logic [15:2] request_address,
    input  logic [31:0] request_wdata,
    input  logic [3:0]  request_strobe,
    output logic        acknowledge,
    output logic        busy,
    output logic        response_okay,
    output logic [31:0] response_rdata,

    input  logic        event_gap,
    input  logic        event_noref,
    input  logic        event_overrun,
    input  logic        event_early_sos,
    input  logic        event_missing_sos,
    input  logic        event_saturated,
    input  logic        event_spectrum,
    input  logic        event_word,
    input  logic        event_zero,
    output logic [5:0]  shift,

    output logic        access_write,
    output logic [14:2] access_address,
    output logic [31:0] access_wdata,
    output logic [3:0]  access_strobe,

    output logic        coefficient_valid,
    input  logic        coefficient_done,
    input  logic [23:0] coefficient_rdata,

    output logic        partition_valid,
    input  logic        partition_done,
    input  logic [31:0] partition_rdata
);

    localparam logic [31:0] IDENTIFIER = 32'h4752_4649;

    localparam logic [5:0] OFFSET_ID         = 6'h00;
    localparam logic [5:0] OFFSET_CONTROL    = 6'h01;
    localparam logic [5:0] OFFSET_STATUS     = 6'h02;
    localparam logic [5:0] OFFSET_WORDS      = 6'h03;
    localparam logic [5:0] OFFSET_ZERO_WORDS = 6'h04;
    localparam logic [5:0] OFFSET_SPECTRA    = 6'h05;

    logic        start;
    logic        done;
    logic        access_clk;
    logic        response_clk;
    logic [15:2] address_q;

    logic [5:0]  offset;
    logic        is_top;
    logic        is_coefficient;
    logic        is_partition;
    logic        top_mapped;
    logic        mapped;
    logic        top_write;
    logic [31:0] top_rdata;
    logic [31:0] rdata;

    logic [5:0]  status;
    logic [5:0]  status_set;
    logic [5:0]  status_clear;
    logic [31:0] words;
    logic [31:0] zero_words;
    logic [31:0] spectra;

    // ------------------------------------------------------------------------
    // Access handshake
    // ------------------------------------------------------------------------
    // The request toggle and its fields are axi_aclk registers that the AXI
    // reset does not clear, so every access that the slave accepts is run
    // here once, whether or not the AXI side is reset meanwhile.
    assign start = ~busy & (request != acknowledge);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
            end else if (done) begin
                busy <= 1'b0;
            end

            if (done) begin
                acknowledge <= ~acknowledge;
            end
        end
    end

    garda_clock_gate u_gate_access (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write   <= request_write;
        address_q      <= request_address;
        access_wdata   <= request_wdata;
        access_strobe  <= request_strobe;
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    assign access_address = address_q[14:2];
    assign offset         = address_q[7:2];
    assign is_top         = (address_q[15:8] == 8'h00);
    assign is_coefficient = (address_q[15:11] == 5'b00010);
    assign is_partition   = address_q[15];
    assign top_mapped     = is_top & (offset <= OFFSET_SPECTRA);
    assign mapped         = top_mapped | is_coefficient | is_partition;

    assign coefficient_valid = busy & is_coefficient;
    assign partition_valid   = busy & is_partition;

    assign done = busy & ((~is_coefficient & ~is_partition)
                        | (is_coefficient & coefficient_done)
                        | (is_partition & partition_done));

    assign top_write = done & is_top & access_write & access_strobe[0];

    // ------------------------------------------------------------------------
    // Top registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 6'd22;
        end else if (top_write && offset == OFFSET_CONTROL) begin
            shift <= access_wdata[5:0];
        end
    end

    // An event in the cycle of a clearing write leaves its bit set.
    assign status_set   = {event_saturated, event_missing_sos, event_early_sos,
                           event_overrun, event_noref, event_gap};
    assign status_clear = (top_write && offset == OFFSET_STATUS) ? access_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status     <= 6'd0;
            words      <= 32'd0;
            zero_words <= 32'd0;
            spectra    <= 32'd0;
        end else begin
            status     <= (status & ~status_clear) | status_set;
            words      <= words + 32'(event_word);
            zero_words <= zero_words + 32'(event_zero);
            spectra    <= spectra + 32'(event_spectrum);
        end
    end

    always_comb begin
        case (offset)
            OFFSET_ID:         top_rdata = IDENTIFIER;
            OFFSET_CONTROL:    top_rdata = {26'd0, shift};
            OFFSET_STATUS:     top_rdata = {26'd0, status};
            OFFSET_WORDS:      top_rdata = words;
            OFFSET_ZERO_WORDS: top_rdata = zero_words;
            OFFSET_SPECTRA:    top_rdata = spectra;
            default:           top_rdata = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    always_comb begin
        if (access_write || !mapped) begin
            rdata = 32'd0;
        end else if (is_partition) begin
            rdata = partition_rdata;
        end else if (is_coefficient) begin
            rdata = {{4{coefficient_rdata[23]}}, coefficient_rdata[23:12],
                     {4{coefficient_rdata[11]}}, coefficient_rdata[11:0]};
        end else begin
            rdata = top_rdata;
        end
    end

    garda_clock_gate u_gate_response (
        .clk     (clk),
        .enable  (done),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    // The okay bit resets low, so a core reset that clears the acknowledge
    // under a waiting access answers it with SLVERR.
    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_okay <= 1'b0;
        end else begin
            response_okay <= mapped;
        end
    end

    always_ff @(posedge response_clk) begin
        response_rdata <= rdata;
    end

endmodule
