// ============================================================================
// garda_coef_store.sv  Beam coefficients of one lane pair
// ============================================================================

module garda_coef_store (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        rst_n_early,
    input  logic        rst_n,
    input  logic        test_mode,

    // Datapath slots
    input  logic [4:0]  channel,
    input  logic        read,
    input  logic        odd,
    input  logic [1:0]  index,
    input  logic        hold,

    // Configuration access
    input  logic        config_access,
    input  logic        config_write,
    input  logic [7:0]  config_address,
    input  logic [23:0] config_data,
    input  logic [3:0]  config_strobe,
    input  logic        config_half,

    // Output registers
    output logic [47:0] word,
    output logic [47:0] held_word
);

    logic        men;
    logic        wen;
    logic [7:0]  addr;
    logic [7:0]  mask;
    logic [47:0] dout;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n_early) begin
        if (!rst_n_early) begin
            men <= 1'b0;
            wen <= 1'b0;
        end else begin
            men <= read | config_access;
            wen <= config_access & config_write;
        end
    end

    always_ff @(posedge clk) begin
        addr <= read ? {channel, odd, index} : config_address;
        mask <= config_half ? {config_strobe, 4'h0} : {4'h0, config_strobe};
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    // Strobes 1 and 3 cover only bits 11:8 of re and im, because bits 15:12
    // and 31:28 of the register word are not stored.
    garda_sram_1p_256x48 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men),
        .wen       (wen),
        .addr      (addr),
        .din       ({config_data, config_data}),
        .bm        ({{4{mask[7]}}, {8{mask[6]}}, {4{mask[5]}}, {8{mask[4]}},
                     {4{mask[3]}}, {8{mask[2]}}, {4{mask[1]}}, {8{mask[0]}}}),
        .dout      (dout)
    );

    // ------------------------------------------------------------------------
    // Output and hold registers
    // ------------------------------------------------------------------------
    // The even lane's word is held for one read slot so that both lanes of
    // the pair see their words in the same cycle.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            word      <= '0;
            held_word <= '0;
        end else begin
            word <= dout;
            if (hold) begin
                held_word <= word;
            end
        end
    end

endmodule
