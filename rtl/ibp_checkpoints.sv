module ibp_checkpoints
  import ibp_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic test_enable,
  input  logic take,
  output logic [7:0] number,
  input  logic write,
  input  logic [7:0] write_number,
  input  history_t write_history,
  input  logic restore,
  input  logic [7:0] restore_number,
  output history_t restore_history,
  output logic lost
);

  localparam int WIDTH = CKPT_POINTER_WIDTH;

  logic [CKPT_DEPTH-1:0] valid;
  logic [CKPT_DEPTH-1:0] match;
  logic [CKPT_DEPTH-1:0] newer;
  logic [CKPT_DEPTH-1:0] select;
  logic [WIDTH-1:0] write_pointer;
  logic [WIDTH-1:0] match_pointer;
  logic found;
  history_t entry_history [CKPT_DEPTH];
  logic [7:0] entry_number [CKPT_DEPTH];

  // search by number
  always_comb begin
    restore_history = '0;
    match_pointer = '0;
    for (int i = 0; i < CKPT_DEPTH; i++) begin
      logic [7:0] distance;
      distance = entry_number[i] - restore_number;
      match[i] = valid[i] && (distance == 8'd0);
      newer[i] = (distance != 8'd0) && !distance[7];
      if (match[i]) begin
        restore_history = restore_history | entry_history[i];
        match_pointer = match_pointer | WIDTH'(i);
      end
    end
  end

  assign found = |match;
  assign lost = restore && !found;

  // number counter
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      number <= '0;
    end else if (restore) begin
      number <= restore_number + 8'd1;
    end else if (take) begin
      number <= number + 8'd1;
    end
  end

  // write pointer and valid bits
  // after a restore the pointer moves to just past the restored entry, so the dropped slots are reused first
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      valid <= '0;
    end else if (restore) begin
      if (found) begin
        write_pointer <= (match_pointer == WIDTH'(CKPT_DEPTH - 1)) ? '0 : match_pointer + 1'b1;
        valid <= valid & ~newer;
      end else begin
        valid <= '0;
      end
    end else if (write) begin
      write_pointer <= (write_pointer == WIDTH'(CKPT_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      valid <= valid | select;
    end
  end

  // entries
  for (genvar i = 0; i < CKPT_DEPTH; i++) begin : g_entry
    logic gated_clk;
    history_t stored_history;
    logic [7:0] stored_number;

    assign select[i] = write && (write_pointer == WIDTH'(i));

    ibp_clock_gate u_gate (
      .clk(clk),
      .enable(select[i]),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_history <= write_history;
      stored_number <= write_number;
    end

    assign entry_history[i] = stored_history;
    assign entry_number[i] = stored_number;
  end

endmodule
