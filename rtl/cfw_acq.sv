module cfw_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [23:0] smp_data,
  input  logic        enable,
  input  logic [8:0]  window_reg,
  input  logic [15:0] pixels_reg,
  input  logic [15:0] gain_reg,
  input  logic        wr_last,
  input  logic        pixel_written,
  output logic        shift,
  output logic        shift_valid,
  output logic [23:0] shift_data,
  output logic [3:0]  shift_channel,
  output logic [6:0]  shift_pair,
  output logic        shift_last,
  output logic [8:0]  window,
  output logic [15:0] pixels,
  output logic [15:0] gain,
  output logic        imaging,
  output logic [1:0]  state
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACQUIRE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] IMAGE = 2'd3;

  logic [3:0]  channel;
  logic [6:0]  pair;
  logic [6:0]  last_pair;
  logic        channel_end;
  logic        firing_end;
  logic        transfer;
  logic        drain_step;
  logic [3:0]  drains_left;
  logic [15:0] pixels_left;
  logic        sample_clk;

  assign smp_ready = (state == ACQUIRE) || (state == IDLE && enable);
  assign transfer = smp_valid && smp_ready;
  assign imaging = (state == IMAGE);

  // the first beat of a firing still sees the register value of WINDOW, and it ends its channel only at WINDOW 2
  assign last_pair = window[7:1] - 7'd1;
  assign channel_end = (state == IDLE) ? (window_reg[8:1] == 8'd1) : (pair == last_pair);
  assign firing_end = channel_end && (channel == 4'd15);
  assign drain_step = (state == DRAIN) && (drains_left != 4'd0);

  // phase sequencer
  // the firing values follow the registers while idle. The last idle edge is the edge of the first transfer, so the
  // firing keeps the values from before that edge, and smp_valid stays out of their load path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drains_left <= 4'd0;
      pixels_left <= 16'd0;
      window <= 9'd0;
      pixels <= 16'd0;
      gain <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          window <= window_reg;
          pixels <= pixels_reg;
          gain <= gain_reg;
          pixels_left <= pixels_reg;
          if (transfer) begin
            state <= ACQUIRE;
          end
        end
        ACQUIRE: begin
          if (transfer && firing_end) begin
            state <= DRAIN;
            drains_left <= 4'd8;
          end
        end
        DRAIN: begin
          if (drain_step) begin
            drains_left <= drains_left - 4'd1;
          end
          if (wr_last) begin
            state <= IMAGE;
          end
        end
        IMAGE: begin
          if (pixel_written) begin
            pixels_left <= pixels_left - 16'd1;
            if (pixels_left == 16'd1) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // channel and pair counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 4'd0;
      pair <= 7'd0;
    end else if (transfer) begin
      if (channel_end) begin
        channel <= channel + 4'd1;
        pair <= 7'd0;
      end else begin
        pair <= pair + 7'd1;
      end
    end
  end

  // delay-line steps, one per beat and eight empty ones after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
      shift_valid <= 1'b0;
      shift_last <= 1'b0;
    end else begin
      shift <= transfer || drain_step;
      shift_valid <= transfer;
      shift_last <= transfer && firing_end;
    end
  end

  cfw_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (smp_ready),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  // loaded whenever a beat may arrive, and used by the filter only when shift_valid is set
  always_ff @(posedge sample_clk) begin
    shift_data <= smp_data;
    shift_channel <= channel;
    shift_pair <= pair;
  end

endmodule
