module cfw_hilbert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        shift_valid,
  input  logic [23:0] shift_data,
  input  logic [3:0]  shift_channel,
  input  logic [6:0]  shift_pair,
  input  logic        shift_last,
  output logic        wr_valid,
  output logic [3:0]  wr_channel,
  output logic [6:0]  wr_pair,
  output logic [47:0] wr_data,
  output logic        wr_last
);

  logic line_clk;
  logic filter_clk;
  logic stage1_valid;
  logic stage2_valid;

  cfw_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  cfw_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (shift | stage1_valid | stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // delay line, newest beat first
  // the acquisition register holds the beat ahead of entry 0, so 16 entries here give the filter its 17 beats
  logic [23:0] line_data    [16];
  logic [3:0]  line_channel [16];
  logic        line_valid   [16];
  logic [6:0]  line_pair    [8];
  logic        line_last    [8];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= shift_valid;
      for (int i = 1; i < 16; i++) begin
        line_valid[i] <= line_valid[i-1];
      end
    end
  end

  always_ff @(posedge line_clk) begin
    line_data[0] <= shift_data;
    line_channel[0] <= shift_channel;
    line_pair[0] <= shift_pair;
    line_last[0] <= shift_last;
    for (int i = 1; i < 16; i++) begin
      line_data[i] <= line_data[i-1];
      line_channel[i] <= line_channel[i-1];
    end
    for (int i = 1; i < 8; i++) begin
      line_pair[i] <= line_pair[i-1];
      line_last[i] <= line_last[i-1];
    end
  end

  // the 17 beats after this step, with the centre at 8
  // a tap from another channel or an empty beat reads as zero
  logic [23:0] beat_data    [17];
  logic [3:0]  beat_channel [17];
  logic        beat_valid   [17];
  logic signed [11:0] even [17];
  logic signed [11:0] odd  [17];

  assign beat_data[0] = shift_data;
  assign beat_channel[0] = shift_channel;
  assign beat_valid[0] = shift_valid;

  for (genvar i = 1; i < 17; i++) begin : g_beat
    assign beat_data[i] = line_data[i-1];
    assign beat_channel[i] = line_channel[i-1];
    assign beat_valid[i] = line_valid[i-1];
  end

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      if (i == 8 || (beat_valid[i] && beat_channel[i] == beat_channel[8])) begin
        even[i] = beat_data[i][11:0];
        odd[i] = beat_data[i][23:12];
      end else begin
        even[i] = 12'd0;
        odd[i] = 12'd0;
      end
    end
  end

  // stage 1: pre-subtract x[n-k] - x[n+k] for k = 2m+1
  logic signed [12:0] diff_even [8];
  logic signed [12:0] diff_odd  [8];
  logic        [11:0] stage1_i_even;
  logic        [11:0] stage1_i_odd;
  logic        [3:0]  stage1_channel;
  logic        [6:0]  stage1_pair;
  logic               stage1_last;

  always_ff @(posedge filter_clk) begin
    for (int m = 0; m < 8; m++) begin
      diff_even[m] <= 13'(odd[9+m]) - 13'(odd[8-m]);
      diff_odd[m] <= 13'(even[8+m]) - 13'(even[7-m]);
    end
    stage1_i_even <= even[8];
    stage1_i_odd <= odd[8];
    stage1_channel <= line_channel[7];
    stage1_pair <= line_pair[7];
    stage1_last <= line_last[7];
  end

  // stage 2: constant products by shift and add, in four groups
  logic signed [23:0] group_even [4];
  logic signed [23:0] group_odd  [4];
  logic        [11:0] stage2_i_even;
  logic        [11:0] stage2_i_odd;
  logic        [3:0]  stage2_channel;
  logic        [6:0]  stage2_pair;
  logic               stage2_last;

  function automatic logic signed [23:0] product_1292_8(logic signed [12:0] d1, logic signed [12:0] d15);
    logic signed [23:0] a;
    logic signed [23:0] b;
    a = 24'(d1);
    b = 24'(d15);
    return (a <<< 10) + (a <<< 8) + (a <<< 3) + (a <<< 2) + (b <<< 3);
  endfunction

  function automatic logic signed [23:0] product_401_16(logic signed [12:0] d3, logic signed [12:0] d13);
    logic signed [23:0] a;
    logic signed [23:0] b;
    a = 24'(d3);
    b = 24'(d13);
    return (a <<< 8) + (a <<< 7) + (a <<< 4) + a + (b <<< 4);
  endfunction

  // 207 = 256 - 64 + 16 - 1
  function automatic logic signed [23:0] product_207_34(logic signed [12:0] d5, logic signed [12:0] d11);
    logic signed [23:0] a;
    logic signed [23:0] b;
    a = 24'(d5);
    b = 24'(d11);
    return (a <<< 8) - (a <<< 6) + (a <<< 4) - a + (b <<< 5) + (b <<< 1);
  endfunction

  // 117 = 128 - 16 + 4 + 1
  function automatic logic signed [23:0] product_117_65(logic signed [12:0] d7, logic signed [12:0] d9);
    logic signed [23:0] a;
    logic signed [23:0] b;
    a = 24'(d7);
    b = 24'(d9);
    return (a <<< 7) - (a <<< 4) + (a <<< 2) + a + (b <<< 6) + b;
  endfunction

  always_ff @(posedge filter_clk) begin
    group_even[0] <= product_1292_8(diff_even[0], diff_even[7]);
    group_even[1] <= product_401_16(diff_even[1], diff_even[6]);
    group_even[2] <= product_207_34(diff_even[2], diff_even[5]);
    group_even[3] <= product_117_65(diff_even[3], diff_even[4]);
    group_odd[0] <= product_1292_8(diff_odd[0], diff_odd[7]);
    group_odd[1] <= product_401_16(diff_odd[1], diff_odd[6]);
    group_odd[2] <= product_207_34(diff_odd[2], diff_odd[5]);
    group_odd[3] <= product_117_65(diff_odd[3], diff_odd[4]);
    stage2_i_even <= stage1_i_even;
    stage2_i_odd <= stage1_i_odd;
    stage2_channel <= stage1_channel;
    stage2_pair <= stage1_pair;
    stage2_last <= stage1_last;
  end

  // stage 3: sum, round and saturate into the write register
  function automatic logic [11:0] quadrature(logic signed [23:0] g0, logic signed [23:0] g1,
                                             logic signed [23:0] g2, logic signed [23:0] g3);
    logic signed [13:0] rounded;
    rounded = 14'((25'(g0) + 25'(g1) + 25'(g2) + 25'(g3) + 25'sd1024) >>> 11);
    if (rounded > 14'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -14'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  always_ff @(posedge filter_clk) begin
    wr_data[47:36] <= stage2_i_odd;
    wr_data[35:24] <= quadrature(group_odd[0], group_odd[1], group_odd[2], group_odd[3]);
    wr_data[23:12] <= stage2_i_even;
    wr_data[11:0] <= quadrature(group_even[0], group_even[1], group_even[2], group_even[3]);
    wr_channel <= stage2_channel;
    wr_pair <= stage2_pair;
  end

  // stage valids stay on the free-running clock because they open the filter gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      stage1_valid <= shift && line_valid[7];
      stage2_valid <= stage1_valid;
      wr_valid <= stage2_valid;
      wr_last <= stage2_valid && stage2_last;
    end
  end

endmodule
