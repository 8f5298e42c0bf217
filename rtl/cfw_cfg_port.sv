module cfw_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  logic core_reset;
  logic ack_seen;
  logic releasing;
  logic idle;
  logic take;
  logic done;
  logic req_level_next;
  logic releasing_next;

  // core reset, asserted and released on reg_clk
  cfw_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (!rst_core_n),
    .q     (core_reset)
  );

  // acknowledge level, held clear during a core reset so that the request stays pending and is served after it
  cfw_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (core_reset),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // handshake steps; held_we, held_addr and held_wdata have no reset and the core reads them, so their load enable
  // comes from the single flop idle, which the port reset can only lower
  assign take = idle && cfg_req;
  assign done = req_level && ack_seen;
  assign req_level_next = take || (req_level && !done);
  assign releasing_next = done || (releasing && ack_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !req_level_next && !releasing_next;
    end
  end

  // request held for the core
  always_ff @(posedge clk) begin
    if (take) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // request and release levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      releasing <= 1'b0;
    end else begin
      req_level <= req_level_next;
      releasing <= releasing_next;
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (done) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
