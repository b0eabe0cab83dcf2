// ============================================================================
// garda_part_cfg.sv  Configuration slave and partition control register
// ============================================================================

module garda_part_cfg (
    input  logic             clk,
    input  logic             cfg_clk,
    input  logic             rst_n,

    // Request and response beats
    input  logic             request_valid,
    input  logic [15:0]      request_data,
    output logic             response_valid,
    output logic [15:0]      response_data,

    // Slot state
    input  logic             weight_busy,
    input  logic             coefficient_busy,
    input  logic             frame_running,
    input  logic [4:0]       running_channel,

    // Memory access
    output logic             weight_access,
    output logic             coefficient_access,
    output logic             store,
    output logic             write,
    output logic [7:0]       address,
    output logic [31:0]      write_data,
    output logic [3:0]       strobe,
    output logic             half,
    input  logic [1:0][31:0] weight_word,
    input  logic [1:0][47:0] coefficient_word,

    // Clock gate enables
    output logic             capture,
    output logic             gate_enable,

    // Control register
    output logic [3:0]       step
);

    typedef enum logic [2:0] {
        IDLE,
        BEAT1,
        BEAT2,
        EXECUTE,
        WAIT1,
        WAIT2,
        WAIT3,
        RESPOND1
    } state_t;

    state_t      state;
    state_t      state_next;

    logic        target_control;
    logic        target_weight;
    logic        target_coefficient;
    logic [15:0] reserved;
    logic [15:0] read_high;
    logic [31:0] read_word;
    logic        blocked;
    logic        respond;
    logic [10:0] word_address;

    assign word_address = request_data[10:0];

    // ------------------------------------------------------------------------
    // Slot grant
    // ------------------------------------------------------------------------
    // A weight or coefficient access waits while a frame of its own local
    // channel is in cycles 0 to 13, and takes only edges that the datapath
    // leaves free, so it can go in cycle 14 or 15 between frames of that
    // channel that follow each other every 16 cycles.
    assign blocked            = frame_running && (running_channel == address[7:3]);
    assign weight_access      = (state == EXECUTE) & target_weight & ~weight_busy & ~blocked;
    assign coefficient_access = (state == EXECUTE) & target_coefficient & ~coefficient_busy & ~blocked;

    assign respond = ((state == EXECUTE) & ~target_weight & ~target_coefficient)
                   | ((weight_access | coefficient_access) & write)
                   | (state == WAIT3);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (request_valid) begin
                    state_next = BEAT1;
                end
            end
            BEAT1: begin
                if (request_valid) begin
                    state_next = BEAT2;
                end
            end
            BEAT2: begin
                if (request_valid) begin
                    state_next = EXECUTE;
                end
            end
            EXECUTE: begin
                if (respond) begin
                    state_next = RESPOND1;
                end else if (weight_access | coefficient_access) begin
                    state_next = WAIT1;
                end
            end
            WAIT1:    state_next = WAIT2;
            WAIT2:    state_next = WAIT3;
            WAIT3:    state_next = RESPOND1;
            RESPOND1: state_next = IDLE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            response_valid <= 1'b0;
        end else begin
            state          <= state_next;
            response_valid <= respond | (state == RESPOND1);
        end
    end

    assign capture     = (state == WAIT2);
    assign gate_enable = request_valid | (state != IDLE);

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------
    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            write              <= 1'b0;
            strobe             <= '0;
            target_control     <= 1'b0;
            target_weight      <= 1'b0;
            target_coefficient <= 1'b0;
            store              <= 1'b0;
            half               <= 1'b0;
            address            <= '0;
            write_data         <= '0;
        end else begin
            if (state == IDLE && request_valid) begin
                write              <= request_data[15];
                strobe             <= request_data[14:11];
                target_control     <= (word_address == 11'd0);
                target_weight      <= (word_address[10:9] == 2'b01);
                target_coefficient <= word_address[10];
                if (word_address[10]) begin
                    store   <= word_address[2];
                    half    <= word_address[0];
                    address <= {word_address[9:5], word_address[1], word_address[4:3]};
                end else begin
                    store   <= word_address[1];
                    half    <= 1'b0;
                    address <= {word_address[8:4], word_address[0], word_address[3:2]};
                end
            end
            if (state == BEAT1 && request_valid) begin
                write_data[15:0] <= request_data;
            end
            if (state == BEAT2 && request_valid) begin
                write_data[31:16] <= request_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control register
    // ------------------------------------------------------------------------
    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            step     <= 4'd6;
            reserved <= '0;
        end else if (state == EXECUTE && target_control && write) begin
            if (strobe[0]) begin
                step <= write_data[3:0];
            end
            if (strobe[2]) begin
                reserved[7:0] <= write_data[23:16];
            end
            if (strobe[3]) begin
                reserved[15:8] <= write_data[31:24];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data and response beats
    // ------------------------------------------------------------------------
    logic [47:0] coefficient_pair;
    logic [23:0] coefficient;
    logic [31:0] coefficient_extended;

    assign coefficient_pair     = coefficient_word[store];
    assign coefficient          = half ? coefficient_pair[47:24] : coefficient_pair[23:0];
    assign coefficient_extended = {{4{coefficient[23]}}, coefficient[23:12], {4{coefficient[11]}}, coefficient[11:0]};

    always_comb begin
        read_word = '0;
        if (!write) begin
            if (target_control) begin
                read_word = {reserved, 12'h000, step};
            end
            if (target_weight) begin
                read_word = weight_word[store];
            end
            if (target_coefficient) begin
                read_word = coefficient_extended;
            end
        end
    end

    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_data <= '0;
            read_high     <= '0;
        end else if (respond) begin
            response_data <= read_word[15:0];
            read_high     <= read_word[31:16];
        end else if (state == RESPOND1) begin
            response_data <= read_high;
        end
    end

endmodule
