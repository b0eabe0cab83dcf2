// ============================================================================
// scan_tb.sv  Shift bench for the stitched netlist of either level
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    // Chain count, cycle count, stimulus and the DUT come from run.py
    `include "scan_setup.svh"

    localparam real HALF_PERIOD_NS = 20.0;

    logic             clock = 1'b0;
    logic [WIDTH-1:0] scan_in;
    logic [WIDTH-1:0] scan_out;
    logic [WIDTH-1:0] stimulus [0:CYCLES-1];
    string            response_file;
    string            flop_file;
    int               response;
    int               flops;
    int               cycle;

    // Shift clock, 25 MHz on clk and axi_aclk alike
    always #(HALF_PERIOD_NS) clock = ~clock;

    `include "scan_dut.svh"

    // Inputs change and outputs are sampled on the falling edge, away from
    // the shifting edge
    initial begin
        if (!$value$plusargs("response=%s", response_file) || !$value$plusargs("flops=%s", flop_file)) begin
            $fatal(1, "give +response=FILE and +flops=FILE");
        end
        $readmemb(STIMULUS_FILE, stimulus);
        response = $fopen(response_file, "w");
        flops = $fopen(flop_file, "w");
        if (response == 0 || flops == 0) begin
            $fatal(1, "cannot open %s or %s", response_file, flop_file);
        end

        scan_in = stimulus[0];
        for (cycle = 1; cycle <= CYCLES; cycle++) begin
            @(negedge clock);
            $fdisplay(response, "%b", scan_out);
            if (cycle > CYCLES - SNAPSHOTS) begin
                dump_flops(flops);
            end
            if (cycle < CYCLES) begin
                scan_in = stimulus[cycle];
            end
        end

        $fclose(response);
        $fclose(flops);
        $display("DONE %0d cycles", CYCLES);
        $finish;
    end

endmodule
