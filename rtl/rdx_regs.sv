// ----------------------------------------------------------------------------
// rdx_regs.sv : AXI4-Lite registers and pass control
// ----------------------------------------------------------------------------

module rdx_regs (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  output logic         cfg_start,
  output logic [3:0]   cfg_drop,
  output logic [1:0]   cfg_mode,
  output logic [39:0]  cfg_win_start,
  output logic [15:0]  cfg_columns,
  output logic [4:0]   cfg_decim,
  output logic [15:0]  cfg_glitch_width,
  output logic [3:0]   cfg_inj_valid,
  output logic [62:0]  cfg_inj_mask,

  input  logic [15:0]  stat_half,
  input  logic [159:0] stat_oldest_base,
  input  logic [159:0] stat_oldest_end,
  input  logic [3:0]   stat_has_full,
  input  logic [3:0]   stat_done,
  input  logic [3:0]   stat_ded,
  input  logic [3:0]   stat_noend,
  input  logic [63:0]  stat_corrected,
  input  logic [35:0]  stat_err_word,
  input  logic [3:0]   stat_err_valid,
  input  logic [3:0]   stat_inj_pending,
  input  logic [3:0]   stat_overflow,

  output logic         merge_start,
  output logic [39:0]  end_ts,
  input  logic         merge_done,
  output logic         col_start,
  input  logic         col_done
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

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

  localparam logic [31:0] ID_VALUE        = 32'h5244_5801;

  // A partition shows a cfg_ pulse on its stat_ pins four core cycles later,
  // and capture and compare add two. Commands and core-backed reads
  // therefore wait seven cycles after a command that changed a partition,
  // and after core reset, to avoid acting on stale status.
  localparam logic [2:0]  SETTLE_CYCLES   = 3'd7;

  function automatic logic is_core_backed(input logic [11:2] addr);
    logic group_register;
    group_register = (addr[11:6] == 6'h01) && !addr[3];
    return (addr == ADDR_CTRL[11:2]) || (addr == ADDR_STATUS[11:2]) ||
           (addr == ADDR_INJ_CTRL[11:2]) || group_register;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // ==========================================================================
  // Register side (clk_reg)
  // ==========================================================================

  // Reset level on clk_reg
  // The synchronized level is a clk flop and can change between two clk_reg
  // edges. It is sampled again on clk_reg so that the port gates and the
  // register flops act on the same clk_reg edge and the outputs keep a full
  // register period against clk_reg_out.
  logic reg_level_n;

  always_ff @(posedge clk_reg) begin
    reg_level_n <= reg_rst_n;
  end

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_CORE,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_RESPONSE
  } read_state_t;

  write_state_t write_state;
  logic         write_ready_q;
  logic         bvalid_q;
  logic [11:2]  write_addr_q;
  logic [31:0]  write_data_q;
  logic [3:0]   write_strobe_q;
  logic         write_core_backed;
  logic         write_register;
  logic [31:0]  write_mask;

  read_state_t  read_state;
  logic         read_ready_q;
  logic         rvalid_q;
  logic [11:2]  read_addr_q;
  logic [31:0]  read_data_q;
  logic [31:0]  read_value;
  logic         read_core_backed;

  logic         cmd_req_q;
  logic         cmd_start_q;
  logic         cmd_drop_q;
  logic         cmd_arm_q;
  logic [1:0]   cmd_group_q;

  logic [1:0]   mode_q;
  logic [31:0]  win_lo_q;
  logic [7:0]   win_hi_q;
  logic [15:0]  columns_q;
  logic [4:0]   decim_q;
  logic [15:0]  glitch_q;
  logic [9:0]   irq_status_q;
  logic [9:0]   irq_enable_q;
  logic [31:0]  inj_lo_q;
  logic [30:0]  inj_hi_q;
  logic         irq_q;
  logic [9:0]   irq_set;
  logic [9:0]   irq_clear;

  // core-side state read by the register side
  logic         cmd_ack_q;
  logic         cmd_refused_q;
  logic [1:0]   pass_event_q;
  logic         running_q;
  logic         done_q;
  logic         cmd_error_q;
  logic         inj_sent_q;
  logic [15:0]  half_q;
  logic [3:0]   ded_q;
  logic [3:0]   noend_q;
  logic [63:0]  corrected_q;
  logic [35:0]  err_word_q;
  logic [3:0]   err_valid_q;
  logic [3:0]   inj_pending_q;
  logic [3:0]   overflow_q;
  logic         read_settled;

  assign write_core_backed = is_core_backed(write_addr_q);
  assign read_core_backed  = is_core_backed(read_addr_q);
  assign write_register    = (write_state == WRITE_ACCEPT) && !write_core_backed;
  assign write_mask        = strobe_mask(write_strobe_q);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // AW and W are taken together, one cycle after both are seen valid. A
  // core-backed address is taken only while the core is out of reset. Its
  // response waits for the core to acknowledge the command.
  always_ff @(posedge clk_reg) begin
    if (!reg_level_n) begin
      write_state   <= WRITE_IDLE;
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      cmd_req_q     <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid &&
              (core_rst_n || !is_core_backed(s_axil_awaddr[11:2]))) begin
            write_ready_q <= 1'b1;
            write_state   <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          write_ready_q <= 1'b0;
          if (write_core_backed) begin
            write_state <= WRITE_CORE;
          end else begin
            bvalid_q    <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end
        WRITE_CORE: begin
          if (!cmd_req_q && !cmd_ack_q) begin
            cmd_req_q <= 1'b1;
          end else if (cmd_req_q && cmd_ack_q) begin
            cmd_req_q   <= 1'b0;
            bvalid_q    <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end
        default: begin
          if (s_axil_bready) begin
            bvalid_q    <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write_state == WRITE_IDLE) begin
      write_addr_q   <= s_axil_awaddr[11:2];
      write_data_q   <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
  end

  // Command decode. START wins over DROP in one write. ARM needs both bytes
  // that hold its fields.
  always_ff @(posedge clk_reg) begin
    if (write_state == WRITE_ACCEPT) begin
      cmd_start_q <= 1'b0;
      cmd_drop_q  <= 1'b0;
      cmd_arm_q   <= 1'b0;
      cmd_group_q <= write_data_q[5:4];
      if (write_addr_q == ADDR_CTRL[11:2] && write_strobe_q[0]) begin
        cmd_start_q <= write_data_q[0];
        cmd_drop_q  <= write_data_q[1] && !write_data_q[0];
      end
      if (write_addr_q == ADDR_INJ_CTRL[11:2]) begin
        cmd_group_q <= write_data_q[1:0];
        cmd_arm_q   <= write_strobe_q[0] && write_strobe_q[1] && write_data_q[8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // A core-backed read is answered only once the status has settled after a
  // command, so that one read never joins the new pass state with the old
  // halves. ERRWORD shows its index only while VALID is set, because the
  // partition keeps the last index after START clears VALID.
  always_ff @(posedge clk_reg) begin
    if (!reg_level_n) begin
      read_state   <= READ_IDLE;
      read_ready_q <= 1'b0;
      rvalid_q     <= 1'b0;
      read_data_q  <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axil_arvalid &&
              (core_rst_n || !is_core_backed(s_axil_araddr[11:2]))) begin
            read_ready_q <= 1'b1;
            read_state   <= READ_ACCEPT;
          end
        end
        READ_ACCEPT: begin
          read_ready_q <= 1'b0;
          if (!read_core_backed || (core_rst_n && read_settled)) begin
            read_data_q <= read_value;
            rvalid_q    <= 1'b1;
            read_state  <= READ_RESPONSE;
          end
        end
        default: begin
          if (s_axil_rready) begin
            rvalid_q   <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_state == READ_IDLE) begin
      read_addr_q <= s_axil_araddr[11:2];
    end
  end

  // read data
  always_comb begin
    logic [1:0] group;
    group      = read_addr_q[5:4];
    read_value = '0;
    case ({read_addr_q, 2'b00})
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {8'h00, half_q, overflow_q,
                                     (|inj_pending_q) || inj_sent_q,
                                     cmd_error_q, done_q, running_q};
      ADDR_MODE:       read_value[1:0]  = mode_q;
      ADDR_WIN_LO:     read_value       = win_lo_q;
      ADDR_WIN_HI:     read_value[7:0]  = win_hi_q;
      ADDR_COLUMNS:    read_value[15:0] = columns_q;
      ADDR_DECIM:      read_value[4:0]  = decim_q;
      ADDR_GLITCH:     read_value[15:0] = glitch_q;
      ADDR_IRQ_STATUS: read_value[9:0]  = irq_status_q;
      ADDR_IRQ_ENABLE: read_value[9:0]  = irq_enable_q;
      ADDR_INJ_LO:     read_value       = inj_lo_q;
      ADDR_INJ_HI:     read_value[30:0] = inj_hi_q;
      default: begin
        if (read_addr_q[11:6] == 6'h01 && read_addr_q[3:2] == 2'd0) begin
          read_value[15:0] = corrected_q[16*group +: 16];
        end
        if (read_addr_q[11:6] == 6'h01 && read_addr_q[3:2] == 2'd1) begin
          read_value[8:0] = err_valid_q[group] ? err_word_q[9*group +: 9] : 9'd0;
          read_value[16]  = err_valid_q[group];
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (!reg_level_n) begin
      mode_q       <= '0;
      win_lo_q     <= '0;
      win_hi_q     <= '0;
      columns_q    <= '0;
      decim_q      <= '0;
      glitch_q     <= '0;
      irq_enable_q <= '0;
      inj_lo_q     <= '0;
      inj_hi_q     <= '0;
    end else if (write_register) begin
      case ({write_addr_q, 2'b00})
        ADDR_MODE:       mode_q       <= (mode_q & ~write_mask[1:0]) | (write_data_q[1:0] & write_mask[1:0]);
        ADDR_WIN_LO:     win_lo_q     <= (win_lo_q & ~write_mask) | (write_data_q & write_mask);
        ADDR_WIN_HI:     win_hi_q     <= (win_hi_q & ~write_mask[7:0]) | (write_data_q[7:0] & write_mask[7:0]);
        ADDR_COLUMNS:    columns_q    <= (columns_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        ADDR_DECIM:      decim_q      <= (decim_q & ~write_mask[4:0]) | (write_data_q[4:0] & write_mask[4:0]);
        ADDR_GLITCH:     glitch_q     <= (glitch_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        ADDR_IRQ_ENABLE: irq_enable_q <= (irq_enable_q & ~write_mask[9:0]) | (write_data_q[9:0] & write_mask[9:0]);
        ADDR_INJ_LO:     inj_lo_q     <= (inj_lo_q & ~write_mask) | (write_data_q & write_mask);
        ADDR_INJ_HI:     inj_hi_q     <= (inj_hi_q & ~write_mask[30:0]) | (write_data_q[30:0] & write_mask[30:0]);
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // Core events are held for two core cycles, so exactly one register edge
  // sees each of them. A command refusal arrives with its acknowledge.
  always_comb begin
    irq_set[0]   = |pass_event_q;
    irq_set[1]   = (write_state == WRITE_CORE) && cmd_req_q && cmd_ack_q && cmd_refused_q;
    irq_set[5:2] = ded_q;
    irq_set[9:6] = noend_q;
  end

  assign irq_clear = (write_register && {write_addr_q, 2'b00} == ADDR_IRQ_STATUS) ?
                     (write_data_q[9:0] & write_mask[9:0]) : 10'd0;

  always_ff @(posedge clk_reg) begin
    if (!reg_level_n) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // --------------------------------------------------------------------------
  // Port gating
  // --------------------------------------------------------------------------

  assign s_axil_awready = write_ready_q && reg_level_n;
  assign s_axil_wready  = write_ready_q && reg_level_n;
  assign s_axil_bvalid  = bvalid_q && reg_level_n;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_arready = read_ready_q && reg_level_n;
  assign s_axil_rvalid  = rvalid_q && reg_level_n;
  assign s_axil_rdata   = read_data_q;
  assign s_axil_rresp   = 2'b00;
  assign irq            = irq_q && reg_level_n;

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  logic [159:0] oldest_base_q;
  logic [159:0] oldest_end_q;
  logic [3:0]   has_full_q;
  logic [3:0]   group_done_q;
  logic         all_full_q;
  logic         base_equal_q;
  logic         end_equal_q;
  logic [2:0]   settle_q;

  logic         command_go;
  logic         read_waiting;
  logic         start_ok;
  logic         drop_ok;
  logic         start_accept;
  logic         drop_accept;
  logic         arm_accept;
  logic         pass_complete;

  // --------------------------------------------------------------------------
  // Status capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    half_q        <= stat_half;
    oldest_base_q <= stat_oldest_base;
    oldest_end_q  <= stat_oldest_end;
    has_full_q    <= stat_has_full;
    group_done_q  <= stat_done;
    ded_q         <= stat_ded;
    noend_q       <= stat_noend;
    corrected_q   <= stat_corrected;
    err_word_q    <= stat_err_word;
    err_valid_q   <= stat_err_valid;
    inj_pending_q <= stat_inj_pending;
    overflow_q    <= stat_overflow;
  end

  // START compare, one cycle ahead of its use
  always_ff @(posedge clk) begin
    all_full_q   <= &has_full_q;
    base_equal_q <= (oldest_base_q[39:0]   == oldest_base_q[79:40])  &&
                    (oldest_base_q[79:40]  == oldest_base_q[119:80]) &&
                    (oldest_base_q[119:80] == oldest_base_q[159:120]);
    end_equal_q  <= (oldest_end_q[39:0]    == oldest_end_q[79:40])   &&
                    (oldest_end_q[79:40]   == oldest_end_q[119:80])  &&
                    (oldest_end_q[119:80]  == oldest_end_q[159:120]);
  end

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------

  // The register side holds cmd_req_q until it sees cmd_ack_q, and the core
  // acts only on a request it has not yet acknowledged, so each command acts
  // once. A request held through core reset acts when the reset ends.
  // A command also waits while a core-backed read is taken and not yet
  // answered, because that read may only return the state before it.
  assign read_waiting = (read_state == READ_ACCEPT) && read_core_backed;
  assign command_go   = cmd_req_q && !cmd_ack_q && (settle_q == 3'd0) && !read_waiting;
  assign start_ok     = all_full_q && base_equal_q && end_equal_q &&
                        (mode_q != 2'd0) && !running_q;
  assign drop_ok      = has_full_q[cmd_group_q] && !running_q;
  assign start_accept = command_go && cmd_start_q && start_ok;
  assign drop_accept  = command_go && cmd_drop_q && drop_ok;
  assign arm_accept   = command_go && cmd_arm_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_ack_q <= 1'b0;
    end else if (!cmd_req_q) begin
      cmd_ack_q <= 1'b0;
    end else if (command_go) begin
      cmd_ack_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_go) begin
      cmd_refused_q <= (cmd_start_q && !start_ok) || (cmd_drop_q && !drop_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_q   <= SETTLE_CYCLES;
      inj_sent_q <= 1'b0;
    end else begin
      if (start_accept || drop_accept || arm_accept) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
      if (arm_accept) begin
        inj_sent_q <= 1'b1;
      end else if (settle_q == 3'd0) begin
        inj_sent_q <= 1'b0;
      end
    end
  end

  assign read_settled = (settle_q == 3'd0);

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  // The settle count also blanks the done inputs after a start, because they
  // still show the previous pass for a few cycles.
  assign pass_complete = running_q && (settle_q == 3'd0) && (&group_done_q) &&
                         (merge_done || !cfg_mode[0]) && (col_done || !cfg_mode[1]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running_q    <= 1'b0;
      done_q       <= 1'b0;
      cmd_error_q  <= 1'b0;
      pass_event_q <= 2'b00;
    end else begin
      if (start_accept) begin
        running_q <= 1'b1;
        done_q    <= 1'b0;
      end else if (pass_complete) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
      end
      if (command_go && (cmd_start_q || cmd_drop_q)) begin
        cmd_error_q <= (cmd_start_q && !start_ok) || (cmd_drop_q && !drop_ok);
      end
      pass_event_q <= {pass_event_q[0], pass_complete};
    end
  end

  // --------------------------------------------------------------------------
  // Partition configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_start     <= 1'b0;
      cfg_drop      <= '0;
      cfg_inj_valid <= '0;
      merge_start   <= 1'b0;
      col_start     <= 1'b0;
      cfg_mode      <= '0;
      cfg_columns   <= '0;
    end else begin
      cfg_start     <= start_accept;
      cfg_drop      <= drop_accept ? (4'b0001 << cmd_group_q) : 4'b0000;
      cfg_inj_valid <= arm_accept ? (4'b0001 << cmd_group_q) : 4'b0000;
      merge_start   <= start_accept && mode_q[0];
      col_start     <= start_accept && mode_q[1];
      if (start_accept) begin
        cfg_mode    <= mode_q;
        cfg_columns <= columns_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      cfg_win_start    <= {win_hi_q, win_lo_q};
      cfg_decim        <= decim_q;
      cfg_glitch_width <= glitch_q;
      end_ts           <= oldest_end_q[39:0];
    end
    if (arm_accept) begin
      cfg_inj_mask <= {inj_hi_q, inj_lo_q};
    end
  end

endmodule
