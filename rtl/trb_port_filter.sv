// Match filter stage and the close marks for flush and disable.
module trb_port_filter
  import trb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               take,
  input  logic [EVENT_W-1:0] head_event,
  input  logic [TS_W-1:0]    head_time,
  input  logic               enable,
  input  logic [3:0]         pair_enable,
  input  logic [EVENT_W-1:0] match [4],
  input  logic [EVENT_W-1:0] mask [4],
  input  logic               flush_start,
  output logic               stage_kept,
  output logic [EVENT_W-1:0] stage_event,
  output logic [TS_W-1:0]    stage_time,
  output logic               stage_close,
  output logic               stage_flush
);

  logic [3:0] pair_hit;
  logic       keep;
  logic       enable_last;
  logic       flush_pending;
  logic       disable_pending;

  // PAIR COMPARE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_hit[k] = ((head_event ^ match[k]) & mask[k]) == '0;
    end
  end

  assign keep = enable && (pair_enable == 4'b0000 || (pair_enable & pair_hit) != 4'b0000);

  // CLOSE MARKS
  // A mark enters with the next load of this stage, so every event ahead of
  // it belongs to the word that the mark closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      flush_pending <= 1'b0;
      disable_pending <= 1'b0;
    end else begin
      enable_last <= enable;
      flush_pending <= flush_start || (flush_pending && !advance);
      disable_pending <= (enable_last && !enable) || (disable_pending && !advance);
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_kept <= 1'b0;
      stage_close <= 1'b0;
      stage_flush <= 1'b0;
    end else if (advance) begin
      stage_kept <= take && keep;
      stage_close <= flush_pending || disable_pending;
      stage_flush <= flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_event <= head_event;
      stage_time <= head_time;
    end
  end

endmodule
