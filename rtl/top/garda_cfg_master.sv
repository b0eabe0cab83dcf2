// ============================================================================
// garda_cfg_master.sv  Partition configuration bus master and stations
// ============================================================================

module garda_cfg_master (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             access_valid,
    input  logic             access_write,
    input  logic [14:2]      access_address,
    input  logic [31:0]      access_wdata,
    input  logic [3:0]       access_strobe,
    output logic             access_done,
    output logic [31:0]      access_rdata,

    output logic [3:0]       cfg_req_valid,
    output logic [3:0][15:0] cfg_req_data,
    input  logic [3:0]       cfg_rsp_valid,
    input  logic [3:0][15:0] cfg_rsp_data
);

    typedef enum logic [2:0] {
        IDLE      = 3'd0,
        BEAT0     = 3'd1,
        BEAT1     = 3'd2,
        BEAT2     = 3'd3,
        RESPONSE0 = 3'd4,
        RESPONSE1 = 3'd5
    } state_t;

    state_t           state;
    logic [1:0]       partition;
    logic             sending;
    logic [15:0]      beat;
    logic [3:0]       rsp_valid_q;
    logic [3:0][15:0] rsp_data_q;
    logic             rsp_valid;
    logic [15:0]      rsp_data;
    logic [15:0]      low_q;

    assign partition = access_address[14:13];

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (access_valid) begin
                        state <= BEAT0;
                    end
                end
                BEAT0: begin
                    state <= BEAT1;
                end
                BEAT1: begin
                    state <= BEAT2;
                end
                BEAT2: begin
                    state <= RESPONSE0;
                end
                RESPONSE0: begin
                    if (rsp_valid) begin
                        state <= RESPONSE1;
                    end
                end
                RESPONSE1: begin
                    if (rsp_valid) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign sending = (state == BEAT0) | (state == BEAT1) | (state == BEAT2);

    always_comb begin
        case (state)
            BEAT0:   beat = {access_write, access_strobe, access_address[12:2]};
            BEAT1:   beat = access_write ? access_wdata[15:0] : 16'd0;
            default: beat = access_write ? access_wdata[31:16] : 16'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Request stations
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req_valid <= 4'd0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                cfg_req_valid[p] <= sending & (partition == p[1:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (sending && partition == p[1:0]) begin
                cfg_req_data[p] <= beat;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response stations
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid_q <= 4'd0;
        end else begin
            rsp_valid_q <= cfg_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        rsp_data_q <= cfg_rsp_data;
    end

    assign rsp_valid = rsp_valid_q[partition];
    assign rsp_data  = rsp_data_q[partition];

    always_ff @(posedge clk) begin
        if (state == RESPONSE0 && rsp_valid) begin
            low_q <= rsp_data;
        end
    end

    assign access_done  = (state == RESPONSE1) & rsp_valid;
    assign access_rdata = {rsp_data, low_q};

endmodule
