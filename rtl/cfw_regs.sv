module cfw_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        req_level,
  input  logic        held_we,
  input  logic [7:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,
  input  logic        oow_set,
  input  logic [1:0]  state,
  output logic        enable,
  output logic [8:0]  window_reg,
  output logic [15:0] pixels_reg,
  output logic [15:0] gain_reg
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h01;
  localparam logic [7:0] ADDR_PIXELS = 8'h02;
  localparam logic [7:0] ADDR_GAIN = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;

  logic        port_reset;
  logic        req_seen;
  logic        access;
  logic        loaded;
  logic        write;
  logic        window_even;
  logic        window_in_range;
  logic        window_valid;
  logic        pixels_valid;
  logic        oow;
  logic        oow_clear;
  logic [31:0] read_value;

  // register port reset, asserted and released on clk_core
  cfw_sync u_port_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (!rst_reg_n),
    .q     (port_reset)
  );

  // request level
  cfw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (port_reset),
    .d     (req_level),
    .q     (req_seen)
  );

  // One access per request, in the cycle after req_seen rises, then the acknowledge level in the cycle after that.
  // read_data has no reset and the register port takes it, so its load enable is the single flop access, which the
  // core reset can only lower, and ack_level rises one edge after the load. held_we, held_addr and held_wdata are
  // stable while req_seen or access is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      loaded <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= req_seen && !access && !loaded && !ack_level;
      loaded <= access;
      ack_level <= req_seen && (loaded || ack_level);
    end
  end

  assign write = access && held_we;

  // write checks, WINDOW on the whole word (0x402 is ignored although its bits 8:0 read 2)
  assign window_even = !held_wdata[0];
  assign window_in_range = (held_wdata[31:9] == 23'd0) && (held_wdata[8:1] != 8'd0) && (!held_wdata[8] || (held_wdata[7:0] == 8'd0));
  assign window_valid = window_even && window_in_range;
  assign pixels_valid = held_wdata[15:0] != 16'd0;

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write && (held_addr == ADDR_CTRL)) begin
      enable <= held_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_reg <= 9'd256;
    end else if (write && (held_addr == ADDR_WINDOW) && window_valid) begin
      window_reg <= held_wdata[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_reg <= 16'd1;
    end else if (write && (held_addr == ADDR_PIXELS) && pixels_valid) begin
      pixels_reg <= held_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_reg <= 16'h1BB6;
    end else if (write && (held_addr == ADDR_GAIN)) begin
      gain_reg <= held_wdata[15:0];
    end
  end

  // STATUS.OOW, a set in the same cycle wins over the clear
  assign oow_clear = write && (held_addr == ADDR_STATUS) && held_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oow <= 1'b0;
    end else if (oow_set) begin
      oow <= 1'b1;
    end else if (oow_clear) begin
      oow <= 1'b0;
    end
  end

  // read
  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDR_CTRL: read_value[0] = enable;
      ADDR_WINDOW: read_value[8:0] = window_reg;
      ADDR_PIXELS: read_value[15:0] = pixels_reg;
      ADDR_GAIN: read_value[15:0] = gain_reg;
      ADDR_STATUS: read_value[2:0] = {state, oow};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
