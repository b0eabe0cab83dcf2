// ============================================================================
// garda_sram_1p_256x48.sv  Single-port 256x48 SRAM with bit mask
// ============================================================================

module garda_sram_1p_256x48 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic [7:0]  addr,
    input  logic [47:0] din,
    input  logic [47:0] bm,
    output logic [47:0] dout
);

    logic enable;
    logic write;
    logic read;

    assign enable = men & ~test_mode;
    assign write  = wen & ~test_mode;
    assign read   = men & ~wen & ~test_mode;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

endmodule
