// ============================================================================
// reset_tb.sv  Four-state reset check of garda_rfi
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

    localparam real         CLK_HALF_NS   = 3.759;
    localparam int          RESET_CYCLES  = 8;
    localparam int          SYNC_EDGES    = 3;
    localparam int          RUN_CYCLES    = 400;
    localparam int          AXI_CYCLES    = 120;
    localparam int          WAIT_LIMIT    = 64;
    localparam int          REPORT_LIMIT  = 10;
    localparam logic [15:0] CONTROL       = 16'h0004;
    localparam logic [31:0] CONTROL_VALUE = 32'h0000_001A;

    // The slowest view of a reset is rst_n in the axi_aclk domain, three
    // edges of a clock at half the rate.
    localparam int SETTLE_CYCLES = 2 * SYNC_EDGES;

    logic        clk;
    logic        rst_n;
    logic        axi_aclk;
    logic        axi_aresetn;

    logic        in_valid;
    logic        in_sos;
    logic [63:0] in_data;
    logic        ref_valid;
    logic [15:0] ref_data;
    logic        out_valid;
    logic        out_sos;
    logic [63:0] out_data;

    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [15:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [15:0] s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic        scan_en;
    logic        test_mode;
    logic [20:0] scan_in;
    logic [20:0] scan_out;

    int          cycle;
    int          checked;
    int          failures;
    int          last_unknown;
    bit          done;
    bit          reset_end_failed;
    bit          access_failed;

    garda_rfi dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_aclk      (axi_aclk),
        .axi_aresetn   (axi_aresetn),
        .in_valid      (in_valid),
        .in_sos        (in_sos),
        .in_data       (in_data),
        .ref_valid     (ref_valid),
        .ref_data      (ref_data),
        .out_valid     (out_valid),
        .out_sos       (out_sos),
        .out_data      (out_data),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    // Both clocks rise in one time step from one process, so neither domain
    // sees the other's registers after the edge.
    initial begin
        clk      = 1'b0;
        axi_aclk = 1'b0;
        forever begin
            #(CLK_HALF_NS);
            clk      = 1'b1;
            axi_aclk = 1'b1;
            #(CLK_HALF_NS);
            clk      = 1'b0;
            #(CLK_HALF_NS);
            clk      = 1'b1;
            #(CLK_HALF_NS);
            clk      = 1'b0;
            axi_aclk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Output check
    // ========================================================================
    function automatic string unknown_outputs();
        string names;
        names = "";
        if ($isunknown(out_valid))     names = {names, " out_valid"};
        if ($isunknown(out_sos))       names = {names, " out_sos"};
        if (out_valid !== 1'b1 && $isunknown(out_data)) begin
            names = {names, " out_data"};
        end
        if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
        if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
        if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
        if ($isunknown(s_axi_bresp))   names = {names, " s_axi_bresp"};
        if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
        if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
        if ($isunknown(s_axi_rresp))   names = {names, " s_axi_rresp"};
        if ($isunknown(scan_out))      names = {names, " scan_out"};
        return names;
    endfunction

    // Outputs move only at rising edges, so the falling edge of clk sees
    // each cycle's settled values.
    always @(negedge clk) begin
        string names;
        names = unknown_outputs();
        if (names != "") begin
            last_unknown = cycle;
        end
        if (cycle >= SETTLE_CYCLES && !done) begin
            checked++;
            if (names != "") begin
                failures++;
                if (failures <= REPORT_LIMIT && cycle <= RESET_CYCLES) begin
                    $display("clk edge %0d, in reset: unknown%s", cycle, names);
                end else if (failures <= REPORT_LIMIT) begin
                    $display("clk edge %0d: unknown%s", cycle, names);
                end
            end
        end
    end

    // ========================================================================
    // AXI master
    // ========================================================================
    // Inputs change 1 ns after a rising edge of axi_aclk, and outputs are
    // sampled at its falling edge.
    task automatic axi_step();
        @(posedge axi_aclk);
        #1;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] response, output bit timed_out);
        int waited;

        timed_out     = 1'b0;
        response      = 2'bxx;
        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        waited        = 0;
        do begin
            @(negedge axi_aclk);
            waited++;
        end while (s_axi_awready !== 1'b1 && waited < WAIT_LIMIT);
        timed_out = (s_axi_awready !== 1'b1);
        axi_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b1;

        waited = 0;
        do begin
            @(negedge axi_aclk);
            waited++;
        end while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT);
        timed_out |= (s_axi_bvalid !== 1'b1);
        response = s_axi_bresp;
        axi_step();
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] response, output bit timed_out);
        int waited;

        timed_out     = 1'b0;
        response      = 2'bxx;
        data          = 'x;
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        waited        = 0;
        do begin
            @(negedge axi_aclk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
        timed_out = (s_axi_arready !== 1'b1);
        axi_step();
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;

        waited = 0;
        do begin
            @(negedge axi_aclk);
            waited++;
        end while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT);
        timed_out |= (s_axi_rvalid !== 1'b1);
        response = s_axi_rresp;
        data     = s_axi_rdata;
        axi_step();
        s_axi_rready = 1'b0;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        string       names;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [31:0] read_data;
        bit          write_timeout;
        bit          read_timeout;

        cycle            = 0;
        checked          = 0;
        failures         = 0;
        last_unknown     = -1;
        done             = 1'b0;
        reset_end_failed = 1'b0;
        access_failed    = 1'b0;

        // Idle inputs, both resets low
        rst_n         = 1'b0;
        axi_aresetn   = 1'b0;
        in_valid      = 1'b0;
        in_sos        = 1'b0;
        in_data       = '0;
        ref_valid     = 1'b0;
        ref_data      = '0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = '0;
        s_axi_wvalid  = 1'b0;
        s_axi_wdata   = '0;
        s_axi_wstrb   = '0;
        s_axi_bready  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = '0;
        s_axi_rready  = 1'b0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = '0;

        // End of reset
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        names = unknown_outputs();
        if (names != "") begin
            $display("end of reset, clk edge %0d: unknown%s", RESET_CYCLES, names);
            reset_end_failed = 1'b1;
        end else begin
            $display("end of reset, clk edge %0d: every control output known", RESET_CYCLES);
        end
        rst_n       = 1'b1;
        axi_aresetn = 1'b1;

        // One write and read of CONTROL
        repeat (AXI_CYCLES) @(posedge clk);
        axi_step();
        axi_write(CONTROL, CONTROL_VALUE, write_response, write_timeout);
        axi_read(CONTROL, read_data, read_response, read_timeout);
        $display("CONTROL write: bresp %b", write_response);
        $display("CONTROL read:  rresp %b, rdata %h", read_response, read_data);
        if (write_timeout || read_timeout) begin
            $display("CONTROL access timed out after %0d axi_aclk cycles", WAIT_LIMIT);
        end
        if (write_timeout || read_timeout || write_response !== 2'b00 || read_response !== 2'b00
                || read_data !== CONTROL_VALUE) begin
            $display("CONTROL access failed, expected OKAY and %h", CONTROL_VALUE);
            access_failed = 1'b1;
        end

        // Idle to the end
        while (cycle < RESET_CYCLES + RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        done = 1'b1;
        $display("garda_rfi: %0d cycles checked from clk edge %0d, %0d with unknown outputs",
                 checked, SETTLE_CYCLES, failures);
        $display("garda_rfi: control outputs known from clk edge %0d", last_unknown + 1);
        $display("RESULT %s", (failures == 0 && !reset_end_failed && !access_failed) ? "PASS" : "FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #(2.0 * CLK_HALF_NS * (RESET_CYCLES + RUN_CYCLES + 200));
        $display("watchdog: no end after %0d cycles", cycle);
        $display("RESULT FAIL");
        $finish;
    end

endmodule
