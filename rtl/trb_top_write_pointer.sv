// Write, committed and drain pointers of the circular buffer.
module trb_top_write_pointer
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   wrap_select,   // from the register block
  input  logic [2:0]             grant_count,
  input  logic [NUM_LANES:1]     grant_at_least,
  input  logic                   drain_read,    // the drain takes its line this cycle
  input  logic                   drain_gap,     // the drain sends a gap line this cycle
  input  logic                   clear_lost,
  output logic [WORD_PTR_W-1:0]  write_pointer,
  output logic [WORD_PTR_W-1:0]  commit_pointer,
  output logic [LINE_PTR_W-1:0]  drain_line,
  output logic                   phase,         // 0: writer owns group A, drain owns group B
  output logic [NUM_LANES:1]     space_at_least,  // thermometer of the words the buffer can take
  output logic                   gap_pending,
  output logic                   lost,
  output logic [15:0]            lost_lines,
  output logic [WORD_PTR_W-1:0]  level,
  output logic                   full,
  output logic                   empty
);

  logic                  wrap_mode;
  logic [WORD_PTR_W-1:0] used_words;
  logic [LINE_PTR_W-1:0] line_now;
  logic [LINE_PTR_W-1:0] distance;
  logic [LINE_PTR_W-1:0] distance_less;
  logic [LINE_PTR_W-1:0] distance_more;
  logic [LINE_PTR_W-1:0] distance_next;
  logic [LINE_PTR_W-1:0] distance_candidate [2][NUM_LANES+1];
  logic                  reach_less;
  logic                  reach_same;
  logic                  reach_more;
  logic [WORD_PTR_W-1:0] free_words;
  logic [NUM_LANES:1]    limit_after [NUM_LANES+1];   // thermometer per grant count of the last cycle
  logic [NUM_LANES:0]    last_is;   // grant count of the last cycle, one-hot
  logic                  push;
  logic [1:0]            pushed_lines;
  logic [LINE_PTR_W-1:0] target [3];
  logic                  push_candidate [2][NUM_LANES+1];
  logic [1:0]            pushed_candidate [2][NUM_LANES+1];
  logic [LINE_PTR_W-1:0] drain_candidate [2][NUM_LANES+1];
  logic [LINE_PTR_W-1:0] drain_after [2];
  logic                  push_read [2];
  logic [1:0]            pushed_read [2];
  logic [LINE_PTR_W-1:0] drain_read_next [2];
  logic [LINE_PTR_W-1:0] distance_read [2];
  logic [LINE_PTR_W-1:0] drain_next;
  logic [WORD_PTR_W-1:0] write_candidate [NUM_LANES+1];
  logic [WORD_PTR_W-1:0] write_next;
  logic [NUM_LANES:0]    grant_is;
  logic [2:0]            commit_delay [COMMIT_DELAY];
  logic                  push_seen;
  logic [1:0]            pushed_seen;
  logic [3:0]            skipped;
  logic [4:0]            skipped_sum;
  logic [3:0]            skipped_total;

  // MODE
  // retimed beside the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_mode <= 1'b0;
    end else begin
      wrap_mode <= wrap_select;
    end
  end

  // FREE SPACE
  // The limit is prepared a cycle ahead for every grant count of the last
  // cycle. It misses a line drained in the last cycle, which costs one cycle
  // of that line's space and keeps the subtraction out of the loop.
  assign used_words = write_pointer - {drain_line, 2'b00};
  assign free_words = WORD_PTR_W'(BUF_WORDS) - used_words;

  always_ff @(posedge clk) begin
    for (int k = 0; k <= NUM_LANES; k++) begin
      for (int j = 1; j <= NUM_LANES; j++) begin
        if (!rst_n) begin
          limit_after[k][j] <= 1'b1;
        end else begin
          limit_after[k][j] <= free_words >= 12'(k + j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_is <= {{NUM_LANES{1'b0}}, 1'b1};
    end else begin
      last_is <= grant_is;
    end
  end

  // limit for this cycle
  always_comb begin
    for (int j = 1; j <= NUM_LANES; j++) begin
      space_at_least[j] = wrap_mode;
      for (int k = 0; k <= NUM_LANES; k++) begin
        space_at_least[j] = space_at_least[j] | (last_is[k] & limit_after[k][j]);
      end
    end
  end

  // status
  assign full = used_words[WORD_PTR_W-1];
  assign level = commit_pointer - {drain_line, 2'b00};
  assign empty = level == '0;

  // WRITER LINE AND DISTANCE
  // The distance from the drain line to the line of the write pointer is a
  // register of its own, so the reach test needs no subtraction. The last
  // granted word is in that line or the next, and the drain line moves by at
  // most one, so three compares cover every case.
  assign line_now = write_pointer[WORD_PTR_W-1:2];
  assign reach_less = distance >= 10'd513;
  assign reach_same = distance >= 10'd512;
  assign reach_more = distance >= 10'd511;
  assign distance_less = distance - 10'd1;
  assign distance_more = distance + 10'd1;
  assign drain_after[0] = drain_line;
  assign drain_after[1] = drain_line + 10'd1;

  // PUSH TARGET
  // The new drain line is 511 lines behind the writer line of the group that
  // the writer owns now, so the drain owns the new line in the next cycle.
  // Against the last granted line the guard is one or two lines. A fixed
  // guard of one line would lock the drain out whenever a saturated writer
  // runs in the other parity.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      target[i] = line_now + LINE_PTR_W'(1024 - WRAP_GUARD_LINES + i);
    end
  end

  // WRITE POINTER CANDIDATES
  always_comb begin
    for (int n = 0; n <= NUM_LANES; n++) begin
      write_candidate[n] = write_pointer + WORD_PTR_W'(n);
    end
  end

  // CANDIDATES PER GRANT COUNT AND DRAIN READ
  // Both outcomes of the drain decision are prepared, because drain_read
  // comes from the drain's own compare and arrives last.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      push_candidate[r][0] = 1'b0;
      pushed_candidate[r][0] = 2'd0;
      drain_candidate[r][0] = drain_after[r];
      distance_candidate[r][0] = (r == 1) ? distance_less : distance;
      for (int n = 1; n <= NUM_LANES; n++) begin
        logic crosses;
        logic advances;
        logic reach;
        logic adjust;

        crosses = {2'b00, write_pointer[1:0]} + 4'(n) > 4'd4;
        advances = {2'b00, write_pointer[1:0]} + 4'(n) > 4'd3;
        case ({crosses, r == 1})
          2'b01:   reach = reach_less;
          2'b10:   reach = reach_more;
          default: reach = reach_same;
        endcase
        adjust = (line_now[0] ^ crosses) != phase;

        push_candidate[r][n] = wrap_mode && reach;
        pushed_candidate[r][n] = 2'd1 + {1'b0, adjust};
        if (push_candidate[r][n]) begin
          drain_candidate[r][n] = target[{1'b0, crosses} + {1'b0, adjust}];
          distance_candidate[r][n] = 10'(WRAP_GUARD_LINES) + {9'd0, advances} - {9'd0, crosses} - {9'd0, adjust};
        end else begin
          drain_candidate[r][n] = drain_after[r];
          case ({advances, r == 1})
            2'b01:   distance_candidate[r][n] = distance_less;
            2'b10:   distance_candidate[r][n] = distance_more;
            default: distance_candidate[r][n] = distance;
          endcase
        end
      end
    end
  end

  // SELECT BY GRANT COUNT
  always_comb begin
    for (int n = 0; n <= NUM_LANES; n++) begin
      logic above;
      above = (n == NUM_LANES) ? 1'b0 : grant_at_least[n+1];
      grant_is[n] = ((n == 0) ? 1'b1 : grant_at_least[n]) && !above;
    end
  end

  always_comb begin
    write_next = '0;
    for (int n = 0; n <= NUM_LANES; n++) begin
      write_next = write_next | ({WORD_PTR_W{grant_is[n]}} & write_candidate[n]);
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      push_read[r] = 1'b0;
      pushed_read[r] = '0;
      drain_read_next[r] = '0;
      distance_read[r] = '0;
      for (int n = 0; n <= NUM_LANES; n++) begin
        push_read[r] = push_read[r] | (grant_is[n] & push_candidate[r][n]);
        pushed_read[r] = pushed_read[r] | ({2{grant_is[n]}} & pushed_candidate[r][n]);
        drain_read_next[r] = drain_read_next[r] | ({LINE_PTR_W{grant_is[n]}} & drain_candidate[r][n]);
        distance_read[r] = distance_read[r] | ({LINE_PTR_W{grant_is[n]}} & distance_candidate[r][n]);
      end
    end
  end

  // select by drain read
  assign push = drain_read ? push_read[1] : push_read[0];
  assign pushed_lines = drain_read ? pushed_read[1] : pushed_read[0];
  assign drain_next = drain_read ? drain_read_next[1] : drain_read_next[0];
  assign distance_next = drain_read ? distance_read[1] : distance_read[0];

  // POINTER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      drain_line <= '0;
      distance <= '0;
      phase <= 1'b0;
    end else begin
      write_pointer <= write_next;
      drain_line <= drain_next;
      distance <= distance_next;
      phase <= !phase;
    end
  end

  // COMMITTED POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COMMIT_DELAY; i++) begin
        commit_delay[i] <= '0;
      end
      commit_pointer <= '0;
    end else begin
      commit_delay[0] <= grant_count;
      for (int i = 1; i < COMMIT_DELAY; i++) begin
        commit_delay[i] <= commit_delay[i-1];
      end
      commit_pointer <= commit_pointer + {9'd0, commit_delay[COMMIT_DELAY-1]};
    end
  end

  // SKIPPED AND LOST LINES
  // The counts take the push one cycle late to keep them off the pointer
  // loop. gap_pending adds that late push at once, so a read never overtakes
  // a gap that the last push made necessary. Only a gap line clears the
  // skipped count. A source can lose a multiple of 32 words over many short
  // runs of skipped lines between reads, and only a count from the last gap
  // line bounds that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_seen <= 1'b0;
      pushed_seen <= '0;
    end else begin
      push_seen <= push;
      pushed_seen <= pushed_lines;
    end
  end

  // skipped lines
  assign skipped_sum = {1'b0, skipped} + (push_seen ? {3'd0, pushed_seen} : 5'd0);
  assign skipped_total = (skipped_sum > 5'(GAP_SKIP_LINES)) ? 4'(GAP_SKIP_LINES) : skipped_sum[3:0];
  assign gap_pending = skipped_total >= 4'(GAP_SKIP_LINES);

  always_ff @(posedge clk) begin
    if (!rst_n || drain_gap) begin
      skipped <= '0;
    end else begin
      skipped <= skipped_total;
    end
  end

  // lost flag and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
      lost_lines <= '0;
    end else begin
      if (push_seen) begin
        lost <= 1'b1;
      end else if (clear_lost) begin
        lost <= 1'b0;
      end

      if (clear_lost) begin
        lost_lines <= '0;
      end else if (push_seen) begin
        if (lost_lines >= 16'hFFFE) begin
          lost_lines <= 16'hFFFF;
        end else begin
          lost_lines <= lost_lines + {14'd0, pushed_seen};
        end
      end
    end
  end

  // CHECKS
  logic [LINE_PTR_W-1:0] last_line;
  logic [LINE_PTR_W-1:0] writer_reference;
  logic [LINE_PTR_W-1:0] guard_distance;

  assign last_line = 10'((write_pointer - 12'd1) >> 2);
  assign writer_reference = last_line + {9'd0, last_line[0] == phase};
  assign guard_distance = writer_reference - drain_line;

  // lines skipped since the last gap line, from the drain line's own moves
  logic [LINE_PTR_W-1:0] previous_line;
  logic                  previous_read;
  logic [LINE_PTR_W-1:0] moved_lines;
  logic [11:0]           moved_since_gap;
  logic [11:0]           moved_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_line <= '0;
      previous_read <= 1'b0;
    end else begin
      previous_line <= drain_line;
      previous_read <= drain_read;
    end
  end

  assign moved_lines = drain_line - previous_line - {9'd0, previous_read};
  assign moved_total = moved_since_gap + {2'd0, moved_lines};

  always_ff @(posedge clk) begin
    if (!rst_n || drain_gap) begin
      moved_since_gap <= '0;
    end else if (moved_total < 12'hFF0) begin
      moved_since_gap <= moved_total;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_read && moved_total >= 12'(GAP_SKIP_LINES)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_gap && moved_total < 12'(GAP_SKIP_LINES)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(push) || (guard_distance == 10'(WRAP_GUARD_LINES) && guard_distance[0] && drain_line[0] == phase));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_read && drain_gap));

  assert property (@(posedge clk) disable iff (!rst_n)
    distance == line_now - drain_line);

endmodule
