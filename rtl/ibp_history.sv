module ibp_history
  import ibp_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic test_enable,
  input  logic update,
  input  logic [47:2] pc,
  input  logic [2:0] kind,
  input  logic restore,
  input  history_t restore_history,
  output history_t history,
  output history_t next_history
);

  logic shift;
  logic push;
  logic pop;
  logic enable;
  logic gated_clk;

  assign shift = has_checkpoint(kind);
  assign push = (kind == KIND_CALL) || (kind == KIND_INDIRECT_CALL);
  assign pop = (kind == KIND_RETURN);

  // history after this request
  always_comb begin
    next_history = history;
    if (shift) begin
      next_history.path = {history.path[61:0], pc[3:2] ^ pc[5:4]};
    end
    if (push) begin
      next_history.calls = {history.calls[149:0], fold10(160'(pc))};
    end
    if (pop) begin
      next_history.calls = {10'd0, history.calls[159:10]};
    end
  end

  assign enable = update || restore || !core_reset_n;

  ibp_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      history <= '0;
    end else if (restore) begin
      history <= restore_history;
    end else begin
      history <= next_history;
    end
  end

endmodule
