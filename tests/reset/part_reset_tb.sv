// ============================================================================
// part_reset_tb.sv  Four-state reset check of garda_part
// ============================================================================

`timescale 1ns/1ps

module part_reset_tb;

    localparam real         CLK_HALF_NS   = 3.759;
    localparam int          RESET_CYCLES  = 8;
    localparam int          SYNC_EDGES    = 3;
    localparam int          RUN_CYCLES    = 400;
    localparam int          CONFIG_CYCLES = 120;
    localparam int          WAIT_LIMIT    = 64;
    localparam int          REPORT_LIMIT  = 10;
    localparam logic [3:0]  STEP          = 4'd5;

    logic        clk;
    logic        rst_n;

    logic        vec_valid;
    logic        vec_first;
    logic [4:0]  vec_chan;
    logic [15:0] vec_ref;
    logic [63:0] vec_data;
    logic        beam_valid;
    logic [57:0] beam_data;
    logic        cfg_req_valid;
    logic [15:0] cfg_req_data;
    logic        cfg_rsp_valid;
    logic [15:0] cfg_rsp_data;

    logic        scan_en;
    logic        test_mode;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    int          cycle;
    int          checked;
    int          failures;
    int          last_unknown;
    bit          done;
    bit          reset_end_failed;
    bit          access_failed;

    garda_part dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_valid     (vec_valid),
        .vec_first     (vec_first),
        .vec_chan      (vec_chan),
        .vec_ref       (vec_ref),
        .vec_data      (vec_data),
        .beam_valid    (beam_valid),
        .beam_data     (beam_data),
        .cfg_req_valid (cfg_req_valid),
        .cfg_req_data  (cfg_req_data),
        .cfg_rsp_valid (cfg_rsp_valid),
        .cfg_rsp_data  (cfg_rsp_data),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clock
    // ========================================================================
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_HALF_NS);
            clk = ~clk;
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
        if ($isunknown(beam_valid))    names = {names, " beam_valid"};
        if ($isunknown(cfg_rsp_valid)) names = {names, " cfg_rsp_valid"};
        if ($isunknown(scan_out))      names = {names, " scan_out"};
        return names;
    endfunction

    always @(negedge clk) begin
        string names;
        names = unknown_outputs();
        if (names != "") begin
            last_unknown = cycle;
        end
        if (cycle >= SYNC_EDGES && !done) begin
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
    // Configuration master
    // ========================================================================
    // Beats change 1 ns after a rising edge and responses are sampled at the
    // falling edge.
    task automatic clk_step();
        @(posedge clk);
        #1;
    endtask

    task automatic config_access(input logic write, input logic [31:0] data,
                                 output logic [31:0] response, output bit timed_out);
        int waited;

        response      = 'x;
        cfg_req_valid = 1'b1;
        cfg_req_data  = {write, write ? 4'b1111 : 4'b0000, 11'd0};
        clk_step();
        cfg_req_data  = write ? data[15:0] : 16'h0000;
        clk_step();
        cfg_req_data  = write ? data[31:16] : 16'h0000;
        clk_step();
        cfg_req_valid = 1'b0;
        cfg_req_data  = '0;

        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (cfg_rsp_valid !== 1'b1 && waited < WAIT_LIMIT);
        timed_out      = (cfg_rsp_valid !== 1'b1);
        response[15:0] = cfg_rsp_data;
        @(negedge clk);
        timed_out       |= (cfg_rsp_valid !== 1'b1);
        response[31:16]  = cfg_rsp_data;
        clk_step();
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        string       names;
        logic [31:0] write_response;
        logic [31:0] read_response;
        bit          write_timeout;
        bit          read_timeout;

        cycle            = 0;
        checked          = 0;
        failures         = 0;
        last_unknown     = -1;
        done             = 1'b0;
        reset_end_failed = 1'b0;
        access_failed    = 1'b0;

        // Idle inputs, reset low
        rst_n         = 1'b0;
        vec_valid     = 1'b0;
        vec_first     = 1'b0;
        vec_chan      = '0;
        vec_ref       = '0;
        vec_data      = '0;
        cfg_req_valid = 1'b0;
        cfg_req_data  = '0;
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
        rst_n = 1'b1;

        // One write and read of CTRL
        repeat (CONFIG_CYCLES) @(posedge clk);
        #1;
        config_access(1'b1, {28'd0, STEP}, write_response, write_timeout);
        config_access(1'b0, 32'd0, read_response, read_timeout);
        $display("CTRL write: response %h", write_response);
        $display("CTRL read:  response %h", read_response);
        if (write_timeout || read_timeout) begin
            $display("CTRL access timed out after %0d cycles", WAIT_LIMIT);
        end
        if (write_timeout || read_timeout || write_response !== 32'd0
                || read_response !== {28'd0, STEP}) begin
            $display("CTRL access failed, expected %h", {28'd0, STEP});
            access_failed = 1'b1;
        end

        // Idle to the end
        while (cycle < RESET_CYCLES + RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        done = 1'b1;
        $display("garda_part: %0d cycles checked from clk edge %0d, %0d with unknown outputs",
                 checked, SYNC_EDGES, failures);
        $display("garda_part: control outputs known from clk edge %0d", last_unknown + 1);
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
