module ibp_prefetch (
  input  logic clk,
  input  logic core_reset_n,
  input  logic candidate_valid,
  input  logic [47:6] candidate_line,
  output logic pf_valid,
  input  logic pf_ready,
  output logic [47:6] pf_line,
  output logic event_sent,
  output logic event_filtered,
  output logic event_full
);

  localparam int FILTER_LINES = 16;
  localparam int QUEUE_LINES = 4;

  logic [FILTER_LINES-1:0] filter_valid;
  logic [47:6] filter_line [FILTER_LINES];
  logic [3:0] filter_pointer;
  logic [QUEUE_LINES-1:0] occupied;
  logic [47:6] queue_line [QUEUE_LINES];
  logic seen;
  logic push;
  logic pop;
  logic [QUEUE_LINES-1:0] shifted;
  logic [QUEUE_LINES-1:0] occupied_next;

  // duplicate filter
  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < FILTER_LINES; i++) begin
      seen |= filter_valid[i] && (filter_line[i] == candidate_line);
    end
  end

  assign push = candidate_valid && !seen && !occupied[QUEUE_LINES-1];
  assign pop = pf_valid && pf_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      filter_valid <= '0;
      filter_pointer <= '0;
    end else if (push) begin
      filter_valid[filter_pointer] <= 1'b1;
      filter_pointer <= filter_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      filter_line[filter_pointer] <= candidate_line;
    end
  end

  // queue, oldest in slot 0
  assign shifted = pop ? (occupied >> 1) : occupied;
  assign occupied_next = push ? {shifted[QUEUE_LINES-2:0], 1'b1} : shifted;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_LINES; i++) begin
      if (push && !shifted[i] && ((i == 0) || shifted[i-1])) begin
        queue_line[i] <= candidate_line;
      end else if (pop && (i < QUEUE_LINES - 1)) begin
        queue_line[i] <= queue_line[(i + 1) % QUEUE_LINES];
      end
    end
  end

  assign pf_valid = occupied[0] && core_reset_n;
  assign pf_line = queue_line[0];

  assign event_sent = pop;
  assign event_filtered = candidate_valid && seen;
  assign event_full = candidate_valid && !seen && occupied[QUEUE_LINES-1];

endmodule
