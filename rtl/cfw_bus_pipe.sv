module cfw_bus_pipe (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  // no reset, so the bus passes through either reset untouched
  logic         first_valid;
  logic [127:0] first_data;
  logic         second_valid;
  logic [127:0] second_data;

  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    first_data <= in_data;
  end

  always_ff @(posedge clk) begin
    second_valid <= first_valid;
    second_data <= first_data;
  end

  assign out_valid = second_valid;
  assign out_data = second_data;

endmodule
