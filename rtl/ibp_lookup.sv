module ibp_lookup
  import ibp_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,

  input  logic fe_valid,
  output logic fe_ready,
  output logic fe_redirect_ready,
  input  logic [47:2] fe_pc,
  input  logic [2:0] fe_kind,
  input  logic fe_redirect,
  input  logic [7:0] fe_ckpt,
  input  logic [4:0] fe_record,

  output logic pr_valid,
  output logic pr_hit,
  output logic [47:2] pr_target,
  output logic [1:0] pr_conf,
  output logic [7:0] pr_ckpt,
  output logic [4:0] pr_record,

  output logic history_update,
  output logic [47:2] request_pc,
  output logic [2:0] request_kind,
  input  history_t history,
  input  history_t next_history,
  output logic restore,
  output logic [7:0] restore_ckpt,
  output logic [4:0] cut_record,

  output logic ckpt_take,
  input  logic [7:0] ckpt_number,
  output logic ckpt_write,
  output logic [7:0] ckpt_write_number,
  output history_t ckpt_write_history,

  output logic allocate_redirect,
  output logic allocate_lookup,
  input  logic [4:0] record_tail,
  input  logic records_full_next,
  input  logic records_nearly_full_next,
  output logic record_write,
  output logic [4:0] record_write_position,
  output record_t record_write_data,
  output logic record_write_stale,

  input  logic retire_accept,
  input  logic update_pending,
  input  logic update_write,
  input  logic [TABLES-1:0][1:0] update_enable,
  input  logic [TABLES-1:0][7:0] update_address,
  input  logic [TABLES-1:0][63:0] update_data,
  input  entry_t [1:0] allocation,
  output logic sweep_next,

  output logic [TABLES-1:0][1:0] bank_enable,
  output logic [TABLES-1:0][1:0] bank_write,
  output logic [TABLES-1:0][7:0] bank_address,
  output logic [TABLES-1:0][63:0] bank_write_data,
  output logic [TABLES-1:0][13:0] bank_tag,
  input  logic [TABLES-1:0][1:0] bank_hit,
  input  logic [TABLES-1:0][1:0] bank_parity_error,
  input  word_t [TABLES-1:0][1:0] bank_word,

  input  logic prefetch_enable,
  input  logic prefetch_conf0_only,
  output logic candidate_valid,
  output logic [47:6] candidate_line,

  input  logic mbist_enable,
  input  logic sweep_request,
  output logic frontend_idle,

  output logic event_lookup,
  output logic event_hit,
  output logic event_parity,
  output logic event_redirect
);

  logic fe_ready_q;
  logic pr_valid_q;
  logic fe_redirect_ready_q;
  logic accept_lookup;
  logic accept_redirect;

  logic request_valid;
  logic request_redirect;
  logic redirect_restore;
  logic redirect_launch;
  logic [7:0] request_ckpt;
  logic [4:0] request_cut;
  logic [4:0] request_record;
  logic redirect_stays;
  logic redirect_go;
  logic ready_next;
  logic redirect_ready_next;
  logic allocation_next;

  logic sweep_active;
  logic [7:0] sweep_set;

  logic p1_valid;
  logic [4:0] p1_record;
  logic [7:0] p1_ckpt;
  logic [TABLES-1:0][7:0] p1_index;
  logic [TABLES-1:0][13:0] p1_tag;

  logic p2_valid;
  logic p2_redirect;
  logic [2:0] p2_kind;
  logic [4:0] p2_record;
  logic [7:0] p2_ckpt;
  logic [TABLES-1:0][7:0] p2_index;
  logic [TABLES-1:0][13:0] p2_tag;
  history_t p2_history;

  logic p3_valid;
  logic p3_redirect;
  logic [2:0] p3_kind;
  logic [4:0] p3_record;
  logic [7:0] p3_ckpt;
  logic [TABLES-1:0][7:0] p3_index;
  logic [TABLES-1:0][13:0] p3_tag;
  history_t p3_history;
  logic [TABLES-1:0][1:0] p3_way_hit;
  logic [TABLES-1:0][1:0][45:0] p3_way_target;
  logic [TABLES-1:0][1:0][1:0] p3_way_conf;
  logic [TABLES-1:0][1:0] p3_way_useful;
  logic provider_valid;
  logic [2:0] provider_table;
  logic provider_way;
  logic [45:0] provider_target;
  logic [1:0] provider_conf;
  logic provider_useful;
  logic alternate_valid;
  logic [45:0] alternate_target;
  logic parity_read;
  logic p3_live;
  logic p3_hit;
  logic [7:0] p3_provider_set;
  entry_t [1:0] allocation_q;

  assign fe_ready = fe_ready_q && core_reset_n;
  assign fe_redirect_ready = fe_redirect_ready_q && core_reset_n;
  assign accept_lookup = fe_valid && fe_ready && !fe_redirect;
  assign accept_redirect = fe_valid && fe_redirect_ready && fe_redirect;

  // request register, a lookup in P1 or a redirect until its P1
  assign p1_valid = request_valid && (!request_redirect || redirect_launch);
  assign restore = request_valid && request_redirect && redirect_restore;
  assign redirect_stays = request_valid && request_redirect && !redirect_launch;
  assign redirect_go = redirect_stays && !(is_indirect(request_kind) && records_full_next) && !update_pending;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request_valid <= 1'b0;
      request_redirect <= 1'b0;
      redirect_restore <= 1'b0;
      redirect_launch <= 1'b0;
    end else if (accept_lookup || accept_redirect) begin
      request_valid <= 1'b1;
      request_redirect <= fe_redirect;
      redirect_restore <= fe_redirect;
      redirect_launch <= 1'b0;
    end else if (redirect_stays) begin
      redirect_restore <= 1'b0;
      redirect_launch <= redirect_go;
    end else begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_lookup || accept_redirect) begin
      request_pc <= fe_pc;
      request_kind <= fe_kind;
      request_ckpt <= fe_ckpt;
      request_cut <= fe_record;
      request_record <= record_tail + 5'(allocate_redirect);
    end
  end

  assign restore_ckpt = request_ckpt;
  assign cut_record = request_cut;
  assign history_update = p1_valid;

  // record and checkpoint numbers
  assign allocate_lookup = accept_lookup && is_indirect(fe_kind);
  assign allocate_redirect = p1_valid && request_redirect && is_indirect(request_kind);
  assign p1_record = request_redirect ? record_tail : request_record;
  assign ckpt_take = p1_valid && has_checkpoint(request_kind);
  assign p1_ckpt = ckpt_take ? ckpt_number : ckpt_number - 8'd1;

  // readies, decided a cycle ahead
  // a redirect that starts its P1 next cycle takes a record in that cycle, so it is counted here to keep a
  // lookup accepted beside it from making 32 records
  assign allocation_next = allocate_lookup || (redirect_go && is_indirect(request_kind));
  assign ready_next = !retire_accept && !accept_redirect && !(redirect_stays && !redirect_go) && !sweep_next && !mbist_enable
    && !(allocation_next ? records_nearly_full_next : records_full_next);
  assign redirect_ready_next = !accept_redirect && !(redirect_stays && !redirect_go) && !sweep_next && !mbist_enable;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fe_ready_q <= 1'b0;
      fe_redirect_ready_q <= 1'b0;
    end else begin
      fe_ready_q <= ready_next;
      fe_redirect_ready_q <= redirect_ready_next;
    end
  end

  // initialization sweep
  assign sweep_next = (sweep_active && (sweep_set != 8'hFF)) || sweep_request;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else begin
      sweep_active <= sweep_next;
      sweep_set <= sweep_request ? 8'd0 : sweep_set + 8'(sweep_active);
    end
  end

  // P1 hash and macro ports
  ibp_index_hash u_hash (
    .pc(request_pc),
    .history(history),
    .index(p1_index),
    .tag(p1_tag)
  );

  for (genvar t = 0; t < TABLES; t++) begin : g_port
    always_comb begin
      if (sweep_active) begin
        bank_enable[t] = 2'b11;
        bank_write[t] = 2'b11;
        bank_address[t] = sweep_set;
        bank_write_data[t] = '0;
      end else if (update_write) begin
        bank_enable[t] = update_enable[t];
        bank_write[t] = update_enable[t];
        bank_address[t] = update_address[t];
        bank_write_data[t] = update_data[t];
      end else begin
        bank_enable[t] = {2{p1_valid}};
        bank_write[t] = 2'b00;
        bank_address[t] = p1_index[t];
        bank_write_data[t] = update_data[t];
      end
    end
  end

  // P2
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_redirect <= request_redirect;
    p2_kind <= request_kind;
    p2_record <= p1_record;
    p2_ckpt <= p1_ckpt;
    p2_index <= p1_index;
    p2_tag <= p1_tag;
    p2_history <= next_history;
  end

  assign bank_tag = p2_tag;

  // P3, a restore squashes P2 and P3
  // the provider is chosen in P3 from the registered per-way hits, which leaves P2 with the macro read and the
  // parity and tag check alone
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      p3_valid <= 1'b0;
      parity_read <= 1'b0;
    end else begin
      p3_valid <= p2_valid && !restore;
      parity_read <= p2_valid && !p2_redirect && (|bank_parity_error);
    end
  end

  always_ff @(posedge clk) begin
    p3_redirect <= p2_redirect;
    p3_kind <= p2_kind;
    p3_record <= p2_record;
    p3_ckpt <= p2_ckpt;
    p3_index <= p2_index;
    p3_tag <= p2_tag;
    p3_history <= p2_history;
    p3_way_hit <= bank_hit;
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 2; w++) begin
        p3_way_target[t][w] <= bank_word[t][w].target;
        p3_way_conf[t][w] <= bank_word[t][w].conf;
        p3_way_useful[t][w] <= bank_word[t][w].useful;
      end
    end
  end

  ibp_provider_select u_select (
    .hit(p3_way_hit),
    .target(p3_way_target),
    .conf(p3_way_conf),
    .useful(p3_way_useful),
    .provider_valid(provider_valid),
    .provider_table(provider_table),
    .provider_way(provider_way),
    .provider_target(provider_target),
    .provider_conf(provider_conf),
    .provider_useful(provider_useful),
    .alternate_valid(alternate_valid),
    .alternate_target(alternate_target)
  );

  assign p3_live = p3_valid && !restore;
  assign p3_provider_set = p3_index[provider_table];

  // checkpoint and record writes
  assign ckpt_write = p3_live && has_checkpoint(p3_kind);
  assign ckpt_write_number = p3_ckpt;
  assign ckpt_write_history = p3_history;

  assign record_write = p3_live && is_indirect(p3_kind);
  assign record_write_position = p3_record;

  always_comb begin
    record_write_data.tag = p3_tag;
    record_write_data.index = p3_index;
    record_write_data.provider_valid = provider_valid;
    record_write_data.provider_table = provider_table;
    record_write_data.provider_way = provider_way;
    record_write_data.provider_set = p3_provider_set;
    record_write_data.provider_conf = provider_conf;
    record_write_data.provider_useful = provider_useful;
    record_write_data.useful = p3_way_useful;
    record_write_data.target = provider_target;
    record_write_data.alt_differs = !alternate_valid || (alternate_target != provider_target);
  end

  // stale provider
  // an allocation is compared again one cycle after its write, to catch the lookup that was in P2 then
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      allocation_q <= '0;
    end else begin
      allocation_q <= allocation;
    end
  end

  assign record_write_stale =
    overwrites(allocation[0], provider_valid, provider_table, provider_way, p3_provider_set)
    || overwrites(allocation[1], provider_valid, provider_table, provider_way, p3_provider_set)
    || overwrites(allocation_q[0], provider_valid, provider_table, provider_way, p3_provider_set)
    || overwrites(allocation_q[1], provider_valid, provider_table, provider_way, p3_provider_set);

  // answer
  assign p3_hit = !p3_redirect && provider_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pr_valid_q <= 1'b0;
      pr_hit <= 1'b0;
    end else begin
      pr_valid_q <= p3_live;
      pr_hit <= p3_hit;
    end
  end

  assign pr_valid = pr_valid_q && core_reset_n;

  always_ff @(posedge clk) begin
    pr_target <= p3_hit ? provider_target : '0;
    pr_conf <= p3_hit ? provider_conf : '0;
    pr_ckpt <= p3_ckpt;
    pr_record <= p3_record;
  end

  // prefetch candidate
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= p3_live && prefetch_enable && p3_hit && is_indirect(p3_kind) && !provider_conf[1]
        && !(prefetch_conf0_only && provider_conf[0])
        && alternate_valid && (alternate_target[45:4] != provider_target[45:4]);
    end
  end

  always_ff @(posedge clk) begin
    candidate_line <= alternate_target[45:4];
  end

  assign frontend_idle = !request_valid && !p2_valid && !p3_valid && !fe_ready_q && !fe_redirect_ready_q;

  assign event_lookup = accept_lookup;
  assign event_redirect = accept_redirect;
  assign event_hit = pr_valid_q && pr_hit;
  assign event_parity = parity_read;

endmodule
