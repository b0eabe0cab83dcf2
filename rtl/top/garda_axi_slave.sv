// ============================================================================
// garda_axi_slave.sv  AXI4-Lite slave with toggle handshake to the core
// ============================================================================

module garda_axi_slave (
    input  logic        axi_aclk,
    input  logic        rst_n,
    input  logic        core_run,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] s_axi_awaddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] s_axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        request,
    output logic        request_write,
    output logic [15:2] request_address,
    output logic [31:0] request_wdata,
    output logic [3:0]  request_strobe,

    input  logic        acknowledge,
    input  logic        core_busy,
    input  logic        response_okay,
    input  logic [31:0] response_rdata
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic write_ready;
    logic read_ready;
    logic pending;
    logic write_offered;
    logic idle;
    logic accept_write;
    logic accept_read;
    logic accept;
    logic answered;
    logic cut_off;

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------
    // The readies are registered, so they rise one cycle after the valids
    // that they answer. AXI holds a valid until its handshake, which lets AW
    // and W be taken together and a write go ahead of a read.
    assign write_offered = s_axi_awvalid & s_axi_wvalid;
    assign idle          = ~pending & ~s_axi_bvalid & ~s_axi_rvalid & core_run
                         & ~core_busy & (request == acknowledge);

    assign s_axi_awready = write_ready & core_run;
    assign s_axi_wready  = write_ready & core_run;
    assign s_axi_arready = read_ready & core_run;

    assign accept_write  = s_axi_awready & write_offered;
    assign accept_read   = s_axi_arready & s_axi_arvalid;
    assign accept        = accept_write | accept_read;

    always_ff @(posedge axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= idle & ~accept & write_offered;
            read_ready  <= idle & ~accept & ~write_offered & s_axi_arvalid;
        end
    end

    // ------------------------------------------------------------------------
    // Request to the core
    // ------------------------------------------------------------------------
    // The core samples the request toggle and its fields on clk, so they
    // change only at axi_aclk edges: the AXI reset leaves them alone, and an
    // access accepted before it completes in the core while its response is
    // dropped. While the core is in reset the toggle returns, synchronously,
    // to the reset value of the acknowledge, and an access that the core
    // holds is answered here with SLVERR.
    assign answered = pending & core_run & (request == acknowledge);
    assign cut_off  = pending & ~core_run;

    always_ff @(posedge axi_aclk) begin
        if (accept) begin
            request         <= ~request;
            request_write   <= accept_write;
            request_address <= accept_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
        end else if (!core_run) begin
            request         <= 1'b0;
            request_write   <= 1'b0;
            request_address <= '0;
        end
    end

    always_ff @(posedge axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            if (accept) begin
                pending <= 1'b1;
            end else if (!core_run || answered) begin
                pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge axi_aclk) begin
        if (accept_write) begin
            request_wdata  <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------
    always_ff @(posedge axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= 32'd0;
        end else begin
            if ((answered || cut_off) && request_write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp  <= (answered && response_okay) ? OKAY : SLVERR;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end

            if ((answered || cut_off) && !request_write) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp  <= (answered && response_okay) ? OKAY : SLVERR;
                s_axi_rdata  <= (answered && response_okay) ? response_rdata : 32'd0;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule
