module ibp_records
  import ibp_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic test_enable,
  input  logic allocate_redirect,
  input  logic allocate_lookup,
  output logic [4:0] tail,
  output logic full_next,
  output logic nearly_full_next,
  input  logic write,
  input  logic [4:0] write_position,
  input  record_t write_record,
  input  logic write_stale,
  input  logic retire_check,
  input  logic [4:0] retire_position,
  output logic retire_applied,
  output logic retire_dropped,
  output record_t head_record,
  output logic head_stale,
  input  logic cut,
  input  logic [4:0] cut_position,
  output logic cut_bad,
  input  entry_t [1:0] allocation
);

  logic [4:0] head;
  logic [4:0] count;
  logic [4:0] head_next;
  logic [4:0] count_after_retire;
  logic [4:0] cut_distance;
  logic cut_good;
  logic [4:0] tail_base;
  logic [4:0] count_base;
  logic [RECORDS-1:0] live;
  logic [RECORDS-1:0] stale;
  logic [RECORDS-1:0] live_next;
  logic [RECORDS-1:0] stale_next;
  logic [RECORDS-1:0] select;
  logic [RECORDS-1:0] freed;
  logic [RECORDS-1:0] overwritten;
  logic [RECORDS-1:0] head_select;
  logic head_live;
  record_t head_entry;
  record_t entry [RECORDS];

  assign count = tail - head;

  // retire of the oldest live record
  assign retire_applied = retire_check && (retire_position == head) && (count != 5'd0) && head_live;
  assign retire_dropped = retire_check && !retire_applied;
  assign head_next = head + 5'(retire_applied);
  assign count_after_retire = tail - head_next;

  // cut back after the retire of the same cycle
  assign cut_distance = cut_position - head_next;
  assign cut_good = cut && (cut_distance <= count_after_retire);
  assign cut_bad = cut && !cut_good;

  // occupancy one cycle ahead, lookups aside
  assign tail_base = cut_good ? cut_position : tail + 5'(allocate_redirect);
  assign count_base = tail_base - head_next;
  assign full_next = (count_base >= 5'(RECORD_LIMIT));
  assign nearly_full_next = (count_base >= 5'(RECORD_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      tail <= tail_base + 5'(allocate_lookup);
    end
  end

  // live and stale bits
  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      logic [4:0] offset;
      offset = 5'(i) - cut_position;
      freed[i] = (retire_applied && head_select[i]) || (cut_good && (offset < (tail - cut_position)));
    end
  end

  always_comb begin
    live_next = (live & ~freed) | select;
    for (int i = 0; i < RECORDS; i++) begin
      stale_next[i] = select[i] ? write_stale : (stale[i] || (live[i] && overwritten[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      live <= '0;
      stale <= '0;
    end else begin
      live <= live_next;
      stale <= stale_next;
    end
  end

  // head record copy
  // the copy follows the head pointer one cycle late. That is safe because rt_ready drops for the cycle after every
  // accepted retire, which keeps retire_check low in the cycle after the head moves. For the same reason head_live
  // ignores a retire in this cycle, and a cut frees the head exactly when it starts there.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_select <= RECORDS'(1);
    end else if (retire_applied) begin
      head_select <= {head_select[RECORDS-2:0], head_select[RECORDS-1]};
    end
  end

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < RECORDS; i++) begin
      head_entry |= head_select[i] ? entry[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_live <= 1'b0;
      head_stale <= 1'b0;
    end else begin
      head_live <= (|(live & head_select) && !(cut && (cut_position == head))) || (|(select & head_select));
      head_stale <= |(stale_next & head_select);
    end
  end

  always_ff @(posedge clk) begin
    head_record <= (|(select & head_select)) ? write_record : head_entry;
  end

  // entries
  for (genvar i = 0; i < RECORDS; i++) begin : g_entry
    logic gated_clk;
    record_t stored;

    assign select[i] = write && (write_position == 5'(i));

    ibp_clock_gate u_gate (
      .clk(clk),
      .enable(select[i]),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_record;
    end

    assign entry[i] = stored;
    assign overwritten[i] = overwrites(allocation[0], stored.provider_valid, stored.provider_table, stored.provider_way, stored.provider_set)
      || overwrites(allocation[1], stored.provider_valid, stored.provider_table, stored.provider_way, stored.provider_set);
  end

endmodule
