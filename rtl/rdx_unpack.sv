// ----------------------------------------------------------------------------
// rdx_unpack.sv : record unpacker and timestamp accumulator
// ----------------------------------------------------------------------------

module rdx_unpack (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [39:0]      base,
  input  logic [9:0]       length,

  input  logic [1:0]       push_valid,
  input  logic [1:0][55:0] push_data,
  input  logic [1:0]       push_double,
  input  logic [1:0]       push_corrected,

  output logic [2:0]       take,
  output logic             finish,

  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [39:0]      rec_ts,
  output logic [31:0]      rec_state,
  output logic             rec_first,
  output logic             rec_last,
  output logic [1:0]       rec_flags,

  output logic [15:0]      corrected_count,
  output logic [8:0]       error_word,
  output logic             error_valid
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // The read-ahead keeps at most 385 unconsumed bits, which with a pointer
  // of up to 55 bits into the first word never needs an eighth word.
  localparam int SLOTS     = 7;
  localparam int WORD      = 56;
  localparam int PICK_BITS = 11;

  localparam logic [1:0] HEAD_8   = 2'b00;
  localparam logic [1:0] HEAD_16  = 2'b01;
  localparam logic [1:0] HEAD_32  = 2'b10;
  localparam logic [1:0] HEAD_END = 2'b11;

  typedef struct packed {
    logic [2:0] need;
    logic [2:0] pop;
    logic [5:0] next;
    logic [1:0] head;
  } step_t;

  // One-hot word counts, need from 1 to 3 and pop from 0 to 2
  function automatic step_t step_for(int position, int span, logic [1:0] head);
    int stop_bit;
    stop_bit = position + span;
    step_for.need = 3'b001 << ((stop_bit + WORD - 1) / WORD - 1);
    step_for.pop  = 3'b001 << (stop_bit / WORD);
    step_for.next = 6'(stop_bit % WORD);
    step_for.head = head;
  endfunction

  // ==========================================================================
  // Window registers
  // ==========================================================================

  logic [SLOTS-1:0][WORD-1:0] slot;
  logic [SLOTS-1:0]           slot_double;
  logic [SLOTS-1:0]           slot_corrected;
  logic [SLOTS-1:0]           filled;
  logic [2:0]                 counted;

  logic [5:0]                 pointer;
  logic [WORD-1:0]            pointer_hot;
  logic [9:0]                 word_base;
  logic [9:0]                 remaining;
  logic                       running;
  logic                       first_pending;

  // ==========================================================================
  // Word checks
  // ==========================================================================

  logic [2:0] clean;
  logic [2:0] damaged;
  logic [2:0] missing;
  logic [2:0] beyond;
  logic [3:0] prefix;

  // A slot that is not filled holds either a word still in flight or a
  // word past the segment length.
  assign beyond[0] = (remaining == 10'd0);
  assign beyond[1] = (remaining[9:1] == 9'd0);
  assign beyond[2] = (remaining[9:2] == 8'd0) & ~&remaining[1:0];

  assign clean   = filled[2:0] & ~slot_double[2:0];
  assign damaged = filled[2:0] & slot_double[2:0];
  assign missing = ~filled[2:0] & beyond;
  assign prefix  = {&clean, &clean[1:0], clean[0], 1'b1};

  // ==========================================================================
  // Next pointer at every position
  // ==========================================================================

  logic [WORD:0]                  head_bits;
  logic [PICK_BITS-1:0][WORD-1:0] pick_column;
  logic [2:0][WORD-1:0]           move_column;
  logic [PICK_BITS-1:0]           picked;
  logic [2:0]                     chosen_need;
  logic [5:0]                     chosen_next;
  logic [1:0]                     chosen_head;
  logic [2:0]                     move;

  assign head_bits = {slot[1][0], slot[0]};

  for (genvar i = 0; i < WORD; i++) begin : g_position
    step_t                entry;
    logic [PICK_BITS-1:0] carried;
    logic                 whole_here;

    // Cases here carry parallel_case, which synthesizes as a unique case
    // does (the same netlist). A unique case also checks its selector in
    // simulation, and the top's gate-level runs start this RTL from random
    // values and from all ones, where that check fails at time 0, before
    // reset has acted.
    always_comb begin
      (* parallel_case *) case (head_bits[i +: 2])
        HEAD_8:  entry = step_for(i, 42, HEAD_8);
        HEAD_16: entry = step_for(i, 50, HEAD_16);
        HEAD_32: entry = step_for(i, 66, HEAD_32);
        default: entry = step_for(i, 2, HEAD_END);
      endcase
    end

    assign carried    = {entry.need, entry.next, entry.head};
    assign whole_here = |(entry.need & prefix[3:1]);

    for (genvar b = 0; b < PICK_BITS; b++) begin : g_bit
      assign pick_column[b][i] = carried[b];
    end

    for (genvar q = 0; q < 3; q++) begin : g_move
      assign move_column[q][i] = entry.pop[q] & whole_here & (entry.head != HEAD_END);
    end
  end

  // The pop count of a record that can go is settled per position, so only
  // the stall term follows the select on the way to the window shift.
  for (genvar b = 0; b < PICK_BITS; b++) begin : g_select
    assign picked[b] = |(pick_column[b] & pointer_hot);
  end

  for (genvar q = 0; q < 3; q++) begin : g_select_move
    assign move[q] = |(move_column[q] & pointer_hot);
  end

  assign {chosen_need, chosen_next, chosen_head} = picked;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [2:0] need_mask;
  logic       whole;
  logic       hit_double;
  logic       hit_missing;
  logic [1:0] bad_offset;
  logic       e_valid;
  logic       e_ready;
  logic       go;
  logic       advance;
  logic       stop_end;
  logic       stop_double;
  logic       stop_missing;
  logic       stop;
  logic [2:0] shift;

  assign need_mask   = {chosen_need[2], |chosen_need[2:1], 1'b1};
  assign whole       = |(chosen_need & prefix[3:1]);
  assign hit_double  = |(need_mask & prefix[2:0] & damaged);
  assign hit_missing = |(need_mask & prefix[2:0] & missing);

  always_comb begin
    if (damaged[0] | missing[0])
      bad_offset = 2'd0;
    else if (damaged[1] | missing[1])
      bad_offset = 2'd1;
    else
      bad_offset = 2'd2;
  end

  assign e_ready = ~e_valid | rec_ready;
  assign go      = running & e_ready;

  assign advance      = go & |move;
  assign stop_end     = go & whole & (chosen_head == HEAD_END);
  assign stop_double  = go & hit_double;
  assign stop_missing = go & hit_missing & ~hit_double;
  assign stop         = stop_end | stop_double | stop_missing;

  assign shift = {go & move[2], go & move[1], ~(go & |move[2:1])};

  assign take   = {3{advance}} & {chosen_head == HEAD_32, chosen_head == HEAD_16,
                                  chosen_head == HEAD_8};
  assign finish = stop;

  // ==========================================================================
  // Window shift and fill
  // ==========================================================================

  logic [SLOTS+1:0][WORD-1:0] slot_wide;
  logic [SLOTS+1:0]           filled_wide;
  logic [SLOTS+1:0]           filled_one_below;
  logic [SLOTS+1:0]           filled_two_below;
  logic [SLOTS+1:0]           double_wide;
  logic [SLOTS+1:0]           corrected_wide;
  logic [1:0]                 arriving;

  logic [2:0][SLOTS-1:0][WORD-1:0] moved_slot;
  logic [2:0][SLOTS-1:0]           moved_filled;
  logic [2:0][SLOTS-1:0]           moved_double;
  logic [2:0][SLOTS-1:0]           moved_corrected;

  assign arriving = push_valid & {2{running}};

  assign slot_wide        = {{2 * WORD{1'b0}}, slot};
  assign filled_wide      = {2'b00, filled};
  assign filled_one_below = {1'b0, filled, 1'b1};
  assign filled_two_below = {filled, 2'b11};
  assign double_wide      = {2'b00, slot_double};
  assign corrected_wide   = {2'b00, slot_corrected};

  // Candidates for each pop count, built from registers only so that the
  // late pop decision drives just the final three-way select.
  for (genvar q = 0; q < 3; q++) begin : g_pop
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      always_comb begin
        if (filled_wide[j + q]) begin
          moved_slot[q][j]      = slot_wide[j + q];
          moved_filled[q][j]    = 1'b1;
          moved_double[q][j]    = double_wide[j + q];
          moved_corrected[q][j] = corrected_wide[j + q];
        end else if (filled_one_below[j + q]) begin
          moved_slot[q][j]      = push_data[0];
          moved_filled[q][j]    = arriving[0];
          moved_double[q][j]    = push_double[0];
          moved_corrected[q][j] = push_corrected[0];
        end else begin
          moved_slot[q][j]      = push_data[1];
          moved_filled[q][j]    = arriving[1] & filled_two_below[j + q];
          moved_double[q][j]    = push_double[1];
          moved_corrected[q][j] = push_corrected[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    (* parallel_case *) case (1'b1)
      shift[0]: slot <= moved_slot[0];
      shift[1]: slot <= moved_slot[1];
      default:  slot <= moved_slot[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      filled         <= '0;
      slot_double    <= '0;
      slot_corrected <= '0;
    end else begin
      (* parallel_case *) case (1'b1)
        shift[0]: begin
          filled         <= moved_filled[0];
          slot_double    <= moved_double[0];
          slot_corrected <= moved_corrected[0];
        end
        shift[1]: begin
          filled         <= moved_filled[1];
          slot_double    <= moved_double[1];
          slot_corrected <= moved_corrected[1];
        end
        default: begin
          filled         <= moved_filled[2];
          slot_double    <= moved_double[2];
          slot_corrected <= moved_corrected[2];
        end
      endcase
    end
  end

  // ==========================================================================
  // Pointer and word position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      first_pending <= 1'b0;
      pointer       <= '0;
      pointer_hot   <= WORD'(1);
      word_base     <= '0;
      remaining     <= '0;
    end else if (start) begin
      running       <= 1'b1;
      first_pending <= 1'b1;
      pointer       <= '0;
      pointer_hot   <= WORD'(1);
      word_base     <= '0;
      remaining     <= length;
    end else begin
      if (stop)
        running <= 1'b0;
      if (advance) begin
        first_pending <= 1'b0;
        pointer       <= chosen_next;
        pointer_hot   <= WORD'(1) << chosen_next;
      end
      (* parallel_case *) case (1'b1)
        shift[1]: begin
          word_base <= word_base + 10'd1;
          remaining <= remaining - 10'd1;
        end
        shift[2]: begin
          word_base <= word_base + 10'd2;
          remaining <= remaining - 10'd2;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Field extract
  // ==========================================================================

  logic [3*WORD-1:0] near_bits;
  logic [65:0]       field;
  logic [31:0]       delta;

  assign near_bits = {slot[2], slot[1], slot[0]};
  assign field     = 66'(near_bits >> pointer);

  always_comb begin
    (* parallel_case *) case (field[1:0])
      HEAD_8:  delta = {24'd0, field[41:34]};
      HEAD_16: delta = {16'd0, field[49:34]};
      default: delta = field[65:34];
    endcase
  end

  // ==========================================================================
  // Extract stage
  // ==========================================================================

  logic        e_first;
  logic        e_last;
  logic [1:0]  e_flags;
  logic [31:0] e_state;
  logic [31:0] e_delta;
  logic        e_move;

  assign e_move = e_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      e_valid <= 1'b0;
    else if (advance | stop)
      e_valid <= 1'b1;
    else if (rec_ready)
      e_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (advance | stop) begin
      e_first <= first_pending & advance;
      e_last  <= stop;
      e_flags <= {stop_missing, stop_double};
      e_state <= field[33:2];
      e_delta <= delta & {32{advance}};
    end
  end

  // ==========================================================================
  // Timestamp accumulate
  // ==========================================================================

  // The sum is not registered here, because the port's partition-edge flop
  // is the record's output stage.
  logic [39:0] stamp;
  logic [31:0] last_state;

  always_ff @(posedge clk) begin
    if (start) begin
      stamp      <= base;
      last_state <= '0;
    end else if (e_move & ~e_last) begin
      stamp      <= rec_ts;
      last_state <= e_state;
    end
  end

  assign rec_valid = e_valid;
  assign rec_ts    = stamp + {8'd0, e_delta};
  assign rec_state = e_last ? last_state : e_state;
  assign rec_first = e_first;
  assign rec_last  = e_last;
  assign rec_flags = e_flags;

  // ==========================================================================
  // Error word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      error_valid <= 1'b0;
    else if (stop_double | stop_missing)
      error_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_word <= '0;
    else if (stop_double)
      error_word <= 9'(word_base + {8'd0, bad_offset});
    else if (stop_missing)
      error_word <= 9'(length - 10'd1);
  end

  // ==========================================================================
  // Corrected count
  // ==========================================================================

  // A corrected word is counted once, by the first accepted record, end code
  // or error end that needs a bit of it.
  logic [2:0]  mark;
  logic [2:0]  fresh;
  logic [4:0]  counted_wide;
  logic [1:0]  increment;
  logic [16:0] count_sum;

  assign mark         = {3{advance | stop}} & need_mask & prefix[3:1];
  assign fresh        = mark & slot_corrected[2:0] & ~counted;
  assign counted_wide = {2'b00, counted | mark};

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      counted <= '0;
    else
      (* parallel_case *) case (1'b1)
        shift[0]: counted <= counted_wide[2:0];
        shift[1]: counted <= counted_wide[3:1];
        default:  counted <= counted_wide[4:2];
      endcase
  end

  assign count_sum = {1'b0, corrected_count} + {15'd0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      increment       <= '0;
      corrected_count <= '0;
    end else begin
      increment       <= {1'b0, fresh[0]} + {1'b0, fresh[1]} + {1'b0, fresh[2]};
      corrected_count <= count_sum[16] ? 16'hffff : count_sum[15:0];
    end
  end

endmodule
