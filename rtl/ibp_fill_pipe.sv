module ibp_fill_pipe (
  input  logic clk,
  input  logic fill_in_valid,
  input  logic [527:0] fill_in_data,
  output logic fill_out_valid,
  output logic [527:0] fill_out_data
);

  logic stage1_valid;
  logic [527:0] stage1_data;

  // fixed latency in every reset state, so neither stage has a reset
  always_ff @(posedge clk) begin
    stage1_valid <= fill_in_valid;
    stage1_data <= fill_in_data;
    fill_out_valid <= stage1_valid;
    fill_out_data <= stage1_data;
  end

endmodule
