// Word FIFO from src_clk to trc_clk in two interleaved halves.
module trb_port_fifo
  import trb_pkg::*;
(
  input  logic               src_clk,
  input  logic               src_rst_n,
  input  logic               src_realign,
  input  logic               src_clear,
  input  logic [1:0]         write_count,
  input  logic [1:0]         write_count_next,
  input  logic [WORD_W-1:0]  write_first,
  input  logic [WORD_W-1:0]  write_second,
  output logic               advance,

  input  logic               trc_clk,
  input  logic               trc_rst_n,
  input  logic               trc_realign,
  input  logic               trc_clear,
  input  logic               trc_running,
  input  logic               trc_settled,
  input  logic               word_pop,
  output logic               word_valid,
  output logic [WORD_W-1:0]  word_data,
  output logic [COUNT_W-1:0] word_count
);

  // A pointer is a lap bit above an entry index. Its Gray code is taken from
  // the middle of the reflected code space, so that a half depth that is
  // not a power of two still changes one bit at the wrap.
  localparam int HALF_DEPTH = FIFO_DEPTH / 2;
  localparam int INDEX_W = $clog2(HALF_DEPTH);
  localparam int POINTER_W = INDEX_W + 1;
  localparam int CODE_OFFSET = (1 << INDEX_W) - HALF_DEPTH;
  localparam int LAP = INDEX_W;

  // POINTER CODES
  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    if (value[INDEX_W-1:0] == INDEX_W'(HALF_DEPTH - 1)) begin
      result = {!value[LAP], INDEX_W'(0)};
    end else begin
      result = value + POINTER_W'(1);
    end
    return result;
  endfunction

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] code;
    code = {1'b0, value[INDEX_W-1:0]} + POINTER_W'(CODE_OFFSET);
    if (value[LAP]) begin
      code = code + POINTER_W'(HALF_DEPTH);
    end
    return code ^ (code >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] code;
    logic [POINTER_W-1:0] result;
    code = gray;
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    code = code - POINTER_W'(CODE_OFFSET);
    if (code >= POINTER_W'(HALF_DEPTH)) begin
      result = {1'b1, INDEX_W'(code - POINTER_W'(HALF_DEPTH))};
    end else begin
      result = {1'b0, INDEX_W'(code)};
    end
    return result;
  endfunction

  function automatic logic [POINTER_W-1:0] distance(input logic [POINTER_W-1:0] ahead,
                                                    input logic [POINTER_W-1:0] behind);
    logic [POINTER_W-1:0] result;
    result = {1'b0, ahead[INDEX_W-1:0]} - {1'b0, behind[INDEX_W-1:0]};
    if (ahead[LAP] != behind[LAP]) begin
      result = result + POINTER_W'(HALF_DEPTH);
    end
    return result;
  endfunction

  // STORAGE
  logic [WORD_W-1:0] entry [2][HALF_DEPTH];

  // SRC SIDE
  logic [POINTER_W-1:0]  write_pointer [2];
  logic [POINTER_W-1:0]  write_next [2];
  logic [POINTER_W-1:0]  write_gray [2];
  logic [POINTER_W-1:0]  read_gray_sync [2];
  logic [POINTER_W-1:0]  read_seen [2];
  logic                  write_half;          // half that takes the next word
  logic                  write_half_next;
  logic [HALF_DEPTH-1:0] entry_select [2];    // entries that take the next words, one-hot per half
  logic [1:0]            write_request;
  logic [1:0]            write_enable;
  logic [WORD_W-1:0]     half_word [2];
  logic [POINTER_W-1:0]  write_after [2];
  logic [1:0]            room;

  // TRC SIDE
  logic [POINTER_W-1:0]  read_pointer [2];
  logic [POINTER_W-1:0]  read_next [2];
  logic [POINTER_W-1:0]  read_gray [2];
  logic [POINTER_W-1:0]  write_gray_sync [2];
  logic [POINTER_W-1:0]  write_seen [2];
  logic [POINTER_W-1:0]  count_seen [2];
  logic                  read_half;
  logic                  read_half_next;
  logic [HALF_DEPTH-1:0] read_slot [2];
  logic                  available;
  logic                  read_enable;
  logic                  pop;
  logic [WORD_W-1:0]     read_word;

  // WRITE SIDE ON SRC_CLK

  // HALF SELECT
  // Word n goes to half n mod 2. The half select and the entry selects for
  // the packer's next words are registered, because each entry select fans
  // out to 120 data flops.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (write_half == h[0]) begin
        write_request[h] = write_count != 2'd0;
        half_word[h] = write_first;
      end else begin
        write_request[h] = write_count == 2'd2;
        half_word[h] = write_second;
      end
      write_enable[h] = advance && write_request[h];
    end
  end

  // ENTRY WRITE
  always_ff @(posedge src_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF_DEPTH; i++) begin
        if (advance && entry_select[h][i]) begin
          entry[h][i] <= half_word[h];
        end
      end
    end
  end

  // WRITE POINTERS
  // Pointers freeze while their own side is in reset, are cleared only when
  // both sides are, and take the far side's pointer when it restarts alone.
  for (genvar h = 0; h < 2; h++) begin : g_write
    trb_sync #(.WIDTH(POINTER_W)) u_read_sync (
      .clk (src_clk),
      .d   (read_gray[h]),
      .q   (read_gray_sync[h])
    );

    assign read_seen[h] = from_gray(read_gray_sync[h]);

    always_comb begin
      write_next[h] = write_pointer[h];
      if (src_clear) begin
        write_next[h] = '0;
      end else if (src_realign) begin
        write_next[h] = read_seen[h];
      end else if (src_rst_n && write_enable[h]) begin
        write_next[h] = step(write_pointer[h]);
      end
    end

    always_ff @(posedge src_clk) begin
      write_pointer[h] <= write_next[h];
      write_gray[h] <= to_gray(write_next[h]);
    end

    // The room check assumes that the words of this cycle are written even
    // in a stall, which keeps the advance flop out of its own input cone. In
    // a stall that assumed level can be one above full, so the check uses
    // the distance and not the full pattern of the two pointers.
    assign write_after[h] = write_request[h] ? step(write_pointer[h]) : write_pointer[h];
    assign room[h] = distance(write_after[h], read_seen[h]) < POINTER_W'(HALF_DEPTH);
  end

  // NEXT WRITE SLOTS
  assign write_half_next = write_next[0] != write_next[1];

  always_ff @(posedge src_clk) begin
    write_half <= write_half_next;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF_DEPTH; i++) begin
        if (write_half_next == h[0]) begin
          entry_select[h][i] <= write_count_next != 2'd0 && write_next[h][INDEX_W-1:0] == INDEX_W'(i);
        end else begin
          entry_select[h][i] <= write_count_next == 2'd2 && write_next[h][INDEX_W-1:0] == INDEX_W'(i);
        end
      end
    end
  end

  // ADVANCE
  // The pipeline moves only when each half can take one more word after this
  // cycle's writes, which covers the two words that the packer may emit.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= room == 2'b11;
    end
  end

  // READ SIDE ON TRC_CLK

  // POP REGISTER
  always_ff @(posedge trc_clk) begin
    if (!trc_rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= word_pop;
    end
  end

  // READ REGISTER
  assign available = read_gray[read_half] != write_gray_sync[read_half];
  assign read_enable = trc_running && pop && available;

  always_ff @(posedge trc_clk) begin
    if (!trc_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_enable;
    end
  end

  // READ SELECT
  always_comb begin
    read_word = '0;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF_DEPTH; i++) begin
        if (read_slot[h][i]) begin
          read_word = read_word | entry[h][i];
        end
      end
    end
  end

  // The data register loads only a word that the synchronized write pointer
  // has published, so an entry that src_clk may still be writing is never
  // sampled.
  always_ff @(posedge trc_clk) begin
    if (read_enable) begin
      word_data <= read_word;
    end
  end

  // READ POINTERS
  for (genvar h = 0; h < 2; h++) begin : g_read
    trb_sync #(.WIDTH(POINTER_W)) u_write_sync (
      .clk (trc_clk),
      .d   (write_gray[h]),
      .q   (write_gray_sync[h])
    );

    assign write_seen[h] = from_gray(write_gray_sync[h]);

    always_comb begin
      read_next[h] = read_pointer[h];
      if (trc_clear) begin
        read_next[h] = '0;
      end else if (trc_realign) begin
        read_next[h] = write_seen[h];
      end else if (read_enable && read_half == h[0]) begin
        read_next[h] = step(read_pointer[h]);
      end
    end

    always_ff @(posedge trc_clk) begin
      read_pointer[h] <= read_next[h];
      read_gray[h] <= to_gray(read_next[h]);
    end
  end

  // NEXT READ SLOT
  assign read_half_next = read_next[0] != read_next[1];

  always_ff @(posedge trc_clk) begin
    read_half <= read_half_next;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF_DEPTH; i++) begin
        read_slot[h][i] <= read_half_next == h[0] && read_next[h][INDEX_W-1:0] == INDEX_W'(i);
      end
    end
  end

  // WORD COUNT
  // Words are counted from the end of this side's own restart, so the jump
  // of the write pointers onto the frozen read pointers is never counted.
  // During a restart of src_clk the count goes on and steps over the words
  // that the realignment drops.
  always_ff @(posedge trc_clk) begin
    count_seen[0] <= write_seen[0];
    count_seen[1] <= write_seen[1];
  end

  always_ff @(posedge trc_clk) begin
    if (!trc_rst_n) begin
      word_count <= '0;
    end else if (trc_settled) begin
      word_count <= word_count
                  + COUNT_W'(distance(write_seen[0], count_seen[0]))
                  + COUNT_W'(distance(write_seen[1], count_seen[1]));
    end
  end

endmodule
