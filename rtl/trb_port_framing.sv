// Sync packet decision and timestamp delta of each kept event.
module trb_port_framing
  import trb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       enable,
  input  logic                       in_kept,
  input  logic [EVENT_W-1:0]         in_event,
  input  logic [TS_W-1:0]            in_time,
  input  logic [TS_W-1:0]            head_time,
  input  logic                       in_close,
  input  logic                       in_flush,
  input  logic                       restart,
  output logic                       stage_kept,
  output logic                       stage_sync,
  output logic [TS_DELTA_W-1:0]      stage_delta,
  output logic [TS_W-1:0]            stage_time,
  output logic [EVENT_W-1:0]         stage_event,
  output logic                       stage_close,
  output logic                       stage_flush
);

  localparam int HIGH_W = TS_W - TS_DELTA_W;
  localparam int COUNT_BITS = $clog2(SYNC_INTERVAL);

  logic [TS_W-1:0]       last_time;
  logic                  fits_head_last;
  logic                  fits_head_current;
  logic                  fits_stay;
  logic                  moved;
  logic                  last_moved;
  logic [COUNT_BITS-1:0] since_sync;
  logic                  need_sync;
  logic                  restart_pending;
  logic                  delta_fits;
  logic                  interval_due;
  logic                  sync;

  // DELTA RANGE
  // The delta fits in eight bits when the high part is unchanged and the low
  // part has not gone back, or when the high part stepped by one and the low
  // part wrapped. The step test needs no carry chain.
  function automatic logic is_step(input logic [HIGH_W-1:0] earlier, input logic [HIGH_W-1:0] later);
    logic [HIGH_W-1:0] change;
    change = earlier ^ later;
    return change[0] && ((change >> 1) & ~change) == '0 && (earlier & change) == (change >> 1);
  endfunction

  function automatic logic fits(input logic [TS_W-1:0] last, input logic [TS_W-1:0] now);
    logic low_ahead;
    low_ahead = now[TS_DELTA_W-1:0] >= last[TS_DELTA_W-1:0];
    if (low_ahead) begin
      return now[TS_W-1:TS_DELTA_W] == last[TS_W-1:TS_DELTA_W];
    end
    return is_step(last[TS_W-1:TS_DELTA_W], now[TS_W-1:TS_DELTA_W]);
  endfunction

  // The range check is done one cycle ahead for every event that this stage
  // can hold next: the one in the input pair against the last packet time
  // and against the event here now, which becomes the last packet time if
  // it moves on, and the event here now if it stays. The sync decision then
  // only selects, and the pipeline enable stays out of the compares.
  always_ff @(posedge clk) begin
    fits_head_last <= fits(last_time, head_time);
    fits_head_current <= fits(in_time, head_time);
    fits_stay <= fits(last_time, in_time);
    moved <= advance;
    last_moved <= advance && in_kept;
  end

  // RANGE SELECT
  always_comb begin
    if (!moved) begin
      delta_fits = fits_stay;
    end else if (last_moved) begin
      delta_fits = fits_head_current;
    end else begin
      delta_fits = fits_head_last;
    end
  end

  // SYNC DECISION
  assign interval_due = since_sync == COUNT_BITS'(SYNC_INTERVAL - 1);
  assign sync = in_kept && (need_sync || restart_pending || interval_due || !delta_fits);

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_sync <= 1'b1;
      restart_pending <= 1'b0;
      since_sync <= '0;
    end else begin
      if (!enable) begin
        need_sync <= 1'b1;
      end else if (advance && in_kept) begin
        need_sync <= 1'b0;
      end

      if (restart) begin
        restart_pending <= 1'b1;
      end else if (advance && in_kept) begin
        restart_pending <= 1'b0;
      end

      if (advance && in_kept) begin
        since_sync <= sync ? COUNT_BITS'(1) : since_sync + COUNT_BITS'(1);
      end
    end
  end

  // LAST PACKET TIME
  always_ff @(posedge clk) begin
    if (advance && in_kept) begin
      last_time <= in_time;
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_kept <= 1'b0;
      stage_sync <= 1'b0;
      stage_close <= 1'b0;
      stage_flush <= 1'b0;
    end else if (advance) begin
      stage_kept <= in_kept;
      stage_sync <= sync;
      stage_close <= in_close;
      stage_flush <= in_flush;
    end
  end

  // The delta after a sync is forced to zero one stage later, which keeps
  // the sync decision off these flops.
  always_ff @(posedge clk) begin
    if (advance && in_kept) begin
      stage_delta <= in_time[TS_DELTA_W-1:0] - last_time[TS_DELTA_W-1:0];
      stage_time <= in_time;
      stage_event <= in_event;
    end
  end

endmodule
