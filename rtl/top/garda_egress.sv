// ============================================================================
// garda_egress.sv  Vector record delay line and egress register
// ============================================================================

module garda_egress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         record_start,
    input  logic         record_sos,
    input  logic         record_void,

    output logic         vector_start,
    output logic         vector_sos,
    output logic         vector_read,
    output logic [37:29] vector_active,

    input  logic [63:0]  corrected,
    input  logic         saturated,

    output logic         out_valid,
    output logic         out_sos,
    output logic [63:0]  out_data,

    output logic         event_zero,
    output logic         event_saturated
);

    // Stage i holds the record of the vector whose word 0 was on in_data
    // i + 1 cycles earlier.
    logic [38:5] line_start;
    logic [38:5] line_sos;
    logic [38:5] line_active;

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start  <= '0;
            line_sos    <= '0;
            line_active <= '0;
        end else begin
            line_start  <= {line_start[37:5], record_start};
            line_sos    <= {line_sos[37:5], record_sos};
            line_active <= {line_active[37:5], record_start & ~record_void};
        end
    end

    assign vector_start  = line_start[27];
    assign vector_sos    = line_sos[27];
    assign vector_read   = line_active[27];
    assign vector_active = line_active[37:29];

    // ------------------------------------------------------------------------
    // Egress register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            out_sos         <= 1'b0;
            out_data        <= 64'd0;
            event_zero      <= 1'b0;
            event_saturated <= 1'b0;
        end else begin
            out_valid       <= line_start[38];
            out_sos         <= line_sos[38];
            out_data        <= line_active[38] ? corrected : 64'd0;
            event_zero      <= line_start[38] & ~line_active[38];
            event_saturated <= line_active[38] & saturated;
        end
    end

endmodule
