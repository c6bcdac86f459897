// ----------------------------------------------------------------------------
// agate_rdx_tb.sv : self-checking testbench of the top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module agate_rdx_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Glitch-timer count of the design. It is not read from the design, so it
  // must follow the default of rdx_group.
  localparam int GLITCH_TIMERS = 32;

  localparam int CORE_RESET_CYCLES  = 4;
  localparam int REG_RESET_CYCLES   = 8;
  localparam int JOINT_RESET_CYCLES = 8;
  localparam int FIRST_ACCESS_LIMIT = 8;
  localparam int AXIL_FIRST_LIMIT   = 24;
  localparam int POLL_TIMEOUT       = 20000;
  localparam int FILL_TIMEOUT       = 20000;
  localparam int PASS_TIMEOUT       = 20000;
  localparam int WATCHDOG_CYCLES    = 100000;
  localparam int SWEEP_WATCHDOG     = 400000;
  localparam int UNHELD_GAP_LIMIT   = 12;
  localparam int STEADY_MARGIN      = 64;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_MODE       = 12'h00C;
  localparam logic [11:0] ADDR_WIN_LO     = 12'h010;
  localparam logic [11:0] ADDR_WIN_HI     = 12'h014;
  localparam logic [11:0] ADDR_COLUMNS    = 12'h018;
  localparam logic [11:0] ADDR_DECIM      = 12'h01C;
  localparam logic [11:0] ADDR_GLITCH     = 12'h020;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] ADDR_INJ_LO     = 12'h030;
  localparam logic [11:0] ADDR_INJ_HI     = 12'h034;
  localparam logic [11:0] ADDR_INJ_CTRL   = 12'h038;
  localparam logic [11:0] ADDR_GROUP_BASE = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5244_5801;

  real         period_ns = 1.0;
  string       test      = "workload";
  int unsigned seed      = 1;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         s_fill_tvalid;
  logic         s_fill_tready;
  logic [255:0] s_fill_tdata;
  logic [1:0]   s_fill_tdest;
  logic [79:0]  s_fill_tuser;
  logic         s_fill_tlast;
  logic         m_list_tvalid;
  logic         m_list_tready;
  logic [127:0] m_list_tdata;
  logic         m_list_tlast;
  logic         m_col_tvalid;
  logic         m_col_tready;
  logic [255:0] m_col_tdata;
  logic         m_col_tlast;
  logic         clk_reg_out;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [19:0]  scan_out;

  agate_rdx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_fill_tvalid  (s_fill_tvalid),
    .s_fill_tready  (s_fill_tready),
    .s_fill_tdata   (s_fill_tdata),
    .s_fill_tdest   (s_fill_tdest),
    .s_fill_tuser   (s_fill_tuser),
    .s_fill_tlast   (s_fill_tlast),
    .m_list_tvalid  (m_list_tvalid),
    .m_list_tready  (m_list_tready),
    .m_list_tdata   (m_list_tdata),
    .m_list_tlast   (m_list_tlast),
    .m_col_tvalid   (m_col_tvalid),
    .m_col_tready   (m_col_tready),
    .m_col_tdata    (m_col_tdata),
    .m_col_tlast    (m_col_tlast),
    .clk_reg_out    (clk_reg_out),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench parts
  // ==========================================================================

  logic core_in_reset;
  logic reg_in_reset = 1'b1;
  int   axil_errors;
  int   list_errors;
  int   col_errors;

  agate_rdx_tb_source u_fill (
    .clk    (clk),
    .tvalid (s_fill_tvalid),
    .tready (s_fill_tready),
    .tdata  (s_fill_tdata),
    .tdest  (s_fill_tdest),
    .tuser  (s_fill_tuser),
    .tlast  (s_fill_tlast)
  );

  agate_rdx_tb_sink #(.NAME("listing"), .WIDTH(128)) u_list (
    .clk      (clk),
    .in_reset (core_in_reset),
    .tvalid   (m_list_tvalid),
    .tready   (m_list_tready),
    .tdata    (m_list_tdata),
    .tlast    (m_list_tlast),
    .errors   (list_errors)
  );

  agate_rdx_tb_sink #(.NAME("column"), .WIDTH(256)) u_col (
    .clk      (clk),
    .in_reset (core_in_reset),
    .tvalid   (m_col_tvalid),
    .tready   (m_col_tready),
    .tdata    (m_col_tdata),
    .tlast    (m_col_tlast),
    .errors   (col_errors)
  );

  agate_rdx_tb_axil u_axil (
    .clk_reg_out (clk_reg_out),
    .in_reset    (reg_in_reset),
    .awvalid     (s_axil_awvalid),
    .awready     (s_axil_awready),
    .awaddr      (s_axil_awaddr),
    .wvalid      (s_axil_wvalid),
    .wready      (s_axil_wready),
    .wdata       (s_axil_wdata),
    .wstrb       (s_axil_wstrb),
    .bvalid      (s_axil_bvalid),
    .bready      (s_axil_bready),
    .bresp       (s_axil_bresp),
    .arvalid     (s_axil_arvalid),
    .arready     (s_axil_arready),
    .araddr      (s_axil_araddr),
    .rvalid      (s_axil_rvalid),
    .rready      (s_axil_rready),
    .rdata       (s_axil_rdata),
    .rresp       (s_axil_rresp),
    .errors      (axil_errors)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int bench_errors = 0;

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= 30)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int error_total();
    return bench_errors + axil_errors + list_errors + col_errors;
  endfunction

  task automatic finish_run();
    $display("run %s: %0d errors (bench %0d, axil %0d, listing %0d, column %0d)",
             test, error_total(), bench_errors, axil_errors, list_errors, col_errors);
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle++;

  // Rising edge k of clk is at (k + 0.5) periods.
  function automatic longint edge_index(input realtime at);
    return longint'(at / period_ns - 0.5);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Places a pin change inside a clk cycle, away from both edges.
  task automatic wait_fraction(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
  endtask

  // ==========================================================================
  // Reset synchronizer model
  // ==========================================================================

  // The synchronized level of each pin is asserted from the second clk edge
  // after the pin falls to the second clk edge after it rises. The core
  // domain is in reset for exactly that span.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] reg_sync  = 2'b00;

  // release edges, and whether each falls on a clk_reg_out rising edge
  int      reg_rise_parity = 0;
  realtime core_release = 0.0;
  int      core_release_side [2] = '{0, 0};
  int      reg_release_side  [2] = '{0, 0};

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    reg_sync  <= {reg_sync[0], reg_rst_n};
    if (core_sync == 2'b01) begin
      core_release = $realtime;
      core_release_side[int'(edge_index($realtime) % 2) ^ reg_rise_parity]++;
    end
    if (reg_sync == 2'b01)
      reg_release_side[int'(edge_index($realtime) % 2) ^ reg_rise_parity]++;
  end

  assign core_in_reset = !core_sync[1];

  // Judging starts where the reset timing of the Agate-RDX specification
  // (section 7.2) puts each domain in reset, whatever the start values (the
  // gate-level runs start from random values). A synchronized level is
  // asserted from the second clk edge after its pin falls, so the core ports
  // are judged from that edge on. The register ports are judged from edge
  // Ea, the first clk_reg edge that samples the asserted level. clk_reg rises
  // on every second clk edge (section 7.1), so Ea comes at the latest one
  // edge after the synchronized level is asserted.
  localparam int RESET_SYNC_EDGES = 2;
  localparam int REG_CLOCK_EDGES  = 2;
  localparam int EA_LATEST        = RESET_SYNC_EDGES + REG_CLOCK_EDGES - 1;

  bit core_judged = 1'b0;
  bit reg_judged  = 1'b0;

  // ==========================================================================
  // Core ports in reset
  // ==========================================================================

  // Read at an edge, the ports show the values that the edge before set.
  always @(posedge clk) begin
    if (edge_index($realtime) >= RESET_SYNC_EDGES)
      core_judged = 1'b1;
    if (core_judged && core_in_reset) begin
      if (s_fill_tready || m_list_tvalid || m_col_tvalid)
        fail($sformatf("core in reset: s_fill_tready %0b m_list_tvalid %0b m_col_tvalid %0b",
                       s_fill_tready, m_list_tvalid, m_col_tvalid));
    end
  end

  // ==========================================================================
  // Handshake signals change only at clk edges
  // ==========================================================================

  realtime last_clk_edge = 0.0;

  always @(posedge clk)
    last_clk_edge = $realtime;

  always @(s_fill_tready or m_list_tvalid or m_col_tvalid or s_axil_awready or s_axil_wready or
           s_axil_bvalid or s_axil_arready or s_axil_rvalid or irq) begin
    if ($realtime != last_clk_edge)
      fail($sformatf("ready, valid or irq changed %0.3f ns after the clk edge", $realtime - last_clk_edge));
  end

  // ==========================================================================
  // Register clock
  // ==========================================================================

  // One period of three clk cycles is allowed while a joint reset ends.
  realtime reg_rise        = -1.0;
  realtime reg_period      = 0.0;
  int      stretch_budget  = 0;
  int      stretches       = 0;

  function automatic bit near(input realtime value, input real target);
    return (value > target - 0.01 * period_ns) && (value < target + 0.01 * period_ns);
  endfunction

  always @(posedge clk_reg_out) begin
    reg_period = $realtime - reg_rise;
    if (reg_judged && reg_rise >= 0.0 && !near(reg_period, 2.0 * period_ns)) begin
      if (near(reg_period, 3.0 * period_ns) && stretch_budget > 0) begin
        stretch_budget--;
        stretches++;
      end else begin
        fail($sformatf("clk_reg_out period %0.3f ns", reg_period));
      end
    end
    reg_rise        = $realtime;
    reg_rise_parity = int'(edge_index($realtime) % 2);
  end

  always @(negedge clk_reg_out) begin
    if (reg_judged && !near($realtime - reg_rise, 0.5 * period_ns))
      fail($sformatf("clk_reg_out high for %0.3f ns", $realtime - reg_rise));
  end

  always @(posedge clk) begin
    if (reg_judged && $realtime - reg_rise > 3.0 * period_ns + 0.01 * period_ns)
      fail("clk_reg_out stopped");
  end

  // Toggle model, exact once the power-up joint reset has ended. The joint
  // reset ends at the first clk edge after which the synchronized levels are
  // not both asserted. The toggle register sees that at the next edge and
  // holds 0 for one cycle, so clk_reg_out rises 3 and 5 edges after the end.
  logic joint_held    = 1'b0;
  logic toggle_model  = 1'b0;
  bit   toggle_known  = 1'b0;
  bit   rise_checked  = 1'b0;
  bit   rise_expected = 1'b0;
  int   joint_ends    = 0;

  always @(posedge clk) begin
    logic joint;
    joint         = !core_sync[1] && !reg_sync[1];
    rise_checked  = toggle_known;
    rise_expected = toggle_model;
    if (joint_held && !joint) begin
      toggle_model = 1'b0;
      toggle_known = 1'b1;
      joint_ends++;
    end else begin
      toggle_model = !toggle_model;
    end
    joint_held = joint;
  end

  always @(negedge clk) begin
    if (reg_judged && rise_checked && ((reg_rise == last_clk_edge) != rise_expected))
      fail($sformatf("clk_reg_out %s at the clk edge %0.3f ns, %0d joint reset ends seen",
                     rise_expected ? "did not rise" : "rose", last_clk_edge, joint_ends));
  end

  // ==========================================================================
  // Register side on clk_reg edges
  // ==========================================================================

  // Every clk_reg edge takes the synchronized levels held in the clk cycle
  // before it. The register domain is in reset from just after the first edge
  // that takes its level asserted (Ea) to just after the first that takes it
  // released (Er). The core level taken the same way decides the hold-off of
  // core-backed accesses.
  logic    reg_level_held     = 1'b1;
  logic    core_level_held    = 1'b1;
  logic    core_seen_in_reset = 1'b1;
  realtime reg_release        = 0.0;

  function automatic bit core_backed(input logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    if (word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_INJ_CTRL)
      return 1'b1;
    return word >= 12'h040 && word <= 12'h074 && (word[3:0] == 4'h0 || word[3:0] == 4'h4);
  endfunction

  logic [11:0] write_addr_open  = '0;
  logic [11:0] read_addr_open   = '0;
  bit          bvalid_shown     = 1'b0;
  bit          rvalid_shown     = 1'b0;
  int          first_edge_takes = 0;

  always @(negedge clk) begin
    if (!reg_judged && reg_rise == last_clk_edge && edge_index(reg_rise) >= RESET_SYNC_EDGES)
      reg_judged = 1'b1;
    if (!reg_judged && edge_index(last_clk_edge) >= EA_LATEST && reg_rise != last_clk_edge)
      fail($sformatf("no clk_reg_out edge by clk edge %0d of the power-up reset", EA_LATEST));
    if (reg_rise == last_clk_edge) begin
      if (reg_in_reset && !reg_level_held)
        reg_release = reg_rise;
      reg_in_reset       = reg_level_held;
      core_seen_in_reset = core_level_held;
    end
    reg_level_held  = !reg_sync[1];
    core_level_held = core_in_reset;

    // register ports in reset
    if (reg_judged && reg_in_reset) begin
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid || irq)
        fail($sformatf("register domain in reset: awready %0b wready %0b bvalid %0b arready %0b rvalid %0b irq %0b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq));
    end

    // A response already showing when the core reset is seen may stay until
    // it is taken. A new one to a core-backed access must wait for the edge
    // that sees the release.
    if (!core_seen_in_reset) begin
      bvalid_shown = s_axil_bvalid;
      rvalid_shown = s_axil_rvalid;
    end else if (reg_judged) begin
      if (s_axil_bvalid && !bvalid_shown && core_backed(write_addr_open))
        fail($sformatf("write to core-backed 0x%03h answered while the core is in reset", write_addr_open));
      if (s_axil_rvalid && !rvalid_shown && core_backed(read_addr_open))
        fail($sformatf("read of core-backed 0x%03h answered while the core is in reset", read_addr_open));
    end
  end

  // ==========================================================================
  // Register handshakes
  // ==========================================================================

  // A core-backed request may still be taken on the first clk_reg edge after
  // the core enters reset, because its ready was raised from the level taken
  // at the edge before.
  always @(posedge clk_reg_out) begin
    if (reg_judged && reg_in_reset) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))
        fail($sformatf("AXI4-Lite request taken while the register domain is in reset (aw %0b%0b w %0b%0b ar %0b%0b)",
                       s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid, s_axil_arready));
    end
    if (reg_judged && core_seen_in_reset) begin
      if (s_axil_awvalid && s_axil_awready && core_backed(s_axil_awaddr))
        fail($sformatf("write to core-backed 0x%03h taken, the core in reset at the clk_reg edge before", s_axil_awaddr));
      if (s_axil_arvalid && s_axil_arready && core_backed(s_axil_araddr))
        fail($sformatf("read of core-backed 0x%03h taken, the core in reset at the clk_reg edge before", s_axil_araddr));
    end else if (reg_judged && core_level_held) begin
      if ((s_axil_awvalid && s_axil_awready && core_backed(s_axil_awaddr)) ||
          (s_axil_arvalid && s_axil_arready && core_backed(s_axil_araddr)))
        first_edge_takes++;
    end

    if (s_axil_awvalid && s_axil_awready)
      write_addr_open = s_axil_awaddr;
    if (s_axil_arvalid && s_axil_arready)
      read_addr_open = s_axil_araddr;
    if (s_axil_bvalid && s_axil_bready)
      bvalid_shown = 1'b0;
    if (s_axil_rvalid && s_axil_rready)
      rvalid_shown = 1'b0;
  end

  // ==========================================================================
  // Listing order within a pass
  // ==========================================================================

  logic [39:0] list_last_ts = '0;
  logic [39:0] list_step    = '0;
  bit          list_have_ts = 1'b0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      list_have_ts = 1'b0;
    end else if (m_list_tvalid && m_list_tready && u_list.checking) begin
      if (m_list_tlast) begin
        list_have_ts = 1'b0;
      end else begin
        list_step = m_list_tdata[39:0] - list_last_ts;
        if (list_have_ts && list_step[39])
          fail($sformatf("listing timestamp %h after %h", m_list_tdata[39:0], list_last_ts));
        list_last_ts = m_list_tdata[39:0];
        list_have_ts = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Listing latency from the SRAM read
  // ==========================================================================

  // Each group's record stream is parsed again from the stored codes that
  // the partition SRAM models log, which gives for every record the read
  // edge of its last word (edge 0 of the Agate-RDX specification, section
  // 6.1). A record is judged against the bound when nothing can have held
  // it. In a pass that the test builds free of holds every record is
  // judged. Elsewhere a record is judged when both sinks were ready from
  // its read edge to the edge that shows it on m_list_tdata, no other
  // group's beat was shown in between, every other group had ended its
  // part LATENCY_BOUND edges or more before the read, and no more records
  // of its group were on their way than the stages allow. Up to eight
  // records stand in the window ahead of a record when its last word is
  // requested, and up to three more lie between the extract stage and the
  // listing register. A longer queue was left by earlier backpressure.
  localparam int LATENCY_BOUND = 12;
  localparam int AHEAD_LIMIT   = 8 + 3;

  typedef struct {
    longint read_edge;
    int     ahead;
  } record_read_t;

  logic [55:0]  stream_data  [4][512];
  int           stream_state [4][512];
  longint       stream_edge  [4][512];
  int           stream_pos   [4];
  bit           stream_open  [4] = '{0, 0, 0, 0};
  longint       stream_end   [4] = '{-1, -1, -1, -1};
  record_read_t record_read  [4][$];
  longint       beat_edge    [4] = '{-1, -1, -1, -1};

  longint       sink_stall_edge = -1;
  bit           hold_free_pass  = 1'b0;
  bit           list_taken      = 1'b0;
  bit           list_shown      = 1'b0;
  int           latency_judged  = 0;
  int           latency_worst   = 0;
  int           latency_all     = 0;

  function automatic void stream_restart(input int group);
    foreach (stream_state[group][w])
      stream_state[group][w] = -1;
    stream_pos[group]  = 0;
    stream_open[group] = 1'b1;
    stream_end[group]  = -1;
    record_read[group].delete();
  endfunction

  // A double-error word ends the part where the unpacker first needs it.
  function automatic bit stream_ready(input int group, input int first, input int last);
    for (int w = first; w <= last; w++) begin
      if (w >= 512 || stream_state[group][w] < 0)
        return 1'b0;
      if (stream_state[group][w] == 2) begin
        stream_open[group] = 1'b0;
        stream_end[group]  = stream_edge[group][w];
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] stream_bits(input int group, input int position, input int width);
    logic [31:0] value = '0;
    for (int i = 0; i < width; i++)
      value[i] = stream_data[group][(position + i) / 56][(position + i) % 56];
    return value;
  endfunction

  function automatic void stream_parse(input int group);
    while (stream_open[group]) begin
      int         position = stream_pos[group];
      int         length;
      logic [1:0] head;
      if (!stream_ready(group, position / 56, (position + 1) / 56))
        return;
      head = 2'(stream_bits(group, position, 2));
      if (head == 2'b11) begin
        stream_open[group] = 1'b0;
        stream_end[group]  = stream_edge[group][(position + 1) / 56];
        return;
      end
      length = 34 + (8 << head);
      if (!stream_ready(group, position / 56, (position + length - 1) / 56))
        return;
      record_read[group].push_back('{stream_edge[group][(position + length - 1) / 56], record_read[group].size()});
      stream_pos[group] += length;
    end
  endfunction

  always @(posedge clk) begin
    list_taken = m_list_tvalid && m_list_tready;
    if (!m_list_tready || !m_col_tready)
      sink_stall_edge = edge_index($realtime);
  end

  // Variables of these blocks are static, so none takes an initializer.
  always @(negedge clk) begin
    fakeram_probe::read_t read;
    int                   g;
    int                   outcome;
    longint               shown_edge;
    record_read_t         record;
    int                   latency;
    bit                   unheld;

    shown_edge = edge_index(last_clk_edge);

    // Reads of the last edge. Word 0 starts a group's pass, and the two banks
    // of a pair log their reads in no fixed order.
    if (!core_judged || core_in_reset)
      fakeram_probe::reads.delete();
    foreach (fakeram_probe::reads[i])
      if (fakeram_probe::reads[i].word == 0)
        stream_restart(fakeram_probe::reads[i].group);
    fakeram_probe::reads.sort() with (item.word);
    while (fakeram_probe::reads.size() > 0) begin
      read = fakeram_probe::reads.pop_front();
      g    = read.group;
      if (stream_open[g] && read.word < 512) begin
        decode_word(read.code[62:0], stream_data[g][read.word], outcome);
        stream_state[g][read.word] = outcome;
        stream_edge[g][read.word]  = edge_index(read.at);
        stream_parse(g);
      end
    end

    if (core_in_reset) begin
      foreach (stream_open[h]) begin
        stream_open[h] = 1'b0;
        stream_end[h]  = -1;
        beat_edge[h]   = -1;
        record_read[h].delete();
      end
      list_shown = 1'b0;
    end else begin
      // a beat shown for the first time at the last edge
      if (m_list_tvalid && (!list_shown || list_taken) && !m_list_tlast)
        beat_edge[int'(m_list_tdata[73:72])] = shown_edge;
      if (m_list_tvalid && (!list_shown || list_taken) && !m_list_tlast && m_list_tdata[75:74] == 2'b00) begin
        g      = int'(m_list_tdata[73:72]);
        unheld = 1'b1;
        if (record_read[g].size() == 0) begin
          if (stream_open[g] || stream_end[g] >= 0)
            fail($sformatf("listing record of group %0d at ts %h with no SRAM read seen", g, m_list_tdata[39:0]));
        end else begin
          record  = record_read[g].pop_front();
          latency = int'(shown_edge - record.read_edge);
          for (int h = 0; h < 4; h++)
            if (h != g && (stream_end[h] < 0 || stream_end[h] + LATENCY_BOUND > record.read_edge ||
                           beat_edge[h] > record.read_edge))
              unheld = 1'b0;
          if (sink_stall_edge > record.read_edge || record.ahead > AHEAD_LIMIT)
            unheld = 1'b0;
          if (hold_free_pass && sink_stall_edge <= record.read_edge)
            unheld = 1'b1;
          if (latency > latency_all)
            latency_all = latency;
          if (unheld) begin
            latency_judged++;
            if (latency > latency_worst)
              latency_worst = latency;
            if (latency > LATENCY_BOUND)
              fail($sformatf("group %0d record at ts %h reached m_list_tdata %0d cycles after its SRAM read (bound %0d)",
                             g, m_list_tdata[39:0], latency, LATENCY_BOUND));
          end
        end
      end
      list_shown = m_list_tvalid;
    end
  end

  function automatic void report_latency();
    $display("latency: %0d unheld records judged, worst %0d cycles from the SRAM read (bound %0d), worst of all records %0d",
             latency_judged, latency_worst, LATENCY_BOUND, latency_all);
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // An access lost to a register reset is offered again once the domain is
  // out of reset.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    bit done = 1'b0;
    while (!done) begin
      while (reg_in_reset || u_axil.abort)
        @(posedge clk);
      u_axil.write(addr, data, strb, done);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done = 1'b0;
    while (!done) begin
      while (reg_in_reset || u_axil.abort)
        @(posedge clk);
      u_axil.read(addr, data, done);
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, addr, data, want, mask));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [311:0] fill_mem [0:8191];
  logic [271:0] step_mem [0:8191];
  logic [131:0] list_mem [0:8191];
  logic [259:0] col_mem  [0:8191];
  logic [191:0] pass_mem [0:8191];
  logic [31:0]  size_mem [0:29];
  string        case_name = "";

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    string columns = "col.hex";

    case_name = name;
    foreach (size_mem[i])
      size_mem[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "sizes.hex"}, size_mem);
    if (size_mem[0] == 32'hFFFF_FFFF || size_mem[4] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: no sizes.hex", name));
      return;
    end
    for (int i = 0; i < 5; i++)
      if (size_mem[i] > 8192)
        fail($sformatf("case %s: file %0d has %0d lines", name, i, size_mem[i]));

    if (size_mem[5] != 0)
      columns = $sformatf("col_n%0d.hex", GLITCH_TIMERS);

    $readmemh({folder, "fill.hex"},   fill_mem);
    $readmemh({folder, "steps.hex"},  step_mem);
    $readmemh({folder, "list.hex"},   list_mem);
    $readmemh({folder, columns},      col_mem);
    $readmemh({folder, "passes.hex"}, pass_mem);
    $display("case %s: %0d fill beats, %0d steps, %0d listing beats, %0d column beats, %0d passes",
             name, size_mem[0], size_mem[1], size_mem[2], size_mem[3], size_mem[4]);
  endtask

  // ==========================================================================
  // Case runner
  // ==========================================================================

  int unsigned random_state = 32'h1357_9bdf;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  bit          case_abort       = 1'b0;
  bit          case_busy        = 1'b0;
  bit          skip_irq_check   = 1'b0;
  logic [31:0] irq_enable_value = 32'h3FF;
  realtime     last_fill_done   = 0.0;

  // one entry per accepted pass, for the figures
  realtime     pass_start_done[$];
  int          pass_list_first[$];
  int          pass_list_count[$];
  int          pass_col_first[$];
  int          pass_col_count[$];
  string       pass_case[$];

  // one entry per FILL step of the current case
  int          fill_first_line[$];
  int          fill_first_accept[$];
  int          fill_count[$];
  realtime     fill_done[$];

  int fill_pos;
  int step_pos;
  int pass_pos;
  int list_pos;
  int col_pos;

  task automatic push_fill(input int index);
    logic [311:0] line = fill_mem[index];
    logic [255:0] data;
    for (int k = 0; k < 4; k++)
      data[64 * k +: 64] = {8'(random_next()), line[56 * k +: 56]};
    u_fill.push(line[305:304], line[303:224], line[308], data);
  endtask

  task automatic step_fill(input int count);
    int target = u_fill.accepted + count;
    int waited = 0;

    fill_first_line.push_back(fill_pos);
    fill_first_accept.push_back(u_fill.accepted);
    fill_count.push_back(count);
    for (int i = 0; i < count; i++)
      push_fill(fill_pos + i);
    fill_pos += count;

    while (u_fill.accepted < target && !case_abort) begin
      @(posedge clk);
      waited++;
      if (waited > FILL_TIMEOUT) begin
        fail($sformatf("case %s: fill stalled, %0d of %0d beats taken",
                       case_name, count - (target - u_fill.accepted), count));
        case_abort = 1'b1;
      end
    end
    last_fill_done = $realtime;
    fill_done.push_back($realtime);
  endtask

  task automatic wait_halves(input logic [15:0] halves, output logic [31:0] status);
    longint start = cycle;
    reg_read(ADDR_STATUS, status);
    while (status[23:8] != halves && !case_abort) begin
      if (cycle - start > POLL_TIMEOUT) begin
        fail($sformatf("case %s step %0d: STATUS.HALF %h, expected %h", case_name, step_pos, status[23:8], halves));
        case_abort = 1'b1;
        break;
      end
      reg_read(ADDR_STATUS, status);
    end
  endtask

  task automatic expect_cmd_error(input string what);
    logic [31:0] status;
    logic [31:0] flags;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_IRQ_STATUS, flags);
    if (case_abort)
      return;
    if (!status[2])
      fail($sformatf("case %s step %0d: %s accepted, expected refused (STATUS %h)", case_name, step_pos, what, status));
    if (!skip_irq_check && !flags[1])
      fail($sformatf("case %s step %0d: %s refused without IRQ_STATUS.CMD_ERROR (%h)",
                     case_name, step_pos, what, flags));
    reg_write(ADDR_IRQ_STATUS, 32'h2);
  endtask

  task automatic step_start(input logic [271:0] step);
    logic [31:0] status;
    bit          accept = step[8];

    wait_halves(step[127:112], status);
    if (case_abort)
      return;

    reg_write(ADDR_MODE,    {28'd0, step[15:12]});
    reg_write(ADDR_WIN_LO,  step[103:72]);
    reg_write(ADDR_WIN_HI,  {24'd0, step[111:104]});
    reg_write(ADDR_COLUMNS, {16'd0, step[47:32]});
    reg_write(ADDR_DECIM,   {27'd0, step[52:48]});
    reg_write(ADDR_GLITCH,  {16'd0, step[71:56]});

    // expected beats go in before the START, and never after an abort
    if (case_abort)
      return;
    if (accept) begin
      logic [191:0] pass = pass_mem[pass_pos];
      pass_list_first.push_back(u_list.beats + u_list.pending());
      pass_col_first.push_back(u_col.beats + u_col.pending());
      pass_list_count.push_back(int'(pass[15:0]));
      pass_col_count.push_back(int'(pass[31:16]));
      pass_case.push_back(case_name);
      for (int i = 0; i < pass[15:0]; i++)
        u_list.expect_beat(list_mem[list_pos + i][127:0], list_mem[list_pos + i][128]);
      for (int i = 0; i < pass[31:16]; i++)
        u_col.expect_beat(col_mem[col_pos + i][255:0], col_mem[col_pos + i][256]);
      list_pos += int'(pass[15:0]);
      col_pos  += int'(pass[31:16]);
    end

    reg_write(ADDR_CTRL, 32'h1);
    if (accept)
      pass_start_done.push_back($realtime);

    if (accept) begin
      reg_read(ADDR_STATUS, status);
      if (case_abort)
        return;
      if (status[2] || !(status[0] || status[1]))
        fail($sformatf("case %s step %0d: START refused or idle (STATUS %h)", case_name, step_pos, status));
    end else begin
      expect_cmd_error("START");
      reg_read(ADDR_STATUS, status);
      if (!case_abort && status[23:8] != step[127:112])
        fail($sformatf("case %s step %0d: refused START moved STATUS.HALF to %h", case_name, step_pos, status[23:8]));
    end
  endtask

  function automatic int full_halves(input logic [15:0] halves, input int group);
    return int'(halves[4 * group +: 2] == 2'b10) + int'(halves[4 * group + 2 +: 2] == 2'b10);
  endfunction

  task automatic step_drop(input logic [271:0] step);
    logic [31:0] status;
    int          group = int'(step[5:4]);

    if (step[8]) begin
      wait_halves(step[127:112], status);
      if (case_abort)
        return;
    end

    reg_write(ADDR_CTRL, {26'd0, step[5:4], 4'b0010});

    if (step[8]) begin
      reg_read(ADDR_STATUS, status);
      if (case_abort)
        return;
      if (status[2])
        fail($sformatf("case %s step %0d: DROP of group %0d refused", case_name, step_pos, group));
      if (full_halves(status[23:8], group) != full_halves(step[127:112], group) - 1)
        fail($sformatf("case %s step %0d: DROP of group %0d left STATUS.HALF %h (was %h)",
                       case_name, step_pos, group, status[23:8], step[127:112]));
    end else begin
      expect_cmd_error("DROP");
    end
  endtask

  task automatic step_inj(input logic [271:0] step);
    logic [31:0] status;
    longint      start;

    // every earlier beat of the group must be written before arming
    while ($realtime - last_fill_done < 40.0 * period_ns)
      @(posedge clk);

    reg_write(ADDR_INJ_LO, step[239:208]);
    reg_write(ADDR_INJ_HI, {1'b0, step[270:240]});
    reg_write(ADDR_INJ_CTRL, {23'd0, 1'b1, 4'd0, step[7:4]});

    start = cycle;
    reg_read(ADDR_STATUS, status);
    while (!status[3] && !case_abort) begin
      if (cycle - start > 200) begin
        fail($sformatf("case %s step %0d: STATUS.INJ_PENDING not set", case_name, step_pos));
        break;
      end
      reg_read(ADDR_STATUS, status);
    end
  endtask

  // The words are matched at their next write, so every earlier beat of the
  // group must be written before arming.
  task automatic step_damage(input logic [271:0] step);
    int group = int'(step[7:4]);
    while ($realtime - last_fill_done < 40.0 * period_ns)
      @(posedge clk);
    if (fakeram_probe::models != 16)
      fail($sformatf("case %s step %0d: %0d of 16 partition SRAM models found their bank", case_name, step_pos,
                     fakeram_probe::models));
    for (int i = 0; i < int'(step[31:16]); i++) begin
      fakeram_probe::damage_t damage = damage_plan.pop_front();
      if (damage.group != group)
        fail($sformatf("case %s step %0d: damage planned for group %0d", case_name, step_pos, damage.group));
      fakeram_probe::damage_armed.push_back(damage);
    end
  endtask

  task automatic step_wait();
    logic [31:0]  status;
    logic [31:0]  flags;
    logic [31:0]  corrected [4];
    logic [31:0]  error_word [4];
    logic [191:0] pass;
    longint       start = cycle;

    if (pass_pos == 0) begin
      fail($sformatf("case %s step %0d: WAIT with no pass", case_name, step_pos));
      return;
    end
    pass = pass_mem[pass_pos - 1];

    reg_read(ADDR_STATUS, status);
    while (!(status[1] && !status[0]) && !case_abort) begin
      if (cycle - start > PASS_TIMEOUT) begin
        fail($sformatf("case %s pass %0d: no pass end (STATUS %h, listing %0d and column %0d beats missing)",
                       case_name, pass_pos - 1, status, u_list.pending(), u_col.pending()));
        case_abort = 1'b1;
        return;
      end
      reg_read(ADDR_STATUS, status);
    end
    if (case_abort)
      return;

    // counts and flags of the pass
    for (int g = 0; g < 4; g++) begin
      reg_read(ADDR_GROUP_BASE + 12'(16 * g), corrected[g]);
      reg_read(ADDR_GROUP_BASE + 12'(16 * g + 4), error_word[g]);
    end
    reg_read(ADDR_IRQ_STATUS, flags);
    if (case_abort)
      return;

    if (u_list.pending() != 0 || u_col.pending() != 0)
      fail($sformatf("case %s pass %0d: DONE with %0d listing and %0d column beats missing",
                     case_name, pass_pos - 1, u_list.pending(), u_col.pending()));
    if (status[7:4] != pass[43:40])
      fail($sformatf("case %s pass %0d: STATUS.OVERFLOW %h, expected %h",
                     case_name, pass_pos - 1, status[7:4], pass[43:40]));
    if (status[3])
      fail($sformatf("case %s pass %0d: STATUS.INJ_PENDING still set", case_name, pass_pos - 1));
    if (fakeram_probe::damage_armed.size() != 0)
      fail($sformatf("case %s pass %0d: %0d stored-word damages armed but never written",
                     case_name, pass_pos - 1, fakeram_probe::damage_armed.size()));
    for (int g = 0; g < 4; g++) begin
      logic [31:0] group_status = pass[64 + 32 * g +: 32];
      if (corrected[g][15:0] != group_status[15:0])
        fail($sformatf("case %s pass %0d: G%0d_CORRECTED %0d, expected %0d",
                       case_name, pass_pos - 1, g, corrected[g][15:0], group_status[15:0]));
      if (error_word[g][16] != group_status[28] || (group_status[28] && error_word[g][8:0] != group_status[24:16]))
        fail($sformatf("case %s pass %0d: G%0d_ERRWORD %h, expected valid %0b word %0d",
                       case_name, pass_pos - 1, g, error_word[g], group_status[28], group_status[24:16]));
    end

    // interrupt flags, then clear them
    if (!skip_irq_check) begin
      if (!flags[0])
        fail($sformatf("case %s pass %0d: IRQ_STATUS.PASS_DONE not set (%h)", case_name, pass_pos - 1, flags));
      if (flags[5:2] != pass[35:32] || flags[9:6] != pass[39:36])
        fail($sformatf("case %s pass %0d: IRQ_STATUS DED %h NOEND %h, expected %h and %h",
                       case_name, pass_pos - 1, flags[5:2], flags[9:6], pass[35:32], pass[39:36]));
      repeat (2)
        @(posedge clk_reg_out);
      if (irq != |(flags[9:0] & irq_enable_value[9:0]))
        fail($sformatf("case %s pass %0d: irq %0b with IRQ_STATUS %h and IRQ_ENABLE %h",
                       case_name, pass_pos - 1, irq, flags, irq_enable_value));
    end
    reg_write(ADDR_IRQ_STATUS, flags);
    reg_read(ADDR_IRQ_STATUS, flags);
    repeat (2)
      @(posedge clk_reg_out);
    if (!case_abort && (flags[9:0] != 0 || irq))
      fail($sformatf("case %s pass %0d: IRQ_STATUS %h and irq %0b after clearing",
                     case_name, pass_pos - 1, flags, irq));
    skip_irq_check = 1'b0;
  endtask

  task automatic run_case(input string name);
    case_busy = 1'b1;
    load_case(name);
    run_steps(name);
  endtask

  // Runs the case held in the case arrays, loaded or built.
  task automatic run_steps(input string name);
    logic [271:0] step;

    case_busy  = 1'b1;
    case_abort = 1'b0;
    case_name  = name;
    fill_first_line.delete();
    fill_first_accept.delete();
    fill_count.delete();
    fill_done.delete();
    fill_pos = 0;
    step_pos = 0;
    pass_pos = 0;
    list_pos = 0;
    col_pos  = 0;

    reg_write(ADDR_IRQ_STATUS, 32'h3FF);
    reg_write(ADDR_IRQ_ENABLE, irq_enable_value);

    while (!case_abort && step_pos < size_mem[1]) begin
      step = step_mem[step_pos];
      case (step[3:0])
        4'd0: break;
        4'd1: step_fill(int'(step[31:16]));
        4'd2: begin
          step_start(step);
          if (step[8])
            pass_pos++;
        end
        4'd3: step_drop(step);
        4'd4: step_inj(step);
        4'd5: step_wait();
        4'd6: step_damage(step);
        default: begin
          fail($sformatf("case %s step %0d: op %0d", name, step_pos, step[3:0]));
          case_abort = 1'b1;
        end
      endcase
      step_pos++;
    end

    if (!case_abort) begin
      if (fill_pos != size_mem[0] || list_pos != size_mem[2] || col_pos != size_mem[3] || pass_pos != size_mem[4])
        fail($sformatf("case %s: used %0d fill, %0d listing, %0d column lines and %0d passes of %0d, %0d, %0d, %0d",
                       name, fill_pos, list_pos, col_pos, pass_pos,
                       size_mem[0], size_mem[2], size_mem[3], size_mem[4]));
      if (u_list.pending() != 0 || u_col.pending() != 0 || u_fill.pending() != 0)
        fail($sformatf("case %s: ended with %0d listing, %0d column and %0d fill beats left",
                       name, u_list.pending(), u_col.pending(), u_fill.pending()));
    end
    case_busy = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_core_out();
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic wait_reg_out();
    while (reg_in_reset)
      @(posedge clk);
  endtask

  // One-beat segment holding a delta-zero record and the end code.
  task automatic push_probe(input int group);
    logic [55:0]  word = {12'd0, 2'b11, 8'd0, 32'hA5C3_0F01, 2'b00};
    logic [255:0] data = {192'd0, 8'd0, word};
    u_fill.push(2'(group), {40'h00_0000_1000, 40'h00_0000_1000}, 1'b1, data);
  endtask

  // Waits for a pin time such that a reset of the given length is released
  // on a clk_reg_out rising edge (parity 0) or between two (parity 1).
  task automatic align_release(input int length, input int parity);
    longint release_edge;
    do begin
      @(posedge clk);
      release_edge = edge_index($realtime) + length + 2;
    end while (int'(release_edge % 2) != (reg_rise_parity + parity) % 2);
    #(0.3 * period_ns);
  endtask

  // A read and a write offered while a reset is asserted. Their completion
  // times are checked against the release.
  realtime     held_read_time  = -1.0;
  realtime     held_write_time = -1.0;
  logic [31:0] held_read_value = '0;

  task automatic hold_accesses(input logic [11:0] read_addr, input logic [11:0] write_addr,
                               input logic [31:0] write_data);
    held_read_time  = -1.0;
    held_write_time = -1.0;
    fork
      begin
        bit done = 1'b0;
        while (!done)
          u_axil.read(read_addr, held_read_value, done);
        held_read_time = $realtime;
      end
      begin
        bit done = 1'b0;
        while (!done)
          u_axil.write(write_addr, write_data, 4'hF, done);
        held_write_time = $realtime;
      end
    join_none
  endtask

  task automatic check_held(input realtime reset_end, input string what);
    longint start = cycle;
    while ((held_read_time < 0.0 || held_write_time < 0.0) && cycle - start < 400)
      @(posedge clk);
    if (held_read_time < 0.0 || held_write_time < 0.0)
      fail($sformatf("%s: access held through the reset not completed", what));
    else if (held_read_time < reset_end || held_write_time < reset_end)
      fail($sformatf("%s: held access completed before the reset ended", what));
    else if (held_read_time - reset_end > AXIL_FIRST_LIMIT * period_ns ||
             held_write_time - reset_end > AXIL_FIRST_LIMIT * period_ns)
      fail($sformatf("%s: held read and write completed %0.1f and %0.1f ns after the reset ended",
                     what, held_read_time - reset_end, held_write_time - reset_end));
  endtask

  task automatic check_probe(input int accepted_before);
    longint start = cycle;
    while (u_fill.accepted == accepted_before && cycle - start < 64)
      @(posedge clk);
    if (u_fill.accepted == accepted_before)
      fail("probe beat not taken after the core reset");
    else if (u_fill.accept_time[$] - core_release > FIRST_ACCESS_LIMIT * period_ns)
      fail($sformatf("probe beat taken %0.1f ns after the core reset ended", u_fill.accept_time[$] - core_release));
  endtask

  // The probe must fill exactly one half, which is then dropped.
  task automatic settle_after_reset(input int probe_group);
    logic [31:0] status;

    while (case_busy)
      @(posedge clk);
    case_abort = 1'b0;

    wait_cycles(40);
    reg_read(ADDR_STATUS, status);
    if (status[0] || status[7:4] != 0)
      fail($sformatf("STATUS %h after the core reset", status));
    for (int g = 0; g < 4; g++) begin
      int wanted = (g == probe_group) ? 1 : 0;
      if (full_halves(status[23:8], g) != wanted || (status[8 + 4 * g +: 4] & 4'b0101) != 0)
        fail($sformatf("STATUS.HALF %h after the core reset and a probe beat to group %0d",
                       status[23:8], probe_group));
    end

    reg_write(ADDR_CTRL, {26'd0, 2'(probe_group), 4'b0010});
    reg_expect(ADDR_STATUS, 32'h00FF_FF07, 32'h0000_0000, "probe half dropped");
  endtask

  // Stops the case at the reset and starts the probe.
  task automatic core_entered_reset(input int probe_group, output int accepted_before);
    case_abort = 1'b1;
    u_list.clear();
    u_col.clear();
    u_list.checking = 1'b1;
    u_col.checking  = 1'b1;
    u_fill.flush();
    @(posedge clk);
    accepted_before = u_fill.accepted;
    push_probe(probe_group);
  endtask

  // The caller places the pin change inside the cycle.
  task automatic core_reset(input int length, input int probe_group);
    realtime fall = $realtime;
    int      accepted_before;

    rst_n = 1'b0;
    while (!core_in_reset)
      @(posedge clk);
    core_entered_reset(probe_group, accepted_before);
    hold_accesses(ADDR_STATUS, ADDR_CTRL, 32'h0);

    #(fall + length * period_ns - $realtime);
    rst_n = 1'b1;
    wait_core_out();
    check_probe(accepted_before);
    check_held(core_release, "core reset");
    settle_after_reset(probe_group);
  endtask

  task automatic reg_reset(input int length);
    realtime fall = $realtime;

    // an open access stays offered until the domain is in reset
    reg_rst_n      = 1'b0;
    skip_irq_check = case_busy;
    while (!reg_in_reset)
      @(posedge clk);
    u_axil.abort = 1'b1;
    while (u_axil.write_busy || u_axil.read_busy)
      @(posedge clk);
    u_axil.abort = 1'b0;
    hold_accesses(ADDR_STATUS, ADDR_IRQ_ENABLE, irq_enable_value);

    #(fall + length * period_ns - $realtime);
    reg_rst_n = 1'b1;
    wait_reg_out();
    check_held(reg_release, "register reset");
    reg_expect(ADDR_ID,         32'hFFFF_FFFF, ID_VALUE,         "ID after the register reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_03FF, irq_enable_value, "IRQ_ENABLE written in the register reset");
  endtask

  // Both domains at once. The register clock may lose one clk edge as the
  // joint reset ends, and nowhere else.
  task automatic joint_reset(input int length, input int probe_group);
    realtime fall = $realtime;
    int      accepted_before;

    stretch_budget = 1;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    while (!core_in_reset || !reg_in_reset)
      @(posedge clk);
    u_axil.abort = 1'b1;
    while (u_axil.write_busy || u_axil.read_busy)
      @(posedge clk);
    u_axil.abort = 1'b0;
    core_entered_reset(probe_group, accepted_before);
    hold_accesses(ADDR_STATUS, ADDR_IRQ_ENABLE, irq_enable_value);

    #(fall + length * period_ns - $realtime);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_out();
    wait_reg_out();
    check_probe(accepted_before);
    check_held(core_release, "joint reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the joint reset");
    settle_after_reset(probe_group);
    stretch_budget = 0;
  endtask

  // Clean start for the next case.
  task automatic fresh_core();
    wait_fraction(0.3);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    wait_core_out();
    case_abort = 1'b0;
    u_list.clear();
    u_col.clear();
    u_list.checking = 1'b1;
    u_col.checking  = 1'b1;
    u_fill.flush();
    @(posedge clk);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic real span_cycles(input realtime from, input realtime to);
    return (to - from) / period_ns;
  endfunction

  // Listing records per kcycle over the steady middle of each long pass of
  // the case. The slowest pass gives the figure.
  function automatic int listing_rate(input string name);
    int best  = -1;
    int count = 0;
    for (int p = 0; p < pass_case.size(); p++) begin
      int records = pass_list_count[p] - 1;
      if (pass_case[p] == name && records > 4 * STEADY_MARGIN) begin
        int  first  = pass_list_first[p] + STEADY_MARGIN;
        int  last   = pass_list_first[p] + records - 1 - STEADY_MARGIN;
        real cycles = span_cycles(u_list.beat_time[first], u_list.beat_time[last]);
        int  rate   = int'($floor((last - first) * 1000.0 / cycles + 0.001));
        report_idle("listing", u_list.beat_time, first, last);
        if (best < 0 || rate < best)
          best = rate;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("case %s: no pass long enough for the listing rate", name));
    return best;
  endfunction

  // Lists where a stream paused inside its window.
  function automatic void report_idle(input string stream, input realtime times[$],
                                      input int first, input int last);
    int shown = 0;
    int idle  = 0;
    for (int i = first + 1; i <= last; i++) begin
      int gap = int'(span_cycles(times[i - 1], times[i])) - 1;
      if (gap > 0) begin
        idle += gap;
        if (shown++ < 8)
          $display("%s: %0d idle cycles before beat %0d of the window, at %0.1f ns", stream, gap, i - first, times[i]);
      end
    end
    $display("%s: %0d beats and %0d idle cycles in the window", stream, last - first + 1, idle);
  endfunction

  // Columns per kcycle over whole display passes of several tiles.
  function automatic int column_rate(input string name);
    int best  = -1;
    int count = 0;
    for (int p = 0; p < pass_case.size(); p++) begin
      if (pass_case[p] == name && pass_col_count[p] > 512) begin
        int  first  = pass_col_first[p];
        int  last   = pass_col_first[p] + pass_col_count[p] - 1;
        real cycles = span_cycles(u_col.beat_time[first], u_col.beat_time[last]);
        int  rate   = int'($floor((last - first) * 1000.0 / cycles + 0.001));
        report_idle("column", u_col.beat_time, first, last);
        if (best < 0 || rate < best)
          best = rate;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("case %s: no pass across several tiles for the column rate", name));
    return best;
  endfunction

  // Cycles from the START write's completion to the first listing beat, and
  // from each beat to the next.
  function automatic void listing_gaps(input string name, output real largest, output real mean);
    real total = 0.0;
    int  beats = 0;
    largest = 0.0;
    for (int p = 0; p < pass_case.size(); p++) begin
      if (pass_case[p] == name && pass_list_count[p] > 0) begin
        realtime previous = pass_start_done[p];
        for (int i = 0; i < pass_list_count[p]; i++) begin
          real gap = span_cycles(previous, u_list.beat_time[pass_list_first[p] + i]);
          if (gap > largest)
            largest = gap;
          total += gap;
          beats++;
          previous = u_list.beat_time[pass_list_first[p] + i];
        end
      end
    end
    mean = (beats > 0) ? total / beats : 0.0;
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  bit random_stop = 1'b0;
  bit random_busy = 1'b0;

  task automatic random_registers();
    logic [11:0] writable [12] = '{ADDR_MODE, ADDR_WIN_LO, ADDR_WIN_HI, ADDR_COLUMNS,
                                   ADDR_DECIM, ADDR_GLITCH, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS,
                                   ADDR_INJ_LO, ADDR_INJ_HI, ADDR_INJ_CTRL, ADDR_CTRL};
    random_busy = 1'b1;
    while (!random_stop) begin
      logic [11:0] addr = writable[random_below(12)];
      logic [31:0] data = random_next();
      logic [31:0] value;
      bit          write_done;
      bit          read_done;
      if (addr == ADDR_COLUMNS)
        data = 32'(random_below(700));
      if (addr == ADDR_CTRL)
        data = {26'd0, 2'(random_below(4)), 2'd0, 2'(random_below(4))};
      if (addr == ADDR_MODE)
        data = 32'(1 + random_below(3));
      fork
        u_axil.write(addr, data, 4'hF, write_done);
        u_axil.read(12'(4 * random_below(32)), value, read_done);
      join
    end
    random_busy = 1'b0;
  endtask

  // Beats drawn at random from a real case, random sink ready and random
  // register traffic, commands included.
  task automatic random_traffic(input int cycles);
    load_case("workload_listing");
    u_list.checking = 1'b0;
    u_col.checking  = 1'b0;
    u_list.set_ready(random_next(), 40 + random_below(60));
    u_col.set_ready(random_next(), 40 + random_below(60));
    u_fill.set_gaps(random_next(), random_below(50));
    for (int i = 0; i < 200; i++)
      push_fill(random_below(int'(size_mem[0])));
    random_stop = 1'b0;
    fork
      random_registers();
    join_none
    wait_cycles(cycles);
    random_stop = 1'b1;
    while (random_busy)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Built cases
  // ==========================================================================

  localparam int HALF_BEATS   = 128;
  localparam int SEGMENT_BITS = 512 * 56;

  localparam int ENDING_CODE   = 0;
  localparam int ENDING_DOUBLE = 1;
  localparam int ENDING_NONE   = 2;

  // segments of the pass being built
  logic [55:0] build_words  [4][512];
  logic [62:0] build_inject [4][HALF_BEATS];
  logic [62:0] build_stored [4][512];
  int          build_bits   [4];
  int          build_beats  [4];
  logic [39:0] build_ts     [4];
  logic [39:0] build_base;

  // case arrays in use
  int          build_fill_lines;
  int          build_steps;
  int          build_list_lines;
  int          build_col_lines;
  int          build_passes;

  task automatic build_open();
    foreach (step_mem[i])
      step_mem[i] = '0;
    damage_plan.delete();
    foreach (damage_plan_count[g])
      damage_plan_count[g] = 0;
    build_fill_lines = 0;
    build_steps      = 0;
    build_list_lines = 0;
    build_col_lines  = 0;
    build_passes     = 0;
  endtask

  function automatic void build_step(input logic [271:0] step);
    step_mem[build_steps] = step;
    build_steps++;
  endfunction

  task automatic build_close();
    build_step('0);
    size_mem[0] = build_fill_lines;
    size_mem[1] = build_steps;
    size_mem[2] = build_list_lines;
    size_mem[3] = build_col_lines;
    size_mem[4] = build_passes;
    size_mem[5] = 0;
  endtask

  // --------------------------------------------------------------------------
  // Segment writer
  // --------------------------------------------------------------------------

  // Words start random, so the padding after an end code is never zero.
  function automatic void segment_open(input int group, input logic [39:0] base);
    for (int w = 0; w < 512; w++)
      build_words[group][w] = {24'(random_next()), random_next()};
    for (int n = 0; n < HALF_BEATS; n++)
      build_inject[group][n] = '0;
    for (int w = 0; w < 512; w++)
      build_stored[group][w] = '0;
    build_bits[group]  = 0;
    build_beats[group] = 0;
    build_ts[group]    = base;
  endfunction

  function automatic void put_bits(input int group, input int position, input logic [31:0] value,
                                   input int width);
    for (int i = 0; i < width; i++)
      if (position + i < SEGMENT_BITS)
        build_words[group][(position + i) / 56][(position + i) % 56] = value[i];
  endfunction

  function automatic void put_record(input int group, input logic [1:0] head, input logic [31:0] state,
                                     input logic [31:0] delta);
    int delta_bits = 8 << head;
    put_bits(group, build_bits[group], 32'(head), 2);
    put_bits(group, build_bits[group] + 2, state, 32);
    put_bits(group, build_bits[group] + 34, delta, delta_bits);
    build_bits[group] += 34 + delta_bits;
    build_ts[group]   += 40'(delta);
  endfunction

  // Record at an absolute time, with the shortest header that holds the delta.
  function automatic void put_record_at(input int group, input logic [39:0] ts, input logic [31:0] state);
    logic [39:0] delta = ts - build_ts[group];
    if (delta < 40'd256)
      put_record(group, 2'b00, state, 32'(delta));
    else if (delta < 40'd65536)
      put_record(group, 2'b01, state, 32'(delta));
    else
      put_record(group, 2'b10, state, 32'(delta));
  endfunction

  function automatic void put_random_record(input int group, input logic [31:0] state);
    logic [1:0] head = 2'(random_below(3));
    case (head)
      2'b00:   put_record(group, head, state, 32'(random_below(256)));
      2'b01:   put_record(group, head, state, 32'(random_below(65536)));
      default: put_record(group, head, state, 32'(random_below(1 << 20)));
    endcase
  endfunction

  function automatic void put_end(input int group);
    put_bits(group, build_bits[group], 32'd3, 2);
    build_bits[group] += 2;
  endfunction

  // A beat count of 0 takes the fewest beats that hold every bit written.
  function automatic void segment_close(input int group, input int beats);
    if (beats == 0)
      beats = (build_bits[group] + 223) / 224;
    build_beats[group] = (beats == 0) ? 1 : beats;
  endfunction

  // Random records that stop inside the last beat, then the end code.
  function automatic void fill_to_end(input int group, input int beats);
    logic [31:0] state = random_next();
    if (build_bits[group] == 0)
      put_record(group, 2'b00, state, 32'd0);
    while (build_bits[group] < (beats - 1) * 224)
      put_random_record(group, random_next());
    put_end(group);
    segment_close(group, beats);
  endfunction

  // Random records past the last bit of the segment, so no end code is met.
  function automatic void fill_past_end(input int group, input int beats);
    if (build_bits[group] == 0)
      put_record(group, 2'b00, random_next(), 32'd0);
    while (build_bits[group] < beats * 224)
      put_random_record(group, random_next());
    segment_close(group, beats);
  endfunction

  // --------------------------------------------------------------------------
  // Stored-word code
  // --------------------------------------------------------------------------

  function automatic logic [5:0] data_column(input int index);
    int found = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == index)
          return 6'(value);
        found++;
      end
    end
    return '0;
  endfunction

  function automatic logic [55:0][5:0] column_table();
    logic [55:0][5:0] columns;
    for (int i = 0; i < 56; i++)
      columns[i] = data_column(i);
    return columns;
  endfunction

  // The code loops read the columns from this table, not from data_column.
  // The simulator unrolls those loops, and a call would be expanded in full
  // at every bit of every copy of them.
  localparam logic [55:0][5:0] DATA_COLUMNS = column_table();

  function automatic logic [62:0] encode_word(input logic [55:0] data);
    logic [5:0] check = '0;
    for (int i = 0; i < 56; i++)
      if (data[i])
        check ^= DATA_COLUMNS[i];
    return {^{check, data}, check, data};
  endfunction

  // outcome 0 clean, 1 corrected, 2 uncorrectable
  function automatic void decode_word(input logic [62:0] code, output logic [55:0] data, output int outcome);
    logic [5:0] syndrome = code[61:56];
    data = code[55:0];
    for (int i = 0; i < 56; i++)
      if (data[i])
        syndrome ^= DATA_COLUMNS[i];
    if (!(^code)) begin
      outcome = (syndrome == 0) ? 0 : 2;
      return;
    end
    outcome = 1;
    if (syndrome == 6'd63) begin
      outcome = 2;
    end else if ((syndrome & (syndrome - 6'd1)) != 0) begin
      for (int i = 0; i < 56; i++)
        if (DATA_COLUMNS[i] == syndrome)
          data[i] = !data[i];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference of one group's part
  // --------------------------------------------------------------------------

  logic [39:0] part_ts         [4][$];
  logic [31:0] part_state      [4][$];
  int          part_ending     [4];
  int          part_error_word [4];
  int          part_corrected  [4];
  logic [39:0] part_last_ts    [4];
  logic [31:0] part_last_state [4];

  logic [55:0] read_data  [512];
  int          read_state [512];

  // Words are decoded and counted only when the unpacker first needs them.
  function automatic int read_need(input int group, input int first_bit, input int last_bit);
    int length = 4 * ((build_beats[group] > HALF_BEATS) ? HALF_BEATS : build_beats[group]);
    for (int w = first_bit / 56; w <= last_bit / 56; w++) begin
      if (w >= length) begin
        part_error_word[group] = length - 1;
        return ENDING_NONE;
      end
      if (read_state[w] < 0) begin
        logic [62:0] code = encode_word(build_words[group][w]);
        if (w % 4 == 0)
          code ^= build_inject[group][w / 4];
        code ^= build_stored[group][w];
        decode_word(code, read_data[w], read_state[w]);
        if (read_state[w] == 1)
          part_corrected[group]++;
      end
      if (read_state[w] == 2) begin
        part_error_word[group] = w;
        return ENDING_DOUBLE;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] read_bits(input int position, input int width);
    logic [31:0] value = '0;
    for (int i = 0; i < width; i++)
      value[i] = read_data[(position + i) / 56][(position + i) % 56];
    return value;
  endfunction

  function automatic void reference_part(input int group, input logic [39:0] base);
    int          position = 0;
    int          ending;
    logic [1:0]  head;
    logic [39:0] ts = base;
    logic [31:0] state = '0;

    part_ts[group].delete();
    part_state[group].delete();
    part_corrected[group]  = 0;
    part_error_word[group] = 0;
    foreach (read_state[w])
      read_state[w] = -1;

    forever begin
      ending = read_need(group, position, position + 1);
      if (ending >= 0)
        break;
      head = 2'(read_bits(position, 2));
      if (head == 2'b11) begin
        ending = ENDING_CODE;
        part_error_word[group] = 0;
        break;
      end
      ending = read_need(group, position, position + 33 + (8 << head));
      if (ending >= 0)
        break;
      state = read_bits(position + 2, 32);
      ts += 40'(read_bits(position + 34, 8 << head));
      part_ts[group].push_back(ts);
      part_state[group].push_back(state);
      position += 34 + (8 << head);
    end
    part_ending[group]     = ending;
    part_last_ts[group]    = ts;
    part_last_state[group] = state;
  endfunction

  // --------------------------------------------------------------------------
  // Reference of the display
  // --------------------------------------------------------------------------

  logic [63:0] part_slice [4][$];

  function automatic int timer_index(input int channel);
    if ((channel >> 1) < 32 - GLITCH_TIMERS)
      return channel >> 1;
    return 32 + channel;
  endfunction

  function automatic logic [63:0] slice_value(input logic [31:0] levels, input logic [31:0] edges,
                                              input logic [31:0] glitches);
    logic [63:0] value;
    for (int c = 0; c < 32; c++)
      value[2 * c +: 2] = glitches[c] ? 2'b11 : edges[c] ? 2'b10 : {1'b0, levels[c]};
    return value;
  endfunction

  function automatic void reference_slices(input int group, input logic [39:0] win_start, input int columns,
                                           input int decim, input logic [15:0] width);
    logic [31:0] levels   = '0;
    logic [31:0] edges    = '0;
    logic [31:0] glitches = '0;
    logic [39:0] timer_ts  [64];
    bit          timer_set [64];
    logic [39:0] before_ts  [64];
    bit          before_set [64];
    longint      column = 0;

    part_slice[group].delete();
    foreach (timer_set[k])
      timer_set[k] = 1'b0;

    for (int index = 0; index < part_ts[group].size(); index++) begin
      logic [39:0] ts     = part_ts[group][index];
      logic [31:0] state  = part_state[group][index];
      logic [39:0] offset = ts - win_start;
      logic [31:0] changed;
      longint      record_column;

      if (offset[39]) begin
        record_column = -1;
      end else begin
        record_column = longint'(offset >> decim);
        if (record_column >= columns)
          break;
      end
      while (column < record_column) begin
        part_slice[group].push_back(slice_value(levels, edges, glitches));
        column++;
        edges    = '0;
        glitches = '0;
      end

      if (index == 0) begin
        levels = state;
        continue;
      end

      changed    = levels ^ state;
      before_ts  = timer_ts;
      before_set = timer_set;
      for (int c = 0; c < 32; c++) begin
        if (changed[c]) begin
          int          k    = timer_index(c);
          logic [39:0] span = ts - before_ts[k];
          if (record_column >= 0) begin
            edges[c] = 1'b1;
            if (before_set[k] && span < 40'(width))
              glitches[c] = 1'b1;
          end
          timer_ts[k]  = ts;
          timer_set[k] = 1'b1;
        end
      end
      levels = state;
    end

    while (column < columns) begin
      part_slice[group].push_back(slice_value(levels, edges, glitches));
      column++;
      edges    = '0;
      glitches = '0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pass builder
  // --------------------------------------------------------------------------

  // Stored-word damage of a segment, armed by a DAMAGE step (op 6) before
  // its first beat. The port's injection reaches only word 0 of a beat, so
  // the other words and the odd banks are reached in the SRAM itself.
  fakeram_probe::damage_t damage_plan[$];
  int                     damage_plan_count [4];

  function automatic int queue_damage(input int group);
    int length = 4 * ((build_beats[group] > HALF_BEATS) ? HALF_BEATS : build_beats[group]);
    if (damage_plan_count[group] > 0)
      return damage_plan_count[group];
    for (int w = 0; w < length; w++) begin
      if (build_stored[group][w] != '0) begin
        damage_plan.push_back('{group, w, {1'b0, build_stored[group][w]}});
        damage_plan_count[group]++;
      end
    end
    return damage_plan_count[group];
  endfunction

  // Fill beats of the four open segments, interleaved by group. An armed
  // injection splits the fill so that it lands on word 0 of its beat.
  function automatic void queue_fills();
    int run = 0;
    int most = 0;
    foreach (build_beats[g])
      if (build_beats[g] > most)
        most = build_beats[g];
    for (int n = 0; n < most; n++) begin
      for (int g = 0; g < 4; g++) begin
        logic [311:0] line = '0;
        if (n >= build_beats[g])
          continue;
        if (n == 0 && queue_damage(g) > 0) begin
          if (run > 0)
            build_step({240'd0, 16'(run), 16'h0001});
          run = 0;
          build_step({240'd0, 16'(queue_damage(g)), 8'd0, 4'(g), 4'd6});
          damage_plan_count[g] = 0;
        end
        if (n < HALF_BEATS && build_inject[g][n] != 0) begin
          if (run > 0)
            build_step({240'd0, 16'(run), 16'h0001});
          run = 0;
          build_step({1'b0, build_inject[g][n], 200'd0, 4'(g), 4'd4});
        end
        for (int k = 0; k < 4; k++)
          line[56 * k +: 56] = (n < HALF_BEATS) ? build_words[g][4 * n + k] : 56'(random_next());
        if (n == 0)
          line[263:224] = build_base;
        if (n == build_beats[g] - 1) begin
          line[303:264] = build_ts[0];
          line[308]     = 1'b1;
        end
        line[305:304] = 2'(g);
        fill_mem[build_fill_lines] = line;
        build_fill_lines++;
        run++;
      end
    end
    if (run > 0)
      build_step({240'd0, 16'(run), 16'h0001});
  endfunction

  // Expected output of one pass, from the open segments and the end stamp.
  logic [191:0] built_pass   [$];
  logic [271:0] built_start  [$];
  logic [131:0] built_list   [$];
  logic [259:0] built_col    [$];
  int           built_counts [$];

  function automatic void expect_pass(input logic [1:0] mode, input logic [39:0] win_start, input int columns,
                                      input int decim, input logic [15:0] width, input logic [39:0] end_ts);
    logic [191:0] pass  = '0;
    logic [271:0] start = '0;
    int           heads [4] = '{0, 0, 0, 0};
    bit           ended [4] = '{0, 0, 0, 0};
    int           lines = 0;

    for (int g = 0; g < 4; g++) begin
      reference_part(g, build_base);
      reference_slices(g, win_start, columns, decim, width);
      pass[32 + g] = (part_ending[g] == ENDING_DOUBLE);
      pass[36 + g] = (part_ending[g] == ENDING_NONE);
      pass[64 + 32 * g +: 32] = {3'd0, part_ending[g] != ENDING_CODE, 3'd0, 9'(part_error_word[g]),
                                 16'(part_corrected[g])};
    end

    // listing: records by time, lowest group first, flagged last records in place
    if (mode[0]) begin
      forever begin
        int          chosen = -1;
        logic [39:0] chosen_ts;
        logic [39:0] ts;
        logic [31:0] state;
        logic [1:0]  flags;
        for (int g = 0; g < 4; g++)
          if (!ended[g] && heads[g] == part_ts[g].size() && part_ending[g] == ENDING_CODE)
            ended[g] = 1'b1;
        for (int g = 0; g < 4; g++) begin
          if (ended[g])
            continue;
          ts = (heads[g] < part_ts[g].size()) ? part_ts[g][heads[g]] : part_last_ts[g];
          if (chosen < 0 || (ts - chosen_ts) >= 40'h80_0000_0000) begin
            chosen    = g;
            chosen_ts = ts;
          end
        end
        if (chosen < 0)
          break;
        if (heads[chosen] < part_ts[chosen].size()) begin
          state = part_state[chosen][heads[chosen]];
          flags = 2'b00;
        end else begin
          state = part_last_state[chosen];
          flags = (part_ending[chosen] == ENDING_DOUBLE) ? 2'b01 : 2'b10;
          ended[chosen] = 1'b1;
        end
        built_list.push_back({4'd0, 51'd0, 1'b0, flags, 2'(chosen), state, chosen_ts});
        heads[chosen]++;
        lines++;
      end
      built_list.push_back({4'b0001, 51'd0, 1'b1, 4'd0, 32'd0, end_ts});
      lines++;
    end

    if (mode[1]) begin
      for (int j = 0; j < columns; j++)
        built_col.push_back({3'd0, (j % 256 == 255) || (j == columns - 1),
                             part_slice[3][j], part_slice[2][j], part_slice[1][j], part_slice[0][j]});
    end

    pass[15:0]  = 16'(lines);
    pass[31:16] = mode[1] ? 16'(columns) : 16'd0;
    built_pass.push_back(pass);

    start[3:0]    = 4'd2;
    start[8]      = 1'b1;
    start[15:12]  = {2'd0, mode};
    start[47:32]  = 16'(columns);
    start[52:48]  = 5'(decim);
    start[71:56]  = width;
    start[111:72] = win_start;
    built_start.push_back(start);
  endfunction

  // Closes the open segments: queues their fill and their expected pass.
  // The smallest decimation that shows every record of the pass is used.
  function automatic void close_pass(input logic [1:0] mode, input int columns, input logic [15:0] width);
    logic [39:0] end_ts = build_base;
    logic [39:0] span;
    int          decim = 0;
    for (int g = 0; g < 4; g++)
      if (build_ts[g] - end_ts < 40'h80_0000_0000)
        end_ts = build_ts[g];
    end_ts += 40'd1;
    for (int g = 0; g < 4; g++)
      build_ts[g] = end_ts;
    span = end_ts - build_base;
    while ((span >> decim) >= 40'(columns))
      decim++;
    queue_fills();
    expect_pass(mode, build_base, columns, decim, width, end_ts);
  endfunction

  // Starts the queued passes one after the other. Every group holds one
  // full half per queued pass, half 0 first.
  function automatic void start_passes();
    int count = built_start.size();
    for (int p = 0; p < count; p++) begin
      logic [271:0] start = built_start.pop_front();
      logic [191:0] pass  = built_pass.pop_front();
      start[127:112] = (count == 2 && p == 0) ? 16'hAAAA : (count == 2) ? 16'h8888 : 16'h2222;
      build_step(start);
      pass_mem[build_passes] = pass;
      build_passes++;
      build_step({268'd0, 4'd5});
    end
    while (built_list.size() > 0) begin
      list_mem[build_list_lines] = built_list.pop_front();
      build_list_lines++;
    end
    while (built_col.size() > 0) begin
      col_mem[build_col_lines] = built_col.pop_front();
      build_col_lines++;
    end
  endfunction

  task automatic run_built(input string name);
    build_close();
    fresh_core();
    run_steps(name);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic power_up();
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    stretch_budget = 1;
    wait_cycles(12);
    #(0.3 * period_ns);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_out();
    wait_reg_out();
    wait_cycles(8);
    stretch_budget = 0;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-up");
  endtask

  task automatic run_cases(input string names[$]);
    foreach (names[i]) begin
      fresh_core();
      run_case(names[i]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real largest;
    real mean;
    int  records;
    int  columns;

    run_cases('{"workload_listing", "workload_display"});

    records = listing_rate("workload_listing");
    columns = column_rate("workload_display");
    listing_gaps("workload_listing", largest, mean);
    $display("FIGURE listing_records_per_kcycle %0d", records);
    $display("FIGURE columns_per_kcycle %0d", columns);
    $display("FIGURE interleaved_latency_mean %0.2f", mean);
    if (records < 1000 || columns < 1000)
      fail($sformatf("workload at %0d records and %0d columns per kcycle", records, columns));
  endtask

  // --------------------------------------------------------------------------
  // Review findings and register map
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [11:0] unmapped [6] = '{12'h02C, 12'h03C, 12'h048, 12'h07C, 12'h100, 12'hFFC};

    fresh_core();
    reg_expect(ADDR_ID,         32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(12'h003,         32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    reg_write(ADDR_WIN_LO,  32'h1122_3344);
    reg_write(ADDR_WIN_LO,  32'hAABB_CCDD, 4'b0101);
    reg_expect(ADDR_WIN_LO,     32'hFFFF_FFFF, 32'h11BB_33DD, "WIN_LO after a partial write");
    reg_write(ADDR_WIN_HI,  32'hFFFF_FFA5);
    reg_expect(ADDR_WIN_HI,     32'h0000_00FF, 32'h0000_00A5, "WIN_HI");
    reg_write(ADDR_COLUMNS, 32'hFFFF_1234);
    reg_expect(ADDR_COLUMNS,    32'h0000_FFFF, 32'h0000_1234, "COLUMNS");
    reg_write(ADDR_DECIM,   32'hFFFF_FFF5);
    reg_expect(ADDR_DECIM,      32'h0000_001F, 32'h0000_0015, "DECIM");
    reg_write(ADDR_GLITCH,  32'h0000_BEEF);
    reg_expect(ADDR_GLITCH,     32'h0000_FFFF, 32'h0000_BEEF, "GLITCH");
    reg_write(ADDR_MODE,    32'h0000_0002);
    reg_expect(ADDR_MODE,       32'h0000_0003, 32'h0000_0002, "MODE");
    reg_write(ADDR_INJ_LO,  32'hDEAD_BEEF);
    reg_expect(ADDR_INJ_LO,     32'hFFFF_FFFF, 32'hDEAD_BEEF, "INJ_LO");
    reg_write(ADDR_INJ_HI,  32'h1234_5678);
    reg_expect(ADDR_INJ_HI,     32'h7FFF_FFFF, 32'h1234_5678, "INJ_HI");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0155);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_03FF, 32'h0000_0155, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, irq_enable_value);

    // unmapped addresses and write-only commands
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    reg_expect(ADDR_CTRL,     32'hFFFF_FFFF, 32'h0, "CTRL");
    reg_expect(ADDR_INJ_CTRL, 32'hFFFF_FFFF, 32'h0, "INJ_CTRL");

    // a START with no full half is refused, and only with byte 0 strobed
    reg_write(ADDR_IRQ_STATUS, 32'h3FF);
    reg_write(ADDR_CTRL, 32'h0000_0001, 4'b1110);
    reg_expect(ADDR_STATUS,     32'h0000_0007, 32'h0, "START without byte 0 strobed");
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_03FF, 32'h0, "IRQ_STATUS after an ignored START");
    reg_write(ADDR_CTRL, 32'h0000_0001, 4'b0001);
    reg_expect(ADDR_STATUS,     32'h0000_0007, 32'h4, "START with no full half");
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_03FF, 32'h2, "IRQ_STATUS after a refused START");
    repeat (2)
      @(posedge clk_reg_out);
    if (!irq)
      fail("irq low with IRQ_STATUS.CMD_ERROR enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0001);
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_03FF, 32'h2, "IRQ_STATUS after clearing another bit");
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0002);
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_03FF, 32'h0, "IRQ_STATUS after clearing CMD_ERROR");
    repeat (2)
      @(posedge clk_reg_out);
    if (irq)
      fail("irq high with IRQ_STATUS clear");

    // an injection is armed only with byte 0 strobed
    reg_write(ADDR_INJ_CTRL, 32'h0000_0100, 4'b0010);
    reg_expect(ADDR_STATUS, 32'h0000_0008, 32'h0, "INJ_CTRL without byte 0 strobed");
    reg_write(ADDR_INJ_CTRL, 32'h0000_0102, 4'b0011);
    reg_expect(ADDR_STATUS, 32'h0000_0008, 32'h8, "INJ_CTRL armed");
  endtask

  task automatic test_findings();
    real largest;
    real mean;

    test_registers();
    run_cases('{"r1_pingpong"});
    check_pingpong();
    run_cases('{"r2_dense_sparse", "r2_unequal", "r11_glitch_pair", "r12_wrap",
                "c2_one_beat", "c4_quiet_channel", "c5_drop", "r8_single_group"});
    latency_stream();

    listing_gaps("r8_single_group", largest, mean);
    $display("FIGURE unheld_latency_max %0d", int'($ceil(largest - 0.001)));
    check_unheld("r8_single_group");
    if (latency_judged == 0)
      fail("no listing record judged against the latency bound");
  endtask

  // One group streams while the others hold the end code alone, so that no
  // record is held. Runs of 42-bit records keep the window as full as the
  // read-ahead allows, which gives the longest wait in it.
  task automatic latency_stream();
    logic [31:0] state = random_next();

    build_open();
    build_base = 40'h00_6800_0000;
    for (int g = 0; g < 4; g++) begin
      segment_open(g, build_base);
      if (g != 1) begin
        put_end(g);
        segment_close(g, 0);
      end
    end
    put_record(1, 2'b00, state, 32'd0);
    for (int n = 0; n < 360; n++) begin
      state ^= random_next() & random_next();
      if ((n / 40) % 3 == 2)
        put_random_record(1, state);
      else
        put_record(1, 2'b00, state, 32'(random_below(200)));
    end
    put_end(1);
    segment_close(1, 0);
    close_pass(2'b01, 64, 16'd0);
    start_passes();
    hold_free_pass = 1'b1;
    run_built("latency_stream");
    hold_free_pass = 1'b0;
  endtask

  // The third segments are sent while the first pass reads. Until that pass
  // ends, a group's beats may only wait in the router's input register, its
  // one-beat buffer for the group and the group's two-beat input buffer.
  // The ready output is a flop, so the router must take a beat before it can
  // see that the beat's group is blocked.
  task automatic check_pingpong();
    realtime pass_end;
    int      early [4] = '{0, 0, 0, 0};
    int      pass  = -1;

    for (int p = pass_case.size() - 1; p >= 0; p--)
      if (pass_case[p] == "r1_pingpong")
        pass = p;
    if (pass < 0 || fill_count.size() < 3) begin
      fail("r1_pingpong: first pass or third fill step missing");
      return;
    end
    pass_end = u_list.beat_time[pass_list_first[pass] + pass_list_count[pass] - 1];

    for (int i = 0; i < fill_count[2]; i++) begin
      int group = int'(fill_mem[fill_first_line[2] + i][305:304]);
      if (u_fill.accept_time[fill_first_accept[2] + i] < pass_end)
        early[group]++;
    end
    for (int g = 0; g < 4; g++)
      if (early[g] > 4)
        fail($sformatf("r1_pingpong: %0d beats of group %0d's third segment taken before the first pass ended",
                       early[g], g));
    if (fill_done[2] < pass_end)
      fail("r1_pingpong: third segments all taken before the first pass ended");
    $display("r1_pingpong: third-segment beats taken before the first pass ended, per group: %0d %0d %0d %0d",
             early[0], early[1], early[2], early[3]);
  endtask

  // Once the other groups have ended, a beat of the streaming group must
  // follow the one before within the latency bound.
  task automatic check_unheld(input string name);
    for (int p = 0; p < pass_case.size(); p++) begin
      if (pass_case[p] == name) begin
        for (int i = 5; i < pass_list_count[p]; i++) begin
          int  index = pass_list_first[p] + i;
          real gap   = span_cycles(u_list.beat_time[index - 1], u_list.beat_time[index]);
          if (gap > UNHELD_GAP_LIMIT + 0.001)
            fail($sformatf("case %s: listing beat %0d came %0.1f cycles after the one before", name, i, gap));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Error detection
  // --------------------------------------------------------------------------

  task automatic test_ecc();
    irq_enable_value = 32'h3FC;
    run_cases('{"r3_single", "r3_ded_endword", "r3_ded_header", "r3_noend"});
    stored_errors();
    irq_enable_value = 32'h3FF;
  endtask

  // Errors that the port cannot inject, put into the stored words: a single
  // error in every word of both banks of half 0, then double errors in odd
  // and even words of half 1. Group 3's double error is in word 2, which
  // enters the window in the second read cycle of the pass while the slot
  // above it is still empty. Group 3's segment opens with a 66-bit record,
  // so the unpacker pops word 0 in that same cycle and word 2 lands one
  // slot lower. That cycle is fixed by the pass start alone, whatever the
  // register-access timing and the listing backpressure.
  task automatic stored_errors();
    int double_word [4] = '{9, 14, 3, 2};

    build_open();
    build_base = 40'h00_3800_0000;
    for (int g = 0; g < 4; g++) begin
      segment_open(g, build_base);
      fill_to_end(g, 20);
      for (int w = 0; w < 80; w++)
        build_stored[g][w] = 63'd1 << ((5 * w + 17 * g) % 63);
    end
    close_pass(2'b11, 160, 16'd30);

    build_base = 40'h00_3900_0000;
    for (int g = 0; g < 4; g++) begin
      segment_open(g, build_base);
      if (g == 3)
        put_record(g, 2'b10, random_next(), 32'd0);
      fill_to_end(g, 8);
      for (int w = 0; w < double_word[g]; w++)
        build_stored[g][w] = 63'd1 << ((3 * w + 5 * g) % 63);
      build_stored[g][double_word[g]] = (63'd1 << (11 + g)) | (63'd1 << (40 + 2 * g));
    end
    close_pass(2'b11, 64, 16'd30);
    start_passes();
    run_built("stored_errors");
  endtask

  // --------------------------------------------------------------------------
  // Backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    u_list.set_ready(random_next(), 30 + random_below(50));
    u_col.set_ready(random_next(), 30 + random_below(50));
    u_fill.set_gaps(random_next(), 10 + random_below(40));
    u_axil.set_timing(random_next(), 20 + random_below(40));
    case (seed % 3)
      1:       run_cases('{"workload_listing", "r12_wrap", "c5_drop", "r3_ded_header"});
      2:       run_cases('{"workload_display", "r2_dense_sparse", "r11_glitch_pair", "r3_noend"});
      default: run_cases('{"r1_pingpong", "r3_single", "r3_ded_endword", "c4_quiet_channel", "r8_single_group"});
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // --------------------------------------------------------------------------

  typedef enum int {FILL_BEATS, LIST_BEATS, COL_BEATS} traffic_t;

  function automatic int traffic_count(input traffic_t kind);
    case (kind)
      FILL_BEATS: return u_fill.accepted;
      LIST_BEATS: return u_list.beats;
      default:    return u_col.beats;
    endcase
  endfunction

  // Starts a case and returns once the given traffic has moved.
  task automatic start_traffic(input string name, input traffic_t kind, input int count);
    int     base;
    longint start = cycle;
    fresh_core();
    base = traffic_count(kind);
    fork
      run_case(name);
    join_none
    @(posedge clk);
    while (traffic_count(kind) < base + count && case_busy && cycle - start < PASS_TIMEOUT)
      @(posedge clk);
    if (traffic_count(kind) < base + count)
      fail($sformatf("case %s: traffic for the reset did not come", name));
  endtask

  task automatic test_resets_mid();
    real fractions [4] = '{0.15, 0.4, 0.65, 0.9};

    for (int i = 0; i < 4; i++) begin
      // core reset while fill beats stream
      start_traffic("workload_listing", FILL_BEATS, 20 + 37 * i);
      wait_fraction(fractions[i]);
      core_reset(CORE_RESET_CYCLES + 3 * i, i);
      run_case("c2_one_beat");

      // core reset while listing beats stream and STATUS is polled
      start_traffic("r2_dense_sparse", LIST_BEATS, 10 + 13 * i);
      wait_fraction(fractions[3 - i]);
      core_reset(CORE_RESET_CYCLES, (i + 1) % 4);

      // core reset while columns stream
      start_traffic("workload_display", COL_BEATS, 30 + 100 * i);
      wait_fraction(fractions[i]);
      core_reset(CORE_RESET_CYCLES + i, (i + 2) % 4);
      run_case("c4_quiet_channel");

      // register reset while a pass streams and a register write is open;
      // the pass must go on untouched
      start_traffic("r2_dense_sparse", LIST_BEATS, 8 + 11 * i);
      fork
        reg_write(ADDR_INJ_LO, 32'h0000_0007);
      join_none
      @(posedge clk_reg_out);
      wait_fraction(fractions[i]);
      reg_reset(REG_RESET_CYCLES + 2 * i);
      while (case_busy)
        @(posedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Minimum-length resets from a random state
  // --------------------------------------------------------------------------

  task automatic test_resets_min();
    int core_side [2] = core_release_side;
    int reg_side  [2] = reg_release_side;

    for (int parity = 0; parity < 2; parity++) begin
      // core alone, released with a core-backed access open
      random_traffic(300 + random_below(400));
      align_release(CORE_RESET_CYCLES, parity);
      core_reset(CORE_RESET_CYCLES, random_below(4));
      run_case("c2_one_beat");

      // register alone, then the core to clear the random state
      random_traffic(300 + random_below(400));
      align_release(REG_RESET_CYCLES, parity);
      reg_reset(REG_RESET_CYCLES);
      align_release(CORE_RESET_CYCLES, 1 - parity);
      core_reset(CORE_RESET_CYCLES, random_below(4));
      run_case("r12_wrap");

      // both together
      random_traffic(300 + random_below(400));
      align_release(JOINT_RESET_CYCLES, parity);
      joint_reset(JOINT_RESET_CYCLES, random_below(4));
      run_case("c4_quiet_channel");

      // both, the register reset asserted first and held longer
      random_traffic(200 + random_below(200));
      wait_fraction(0.55);
      reg_rst_n = 1'b0;
      wait_cycles(3);
      align_release(JOINT_RESET_CYCLES, 1 - parity);
      joint_reset(JOINT_RESET_CYCLES, random_below(4));
      run_case("c2_one_beat");
    end

    // both sides of the register clock must have been covered
    for (int side = 0; side < 2; side++)
      if (core_release_side[side] == core_side[side] || reg_release_side[side] == reg_side[side])
        fail($sformatf("no core and register reset released %s a clk_reg_out edge",
                       (side == 0) ? "on" : "between"));
    $display("releases on and between clk_reg_out edges: core %0d and %0d, register %0d and %0d",
             core_release_side[0] - core_side[0], core_release_side[1] - core_side[1],
             reg_release_side[0] - reg_side[0], reg_release_side[1] - reg_side[1]);
  endtask

  // --------------------------------------------------------------------------
  // Register reset alone, released on and between clk_reg edges
  // --------------------------------------------------------------------------

  // A write of GLITCH and a read of ID, both driven just after the next
  // clk_reg edge. Completion times count from that edge, and are negative if
  // an access did not complete.
  task automatic paired_access(input logic [31:0] value, output realtime offer_edge,
                               output realtime write_span, output realtime read_span);
    logic [31:0] id         = '0;
    bit          write_done = 1'b0;
    bit          read_done  = 1'b0;
    realtime     write_time = -1.0;
    realtime     read_time  = -1.0;
    longint      start;

    fork
      begin
        u_axil.write(ADDR_GLITCH, value, 4'hF, write_done);
        write_time = $realtime;
      end
      begin
        u_axil.read(ADDR_ID, id, read_done);
        read_time = $realtime;
      end
    join_none
    @(posedge clk_reg_out);
    offer_edge = $realtime;

    start = cycle;
    while ((write_time < 0.0 || read_time < 0.0) && cycle - start < 200)
      @(posedge clk);
    write_span = (write_time < 0.0) ? -1.0 : write_time - offer_edge;
    read_span  = (read_time < 0.0)  ? -1.0 : read_time - offer_edge;
    if (read_time >= 0.0 && id != ID_VALUE)
      fail($sformatf("ID reads %h", id));
  endtask

  // The register flops leave reset at Er, so an access offered in the first
  // clk_reg cycle after Er must complete exactly as fast as one from idle.
  task automatic test_reg_release();
    int      reg_side [2] = reg_release_side;
    realtime idle_edge;
    realtime idle_write;
    realtime idle_read;

    wait_cycles(4);
    paired_access(32'h0000_BEEF, idle_edge, idle_write, idle_read);
    if (idle_write < 0.0 || idle_read < 0.0)
      fail("GLITCH write or ID read from idle not completed");

    for (int parity = 0; parity < 2; parity++) begin
      logic [31:0] value  = 32'h0000_5A00 + 32'(parity);
      int          phase  = reg_rise_parity;
      int          waited = 0;
      realtime     offer_edge;
      realtime     write_span;
      realtime     read_span;

      align_release(REG_RESET_CYCLES, parity);
      reg_rst_n = 1'b0;
      #(REG_RESET_CYCLES * period_ns);
      reg_rst_n = 1'b1;

      // start half a cycle before Er
      do begin
        @(negedge clk);
        #(0.1 * period_ns);
        waited++;
      end while (!(reg_in_reset && !reg_level_held && reg_rise != last_clk_edge) && waited < 40);
      if (waited >= 40) begin
        fail($sformatf("register reset %0d: no release seen on clk_reg", parity));
        continue;
      end

      paired_access(value, offer_edge, write_span, read_span);
      if (offer_edge != reg_release)
        fail($sformatf("register reset %0d: accesses offered after the clk_reg edge at %0.1f ns, release seen at %0.1f ns",
                       parity, offer_edge, reg_release));
      if (write_span < 0.0 || read_span < 0.0)
        fail($sformatf("register reset %0d: access offered in the first clk_reg cycle after the release not completed", parity));
      else if (!near(write_span, idle_write) || !near(read_span, idle_read))
        fail($sformatf("register reset %0d: first write and read took %0.1f and %0.1f ns, from idle %0.1f and %0.1f ns",
                       parity, write_span, read_span, idle_write, idle_read));
      else
        $display("register reset %0d: first write and read took %0.1f and %0.1f ns after the release, as from idle",
                 parity, write_span, read_span);
      reg_expect(ADDR_GLITCH, 32'h0000_FFFF, value, "GLITCH written in the first clk_reg cycle after the release");

      if (reg_rise_parity != phase)
        fail($sformatf("register reset %0d: clk_reg_out moved to the other clk edge", parity));
    end

    for (int side = 0; side < 2; side++)
      if (reg_release_side[side] == reg_side[side])
        fail($sformatf("no register reset released %s a clk_reg_out edge", (side == 0) ? "on" : "between"));
    $display("register releases on and between clk_reg_out edges: %0d and %0d",
             reg_release_side[0] - reg_side[0], reg_release_side[1] - reg_side[1]);
  endtask

  // --------------------------------------------------------------------------
  // Register accesses held through a core reset
  // --------------------------------------------------------------------------

  bit          r7_stop        = 1'b0;
  bit          r7_running     = 1'b0;
  int          r7_writes      = 0;
  int          r7_reads       = 0;
  int          r7_reads_wait  = 0;
  realtime     r7_first_write = 0.0;
  realtime     r7_first_read  = 0.0;
  logic [31:0] r7_status      = '0;

  // START offered in every register cycle until a pass runs. After the
  // first completes, it waits for one STATUS read issued after it, so that
  // the effect of the held write alone can be seen.
  task automatic r7_writer();
    bit done;
    while (!r7_stop && !r7_running) begin
      u_axil.write(ADDR_CTRL, 32'h1, 4'hF, done);
      if (done)
        r7_writes++;
      if (done && r7_writes == 1) begin
        r7_first_write = $realtime;
        r7_reads_wait  = r7_reads + 2;
        while (r7_reads < r7_reads_wait && !r7_stop)
          @(posedge clk_reg_out);
      end
    end
  endtask

  task automatic r7_reader();
    bit          done;
    logic [31:0] status;
    while (!r7_stop) begin
      u_axil.read(ADDR_STATUS, status, done);
      if (done) begin
        r7_reads++;
        if (r7_reads == 1)
          r7_first_read = $realtime;
        if (r7_writes > 0 && r7_reads == r7_reads_wait)
          r7_status = status;
        if (status[0] || status[1])
          r7_running = 1'b1;
      end
    end
  endtask

  task automatic test_r7();
    logic [271:0] step;
    realtime      fall;
    longint       start;

    fresh_core();
    load_case("c2_one_beat");
    reg_write(ADDR_IRQ_STATUS, 32'h3FF);
    reg_write(ADDR_IRQ_ENABLE, irq_enable_value);

    // program the pass of the case, then hold the core in reset
    for (int i = 0; i < size_mem[1]; i++)
      if (step_mem[i][3:0] == 4'd2 && step_mem[i][8])
        step = step_mem[i];
    reg_write(ADDR_MODE,    {28'd0, step[15:12]});
    reg_write(ADDR_WIN_LO,  step[103:72]);
    reg_write(ADDR_WIN_HI,  {24'd0, step[111:104]});
    reg_write(ADDR_COLUMNS, {16'd0, step[47:32]});
    reg_write(ADDR_DECIM,   {27'd0, step[52:48]});
    reg_write(ADDR_GLITCH,  {16'd0, step[71:56]});
    for (int i = 0; i < pass_mem[0][15:0]; i++)
      u_list.expect_beat(list_mem[i][127:0], list_mem[i][128]);
    for (int i = 0; i < pass_mem[0][31:16]; i++)
      u_col.expect_beat(col_mem[i][255:0], col_mem[i][256]);

    wait_fraction(0.45);
    rst_n = 1'b0;
    fall  = $realtime;
    while (!core_in_reset)
      @(posedge clk);

    r7_stop = 1'b0;
    fork
      r7_writer();
      r7_reader();
    join_none

    #(fall + CORE_RESET_CYCLES * period_ns - $realtime);
    rst_n = 1'b1;
    wait_core_out();

    start = cycle;
    while ((r7_writes == 0 || r7_reads == 0) && cycle - start < 200)
      @(posedge clk);
    if (r7_writes == 0 || r7_reads == 0)
      fail("START write or STATUS read held in the core reset did not complete");
    else if (r7_first_write < core_release || r7_first_read < core_release)
      fail("START write or STATUS read completed while the core was in reset");
    else
      $display("r7: held START done %0.1f ns and STATUS read %0.1f ns after the core reset ended",
               r7_first_write - core_release, r7_first_read - core_release);

    // the held START acts on an engine with no full half and is refused
    while (r7_reads < r7_reads_wait && cycle - start < 400)
      @(posedge clk);
    if (!r7_status[2])
      fail($sformatf("held START left STATUS %h, expected CMD_ERROR", r7_status));

    // a later START of the stream starts the pass once the halves are full
    fill_pos = 0;
    for (int i = 0; i < size_mem[1]; i++)
      if (step_mem[i][3:0] == 4'd1)
        step_fill(int'(step_mem[i][31:16]));
    start = cycle;
    while (!r7_running && cycle - start < POLL_TIMEOUT)
      @(posedge clk);
    if (!r7_running)
      fail("no pass started by the START writes after the core reset");

    start = cycle;
    while ((u_list.pending() != 0 || u_col.pending() != 0) && cycle - start < PASS_TIMEOUT)
      @(posedge clk);
    r7_stop = 1'b1;
    wait_cycles(40);
    reg_expect(ADDR_STATUS,     32'h0000_0003, 32'h0000_0002, "pass started after the core reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001, "PASS_DONE after the core reset");
    if (u_list.pending() != 0 || u_col.pending() != 0)
      fail($sformatf("pass after the core reset: %0d listing and %0d column beats missing",
                     u_list.pending(), u_col.pending()));
  endtask

  // --------------------------------------------------------------------------
  // Commands with a read outstanding
  // --------------------------------------------------------------------------

  // When a write and a read arrive together, the read returns exactly the
  // old or the new value, and a read taken after the write's response
  // returns the new value (Agate-RDX interface, section 2.2). So the STATUS
  // fields that one command changes move together, and so do the group
  // registers that an accepted START clears (section 4). Reads run back to
  // back around each command, one every four clk_reg cycles, and each kind
  // of command is offered in all four phases of that loop, so that over its
  // four runs a read is taken at every clk_reg edge between the command's
  // acceptance and the status that shows all of it.
  localparam int RACE_PHASES = 4;
  localparam int RACE_TRAIL  = 3;

  bit          race_on = 1'b0;
  realtime     race_aw = -1.0;
  realtime     race_b  = -1.0;
  realtime     race_ar   [$];
  logic [11:0] race_addr [$];
  realtime     race_r    [$];
  logic [31:0] race_data [$];

  always @(posedge clk_reg_out) begin
    if (race_on) begin
      if (s_axil_awvalid && s_axil_awready)
        race_aw = $realtime;
      if (s_axil_bvalid && s_axil_bready)
        race_b = $realtime;
      if (s_axil_arvalid && s_axil_arready) begin
        race_ar.push_back($realtime);
        race_addr.push_back({s_axil_araddr[11:2], 2'b00});
      end
      if (s_axil_rvalid && s_axil_rready) begin
        race_r.push_back($realtime);
        race_data.push_back(s_axil_rdata);
      end
    end
  end

  function automatic int race_reads_after(input realtime at);
    int count = 0;
    foreach (race_ar[i])
      if (race_ar[i] > at)
        count++;
    return count;
  endfunction

  // Offers the command lead clk_reg cycles after the first read is offered,
  // reads the addresses in turn until RACE_TRAIL rounds of them have been
  // taken after the write's response, then judges every value read.
  task automatic command_race(input string what, input logic [11:0] cmd_addr, input logic [31:0] cmd_data,
                              input logic [11:0] addrs [$], input logic [31:0] olds [$],
                              input logic [31:0] news [$], input int lead);
    bit stop        = 1'b0;
    bit seen_new [$];
    int outstanding = 0;
    int old_count   = 0;
    int new_count   = 0;

    race_ar.delete();
    race_addr.delete();
    race_r.delete();
    race_data.delete();
    race_aw = -1.0;
    race_b  = -1.0;
    race_on = 1'b1;
    fork
      begin
        int          turn = 0;
        logic [31:0] data;
        bit          done;
        while (!stop) begin
          u_axil.read(addrs[turn % addrs.size()], data, done);
          turn++;
        end
      end
      begin
        bit done;
        repeat (lead)
          @(posedge clk_reg_out);
        u_axil.write(cmd_addr, cmd_data, 4'hF, done);
        while (race_reads_after(race_b) < RACE_TRAIL * addrs.size())
          @(posedge clk_reg_out);
        stop = 1'b1;
      end
    join
    race_on = 1'b0;

    foreach (addrs[k])
      seen_new.push_back(1'b0);
    if (race_r.size() != race_ar.size())
      fail($sformatf("commands: %s: %0d reads taken and %0d answered", what, race_ar.size(), race_r.size()));
    for (int j = 0; j < race_r.size() && j < race_ar.size(); j++) begin
      int          k     = 0;
      logic [31:0] value = race_data[j];
      string       read;
      while (k < addrs.size() - 1 && addrs[k] != race_addr[j])
        k++;
      if (race_ar[j] > race_b)
        read = $sformatf("%0.1f ns after", race_ar[j] - race_b);
      else if (race_ar[j] < race_b)
        read = $sformatf("%0.1f ns before", race_b - race_ar[j]);
      else
        read = "at";
      read = $sformatf("%s: read %0d of 0x%03h taken %s the write's response", what, j, race_addr[j], read);
      if (race_ar[j] <= race_b && race_r[j] >= race_aw)
        outstanding++;
      if (value == olds[k])
        old_count++;
      else if (value == news[k])
        new_count++;
      if (value != olds[k] && value != news[k])
        fail($sformatf("commands: %s returned %h, neither the old value %h nor the new %h",
                       read, value, olds[k], news[k]));
      else if (race_ar[j] > race_b && value != news[k])
        fail($sformatf("commands: %s returned the old value %h, expected the new %h", read, value, news[k]));
      else if (race_r[j] < race_aw && value != olds[k])
        fail($sformatf("commands: %s returned the new value %h before the write was taken", read, value));
      else if (seen_new[k] && value != news[k])
        fail($sformatf("commands: %s returned the old value %h after a read of it returned the new %h",
                       read, value, news[k]));
      if (value == news[k] && value != olds[k])
        seen_new[k] = 1'b1;
    end
    if (outstanding == 0)
      fail($sformatf("commands: %s: no read outstanding together with the write", what));
    $display("commands: %s offered %0d clk_reg cycles after the first read: %0d reads, %0d outstanding with the write, %0d old and %0d new values",
             what, lead, race_r.size(), outstanding, old_count, new_count);
  endtask

  // A group holds one full half and no other half in use.
  function automatic bit one_full_half(input logic [31:0] status, input int group);
    return full_halves(status[23:8], group) == 1 && (status[8 + 4 * group +: 4] & 4'b0101) == 0;
  endfunction

  // STATUS after an accepted command, from STATUS before it. Wherever a
  // START or DROP is judged, a group holds at most one full half, which is
  // then its oldest.
  function automatic logic [31:0] status_after(input string command, input logic [31:0] old, input int group);
    logic [31:0] value = old;
    if (command == "START") begin
      value[2:0] = 3'b001;
      for (int g = 0; g < 4; g++)
        for (int h = 0; h < 2; h++)
          if (old[8 + 4 * g + 2 * h +: 2] == 2'b10)
            value[8 + 4 * g + 2 * h +: 2] = 2'b11;
    end else if (command == "DROP") begin
      value[2] = 1'b0;
      for (int h = 0; h < 2; h++)
        if (old[8 + 4 * group + 2 * h +: 2] == 2'b10)
          value[8 + 4 * group + 2 * h +: 2] = 2'b00;
    end else begin
      value[3] = 1'b1;
    end
    return value;
  endfunction

  // A refused command sets CMD_ERROR and changes nothing else (Agate-RDX
  // interface, section 4.1). Gives STATUS after it.
  task automatic refuse_command(input logic [31:0] ctrl, input string what, output logic [31:0] status);
    logic [31:0] prior;
    reg_read(ADDR_STATUS, prior);
    reg_write(ADDR_CTRL, ctrl);
    reg_read(ADDR_STATUS, status);
    if (status != (prior | 32'h4))
      fail($sformatf("commands: refused %s moved STATUS from %h to %h, expected %h",
                     what, prior, status, prior | 32'h4));
  endtask

  // ARM and DROP, then passes whose START is raced by reads of STATUS and,
  // after a pass with errors, of the group registers. Every second pass ends
  // group 2 without an end code, 32 words long, and corrects a word in every
  // group, so that the START of the next pass must clear CORRECTED and
  // ERRWORD.
  task automatic test_commands();
    logic [11:0] addrs [$];
    logic [31:0] olds  [$];
    logic [31:0] news  [$];
    logic [31:0] status;
    logic [31:0] value;
    int          first = random_below(4);

    fresh_core();
    case_name = "commands";
    reg_write(ADDR_IRQ_STATUS, 32'h3FF);
    reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
    reg_write(ADDR_INJ_LO, 32'h0);
    reg_write(ADDR_INJ_HI, 32'h0);

    // An ARM of an empty mask sets INJ_PENDING alone. A probe segment takes
    // the injection and fills a half, and a refused DROP sets CMD_ERROR, so
    // that the DROP of the probe clears CMD_ERROR and frees the half at once.
    for (int p = 0; p < RACE_PHASES; p++) begin
      int     group = (first + p) % 4;
      longint start;

      reg_read(ADDR_STATUS, status);
      if (status != 32'h0)
        fail($sformatf("commands: STATUS %h before ARM of group %0d, expected 0", status, group));
      addrs = '{ADDR_STATUS};
      olds  = '{status};
      news  = '{status_after("ARM", status, group)};
      command_race($sformatf("ARM of group %0d", group), ADDR_INJ_CTRL, {23'd0, 1'b1, 6'd0, 2'(group)},
                   addrs, olds, news, 2 + p);

      push_probe(group);
      start = cycle;
      reg_read(ADDR_STATUS, status);
      while (!(status[7:0] == 8'h0 && one_full_half(status, group) &&
               (status[23:8] & ~(16'hF << (4 * group))) == 16'h0) && cycle - start < POLL_TIMEOUT)
        reg_read(ADDR_STATUS, status);
      if (cycle - start >= POLL_TIMEOUT)
        fail($sformatf("commands: STATUS %h after a probe segment to group %0d", status, group));

      refuse_command({26'd0, 2'((group + 1) % 4), 4'b0010}, "DROP of a group with no full half", value);
      addrs = '{ADDR_STATUS};
      olds  = '{value};
      news  = '{status_after("DROP", value, group)};
      command_race($sformatf("DROP of group %0d", group), ADDR_CTRL, {26'd0, 2'(group), 4'b0010},
                   addrs, olds, news, 2 + (p + 2) % RACE_PHASES);
    end

    for (int p = 0; p < 2 * RACE_PHASES; p++) begin
      bit           errors = (p % 2 == 0);
      logic [271:0] start;
      logic [131:0] line;

      build_open();
      build_base = 40'h00_9000_0000 + (40'(p) << 24);
      for (int g = 0; g < 4; g++) begin
        segment_open(g, build_base);
        if (errors && g == 2)
          fill_past_end(g, 8);
        else
          fill_to_end(g, 6 + random_below(4));
        if (errors)
          build_inject[g][0] = 63'd1 << random_below(63);
      end
      close_pass(2'b01, 16, 16'd0);
      build_close();
      run_steps($sformatf("commands_%0d", p));
      if (case_abort)
        break;

      // Once the last beats are written, MODE zero refuses a START, which
      // sets CMD_ERROR. Then the pass is programmed and the listing held, so
      // that the pass runs on.
      begin
        longint waited = cycle;
        bit     full;
        do begin
          reg_read(ADDR_STATUS, status);
          full = 1'b1;
          for (int g = 0; g < 4; g++)
            full &= one_full_half(status, g);
        end while (!full && cycle - waited < POLL_TIMEOUT);
        if (!full)
          fail($sformatf("commands pass %0d: STATUS %h before START, expected one full half in each group", p, status));
      end
      reg_write(ADDR_MODE, 32'h0);
      refuse_command(32'h1, "START with MODE zero", value);
      start = built_start.pop_front();
      reg_write(ADDR_MODE,    {28'd0, start[15:12]});
      reg_write(ADDR_WIN_LO,  start[103:72]);
      reg_write(ADDR_WIN_HI,  {24'd0, start[111:104]});
      reg_write(ADDR_COLUMNS, {16'd0, start[47:32]});
      reg_write(ADDR_DECIM,   {27'd0, start[52:48]});
      reg_write(ADDR_GLITCH,  {16'd0, start[71:56]});
      pass_mem[0] = built_pass.pop_front();
      pass_pos    = 1;
      while (built_list.size() > 0) begin
        line = built_list.pop_front();
        u_list.expect_beat(line[127:0], line[128]);
      end
      built_col.delete();
      u_list.set_ready(random_next(), 0);

      addrs = '{ADDR_STATUS};
      olds  = '{value};
      news  = '{status_after("START", value, 0)};
      if (!errors) begin
        for (int g = 0; g < 4; g++) begin
          reg_read(ADDR_GROUP_BASE + 12'(16 * g), value);
          if (value == 32'h0)
            fail($sformatf("commands pass %0d: G%0d_CORRECTED reads 0 before START, expected a count", p, g));
          addrs.push_back(ADDR_GROUP_BASE + 12'(16 * g));
          olds.push_back(value);
          news.push_back(32'h0);
        end
        reg_expect(ADDR_GROUP_BASE + 12'h024, 32'hFFFF_FFFF, 32'h0001_001F,
                   $sformatf("commands pass %0d: G2_ERRWORD before START", p));
        addrs.push_back(ADDR_GROUP_BASE + 12'h024);
        olds.push_back(32'h0001_001F);
        news.push_back(32'h0);
      end
      command_race($sformatf("START of pass %0d", p), ADDR_CTRL, 32'h1, addrs, olds, news, 2 + p / 2);

      // An accepted START clears CORRECTED and ERRWORD (Agate-RDX interface,
      // section 4), the index with VALID. A clean pass keeps them clear while
      // it runs.
      for (int g = 0; g < 4 && !errors; g++) begin
        reg_expect(ADDR_GROUP_BASE + 12'(16 * g), 32'hFFFF_FFFF, 32'h0,
                   $sformatf("commands pass %0d: G%0d_CORRECTED after START", p, g));
        reg_expect(ADDR_GROUP_BASE + 12'(16 * g + 4), 32'hFFFF_FFFF, 32'h0,
                   $sformatf("commands pass %0d: G%0d_ERRWORD after START", p, g));
      end
      u_list.set_ready(random_next(), 100);
      step_wait();
      for (int g = 0; g < 4; g++)
        reg_expect(ADDR_GROUP_BASE + 12'(16 * g + 4), 32'hFFFF_FFFF, (errors && g == 2) ? 32'h0001_001F : 32'h0,
                   $sformatf("commands pass %0d: G%0d_ERRWORD after the pass", p, g));
    end
    u_list.set_ready(random_next(), 100);
  endtask

  // --------------------------------------------------------------------------
  // Command taken while a read is held over a core reset
  // --------------------------------------------------------------------------

  // A STATUS read is taken on the first clk_reg edge of a core reset and held
  // to the release. A DROP of group 1, which has no full half, is offered in
  // the reset and taken as the core leaves it, while the read still waits.
  // The read was taken first, so it must return STATUS without the DROP's
  // CMD_ERROR (Agate-RDX interface, section 2.2). The release falls on a
  // clk_reg edge in one run and between two in the other.
  localparam int HELD_RESET_CYCLES = 8;

  realtime held_rvalid = -1.0;

  always @(posedge clk_reg_out)
    if (race_on && s_axil_rvalid && held_rvalid < 0.0)
      held_rvalid = $realtime;

  task automatic test_read_held_reset();
    string release_names [2] = '{"on a clk_reg_out edge", "between two clk_reg_out edges"};
    int    release_side  [2];

    for (int run = 0; run < 2; run++) begin
      logic [31:0] value      = '0;
      bit          read_done  = 1'b0;
      bit          write_done = 1'b0;
      realtime     read_end   = -1.0;
      realtime     write_end  = -1.0;
      realtime     read_taken = -1.0;
      realtime     fall;
      realtime     entry;
      longint      start;

      fresh_core();
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0,
                 $sformatf("read_held_reset %0d: STATUS after the core reset", run));

      race_ar.delete();
      race_addr.delete();
      race_r.delete();
      race_data.delete();
      race_aw     = -1.0;
      race_b      = -1.0;
      held_rvalid = -1.0;
      race_on     = 1'b1;

      // The master raises ARVALID at the next clk_reg edge and the ready
      // follows one edge later, which is where the core enters reset. The
      // handshake then falls on the first clk_reg edge of the reset.
      @(posedge clk_reg_out);
      #(0.3 * period_ns);
      fork
        begin
          u_axil.read(ADDR_STATUS, value, read_done);
          read_end = $realtime;
        end
      join_none
      #(2.0 * period_ns);
      rst_n = 1'b0;
      fall  = $realtime;
      while (!core_in_reset)
        @(negedge clk);
      entry = last_clk_edge;

      // DROP waits in the reset
      fork
        begin
          u_axil.write(ADDR_CTRL, 32'h12, 4'hF, write_done);
          write_end = $realtime;
        end
      join_none

      // release one clk cycle later in the second run
      #(fall + (HELD_RESET_CYCLES + run) * period_ns - $realtime);
      rst_n = 1'b1;
      wait_core_out();
      release_side[run] = int'(edge_index(core_release) % 2) ^ reg_rise_parity;

      start = cycle;
      while ((read_end < 0.0 || write_end < 0.0) && cycle - start < 200)
        @(posedge clk);
      race_on = 1'b0;
      if (read_end < 0.0 || write_end < 0.0) begin
        fail($sformatf("read_held_reset %0d: STATUS read or DROP write not completed after the core reset", run));
        return;
      end

      // order of the stimulus
      if (race_ar.size() > 0)
        read_taken = race_ar[0];
      if (race_ar.size() != 1 || read_taken <= entry || read_taken >= core_release)
        fail($sformatf("read_held_reset %0d: STATUS read taken at %0.1f ns, expected in the core reset from %0.1f to %0.1f ns",
                       run, read_taken, entry, core_release));
      if (held_rvalid <= core_release)
        fail($sformatf("read_held_reset %0d: RVALID at %0.1f ns, before the core left reset at %0.1f ns",
                       run, held_rvalid, core_release));
      if (race_aw <= core_release || race_aw >= held_rvalid)
        fail($sformatf("read_held_reset %0d: DROP taken at %0.1f ns, expected after the core left reset at %0.1f ns and before RVALID at %0.1f ns",
                       run, race_aw, core_release, held_rvalid));
      if (!write_done || race_b <= race_aw)
        fail($sformatf("read_held_reset %0d: no write response to the DROP taken at %0.1f ns", run, race_aw));

      // read data, then the DROP's effect
      if (value != 32'h0)
        fail($sformatf("read_held_reset %0d: STATUS read taken in the core reset returned %h, expected 00000000 from before the DROP",
                       run, value));
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h4,
                 $sformatf("read_held_reset %0d: STATUS after the refused DROP", run));
      reg_write(ADDR_IRQ_STATUS, 32'h2);

      $display("read_held_reset %0d: core left reset %s, STATUS read taken %0.1f ns into the reset, DROP taken %0.1f ns and RVALID %0.1f ns after the release, read %h",
               run, release_names[release_side[run]], read_taken - entry,
               race_aw - core_release, held_rvalid - core_release, value);
    end

    if (release_side[0] == release_side[1])
      fail($sformatf("read_held_reset: both core resets left reset %s", release_names[release_side[0]]));
  endtask

  // --------------------------------------------------------------------------
  // Single-group fill rate
  // --------------------------------------------------------------------------

  // One group alone is paced by its credit loop, which holds two beats, so
  // it takes two beats in eight cycles. The first four beats of a segment
  // go faster, because they fill the router's input register, its buffer
  // for the group and the group's two-beat input buffer.
  localparam int FILL_RATE_CYCLES = 502;
  localparam int FILL_RAMP_BEATS  = 4;
  localparam int FILL_SHORT_GAP   = 2;
  localparam int FILL_LONG_GAP    = 6;

  bit     fill_watch = 1'b0;
  longint fill_take [$];
  int     fill_idle  = 0;

  // takes and source gaps at the fill pins
  always @(posedge clk) begin
    if (fill_watch) begin
      if (s_fill_tvalid && s_fill_tready)
        fill_take.push_back(edge_index($realtime));
      else if (!s_fill_tvalid && fill_take.size() > 0 && fill_take.size() < HALF_BEATS)
        fill_idle++;
    end
  end

  // The figure counts clk cycles from the one that ends with the edge taking
  // the first beat to the one that ends with the edge taking the last, both
  // included, so 128 beats taken back to back would count 128.
  task automatic test_fill_rate();
    int          group   = random_below(4);
    int          gaps [$];
    int          cycles;
    int          shorts  = 0;
    int          longs   = 0;
    bit          in_turn = 1'b1;
    string       ramp    = "";
    string       turn    = "";
    longint      start;
    logic [31:0] status;

    fresh_core();
    u_fill.set_gaps(random_next(), 0);
    fill_take.delete();
    fill_idle  = 0;
    fill_watch = 1'b1;

    // whole segment queued at once, so tvalid stays high
    for (int n = 0; n < HALF_BEATS; n++) begin
      logic [255:0] data;
      for (int k = 0; k < 8; k++)
        data[32 * k +: 32] = random_next();
      u_fill.push(2'(group), {40'h00_4400_0100, 40'h00_4400_0000}, n == HALF_BEATS - 1, data);
    end

    start = cycle;
    while (fill_take.size() < HALF_BEATS && cycle - start < FILL_TIMEOUT)
      @(posedge clk);
    fill_watch = 1'b0;
    if (fill_take.size() < HALF_BEATS) begin
      fail($sformatf("fill_rate: %0d of %0d beats taken", fill_take.size(), HALF_BEATS));
      return;
    end
    if (fill_idle != 0)
      fail($sformatf("fill_rate: s_fill_tvalid low in %0d cycles of the segment", fill_idle));

    // count and gaps
    cycles = int'(fill_take[HALF_BEATS - 1] - fill_take[0]) + 1;
    for (int n = 1; n < HALF_BEATS; n++)
      gaps.push_back(int'(fill_take[n] - fill_take[n - 1]));
    for (int n = 0; n < FILL_RAMP_BEATS; n++)
      ramp = {ramp, $sformatf(" %0d", gaps[n])};
    for (int n = FILL_RAMP_BEATS; n < gaps.size(); n++) begin
      if (gaps[n] == FILL_SHORT_GAP)
        shorts++;
      else if (gaps[n] == FILL_LONG_GAP)
        longs++;
      if (!(gaps[n] inside {FILL_SHORT_GAP, FILL_LONG_GAP}) ||
          (n > FILL_RAMP_BEATS && gaps[n] == gaps[n - 1]))
        in_turn = 1'b0;
    end

    if (in_turn)
      turn = " in turn";
    $display("fill_rate: group %0d took %0d beats, gaps%s, then %0d of %0d and %0d of %0d cycles%s",
             group, HALF_BEATS, ramp, shorts, FILL_SHORT_GAP, longs, FILL_LONG_GAP, turn);
    $display("FIGURE single_group_fill_cycles %0d", cycles);
    if (cycles != FILL_RATE_CYCLES)
      fail($sformatf("fill_rate: %0d beats to group %0d in %0d cycles, expected %0d",
                     HALF_BEATS, group, cycles, FILL_RATE_CYCLES));
    if (!in_turn)
      fail($sformatf("fill_rate: gaps after beat %0d are not %0d and %0d cycles in turn",
                     FILL_RAMP_BEATS, FILL_SHORT_GAP, FILL_LONG_GAP));

    // segment kept whole, then dropped
    start = cycle;
    reg_read(ADDR_STATUS, status);
    while (!(one_full_half(status, group) && status[7:0] == 8'h0) && cycle - start < POLL_TIMEOUT)
      reg_read(ADDR_STATUS, status);
    if (!one_full_half(status, group) || status[7:0] != 8'h0 || (status[23:8] & ~(16'hF << (4 * group))) != 16'h0)
      fail($sformatf("fill_rate: STATUS %h after the segment to group %0d", status, group));
    reg_write(ADDR_CTRL, {26'd0, 2'(group), 4'b0010});
    reg_expect(ADDR_STATUS, 32'h00FF_FFFF, 32'h0, "fill_rate: segment dropped");
  endtask

  // --------------------------------------------------------------------------
  // Built sweeps
  // --------------------------------------------------------------------------

  // A single error in every bit of the stored word, twice per group. Word 0
  // of every beat is hit, so most hits pass the first decoder of a read.
  task automatic sweep_ecc();
    build_open();
    build_base = 40'h00_3000_0000;
    for (int g = 0; g < 4; g++) begin
      segment_open(g, build_base);
      fill_to_end(g, 126);
      for (int n = 0; n < 126; n++)
        build_inject[g][n] = 63'd1 << ((n + 16 * g) % 63);
    end
    close_pass(2'b11, 300, 16'd40);
    start_passes();
    run_built("ecc_sweep");
  endtask

  // Edges whose glitch deadline crosses a 2^16 boundary of the timestamp,
  // followed by edges before, across and beyond that boundary.
  task automatic sweep_glitch();
    logic [15:0] widths [3] = '{16'h0300, 16'h4000, 16'hFFFF};

    build_open();
    for (int p = 0; p < 3; p++) begin
      build_base = 40'h12_3400_0000 + (40'(p) << 28);
      for (int g = 0; g < 4; g++) begin
        logic [31:0] state = random_next();
        logic [39:0] block = build_base >> 16;

        segment_open(g, build_base);
        put_record(g, 2'b00, state, 32'd0);
        for (int b = 0; b < 16; b++) begin
          logic [39:0] edge_ts;
          block = ((build_ts[g] >> 16) > block) ? (build_ts[g] >> 16) : block;
          block += 40'(1 + 2 * int'(random_below(4) == 0));
          edge_ts = (block << 16) - 40'(1 + random_below(int'(widths[p]) - 1));
          if (edge_ts - build_ts[g] >= 40'h80_0000_0000)
            edge_ts = build_ts[g];
          state = ~state;
          put_record_at(g, edge_ts, state);
          for (int r = 0; r < 3; r++) begin
            state ^= random_next();
            put_record_at(g, build_ts[g] + 40'(random_below(int'(widths[p]))), state);
          end
        end
        put_end(g);
        segment_close(g, 0);
      end
      close_pass((p == 1) ? 2'b11 : 2'b10, 512, widths[p]);
      start_passes();
    end
    run_built("glitch_blocks");
  endtask

  // End codes at every even bit of a word, at the last bits of a segment
  // and in segments with no record, with random padding behind them.
  task automatic sweep_end_codes();
    build_open();
    for (int p = 0; p < 32; p++) begin
      build_base = 40'h00_5000_0000 + (40'(p) << 20);
      for (int g = 0; g < 4; g++) begin
        int residue = (2 * (p + 7 * g)) % 56;
        int least   = 56 * ((p + g) % 5);
        segment_open(g, build_base);
        if (p < 28 && (p + g) % 9 == 0) begin
          put_end(g);
          segment_close(g, 0);
          continue;
        end
        put_record(g, 2'b00, random_next(), 32'd0);
        if (p < 28) begin
          while (build_bits[g] < least || build_bits[g] % 56 != residue)
            put_random_record(g, random_next());
        end else begin
          while (build_bits[g] % 224 != 222) begin
            put_random_record(g, random_next());
            if (build_bits[g] > 40 * 224) begin
              segment_open(g, build_base);
              put_record(g, 2'b00, random_next(), 32'd0);
            end
          end
        end
        put_end(g);
        segment_close(g, (build_bits[g] + 223) / 224 + int'(p % 3 == 0 && p < 28));
      end
      close_pass(2'(1 + p % 3), 16, 16'd5);
      start_passes();
    end
    run_built("end_codes");
  endtask

  // Error ends in every group and mode, two passes per fill so that the
  // second starts right after the first ends. Segment lengths near the half
  // size take every value modulo four beats.
  task automatic sweep_error_ends();
    u_list.set_ready(random_next(), 70);
    u_col.set_ready(random_next(), 70);
    for (int i = 0; i < 10; i += 2) begin
      build_open();
      for (int pass = i; pass < i + 2; pass++) begin
        build_base = 40'h00_7000_0000 + (40'(pass) << 24);
        for (int g = 0; g < 4; g++) begin
          int ending = (pass < 9) ? (g + pass / 3) % 3 : ENDING_NONE;
          int beats  = ((pass + g) % 2 == 0 || pass == 9) ? 125 + (g + pass) % 4 : 2 + (g + 2 * pass) % 7;
          segment_open(g, build_base);
          if (ending == ENDING_NONE) begin
            fill_past_end(g, beats);
          end else begin
            fill_to_end(g, beats);
          end
          if (ending == ENDING_DOUBLE) begin
            int first  = random_below(63);
            int second = (first + 1 + random_below(62)) % 63;
            build_inject[g][(g + pass) % ((beats < 6) ? beats : 6)] = (63'd1 << first) | (63'd1 << second);
          end
        end
        close_pass(2'(1 + pass % 3), 64, 16'd100);
      end
      start_passes();
      run_built($sformatf("error_ends_%0d", i / 2));
    end
    u_list.set_ready(random_next(), 100);
    u_col.set_ready(random_next(), 100);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // the tests that +test= names, separated by commas
  string test_names [$];

  function automatic void split_tests();
    int first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        test_names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic bit selected(input string name);
    foreach (test_names[i])
      if (test_names[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    split_tests();
    void'($value$plusargs("period_ns=%f", period_ns));
    fakeram_probe::reads_on = 1'b1;
    random_state = (seed == 0) ? 32'h1357_9bdf : seed * 32'h9E37_79B9;
    void'(random_next());
    u_fill.set_gaps(random_next(), 0);
    u_list.set_ready(random_next(), 100);
    u_col.set_ready(random_next(), 100);
    u_axil.set_timing(random_next(), 0);

    fork
      begin
        int limit;
        limit = selected("sweeps") ? SWEEP_WATCHDOG : WATCHDOG_CYCLES;
        #(limit * period_ns);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit));
        finish_run();
      end
    join_none

    power_up();

    // One statement per test, and one per sweep, rather than a case
    // statement. The simulator compiles each top-level statement of this
    // block into a function of its own, while one case statement would give
    // a single function that takes most of the bench's build time. A run
    // may name several tests, separated by commas, which run in the order
    // of these statements.
    if (selected("workload"))        test_workload();
    if (selected("findings"))        test_findings();
    if (selected("ecc"))             test_ecc();
    if (selected("backpressure"))    test_backpressure();
    if (selected("resets_mid"))      test_resets_mid();
    if (selected("resets_min"))      test_resets_min();
    if (selected("reg_release"))     test_reg_release();
    if (selected("r7"))              test_r7();
    if (selected("commands"))        test_commands();
    if (selected("fill_rate"))       test_fill_rate();
    if (selected("read_held_reset")) test_read_held_reset();
    if (selected("sweeps"))          sweep_ecc();
    if (selected("sweeps"))          sweep_glitch();
    if (selected("sweeps"))          sweep_end_codes();
    if (selected("sweeps"))          sweep_error_ends();
    foreach (test_names[i])
      if (!(test_names[i] inside {"workload", "findings", "ecc", "backpressure", "resets_mid", "resets_min",
                                  "reg_release", "r7", "commands", "fill_rate", "read_held_reset", "sweeps"}))
        fail($sformatf("no test named %s", test_names[i]));

    $display("clk_reg_out: %0d periods of three clk cycles, all at joint reset ends", stretches);
    $display("core-backed requests taken on the first clk_reg edge of a core reset: %0d", first_edge_takes);
    report_latency();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
