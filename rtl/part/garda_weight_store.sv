// ============================================================================
// garda_weight_store.sv  LMS weights of one lane pair
// ============================================================================

module garda_weight_store (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        rst_n_early,
    input  logic        rst_n,
    input  logic        test_mode,

    // Datapath slots
    input  logic [4:0]  channel,
    input  logic        read,
    input  logic        write,
    input  logic        write_enable,
    input  logic [1:0]  index,
    input  logic [31:0] even_data,
    input  logic [31:0] odd_data,

    // Configuration access on port A
    input  logic        config_access,
    input  logic        config_write,
    input  logic [7:0]  config_address,
    input  logic [31:0] config_data,
    input  logic [3:0]  config_strobe,

    // Output registers
    output logic [31:0] even_weight,
    output logic [31:0] odd_weight
);

    logic        a_men;
    logic        a_wen;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [3:0]  a_strobe;
    logic        b_men;
    logic        b_wen;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        datapath;

    assign datapath = read | write;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    // Enables clear on the early reset, one cycle before everything else, so
    // that the last edge at which the macro acts still sees a stable address.
    always_ff @(posedge clk or negedge rst_n_early) begin
        if (!rst_n_early) begin
            a_men <= 1'b0;
            a_wen <= 1'b0;
            b_men <= 1'b0;
            b_wen <= 1'b0;
        end else begin
            a_men <= read | (write & write_enable) | config_access;
            a_wen <= (write & write_enable) | (config_access & config_write);
            b_men <= read | (write & write_enable);
            b_wen <= write & write_enable;
        end
    end

    // Address and data matter only while an enable is high
    always_ff @(posedge clk) begin
        a_addr   <= datapath ? {channel, 1'b0, index} : config_address;
        a_din    <= write ? even_data : config_data;
        a_strobe <= datapath ? 4'hF : config_strobe;
        b_addr   <= {channel, 1'b1, index};
        b_din    <= odd_data;
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    garda_sram_2p_256x32 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (a_men),
        .a_wen     (a_wen),
        .a_addr    (a_addr),
        .a_din     (a_din),
        .a_bm      ({{8{a_strobe[3]}}, {8{a_strobe[2]}}, {8{a_strobe[1]}}, {8{a_strobe[0]}}}),
        .a_dout    (a_dout),
        .b_men     (b_men),
        .b_wen     (b_wen),
        .b_addr    (b_addr),
        .b_din     (b_din),
        .b_bm      ({32{1'b1}}),
        .b_dout    (b_dout)
    );

    // The macro has no collision logic, so one word on both ports is
    // undefined. Until the early reset has acted once, the enables hold their
    // power-up values and the macro's words are undefined anyway (SRAM
    // contents are kept over a reset, never cleared by it), so the check
    // starts at the first edge that sees rst_n_early low. reset_seen feeds
    // nothing but the check and synthesis removes it.
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n_early) begin
            reset_seen <= 1'b1;
        end
        assert (!(reset_seen && a_men === 1'b1 && b_men === 1'b1 &&
                  test_mode !== 1'b1 && a_addr == b_addr))
            else $error("both ports of a two-port SRAM address one word");
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_weight <= '0;
            odd_weight  <= '0;
        end else begin
            even_weight <= a_dout;
            odd_weight  <= b_dout;
        end
    end

endmodule
