module cfw_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic [47:0] lane_i,
  input  logic [47:0] lane_q,
  input  logic [3:0]  phase_valid,
  input  logic [47:0] phase,
  output logic        coh_valid,
  output logic [15:0] coh_i,
  output logic [15:0] coh_q,
  output logic [4:0]  coh_count,
  output logic        sum_valid,
  output logic [15:0] sum1,
  output logic [26:0] sum2,
  output logic [15:0] sum1_offset,
  output logic [26:0] sum2_offset
);

  localparam int LANES = 4;

  // Square of a signed 12-bit value as one carry-save sum. The folded partial products of the low 11
  // bits give low^2, and a negative value adds 2^22 - 2^12 x low, which is written as inverted bits and two
  // constants so that no carry chain comes before the final adder.
  function automatic logic [22:0] square_of(input logic [11:0] value);
    logic [22:0] total;
    total = {value[11], 9'd0, value[11], 12'd0};
    for (int i = 0; i < 11; i++) begin
      total = total + (23'(value[i]) << (2 * i));
      total = total + (23'(value[11] & !value[i]) << (i + 12));
      for (int j = i + 1; j < 11; j++) begin
        total = total + (23'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  // coherent sums and sign count
  // The running sum enters the same addition as the lane values, so each sum is one carry-save tree
  // with a single carry chain.
  logic        coherent_clk;
  logic [15:0] next_i;
  logic [15:0] next_q;
  logic [4:0]  next_count;

  always_comb begin
    if (lane_first) begin
      next_i = '0;
      next_q = '0;
      next_count = '0;
    end else begin
      next_i = coh_i;
      next_q = coh_q;
      next_count = coh_count;
    end
    for (int l = 0; l < LANES; l++) begin
      next_i = next_i + {{4{lane_i[12*l+11]}}, lane_i[12*l +: 12]};
      next_q = next_q + {{4{lane_q[12*l+11]}}, lane_q[12*l +: 12]};
      next_count = next_count + {4'b0000, !lane_i[12*l+11]};
    end
  end

  cfw_clock_gate u_coherent_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (coherent_clk)
  );

  always_ff @(posedge coherent_clk) begin
    coh_i <= next_i;
    coh_q <= next_q;
    coh_count <= next_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_valid <= 1'b0;
    end else begin
      coh_valid <= lane_valid & lane_last;
    end
  end

  // beat tags wait out the seven CORDIC cycles
  logic [6:0] first_delay;
  logic [6:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[5:0], lane_first};
      last_delay <= {last_delay[5:0], lane_last};
    end
  end

  // squares of p and p'
  logic        phase_beat;
  logic        square_clk;
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [12*LANES-1:0] square_phase;
  logic [23*LANES-1:0] square;
  logic [23*LANES-1:0] square_offset;

  assign phase_beat = &phase_valid;

  cfw_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (phase_beat),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_first <= first_delay[6];
    square_last <= last_delay[6];
    for (int l = 0; l < LANES; l++) begin
      square_phase[12*l +: 12] <= phase[12*l +: 12];
      square[23*l +: 23] <= square_of(phase[12*l +: 12]);
      square_offset[23*l +: 23] <= square_of({!phase[12*l+11], phase[12*l +: 11]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= phase_beat;
    end
  end

  // phase sums, four lanes and the running sum in one cycle
  logic        sum_clk;
  logic [15:0] next_sum1;
  logic [15:0] next_sum1_offset;
  logic [26:0] next_sum2;
  logic [26:0] next_sum2_offset;

  always_comb begin
    if (square_first) begin
      next_sum1 = '0;
      next_sum1_offset = '0;
      next_sum2 = '0;
      next_sum2_offset = '0;
    end else begin
      next_sum1 = sum1;
      next_sum1_offset = sum1_offset;
      next_sum2 = sum2;
      next_sum2_offset = sum2_offset;
    end
    for (int l = 0; l < LANES; l++) begin
      next_sum1 = next_sum1 + {{4{square_phase[12*l+11]}}, square_phase[12*l +: 12]};
      next_sum1_offset = next_sum1_offset + {{5{!square_phase[12*l+11]}}, square_phase[12*l +: 11]};
      next_sum2 = next_sum2 + {4'b0000, square[23*l +: 23]};
      next_sum2_offset = next_sum2_offset + {4'b0000, square_offset[23*l +: 23]};
    end
  end

  cfw_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum1 <= next_sum1;
    sum2 <= next_sum2;
    sum1_offset <= next_sum1_offset;
    sum2_offset <= next_sum2_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid & square_last;
    end
  end

endmodule
