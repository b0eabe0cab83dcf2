// ============================================================================
// garda_tb.sv  Self-checking top-level testbench of garda_rfi
// ============================================================================

`timescale 1ns/1ps

module garda_tb;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int STIM_DEPTH   = 8192;
  localparam int EGRESS_DEPTH = 4096;
  localparam int OP_DEPTH     = 2048;
  localparam int ALT_DEPTH    = 1024;
  localparam int WATCH_DEPTH  = 16;

  // stimulus line {control, flags, ref_data, in_data}
  // control: axi_aresetn, rst_n, test_mode, skip egress check
  // flags:   vector mark, in_valid, in_sos, ref_valid
  logic [87:0]  stim_mem   [STIM_DEPTH];
  // egress line {cycle, out_sos, out_data}
  logic [91:0]  egress_mem [EGRESS_DEPTH];
  // operation line {op, resp, strobe, aw delay, w delay, ready delay, cycle, addr, data, expect, mask}
  logic [175:0] op_mem     [OP_DEPTH];
  // alternative egress line {cycle, watched write, rule, word 0 cycle, out_data}
  logic [123:0] alt_mem    [ALT_DEPTH];

  int stim_count;
  int egress_count;
  int op_count;
  int alt_count;

  // operation codes
  localparam logic [7:0] OP_WRITE        = 8'h01;
  localparam logic [7:0] OP_WRITE_SHADOW = 8'h02;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_FILL         = 8'h04;
  localparam logic [7:0] OP_START        = 8'h05;
  localparam logic [7:0] OP_WAIT_END     = 8'h06;
  localparam logic [7:0] OP_CHECK_SHADOW = 8'h07;
  localparam logic [7:0] OP_WRITE_READ   = 8'h08;
  localparam logic [7:0] OP_WAIT         = 8'h09;
  localparam logic [7:0] OP_CHECK_FILL   = 8'h0A;
  localparam logic [7:0] OP_WATCHED      = 8'h0B;
  localparam logic [7:0] OP_READ_COUNT   = 8'h0C;
  localparam logic [7:0] OP_WRITE_SERVED = 8'h0F;
  localparam logic [7:0] OP_WRITE_KEPT   = 8'h10;

  // operation that drives rst_n at its own instant
  localparam logic [7:0] OP_RESET_WRITE  = 8'h11;

  // operation flag: accepted at the first edge at which the slave can take it
  localparam logic [7:0] OP_PROMPT       = 8'h80;

  localparam logic [3:0]  RESP_STRICT = 4'h8;
  localparam logic [3:0]  RESP_ANY    = 4'hF;
  localparam logic [31:0] MASK_ALL    = 32'hFFFFFFFF;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         axi_aclk;
  logic         rst_n;
  logic         axi_aresetn;

  logic         in_valid;
  logic         in_sos;
  logic [63:0]  in_data;
  logic         ref_valid;
  logic [15:0]  ref_data;

  logic         out_valid;
  logic         out_sos;
  logic [63:0]  out_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  garda_rfi dut (
    .clk           (clk),
    .axi_aclk      (axi_aclk),
    .rst_n         (rst_n),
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

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  string case_dir;
  real   period_ns;
  real   ingress_delay;
  real   master_delay;
  real   sample_delay;

  longint clk_cycles;
  longint ingress_origin;
  longint cycle_limit;
  int     error_count;
  string  first_error;

  bit     ingress_running;
  bit     ingress_done;
  int     stim_index;
  int     stim_cycle;
  bit     egress_armed;
  int     egress_index;
  bit     skip_check;

  // core reset seen by the core and by the AXI side, and axi_aresetn seen
  // by both sides
  logic [2:0] core_sync_core;
  logic       core_sync_first;
  logic [1:0] core_sync_axi;
  logic [1:0] axi_sync_axi;
  logic [2:0] axi_sync_core;
  bit         core_reset_seen;

  // accesses taken and not yet answered, for the one-access rule
  int         outstanding;
  int         last_answer_cycle;
  int         write_latency;
  bit         prompt_access;
  int         prompt_count;

  // figures of the workload
  int     marks [$];
  int     latency_first;
  bit     latency_differs;
  int     latency_count;
  int     egress_first_cycle;
  int     egress_last_cycle;
  int     egress_seen;
  int     mark_first_cycle;
  int     mark_last_cycle;
  int     mark_total;
  real    traffic_start_ns;
  real    traffic_end_ns;

  // writes that egress words may or may not see yet
  int     watch_accept [WATCH_DEPTH];
  int     watch_answer [WATCH_DEPTH];
  bit     watch_new    [WATCH_DEPTH];
  int     watch_slot;
  int     alt_index;

  // running totals for counter reads
  int     words_upto   [STIM_DEPTH];
  int     spectra_upto [STIM_DEPTH];
  int     words_total;
  int     spectra_total;

  // access counts
  bit     verbose;
  int     access_total;
  int     access_cut;
  int     access_dropped;

  // host writes whose landing is checked by read-back
  logic [31:0] shadow_new  [int];
  logic [31:0] shadow_old  [int];
  bit          shadow_sure [int];

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", stim_cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("%0d AXI accesses, %0d answered SLVERR by a core reset, %0d dropped by an AXI reset",
             access_total, access_cut, access_dropped);
    $display("%0d accesses after a reset taken at the first free edge", prompt_count);
    $display("FIGURE cycles %0d", clk_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real axi_lead_ns;

  // axi_aclk toggles on every rising edge of clk, so its rising edges fall
  // on every other rising edge of clk, both in the same time step.
  // +axi_lead_ns moves every edge of axi_aclk that long ahead. Zero-delay clk
  // registers then take what an axi_aclk register launched just before,
  // which the block's hold timing prevents, so transfers from axi_aclk to
  // clk arrive a clk cycle early. A lag is refused because it would do the
  // same to the transfers the other way.
  task automatic run_clocks();
    if (!$value$plusargs("axi_lead_ns=%f", axi_lead_ns)) begin
      axi_lead_ns = 0.0;
    end
    if (axi_lead_ns < 0.0 || axi_lead_ns >= period_ns / 2.0) begin
      abort_run($sformatf("axi_aclk lead of %0.3f ns outside 0 to half a clk period", axi_lead_ns));
    end
    if (axi_lead_ns > 0.0) begin
      $display("axi_aclk %0.3f ns ahead of clk", axi_lead_ns);
    end

    forever begin
      if (axi_lead_ns > 0.0) begin
        #(period_ns / 2.0 - axi_lead_ns);
        axi_aclk = ~axi_aclk;
        #(axi_lead_ns);
        clk      = 1'b1;
      end else begin
        #(period_ns / 2.0);
        clk      = 1'b1;
        axi_aclk = ~axi_aclk;
      end
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles > cycle_limit) begin
      abort_run($sformatf("watchdog: no end after %0d clk cycles", cycle_limit));
    end
  end

  // ==========================================================================
  // Reset views
  // ==========================================================================

  // Reference synchronizers with the timing of the block specification. The
  // core is cleared just after the third clk edge after rst_n falls and runs
  // from the third edge after it rises. The AXI side takes the core's first
  // stage into two stages on the rising edge of axi_aclk, and its view is low
  // from the first of these stages' fall to the second's rise. It clears at
  // once on axi_aresetn and releases after two edges.
  always @(posedge axi_aclk or negedge axi_aresetn) begin
    if (!axi_aresetn) begin
      axi_sync_axi = 2'b00;
    end else begin
      axi_sync_axi = {axi_sync_axi[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    core_sync_core = {core_sync_core[1:0], rst_n};
  end

  // The core's first stage again, assigned in the nonblocking region, so that
  // an axi_aclk edge in the same time step as the clk edge takes its value
  // from before that edge, as the block's registers do.
  always @(posedge clk) begin
    core_sync_first <= rst_n;
  end

  always @(posedge axi_aclk) begin
    core_sync_axi <= {core_sync_axi[0], core_sync_first};
  end

  always @(posedge clk) begin
    axi_sync_core = {axi_sync_core[1:0], axi_aresetn};
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  task automatic watch_ports();
    bit core_in_reset;
    bit core_cleared;
    bit slave_in_reset;
    bit slave_cleared;

    slave_cleared = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        core_reset_seen = 1'b1;
      end

      // test_mode bypasses the synchronizers
      if (test_mode) begin
        core_in_reset  = !rst_n || !axi_aresetn;
        core_cleared   = 1'b0;
        slave_in_reset = !axi_aresetn;
      end else begin
        core_in_reset  = !core_sync_core[2] || !core_sync_axi[1] || !axi_sync_core[2];
        core_cleared   = !core_sync_core[2];
        slave_in_reset = !axi_aresetn || !axi_sync_axi[1];
      end

      // ready and response outputs while either domain is in reset, the
      // core's from its clearing on
      if (clk_cycles >= 8 && (core_in_reset || slave_in_reset)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail($sformatf("ready high %s (awready %0b wready %0b arready %0b, rst_n %0b axi_aresetn %0b)",
                         core_cleared ? "while the core is cleared" : "in reset",
                         s_axi_awready, s_axi_wready, s_axi_arready, rst_n, axi_aresetn));
        end
      end
      if (clk_cycles >= 8 && slave_in_reset && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("bvalid or rvalid high while the AXI slave is in reset");
      end

      // A response pending at an AXI reset is dropped, so none is presented
      // until an access is taken again. A handshake seen here completes at
      // the next axi_aclk edge, and its response comes at a later one.
      if (clk_cycles >= 8 && slave_in_reset) begin
        slave_cleared = 1'b1;
      end else if (slave_cleared && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("bvalid or rvalid high after an AXI reset, with no access taken since");
      end
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
        slave_cleared = 1'b0;
      end

      // the slave holds one access at a time
      if (outstanding > 0 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("ready high while an access is outstanding (awready %0b wready %0b arready %0b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end

      if (verbose && ingress_running && (core_in_reset || slave_in_reset)) begin
        $display("cycle %0d rst_n %0b axi_aresetn %0b ready %0b%0b%0b", stim_cycle, rst_n, axi_aresetn,
                 s_axi_awready, s_axi_wready, s_axi_arready);
      end
      if (egress_armed) begin
        check_egress();
      end
    end
  endtask

  task automatic check_egress();
    logic [91:0] expected;
    int          expected_cycle;
    bit          due;
    int          latency;

    expected = '0;
    due      = 1'b0;
    if (ingress_running && egress_index < egress_count) begin
      expected       = egress_mem[egress_index + 1];
      expected_cycle = int'(expected[91:68]);
      due            = expected_cycle == stim_cycle;
    end

    if (skip_check) begin
      if (due) begin
        egress_index++;
      end
      return;
    end

    if (due) begin
      egress_index++;
      if (!out_valid) begin
        fail($sformatf("egress word %0d missing (expected sos %0b data %016h)",
                       egress_index - 1, expected[64], expected[63:0]));
      end else if (out_sos !== expected[64]) begin
        fail($sformatf("egress word %0d: sos %0b, expected %0b", egress_index - 1, out_sos, expected[64]));
      end else begin
        check_word(expected[63:0]);
      end
    end else if (out_valid) begin
      fail($sformatf("unexpected egress word: sos %0b data %016h", out_sos, out_data));
    end

    if (ingress_running && stim_cycle >= 0 && stim_cycle < STIM_DEPTH) begin
      words_total += int'(out_valid);
      words_upto[stim_cycle] = words_total;
    end

    // latency and vector interval
    if (out_valid && ingress_running) begin
      egress_seen++;
      if (egress_seen == 1) begin
        egress_first_cycle = stim_cycle;
      end
      egress_last_cycle = stim_cycle;
      if (marks.size() > 0) begin
        latency = stim_cycle - marks.pop_front();
        latency_count++;
        if (latency_count == 1) begin
          latency_first = latency;
        end else if (latency != latency_first) begin
          latency_differs = 1'b1;
        end
      end
    end
  endtask

  // A word near a watched write has the value from before the write (old)
  // and may have the one after it (new). Rule 1 is for CONTROL.h: old before
  // the write is accepted, new from the eighth cycle after its response, and
  // never old after new.
  // Rule 2 is for a correction coefficient: old if the word leaves before the
  // write is accepted, new if its word 0 comes after the response.
  task automatic check_word(input logic [63:0] old_data);
    logic [123:0] line;
    logic [63:0]  new_data;
    int           watch;
    int           rule;
    int           word_zero;
    bit           want_old;
    bit           want_new;

    while (alt_index < alt_count && int'(alt_mem[alt_index + 1][123:100]) < stim_cycle) begin
      alt_index++;
    end
    if (alt_index >= alt_count || int'(alt_mem[alt_index + 1][123:100]) != stim_cycle) begin
      if (out_data !== old_data) begin
        fail($sformatf("egress word %0d: data %016h, expected %016h", egress_index - 1, out_data, old_data));
      end
      return;
    end

    line      = alt_mem[alt_index + 1];
    watch     = int'(line[99:92]);
    rule      = int'(line[91:88]);
    word_zero = int'(line[87:64]);
    new_data  = line[63:0];
    want_old  = watch_accept[watch] < 0 || stim_cycle < watch_accept[watch];
    want_new  = watch_answer[watch] >= 0 &&
                (rule == 1 ? stim_cycle >= watch_answer[watch] + 8 : word_zero > watch_answer[watch]);

    if (verbose) begin
      $display("watched write %0d accepted %0d answered %0d: word at %0d (word 0 at %0d) is %s",
               watch, watch_accept[watch], watch_answer[watch], stim_cycle, word_zero,
               out_data === new_data ? "new" : out_data === old_data ? "old" : "neither");
    end
    if (out_data === new_data && !want_old) begin
      watch_new[watch] = 1'b1;
    end else if (out_data === old_data && !want_new && !(rule == 1 && watch_new[watch])) begin
    end else if (out_data === old_data) begin
      fail($sformatf("egress word %0d: old data %016h after write %0d (accepted in cycle %0d, answered in %0d), expected %016h",
                     egress_index - 1, out_data, watch, watch_accept[watch], watch_answer[watch], new_data));
    end else if (out_data === new_data) begin
      fail($sformatf("egress word %0d: new data %016h before write %0d was accepted, expected %016h",
                     egress_index - 1, out_data, watch, old_data));
    end else begin
      fail($sformatf("egress word %0d: data %016h, expected %016h before write %0d or %016h after it",
                     egress_index - 1, out_data, old_data, watch, new_data));
    end
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  task automatic drive_ingress();
    logic [87:0] line;

    forever begin
      @(posedge clk);
      #(ingress_delay);
      if (ingress_running) begin
        stim_cycle++;
        if (stim_index < stim_count) begin
          line = stim_mem[stim_index + 1];
          stim_index++;
          axi_aresetn = line[87];
          rst_n       = line[86];
          test_mode   = line[85];
          skip_check  = line[84];
          in_valid    = line[82];
          in_sos      = line[81];
          ref_valid   = line[80];
          ref_data    = line[79:64];
          in_data     = line[63:0];
          spectra_total += int'(line[82] && line[81]);
          spectra_upto[stim_cycle] = spectra_total;
          if (line[83]) begin
            marks.push_back(stim_cycle);
            mark_total++;
            if (mark_total == 1) begin
              mark_first_cycle = stim_cycle;
            end
            mark_last_cycle = stim_cycle;
          end
        end else begin
          if (!ingress_done) begin
            traffic_end_ns = $realtime;
          end
          ingress_done = 1'b1;
          in_valid     = 1'b0;
          in_sos       = 1'b0;
          ref_valid    = 1'b0;
          skip_check   = 1'b0;
        end
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change just after a rising edge of axi_aclk and outputs are
  // sampled half a clk period before the next one, where nothing moves.
  task automatic axi_next();
    @(posedge axi_aclk);
    #(master_delay);
  endtask

  task automatic axi_sample();
    #(sample_delay);
  endtask

  task automatic wait_cycle(input int cycle);
    if (cycle > 0) begin
      while (!ingress_running || stim_cycle < cycle) begin
        axi_next();
      end
    end
  endtask

  // Both domains out of reset as the AXI slave sees them. test_mode bypasses
  // the synchronizers, so the inputs count directly.
  function automatic bit domains_running();
    if (test_mode) begin
      return rst_n && axi_aresetn;
    end
    return axi_aresetn && axi_sync_axi[1] && core_sync_axi[0] && core_sync_axi[1];
  endfunction

  // An access offered to an idle slave once both domains run is taken at the
  // next axi_aclk edge, so its ready is high at the following sample.
  function automatic bit slave_free();
    return domains_running() && outstanding == 0 && !s_axi_bvalid && !s_axi_rvalid;
  endfunction

  // A prompt access that never met a free slave went unchecked, so it fails
  task automatic note_prompt(input string kind, input logic [15:0] addr, input bit armed, input bit dropped);
    if (!prompt_access) begin
      return;
    end
    if (armed) begin
      prompt_count++;
    end else if (!dropped) begin
      fail($sformatf("prompt %s of %04h was never offered to a free slave", kind, addr));
    end
  endtask

  task automatic wait_axi_out_of_reset();
    while (!axi_aresetn) begin
      axi_next();
    end
  endtask

  task automatic axi_write(input  logic [15:0] addr,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobe,
                           input  int          aw_delay,
                           input  int          w_delay,
                           input  int          ready_delay,
                           output logic [1:0]  resp,
                           output bit          dropped,
                           output bit          touched,
                           output int          accept_cycle);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit taken;
    bit counted;
    bit due;
    bit armed;
    int count;

    wait_axi_out_of_reset();
    core_reset_seen = 1'b0;
    due             = 1'b0;
    armed           = 1'b0;
    aw_done         = 1'b0;
    w_done          = 1'b0;
    b_done          = 1'b0;
    counted         = 1'b0;
    dropped         = 1'b0;
    resp            = 2'b00;
    accept_cycle    = -1;
    s_axi_awaddr    = addr;
    s_axi_wdata     = data;
    s_axi_wstrb     = strobe;
    count           = 0;

    while (!b_done) begin
      s_axi_awvalid = !aw_done && count >= aw_delay;
      s_axi_wvalid  = !w_done && count >= w_delay;
      s_axi_bready  = aw_done && w_done && count >= ready_delay;
      axi_sample();
      if (!axi_aresetn) begin
        dropped = 1'b1;
        if (counted) begin
          outstanding--;
        end
        break;
      end
      if (due && domains_running() && !(s_axi_awready && s_axi_wready)) begin
        fail($sformatf("write to %04h not taken at the first edge after both domains ran", addr));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        accept_cycle = int'(clk_cycles - ingress_origin);
        if (watch_slot >= 0) begin
          watch_accept[watch_slot] = accept_cycle;
        end
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
      end
      if (s_axi_bready && s_axi_bvalid) begin
        resp   = s_axi_bresp;
        b_done = 1'b1;
        outstanding--;
        last_answer_cycle = int'(clk_cycles - ingress_origin);
        write_latency     = last_answer_cycle - accept_cycle;
        if (watch_slot >= 0) begin
          watch_answer[watch_slot] = last_answer_cycle;
        end
      end
      taken = aw_done && w_done && !counted;
      due   = prompt_access && s_axi_awvalid && s_axi_wvalid && !aw_done && slave_free();
      armed = armed | due;
      axi_next();
      if (taken) begin
        outstanding++;
        counted = 1'b1;
      end
      count++;
      if (count > 400) begin
        abort_run($sformatf("AXI write to %04h hangs", addr));
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    touched       = core_reset_seen;
    note_prompt("write", addr, armed, dropped);
    if (dropped) begin
      wait_axi_out_of_reset();
    end
  endtask

  task automatic axi_read(input  logic [15:0] addr,
                          input  int          ar_delay,
                          input  int          ready_delay,
                          output logic [31:0] data,
                          output logic [1:0]  resp,
                          output bit          dropped,
                          output bit          touched,
                          output int          accept_cycle);
    bit ar_done;
    bit r_done;
    bit taken;
    bit counted;
    bit due;
    bit armed;
    int count;

    wait_axi_out_of_reset();
    core_reset_seen = 1'b0;
    due             = 1'b0;
    armed           = 1'b0;
    ar_done         = 1'b0;
    r_done          = 1'b0;
    counted         = 1'b0;
    dropped         = 1'b0;
    resp            = 2'b00;
    data            = 32'h0;
    accept_cycle    = -1;
    s_axi_araddr    = addr;
    count           = 0;

    while (!r_done) begin
      s_axi_arvalid = !ar_done && count >= ar_delay;
      s_axi_rready  = ar_done && count >= ready_delay;
      axi_sample();
      if (!axi_aresetn) begin
        dropped = 1'b1;
        if (counted) begin
          outstanding--;
        end
        break;
      end
      if (due && domains_running() && !s_axi_arready) begin
        fail($sformatf("read of %04h not taken at the first edge after both domains ran", addr));
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        accept_cycle = int'(clk_cycles - ingress_origin);
      end
      if (s_axi_rready && s_axi_rvalid) begin
        data   = s_axi_rdata;
        resp   = s_axi_rresp;
        r_done = 1'b1;
        outstanding--;
      end
      taken = ar_done && !counted;
      due   = prompt_access && s_axi_arvalid && !ar_done && slave_free();
      armed = armed | due;
      axi_next();
      if (taken) begin
        outstanding++;
        counted = 1'b1;
      end
      count++;
      if (count > 400) begin
        abort_run($sformatf("AXI read of %04h hangs", addr));
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    touched       = core_reset_seen;
    note_prompt("read", addr, armed, dropped);
    if (dropped) begin
      wait_axi_out_of_reset();
    end
  endtask

  // ==========================================================================
  // Response checks
  // ==========================================================================

  // An access that overlaps a core reset may be answered SLVERR in place of
  // its normal response.
  function automatic bit resp_ok(input logic [1:0] resp, input logic [3:0] expected, input bit touched);
    if (expected == RESP_ANY) begin
      return 1'b1;
    end
    if (expected == RESP_STRICT) begin
      return resp == 2'b00;
    end
    if (resp == expected[1:0]) begin
      return 1'b1;
    end
    return touched && resp == 2'b10;
  endfunction

  task automatic note_access(input string kind, input logic [15:0] addr, input logic [31:0] data,
                             input logic [1:0] resp, input bit dropped, input bit touched,
                             input int accept_cycle);
    access_total++;
    if (dropped) begin
      access_dropped++;
    end else if (touched && resp == 2'b10) begin
      access_cut++;
    end
    if (verbose) begin
      $display("access %s %04h data %08h resp %0d dropped %0b reset %0b accepted at clk %0d (cycle %0d)",
               kind, addr, data, resp, dropped, touched, accept_cycle, stim_cycle);
    end
  endtask

  task automatic check_write(input logic [15:0] addr, input logic [3:0] expected,
                             input logic [1:0] resp, input bit dropped, input bit touched);
    if (!dropped && !resp_ok(resp, expected, touched)) begin
      fail($sformatf("write to %04h answered %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [3:0] expected,
                            input logic [31:0] want, input logic [31:0] mask,
                            input logic [31:0] data, input logic [1:0] resp,
                            input bit dropped, input bit touched);
    if (dropped) begin
      return;
    end
    if (!resp_ok(resp, expected, touched)) begin
      fail($sformatf("read of %04h answered %0d, expected %0d", addr, resp, expected));
    end else if (resp == 2'b10 && expected != 4'h2) begin
      if (data != 32'h0) begin
        fail($sformatf("read of %04h answered SLVERR with data %08h", addr, data));
      end
    end else if ((data & mask) != (want & mask)) begin
      fail($sformatf("read of %04h gave %08h, expected %08h mask %08h", addr, data, want, mask));
    end
  endtask

  // A counter read during the ingress returns the count of one cycle between
  // acceptance and response. The margin of two cycles covers the counter's
  // own place in the pipeline.
  task automatic check_count(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] resp,
                             input int accept, input int answer);
    int low;
    int high;
    int first;
    int last;

    first = accept - 3;
    last  = answer < STIM_DEPTH ? answer : STIM_DEPTH - 1;
    if (first < 0 || resp != 2'b00) begin
      fail($sformatf("counter read of %04h answered %0d at cycle %0d", addr, resp, accept));
      return;
    end
    low  = addr == 16'h0014 ? spectra_upto[first] : words_upto[first];
    high = addr == 16'h0014 ? spectra_upto[last] : words_upto[last];
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("counter %04h read %0d, expected %0d to %0d", addr, data, low, high));
    end
  endtask

  // ==========================================================================
  // Fill pattern
  // ==========================================================================

  // The generator computes the same words: a hash of seed and address, cut
  // to a signed field of the given width in each half.
  function automatic logic [31:0] fill_word(input logic [31:0] seed, input logic [15:0] addr, input int bits);
    logic [31:0] x;
    logic [15:0] low;
    logic [15:0] high;
    x = seed ^ (32'(addr) * 32'h9E3779B1);
    for (int round = 0; round < 2; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
    end
    low  = x[15:0];
    high = x[31:16];
    for (int bit_index = 15; bit_index >= bits; bit_index--) begin
      low[bit_index]  = low[bits - 1];
      high[bit_index] = high[bits - 1];
    end
    return {high, low};
  endfunction

  // ==========================================================================
  // Operations
  // ==========================================================================

  // The read may be offered late and the write response held, so that the
  // read waits while the write is answered but not yet taken.
  task automatic run_write_read(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [31:0] want, input logic [31:0] mask,
                                input int read_delay, input int ready_delay);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    bit          write_dropped;
    bit          read_dropped;
    bit          write_touched;
    bit          read_touched;
    int          write_accept;
    int          read_accept;

    fork
      axi_write(addr, data, strobe, 0, 0, ready_delay, write_resp, write_dropped, write_touched, write_accept);
      axi_read(addr, read_delay, read_delay, read_data, read_resp, read_dropped, read_touched, read_accept);
    join
    note_access("write", addr, data, write_resp, write_dropped, write_touched, write_accept);
    note_access("read", addr, read_data, read_resp, read_dropped, read_touched, read_accept);
    check_write(addr, 4'h0, write_resp, write_dropped, write_touched);
    check_read(addr, 4'h0, want, mask, read_data, read_resp, read_dropped, read_touched);
    if (read_accept <= last_answer_cycle) begin
      fail($sformatf("read of %04h taken before the write offered with it was answered", addr));
    end
  endtask

  task automatic run_check_shadow();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;
    bit          touched;
    int          accept;

    foreach (shadow_new[addr]) begin
      axi_read(16'(addr), 0, 0, data, resp, dropped, touched, accept);
      note_access("read", 16'(addr), data, resp, dropped, touched, accept);
      if (dropped || resp != 2'b00) begin
        fail($sformatf("read-back of %04h answered %0d", addr, resp));
      end else if (shadow_sure[addr] && data != shadow_new[addr]) begin
        fail($sformatf("read-back of %04h gave %08h, the write answered OKAY with %08h",
                       addr, data, shadow_new[addr]));
      end else if (data != shadow_new[addr] && data != shadow_old[addr]) begin
        fail($sformatf("read-back of %04h gave %08h, expected %08h or %08h",
                       addr, data, shadow_new[addr], shadow_old[addr]));
      end
    end
  endtask

  // The write is accepted with BREADY low, and axi_aresetn falls the given
  // number of clk cycles after the edge that accepts it. The core must
  // still complete the write, so the read after the reset finds it.
  task automatic run_write_kept(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input int fall, input int low, input logic [31:0] want,
                                input logic [31:0] mask);
    logic [31:0] read_data;
    logic [1:0]  resp;
    bit          taken;
    bit          dropped;
    bit          touched;
    int          accept;
    int          count;

    if (ingress_running && !ingress_done) begin
      abort_run($sformatf("write to %04h across an AXI reset set during the ingress", addr));
    end
    wait_axi_out_of_reset();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    taken         = 1'b0;
    accept        = -1;
    count         = 0;
    while (!taken) begin
      axi_sample();
      taken = s_axi_awready && s_axi_wready;
      if (taken) begin
        accept = int'(clk_cycles - ingress_origin);
      end
      axi_next();
      count++;
      if (count > 400) begin
        abort_run($sformatf("AXI write to %04h hangs", addr));
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    outstanding++;

    // AXI reset alone, the response dropped
    repeat (fall) @(posedge clk);
    if (fall > 0) begin
      #(master_delay);
    end
    axi_aresetn = 1'b0;
    outstanding--;
    repeat (low) @(posedge clk);
    #(master_delay);
    axi_aresetn = 1'b1;
    note_access("write", addr, data, 2'b00, 1'b1, 1'b0, accept);

    axi_read(addr, 0, 0, read_data, resp, dropped, touched, accept);
    note_access("read", addr, read_data, resp, dropped, touched, accept);
    if (dropped || resp != 2'b00) begin
      fail($sformatf("read of %04h after an AXI reset answered %0d", addr, resp));
    end else if ((read_data & mask) != (want & mask)) begin
      fail($sformatf("write to %04h accepted before axi_aresetn fell was lost: read back %08h, expected %08h",
                     addr, read_data, want));
    end
  endtask

  // clk edges of a timed core reset, from the first that samples it low
  localparam int RESET_EDGES = 32;

  real reset_edge_time [RESET_EDGES];
  int  reset_edge_count;

  // rst_n falls the given number of picoseconds before clk edge t and rises
  // as long before edge t+low. AW and W of the write are offered to the idle
  // slave just after the last rising edge of axi_aclk before edge t, with
  // BREADY high. No ready may be high at an axi_aclk edge after edge t+2
  // until the core runs again at edge t+low+3, and only then may the write
  // be taken. It must be answered OKAY and read back as written.
  task automatic run_reset_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                 input int before_ps, input int low, input bit rising,
                                 input logic [31:0] want, input logic [31:0] mask);
    real         before_ns;
    real         accept_time;
    real         edge_time;
    logic [31:0] read_data;
    logic [1:0]  resp;
    bit          aw_done;
    bit          w_done;
    bit          b_done;
    bit          taken;
    bit          counted;
    bit          window_done;
    bit          dropped;
    bit          touched;
    int          accept;
    int          read_accept;
    int          count;
    int          checked;
    int          last_edge;
    string       phase;

    if (ingress_running && !ingress_done) begin
      abort_run($sformatf("write to %04h across a timed core reset set during the ingress", addr));
    end
    before_ns = real'(before_ps) / 1000.0;
    if (rising) begin
      phase = "rising";
    end else begin
      phase = "falling";
    end
    if (low < 1 || low + 4 > RESET_EDGES || before_ps <= 0 || before_ns >= period_ns) begin
      abort_run($sformatf("timed core reset of %0d cycles at %0d ps before a clk edge", low, before_ps));
    end

    count = 0;
    while (!slave_free()) begin
      axi_next();
      count++;
      if (count > 400) begin
        abort_run($sformatf("slave not free for the write to %04h across a timed core reset", addr));
      end
    end

    // this rising edge of axi_aclk leads clk edge t-1, or edge t-2 if
    // axi_aclk rises just before edge t
    @(posedge axi_aclk);
    reset_edge_count = 0;
    accept_time      = 0.0;
    resp             = 2'b00;
    aw_done          = 1'b0;
    w_done           = 1'b0;
    b_done           = 1'b0;
    counted          = 1'b0;
    window_done      = 1'b0;
    accept           = -1;
    checked          = 0;
    count            = 0;

    fork
      // rst_n
      begin
        #(axi_lead_ns + (rising ? 2.0 : 1.0) * period_ns - before_ns);
        rst_n = 1'b0;
        for (int index = 0; index < low + 4; index++) begin
          @(posedge clk);
          reset_edge_time[index] = $realtime;
          reset_edge_count       = index + 1;
          if (index == low - 1) begin
            #(period_ns - before_ns);
            rst_n = 1'b1;
          end
        end
      end

      // readies at each axi_aclk edge, counted in clk edges from edge t
      begin
        while (!window_done) begin
          @(posedge axi_aclk);
          edge_time = $realtime;
          if (reset_edge_count == low + 4 && edge_time > reset_edge_time[low + 3]) begin
            window_done = 1'b1;
          end else if (reset_edge_count >= 3 && edge_time > reset_edge_time[2]) begin
            checked++;
            if (s_axi_awready || s_axi_wready || s_axi_arready) begin
              last_edge = reset_edge_count - 1;
              if (reset_edge_time[last_edge] == edge_time) begin
                last_edge--;
              end
              fail($sformatf("ready high at the axi_aclk edge after clk edge t+%0d of a core reset, rst_n low from %0d ps before edge t, axi_aclk %s there (awready %0b wready %0b arready %0b)",
                             last_edge, before_ps, phase,
                             s_axi_awready, s_axi_wready, s_axi_arready));
            end
          end
        end
      end

      // the write
      begin
        if (rising) begin
          @(posedge axi_aclk);
        end
        #(master_delay);
        s_axi_awaddr = addr;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_bready = 1'b1;
        while (!b_done) begin
          s_axi_awvalid = !aw_done;
          s_axi_wvalid  = !w_done;
          axi_sample();
          if (s_axi_awvalid && s_axi_awready) begin
            aw_done = 1'b1;
          end
          if (s_axi_wvalid && s_axi_wready) begin
            w_done = 1'b1;
          end
          if (counted && s_axi_bvalid) begin
            resp   = s_axi_bresp;
            b_done = 1'b1;
            outstanding--;
          end
          taken = aw_done && w_done && !counted;
          @(posedge axi_aclk);
          if (taken) begin
            accept_time = $realtime;
            accept      = int'(clk_cycles - ingress_origin);
            counted     = 1'b1;
            outstanding++;
          end
          #(master_delay);
          count++;
          if (count > 400) begin
            abort_run($sformatf("AXI write to %04h across a timed core reset hangs", addr));
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
      end
    join

    note_access("write", addr, data, resp, 1'b0, 1'b1, accept);
    if (verbose) begin
      $display("core reset from %0d ps before a clk edge, axi_aclk %s there: write to %04h taken %0.3f ns after the edge, %0d axi_aclk edges checked",
               before_ps, phase, addr, accept_time - reset_edge_time[0], checked);
    end
    if (checked < low / 2) begin
      fail($sformatf("%0d axi_aclk edges checked across the core reset, at least %0d expected", checked, low / 2));
    end
    if (accept_time <= reset_edge_time[low + 3]) begin
      fail($sformatf("write to %04h taken %0.3f ns after clk edge t of a core reset, before the core ran again at edge t+%0d",
                     addr, accept_time - reset_edge_time[0], low + 3));
    end else if (resp != 2'b00) begin
      fail($sformatf("write to %04h taken after a core reset answered %0d", addr, resp));
    end

    axi_read(addr, 0, 0, read_data, resp, dropped, touched, read_accept);
    note_access("read", addr, read_data, resp, dropped, touched, read_accept);
    if (dropped || resp != 2'b00) begin
      fail($sformatf("read of %04h after a core reset answered %0d", addr, resp));
    end else if ((read_data & mask) != (want & mask)) begin
      fail($sformatf("write to %04h taken after a core reset was lost: read back %08h, expected %08h",
                     addr, read_data, want));
    end
  endtask

  task automatic run_operations();
    logic [175:0] line;
    logic [7:0]   code;
    logic [3:0]   expected;
    logic [3:0]   strobe;
    int           aw_delay;
    int           w_delay;
    int           ready_delay;
    int           cycle;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [31:0]  want;
    logic [31:0]  mask;
    logic [31:0]  read_data;
    logic [1:0]   resp;
    bit           dropped;
    bit           touched;
    int           accept;
    int           reference;

    for (int index = 1; index <= op_count; index++) begin
      line        = op_mem[index];
      code        = line[175:168] & ~OP_PROMPT;
      expected    = line[167:164];
      strobe      = line[163:160];
      aw_delay    = int'(line[159:152]);
      w_delay     = int'(line[151:144]);
      ready_delay = int'(line[143:136]);
      cycle       = int'(line[135:112]);
      addr        = line[111:96];
      data        = line[95:64];
      want        = line[63:32];
      mask        = line[31:0];
      prompt_access = line[175];

      wait_cycle(cycle);
      if (verbose && ingress_running) begin
        $display("operation %0d code %02h at cycle %0d (asked %0d)", index, code, stim_cycle, cycle);
      end

      case (code)
        OP_WRITE: begin
          axi_write(addr, data, strobe, aw_delay, w_delay, ready_delay, resp, dropped, touched, accept);
          note_access("write", addr, data, resp, dropped, touched, accept);
          check_write(addr, expected, resp, dropped, touched);
        end

        OP_WRITE_SHADOW: begin
          axi_write(addr, data, strobe, aw_delay, w_delay, ready_delay, resp, dropped, touched, accept);
          note_access("write", addr, data, resp, dropped, touched, accept);
          check_write(addr, expected, resp, dropped, touched);
          shadow_new[int'(addr)]  = want;
          shadow_old[int'(addr)]  = mask;
          shadow_sure[int'(addr)] = !dropped && resp == 2'b00;
        end

        OP_READ: begin
          axi_read(addr, aw_delay, ready_delay, read_data, resp, dropped, touched, accept);
          note_access("read", addr, read_data, resp, dropped, touched, accept);
          check_read(addr, expected, want, mask, read_data, resp, dropped, touched);
        end

        OP_FILL: begin
          for (int word = 0; word < int'(data[31:16]); word++) begin
            logic [15:0] fill_addr;
            fill_addr = addr + 16'(word * int'(data[15:8]));
            axi_write(fill_addr, fill_word(want, fill_addr, int'(data[7:0])), 4'hF, 0, 0, 0,
                      resp, dropped, touched, accept);
            note_access("write", fill_addr, 32'h0, resp, dropped, touched, accept);
            check_write(fill_addr, 4'h0, resp, dropped, touched);
          end
        end

        OP_CHECK_FILL: begin
          for (int word = 0; word < int'(data[31:16]); word++) begin
            logic [15:0] fill_addr;
            fill_addr = addr + 16'(word * int'(data[15:8]));
            axi_read(fill_addr, 0, 0, read_data, resp, dropped, touched, accept);
            note_access("read", fill_addr, read_data, resp, dropped, touched, accept);
            check_read(fill_addr, 4'h0, fill_word(want, fill_addr, int'(data[7:0])), MASK_ALL,
                       read_data, resp, dropped, touched);
          end
        end

        OP_START: begin
          stim_cycle       = -1;
          ingress_origin   = clk_cycles + 1;
          traffic_start_ns = $realtime;
          ingress_running  = 1'b1;
        end

        OP_WAIT_END: begin
          while (!ingress_done) begin
            axi_next();
          end
        end

        OP_CHECK_SHADOW: begin
          run_check_shadow();
        end

        OP_WRITE_READ: begin
          run_write_read(addr, data, strobe, want, mask, aw_delay, ready_delay);
        end

        OP_WAIT: begin
        end

        OP_WATCHED: begin
          watch_slot = int'(mask);
          axi_write(addr, data, strobe, aw_delay, w_delay, ready_delay, resp, dropped, touched, accept);
          watch_slot = -1;
          note_access("write", addr, data, resp, dropped, touched, accept);
          check_write(addr, expected, resp, dropped, touched);
        end

        OP_READ_COUNT: begin
          axi_read(addr, aw_delay, ready_delay, read_data, resp, dropped, touched, accept);
          note_access("read", addr, read_data, resp, dropped, touched, accept);
          check_count(addr, read_data, resp, accept, stim_cycle - 1);
        end

        // M cycles over the latency of the write before it
        OP_WRITE_SERVED: begin
          reference = write_latency;
          axi_write(addr, data, strobe, aw_delay, w_delay, ready_delay, resp, dropped, touched, accept);
          note_access("write", addr, data, resp, dropped, touched, accept);
          check_write(addr, expected, resp, dropped, touched);
          if (!dropped && write_latency > reference + int'(mask)) begin
            fail($sformatf("write to %04h held off too long: answered %0d cycles after its acceptance, limit %0d (%0d over the write before it)",
                           addr, write_latency, reference + int'(mask), mask));
          end
        end

        OP_WRITE_KEPT: begin
          run_write_kept(addr, data, strobe, aw_delay, w_delay, want, mask);
        end

        OP_RESET_WRITE: begin
          run_reset_write(addr, data, strobe, aw_delay, w_delay, ready_delay != 0, want, mask);
        end

        default: begin
          abort_run($sformatf("unknown operation %02h in line %0d", code, index));
        end
      endcase
      prompt_access = 1'b0;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic longint access_budget();
    longint total;
    total = 0;
    for (int index = 1; index <= op_count; index++) begin
      logic [7:0] code;
      code = op_mem[index][175:168] & ~OP_PROMPT;
      if (code == OP_FILL || code == OP_CHECK_FILL) begin
        total += longint'(op_mem[index][95:80]) * 80;
      end else begin
        total += 200;
      end
    end
    return total;
  endfunction

  task automatic report_figures();
    if (mark_total == 0) begin
      return;
    end
    if (latency_count != mark_total) begin
      fail($sformatf("%0d vectors driven, %0d egress words", mark_total, latency_count));
    end
    if (latency_differs) begin
      fail("vector latency is not the same for every vector");
    end
    if (egress_seen > 1 && mark_total > 1) begin
      $display("FIGURE vector_cycles %0.3f",
               real'(egress_last_cycle - egress_first_cycle) / real'(egress_seen - 1));
      $display("ingress interval %0.3f cycles over %0d vectors",
               real'(mark_last_cycle - mark_first_cycle) / real'(mark_total - 1), mark_total);
    end
    $display("FIGURE latency_cycles %0d", latency_first);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
  endtask

  initial begin
    clk             = 1'b0;
    axi_aclk        = 1'b0;
    rst_n           = 1'b1;
    axi_aresetn     = 1'b1;
    in_valid        = 1'b0;
    in_sos          = 1'b0;
    in_data         = 64'h0;
    ref_valid       = 1'b0;
    ref_data        = 16'h0;
    s_axi_awvalid   = 1'b0;
    s_axi_awaddr    = 16'h0;
    s_axi_wvalid    = 1'b0;
    s_axi_wdata     = 32'h0;
    s_axi_wstrb     = 4'h0;
    s_axi_bready    = 1'b0;
    s_axi_arvalid   = 1'b0;
    s_axi_araddr    = 16'h0;
    s_axi_rready    = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 21'h0;
    core_sync_core  = 3'b111;
    core_sync_first = 1'b1;
    core_sync_axi   = 2'b11;
    axi_sync_axi    = 2'b11;
    axi_sync_core   = 3'b111;
    core_reset_seen = 1'b0;
    outstanding     = 0;
    last_answer_cycle = 0;
    write_latency   = 0;
    prompt_access   = 1'b0;
    prompt_count    = 0;
    alt_index       = 0;
    watch_slot      = -1;
    words_total     = 0;
    spectra_total   = 0;
    for (int watch = 0; watch < WATCH_DEPTH; watch++) begin
      watch_accept[watch] = -1;
      watch_answer[watch] = -1;
      watch_new[watch]    = 1'b0;
    end
    clk_cycles      = 0;
    ingress_origin  = 0;
    verbose         = $test$plusargs("verbose");
    access_total    = 0;
    access_cut      = 0;
    access_dropped  = 0;
    cycle_limit     = 64'd1000000;
    error_count     = 0;
    first_error     = "";
    ingress_running = 1'b0;
    ingress_done    = 1'b0;
    stim_index      = 0;
    stim_cycle      = -1;
    egress_armed    = 1'b0;
    egress_index    = 0;
    skip_check      = 1'b0;
    latency_first   = 0;
    latency_differs = 1'b0;
    latency_count   = 0;
    egress_seen     = 0;
    egress_first_cycle = 0;
    egress_last_cycle  = 0;
    mark_first_cycle   = 0;
    mark_last_cycle    = 0;
    mark_total         = 0;
    traffic_start_ns   = 0.0;
    traffic_end_ns     = 0.0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.518;
    end
    ingress_delay = period_ns * 0.1;
    master_delay  = period_ns * 0.2;
    sample_delay  = period_ns * 1.5 - master_delay;
    case_dir      = {"tests/cases/", test_name, "/"};
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    // case files, each led by its line count
    stim_mem[0]   = '0;
    egress_mem[0] = '0;
    op_mem[0]     = '0;
    alt_mem[0]    = '0;
    $readmemh({case_dir, "stimulus.hex"}, stim_mem);
    $readmemh({case_dir, "egress.hex"}, egress_mem);
    $readmemh({case_dir, "operations.hex"}, op_mem);
    $readmemh({case_dir, "alternatives.hex"}, alt_mem);
    stim_count   = int'(stim_mem[0]);
    egress_count = int'(egress_mem[0]);
    op_count     = int'(op_mem[0]);
    alt_count    = int'(alt_mem[0]);
    if (op_count == 0 || op_count >= OP_DEPTH || stim_count >= STIM_DEPTH || egress_count >= EGRESS_DEPTH ||
        alt_count >= ALT_DEPTH) begin
      $display("BENCH FAIL case files of %s missing or too long", test_name);
      $finish;
    end
    cycle_limit = 2000 + longint'(stim_count) + access_budget();

    fork
      run_clocks();
      drive_ingress();
      watch_ports();
    join_none

    // both resets, then the case
    #(ingress_delay);
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    repeat (16) @(posedge clk);
    #(ingress_delay);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    repeat (4) @(posedge clk);
    egress_armed = 1'b1;
    axi_next();

    run_operations();

    while (!ingress_done && ingress_running) begin
      axi_next();
    end
    repeat (8) @(posedge clk);
    if (egress_index != egress_count) begin
      fail($sformatf("%0d of %0d egress words seen", egress_index, egress_count));
    end
    report_figures();
    finish_run();
  end

endmodule
