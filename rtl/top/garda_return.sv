// ============================================================================
// garda_return.sv  Beam stations from the partitions
// ============================================================================

module garda_return (
    input  logic             clk,

    input  logic [3:0]       beam_valid,
    input  logic [3:0][57:0] beam_data,

    output logic [3:0][57:0] station_data
);

    logic [3:0][57:0] first_data;

    // ------------------------------------------------------------------------
    // Stations 1 and 2
    // ------------------------------------------------------------------------
    // The first station clears a beat that is not valid, so the stations
    // carry zero between bursts and the merge is a plain OR. No valid bit
    // then has to fan out across the die to the merge.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            first_data[p] <= beam_valid[p] ? beam_data[p] : 58'd0;
        end
        station_data <= first_data;
    end

endmodule
