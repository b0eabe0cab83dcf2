// ============================================================================
// garda_return.sv  Beam stations from the partitions
// ============================================================================

module garda_return (
    input  logic             clk,

    input  logic [3:0]       beam_valid,
    input  logic [3:0][57:0] beam_data,

    output logic [3:0][57:0] station_data
);

    logic [3:0]       first_valid;
    logic [3:0][57:0] first_data;

    // ------------------------------------------------------------------------
    // Stations 1 and 2
    // ------------------------------------------------------------------------
    // The second station clears a beat that was not valid, so the stations
    // carry zero between bursts and the merge is a plain OR. The valid bit is
    // registered beside the data first and gates them a cycle later, so that
    // it drives one flop on the path from the partition and fans out only
    // next to the second station.
    always_ff @(posedge clk) begin
        first_valid <= beam_valid;
        first_data  <= beam_data;
        for (int p = 0; p < 4; p++) begin
            station_data[p] <= first_valid[p] ? first_data[p] : 58'd0;
        end
    end

endmodule
