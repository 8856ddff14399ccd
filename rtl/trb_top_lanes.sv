// Lane assembly with source tags, from the landing registers to the lane registers.
module trb_top_lanes
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NUM_PORTS-1:0]   word_pop,
  input  logic [NUM_LANES-1:0]   slot_valid,
  input  logic [1:0]             slot_order [NUM_PORTS],
  input  logic                   slot_pad,
  input  logic [BUF_ADDR_W-1:0]  slot_base,
  input  logic [NUM_PORTS-1:0]   landing_valid,
  input  logic [WORD_W-1:0]      landing_word [NUM_PORTS],
  output logic [NUM_LANES-1:0]   lane_valid,
  output logic [BUF_ADDR_W-1:0]  lane_address [NUM_LANES],
  output logic [BUF_WORD_W-1:0]  lane_data [NUM_LANES]
);

  logic [NUM_LANES-1:0]   mapped_valid;
  logic [NUM_PORTS-1:0]   mapped_select [NUM_LANES];
  logic [NUM_LANES-1:0]   record_valid [POP_TO_LANDING];
  logic                   record_pad [POP_TO_LANDING];
  logic [BUF_ADDR_W-1:0]  record_base [POP_TO_LANDING];
  logic [NUM_PORTS-1:0]   record_select [POP_TO_LANDING][NUM_LANES];
  logic [NUM_LANES-1:0]   current_valid;
  logic                   current_pad;
  logic [BUF_ADDR_W-1:0]  current_base;
  logic [NUM_PORTS-1:0]   current_select [NUM_LANES];
  logic [SEQ_W-1:0]       sequence_number [NUM_PORTS];
  logic [NUM_PORTS-1:0]   real_word;

  // SLOTS TO LANES
  // Slot k of a grant goes to address base + k, so lane j takes slot
  // (j - base) mod 4, and the port with that slot drives the lane.
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      logic [1:0] slot;
      slot = 2'(j) - slot_base[1:0];
      mapped_valid[j] = slot_valid[slot];
      for (int p = 0; p < NUM_PORTS; p++) begin
        mapped_select[j][p] = word_pop[p] && slot_order[p] == slot;
      end
    end
  end

  // RECORD DELAY TO THE LANDING CYCLE
  always_ff @(posedge clk) begin
    for (int i = 0; i < POP_TO_LANDING; i++) begin
      if (!rst_n) begin
        record_valid[i] <= '0;
      end else if (i == 0) begin
        record_valid[i] <= mapped_valid;
      end else begin
        record_valid[i] <= record_valid[i-1];
      end
    end
  end

  // record fields
  always_ff @(posedge clk) begin
    record_pad[0] <= slot_pad;
    record_base[0] <= slot_base;
    for (int j = 0; j < NUM_LANES; j++) begin
      record_select[0][j] <= mapped_select[j];
    end
    for (int i = 1; i < POP_TO_LANDING; i++) begin
      record_pad[i] <= record_pad[i-1];
      record_base[i] <= record_base[i-1];
      for (int j = 0; j < NUM_LANES; j++) begin
        record_select[i][j] <= record_select[i-1][j];
      end
    end
  end

  always_comb begin
    current_valid = record_valid[POP_TO_LANDING-1];
    current_pad = record_pad[POP_TO_LANDING-1];
    current_base = record_base[POP_TO_LANDING-1];
    for (int j = 0; j < NUM_LANES; j++) begin
      current_select[j] = record_select[POP_TO_LANDING-1][j];
    end
  end

  // SEQUENCE PER SOURCE
  // A padding word for an empty pop keeps the current sequence number, so
  // the decoder sees no gap for a word that never existed.
  always_comb begin
    real_word = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      if (current_valid[j] && !current_pad) begin
        real_word = real_word | (current_select[j] & landing_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        sequence_number[p] <= '0;
      end else if (real_word[p]) begin
        sequence_number[p] <= sequence_number[p] + SEQ_W'(1);
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= current_valid;
    end
  end

  // word, tag and address
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_LANES; j++) begin
      logic [WORD_W-1:0]    word;
      logic                 present;
      logic [PORT_ID_W-1:0] port;
      logic [SEQ_W-1:0]     number;

      word = '0;
      present = 1'b0;
      port = '0;
      number = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (current_select[j][p]) begin
          word = word | landing_word[p];
          present = present | landing_valid[p];
          port = port | PORT_ID_W'(p);
          number = number | sequence_number[p];
        end
      end

      if (current_valid[j]) begin
        lane_address[j][1:0] <= 2'(j);
        lane_address[j][BUF_ADDR_W-1:2] <= current_base[BUF_ADDR_W-1:2] + {8'd0, 2'(j) < current_base[1:0]};
        if (current_pad) begin
          lane_data[j] <= {TAG_W'(0), PAD_WORD};
        end else if (present) begin
          lane_data[j] <= {port, number, word};
        end else begin
          lane_data[j] <= {port, number, PAD_WORD};
        end
      end
    end
  end

endmodule
