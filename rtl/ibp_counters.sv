module ibp_counters #(
  parameter int COUNT = 15
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    test_enable,
  input  logic [COUNT-1:0]        events,
  output logic [COUNT-1:0][31:0]  counts
);

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic        gated_clk;
    logic [31:0] count_q;

    // each counter clocks only on its own event, and during reset so the clear takes effect
    ibp_clock_gate u_gate (
      .clk(clk),
      .enable(events[i] || !core_reset_n),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_reset_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counts[i] = count_q;
  end

endmodule
