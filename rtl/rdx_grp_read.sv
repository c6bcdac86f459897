// ----------------------------------------------------------------------------
// rdx_grp_read.sv : half states, read-ahead and SRAM port sharing
// ----------------------------------------------------------------------------

module rdx_grp_read (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pass_start,
  input  logic             pass_drop,
  input  logic             part_end,

  output logic             free_valid,
  output logic             free_half,
  input  logic             fill_open,
  input  logic             fill_close,
  input  logic             fill_half,
  input  logic [1:0][39:0] half_base,
  input  logic [1:0][39:0] half_end,
  input  logic [1:0][9:0]  half_length,

  input  logic             write_enable,
  input  logic             write_half,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_even,
  input  logic [63:0]      write_odd,

  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  // Bit 63 of a stored word is written 0 and never checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0] bank_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             run_start,
  output logic [39:0]      run_base,
  output logic [9:0]       run_length,
  output logic [1:0]       word_valid,
  output logic [1:0][55:0] word_data,
  output logic [1:0]       word_double,
  output logic [1:0]       word_corrected,
  input  logic [2:0]       take,
  input  logic             finish,

  output logic [3:0]       half_state,
  output logic [39:0]      oldest_base,
  output logic [39:0]      oldest_end,
  output logic             has_full
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] FREE    = 2'b00;
  localparam logic [1:0] FILLING = 2'b01;
  localparam logic [1:0] FULL    = 2'b10;
  localparam logic [1:0] READING = 2'b11;

  // Read-ahead threshold in bits, and the level below which two words fit
  localparam logic [8:0] AHEAD     = 9'd330;
  localparam logic [8:0] AHEAD_TWO = 9'd274;

  // ==========================================================================
  // Half states
  // ==========================================================================

  logic [1:0][1:0] state;
  logic            newest;
  logic            reading_half;
  logic [1:0]      full;
  logic            oldest;

  assign full[0] = (state[0] == FULL);
  assign full[1] = (state[1] == FULL);

  assign has_full   = |full;
  assign oldest     = (&full) ? ~newest : full[1];
  assign free_valid = (state[0] == FREE) | (state[1] == FREE);
  assign free_half  = (state[0] != FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= {FREE, FREE};
      newest <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (fill_open && fill_half == h[0])
          state[h] <= FILLING;
        else if (fill_close && fill_half == h[0])
          state[h] <= FULL;
        else if (pass_start && has_full && oldest == h[0])
          state[h] <= READING;
        else if (pass_drop && has_full && oldest == h[0])
          state[h] <= FREE;
        else if (part_end && reading_half == h[0] && state[h] == READING)
          state[h] <= FREE;
      end
      if (fill_close)
        newest <= fill_half;
    end
  end

  assign half_state  = {state[1], state[0]};
  assign oldest_base = has_full ? half_base[oldest] : '0;
  assign oldest_end  = has_full ? half_end[oldest] : '0;

  // ==========================================================================
  // Pass start
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      run_start <= 1'b0;
    else
      run_start <= pass_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_half <= 1'b0;
    end else if (pass_start) begin
      reading_half <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      run_base   <= half_base[oldest];
      run_length <= has_full ? half_length[oldest] : '0;
    end
  end

  // ==========================================================================
  // Window level
  // ==========================================================================

  // The level C (unconsumed window bits plus 56 per word in flight) is held
  // as held_level = C + the record length taken in the previous cycle. The
  // late take signal then only loads a register, and the thresholds fold
  // the taken length into their constants.
  logic [8:0] held_level;
  logic [2:0] taken;
  logic [3:0] taken_hot;
  logic [3:0] below_ahead_by;
  logic [3:0] below_two_by;
  logic       below_ahead;
  logic       below_two;
  logic [8:0] settled;
  logic [8:0] held_next;
  logic       read_one;
  logic       read_two;

  assign taken_hot = {taken, ~|taken};

  assign below_ahead_by = {held_level < AHEAD + 9'd66, held_level < AHEAD + 9'd50,
                           held_level < AHEAD + 9'd42, held_level < AHEAD};
  assign below_two_by   = {held_level < AHEAD_TWO + 9'd66, held_level < AHEAD_TWO + 9'd50,
                           held_level < AHEAD_TWO + 9'd42, held_level < AHEAD_TWO};

  assign below_ahead = |(taken_hot & below_ahead_by);
  assign below_two   = |(taken_hot & below_two_by);

  // Cases on one-hot selectors carry parallel_case, which synthesizes as a
  // unique case does (the same netlist). A unique case also checks its
  // selector in simulation, and the top's gate-level runs start this RTL from
  // random values and from all ones, where that check fails at time 0,
  // before reset has acted.
  always_comb begin
    (* parallel_case *) case (1'b1)
      taken[0]: settled = held_level - 9'd42;
      taken[1]: settled = held_level - 9'd50;
      taken[2]: settled = held_level - 9'd66;
      default:  settled = held_level;
    endcase
  end

  always_comb begin
    (* parallel_case *) case (1'b1)
      read_two: held_next = settled + 9'd112;
      read_one: held_next = settled + 9'd56;
      default:  held_next = settled;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      held_level <= '0;
      taken      <= '0;
    end else begin
      held_level <= held_next;
      taken      <= take;
    end
  end

  // ==========================================================================
  // Read-ahead
  // ==========================================================================

  logic       active;
  logic [9:0] next_word;
  logic [9:0] words_left;
  logic [7:0] even_address;
  logic [7:0] odd_address;
  logic       even_read;
  logic       odd_read;
  logic [9:0] next_word_after;

  assign read_two = active & below_two & (words_left[9:1] != 9'd0);
  assign read_one = active & below_ahead & ~read_two & (words_left != 10'd0);

  assign even_read = read_two | (read_one & ~next_word[0]);
  assign odd_read  = read_two | (read_one & next_word[0]);

  assign next_word_after = next_word + {8'd0, read_two, read_one};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (run_start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      next_word    <= '0;
      words_left   <= run_length;
      even_address <= '0;
      odd_address  <= '0;
    end else begin
      next_word    <= next_word_after;
      words_left   <= words_left - {8'd0, read_two, read_one};
      even_address <= 8'((next_word_after + 10'd1) >> 1);
      odd_address  <= 8'(next_word_after >> 1);
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // Fill and read never share a bank, because the fill writes only the
  // filling half and the read uses only the reading half.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here    = write_enable & (write_half == b[1]);
    assign read_here     = (reading_half == b[1]) & (b[0] ? odd_read : even_read);
    assign bank_ce[b]    = write_here | read_here;
    assign bank_we[b]    = write_here;
    assign bank_addr[b]  = write_here ? write_address : (b[0] ? odd_address : even_address);
    assign bank_wdata[b] = b[0] ? write_odd : write_even;
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [1:0]       request_valid;
  logic             request_odd_first;
  logic             request_half;
  logic [1:0][62:0] raw;
  logic [62:0]      even_data;
  logic [62:0]      odd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      word_valid    <= '0;
    end else begin
      request_valid <= {read_two, read_one | read_two};
      word_valid    <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_odd_first <= next_word[0];
    request_half      <= reading_half;
  end

  assign even_data = request_half ? bank_rdata[2][62:0] : bank_rdata[0][62:0];
  assign odd_data  = request_half ? bank_rdata[3][62:0] : bank_rdata[1][62:0];

  always_ff @(posedge clk) begin
    if (request_valid[0]) begin
      raw[0] <= request_odd_first ? odd_data : even_data;
      raw[1] <= request_odd_first ? even_data : odd_data;
    end
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  // The corrected words go straight into the unpacker's window register,
  // which keeps the read loop at three cycles.
  rdx_secded_dec u_dec0 (
    .code         (raw[0]),
    .data         (word_data[0]),
    .corrected    (word_corrected[0]),
    .double_error (word_double[0])
  );

  rdx_secded_dec u_dec1 (
    .code         (raw[1]),
    .data         (word_data[1]),
    .corrected    (word_corrected[1]),
    .double_error (word_double[1])
  );

endmodule
