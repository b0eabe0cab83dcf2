// ============================================================================
// garda_sram_2p_256x32.sv  Two-port 256x32 SRAM with bit mask
// ============================================================================

module garda_sram_2p_256x32 (
    input  logic        clk,
    input  logic        test_mode,

    input  logic        a_men,
    input  logic        a_wen,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic [31:0] a_bm,
    output logic [31:0] a_dout,

    input  logic        b_men,
    input  logic        b_wen,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    input  logic [31:0] b_bm,
    output logic [31:0] b_dout
);

    logic a_enable;
    logic a_write;
    logic a_read;
    logic b_enable;
    logic b_write;
    logic b_read;

    // test_mode holds the macro still while scan shifts its address registers
    assign a_enable = a_men & ~test_mode;
    assign a_write  = a_wen & ~test_mode;
    assign a_read   = a_men & ~a_wen & ~test_mode;
    assign b_enable = b_men & ~test_mode;
    assign b_write  = b_wen & ~test_mode;
    assign b_read   = b_men & ~b_wen & ~test_mode;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write),
        .B_REN       (b_read),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // The macro has no collision logic, so one word on both ports is
    // undefined. The check that no access does so stands in the user,
    // garda_weight_store, which sees the reset.

endmodule
