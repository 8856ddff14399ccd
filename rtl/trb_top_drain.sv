// Drain control: line choice, beat credit and the line address register.
module trb_top_drain
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   drain_select,   // from the register block
  input  logic [LINE_PTR_W-1:0]  drain_line,
  input  logic [LINE_PTR_W-1:0]  commit_line,
  input  logic                   phase,
  input  logic                   gap_pending,
  input  logic                   beat_sent,
  output logic                   take_read,
  output logic                   take_gap,
  output logic                   read_valid,
  output logic                   read_gap,
  output logic                   read_group,
  output logic [BANK_ROW_W-1:0]  read_row
);

  logic       drain_enable;
  logic       available;
  logic       parity_ok;
  logic       credit_ok;
  logic [2:0] credit;   // beats reserved from the decision to the port

  // ENABLE
  // retimed beside the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_enable <= 1'b0;
    end else begin
      drain_enable <= drain_select;
    end
  end

  // READ DECISION
  // The read happens in the next cycle, when the drain owns the group of
  // the line whose parity matches the current phase.
  assign available = commit_line != drain_line;
  assign parity_ok = drain_line[0] == phase;
  assign credit_ok = credit <= 3'(DRAIN_CREDIT_BEATS - 2);

  assign take_gap = drain_enable && gap_pending && credit_ok;
  assign take_read = drain_enable && !gap_pending && available && parity_ok && credit_ok;

  // LINE ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_gap <= 1'b0;
    end else begin
      read_valid <= take_read;
      read_gap <= take_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      read_row <= drain_line[LINE_W-1:1];
      read_group <= drain_line[0];
    end
  end

  // BEAT CREDIT
  // A steady drain reads two lines in consecutive cycles and then waits two
  // cycles for the parity, and takes the second line with five beats unsent.
  // Seven beats (two lines, two skid entries, the port register) avoid a bubble.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + ((take_read || take_gap) ? 3'd2 : 3'd0) - {2'd0, beat_sent};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_sent && credit == 3'd0));

endmodule
