// ============================================================================
// garda_part_input.sv  Registers behind the partition input pins
// ============================================================================

module garda_part_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        vec_valid,
    input  logic        vec_first,
    input  logic [4:0]  vec_chan,
    input  logic [15:0] vec_ref,
    input  logic [63:0] vec_data,
    input  logic        cfg_req_valid,
    input  logic [15:0] cfg_req_data,

    output logic        word_valid,
    output logic        word_first,
    output logic [4:0]  word_channel,
    output logic [15:0] word_reference,
    output logic [63:0] word_data,
    output logic        request_valid,
    output logic [15:0] request_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid     <= 1'b0;
            word_first     <= 1'b0;
            word_channel   <= '0;
            word_reference <= '0;
            word_data      <= '0;
            request_valid  <= 1'b0;
            request_data   <= '0;
        end else begin
            word_valid     <= vec_valid;
            word_first     <= vec_first;
            word_channel   <= vec_chan;
            word_reference <= vec_ref;
            word_data      <= vec_data;
            request_valid  <= cfg_req_valid;
            request_data   <= cfg_req_data;
        end
    end

endmodule
