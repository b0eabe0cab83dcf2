// ============================================================================
// garda_return.sv  Beam stations from the partitions
// ============================================================================

module garda_return (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       beam_valid,
    input  logic [3:0][57:0] beam_data,

    output logic [3:0]       station_valid,
    output logic [3:0][57:0] station_data
);

    logic [3:0]       first_valid;
    logic [3:0][57:0] first_data;

    // ------------------------------------------------------------------------
    // Stations 1 and 2
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid   <= 4'd0;
            station_valid <= 4'd0;
        end else begin
            first_valid   <= beam_valid;
            station_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        first_data   <= beam_data;
        station_data <= first_data;
    end

endmodule
