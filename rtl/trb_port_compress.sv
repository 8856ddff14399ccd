// Address compression against a circular history of the last eight misses.
module trb_port_compress
  import trb_pkg::*;
#(
  parameter int DELTA_W = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       in_kept,
  input  logic                       in_sync,
  input  logic [TS_DELTA_W-1:0]      in_delta,
  input  logic [TS_W-1:0]            in_time,
  input  logic [EVENT_W-1:0]         in_event,
  input  logic [EVENT_ADDR_W-1:0]    next_address,   // address one stage ahead
  input  logic                       in_close,
  input  logic                       in_flush,
  output logic                       stage_kept,
  output logic                       stage_sync,
  output logic                       stage_hit,
  output logic                       stage_force_full,
  output logic [HISTORY_INDEX_W-1:0] stage_index,
  output logic [DELTA_W-1:0]         stage_difference,   // low bits of the address delta
  output logic                       stage_fits16,
  output logic                       stage_fits32,
  output logic [EVENT_ADDR_W-1:0]    stage_address,
  output logic [CODE_W-1:0]          stage_code,
  output logic [EVENT_DATA_W-1:0]    stage_data,
  output logic [TS_DELTA_W-1:0]      stage_delta,
  output logic [TS_W-1:0]            stage_time,
  output logic                       stage_close,
  output logic                       stage_flush
);

  logic [EVENT_ADDR_W-1:0]    address;
  logic [EVENT_ADDR_W-1:0]    history [HISTORY_DEPTH];
  logic [HISTORY_DEPTH-1:0]   history_valid;
  logic [HISTORY_INDEX_W-1:0] insert_index;
  logic [EVENT_ADDR_W-1:0]    previous;
  logic                       previous_valid;
  logic [HISTORY_DEPTH-1:0]   entry_hit;
  logic                       hit;
  logic [HISTORY_INDEX_W-1:0] hit_index;
  logic [HISTORY_DEPTH-1:0]   stay_compare;
  logic [HISTORY_DEPTH-1:0]   move_compare;
  logic [HISTORY_DEPTH-1:0]   stay_hit;
  logic [HISTORY_DEPTH-1:0]   move_hit;
  logic                       follow_hit;
  logic                       moved;
  logic                       moved_sync;
  logic                       commit_valid;      // previous still waits for its entry
  logic [HISTORY_INDEX_W-1:0] commit_slot;

  assign address = in_event[EVENT_DATA_W+:EVENT_ADDR_W];

  // HISTORY COMPARE
  // The address of a miss waits one cycle in the previous register before it
  // is written into its entry, so the hit decision drives only a few control
  // flops. Until that write, the compare sees the entry through the previous
  // register.
  always_comb begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      if (commit_valid && commit_slot == HISTORY_INDEX_W'(i)) begin
        stay_compare[i] = previous == address;
        move_compare[i] = previous == next_address;
      end else begin
        stay_compare[i] = history_valid[i] && history[i] == address;
        move_compare[i] = history_valid[i] && history[i] == next_address;
      end
    end
  end

  // The compares are made one cycle ahead, for the event here if the stage
  // stalls and for the event one stage ahead if it moves. The event that
  // leaves now becomes the previous address, so the one behind it is also
  // compared with it. Only selects remain between these flops and the hit.
  always_ff @(posedge clk) begin
    stay_hit <= stay_compare;
    move_hit <= move_compare;
    follow_hit <= address == next_address;
    moved <= advance;
    moved_sync <= advance && in_kept && in_sync;
  end

  // HIT VECTOR
  // Entries never hold the same address twice, so the hit vector is one-hot
  // and its index is a plain OR of entry numbers.
  always_comb begin
    if (!moved) begin
      entry_hit = stay_hit;
    end else if (moved_sync) begin
      entry_hit = '0;
    end else begin
      entry_hit = move_hit;
    end

    if (moved && commit_valid) begin
      entry_hit[commit_slot] = follow_hit;
    end

    hit_index = '0;
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      if (entry_hit[i]) begin
        hit_index = hit_index | HISTORY_INDEX_W'(i);
      end
    end
  end

  assign hit = entry_hit != '0 && !in_sync;

  // HISTORY UPDATE
  // A sync empties the history and its full address becomes entry 0, so a
  // decoder that starts at a marked word rebuilds the same indexes.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      if (commit_valid && commit_slot == HISTORY_INDEX_W'(i)) begin
        history[i] <= previous;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
      insert_index <= '0;
      commit_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (advance && in_kept && in_sync) begin
        history_valid <= '0;
      end else if (commit_valid) begin
        history_valid[commit_slot] <= 1'b1;
      end

      if (advance && in_kept) begin
        commit_valid <= !hit;
        commit_slot <= in_sync ? '0 : insert_index;
        if (in_sync) begin
          insert_index <= HISTORY_INDEX_W'(1);
        end else if (!hit) begin
          insert_index <= insert_index + HISTORY_INDEX_W'(1);
        end
        previous_valid <= 1'b1;
      end else begin
        commit_valid <= 1'b0;
      end
    end
  end

  // PREVIOUS ADDRESS
  always_ff @(posedge clk) begin
    if (advance && in_kept) begin
      previous <= address;
    end
  end

  // DELTA WIDTH
  // The 48-bit difference fits in a signed field of the given width when the
  // address parts above the field's top bit are equal, or differ by one step
  // modulo their width in the direction that the borrow of the lower parts
  // cancels. The test runs beside the subtraction instead of after it.
  function automatic logic is_step(input logic [EVENT_ADDR_W-1:0] earlier,
                                   input logic [EVENT_ADDR_W-1:0] later,
                                   input logic [EVENT_ADDR_W-1:0] field);
    logic [EVENT_ADDR_W-1:0] change;
    logic                    carry_step;
    logic                    wrap_step;
    change = earlier ^ later;
    carry_step = change[0] && ((change >> 1) & ~change & field) == '0 && (earlier & change) == (change >> 1);
    wrap_step = earlier == field && later == '0;
    return carry_step || wrap_step;
  endfunction

  function automatic logic delta_fits(input logic [EVENT_ADDR_W-1:0] value,
                                      input logic [EVENT_ADDR_W-1:0] base,
                                      input int width);
    logic [EVENT_ADDR_W-1:0] value_high;
    logic [EVENT_ADDR_W-1:0] base_high;
    logic [EVENT_ADDR_W-1:0] low_mask;
    logic [EVENT_ADDR_W-1:0] high_field;
    logic                    borrow;
    value_high = value >> (width - 1);
    base_high = base >> (width - 1);
    low_mask = (EVENT_ADDR_W'(1) << (width - 1)) - EVENT_ADDR_W'(1);
    high_field = {EVENT_ADDR_W{1'b1}} >> (width - 1);
    borrow = (value & low_mask) < (base & low_mask);
    if (value_high == base_high) begin
      return 1'b1;
    end
    if (borrow) begin
      return is_step(base_high, value_high, high_field);
    end
    return is_step(value_high, base_high, high_field);
  endfunction

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_kept <= 1'b0;
      stage_sync <= 1'b0;
      stage_close <= 1'b0;
      stage_flush <= 1'b0;
    end else if (advance) begin
      stage_kept <= in_kept;
      stage_sync <= in_sync;
      stage_close <= in_close;
      stage_flush <= in_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_kept) begin
      stage_hit <= hit;
      stage_force_full <= in_sync || !previous_valid;
      stage_index <= hit_index;
      stage_difference <= address[DELTA_W-1:0] - previous[DELTA_W-1:0];
      stage_fits16 <= delta_fits(address, previous, DELTA_W / 2);
      stage_fits32 <= delta_fits(address, previous, DELTA_W);
      stage_address <= address;
      stage_code <= in_event[EVENT_DATA_W+EVENT_ADDR_W+:CODE_W];
      stage_data <= in_event[EVENT_DATA_W-1:0];
      stage_delta <= in_sync ? '0 : in_delta;
      stage_time <= in_time;
    end
  end

endmodule
