module holme_ibp
  import ibp_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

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

  input  logic rt_valid,
  output logic rt_ready,
  input  logic [4:0] rt_record,
  input  logic [47:2] rt_target,

  output logic pf_valid,
  input  logic pf_ready,
  output logic [47:6] pf_line,

  input  logic fill_in_valid,
  input  logic [527:0] fill_in_data,
  output logic fill_out_valid,
  output logic [527:0] fill_out_data,

  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_write,
  output logic ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset_core_sync;
  logic ring_reset_core_n;

  logic history_update;
  logic [47:2] request_pc;
  logic [2:0] request_kind;
  history_t history;
  history_t next_history;
  logic restore;
  logic [7:0] restore_ckpt;
  logic [4:0] cut_record;
  history_t restore_history;
  logic ckpt_lost;

  logic ckpt_take;
  logic [7:0] ckpt_number;
  logic ckpt_write;
  logic [7:0] ckpt_write_number;
  history_t ckpt_write_history;

  logic allocate_redirect;
  logic allocate_lookup;
  logic [4:0] record_tail;
  logic records_full_next;
  logic records_nearly_full_next;
  logic record_write;
  logic [4:0] record_write_position;
  record_t record_write_data;
  logic record_write_stale;
  logic cut_bad;

  logic retire_accept;
  logic retire_block;
  logic update_pending;
  logic update_write;
  logic update_idle;
  logic retire_check;
  logic [4:0] retire_position;
  logic retire_applied;
  logic retire_dropped;
  record_t head_record;
  logic head_stale;
  logic [TABLES-1:0][1:0] update_enable;
  logic [TABLES-1:0][7:0] update_address;
  logic [TABLES-1:0][63:0] update_data;
  entry_t [1:0] allocation;
  logic sweep_next;

  logic [TABLES-1:0][1:0] bank_enable;
  logic [TABLES-1:0][1:0] bank_write;
  logic [TABLES-1:0][7:0] bank_address;
  logic [TABLES-1:0][63:0] bank_write_data;
  logic [TABLES-1:0][13:0] bank_tag;
  logic [TABLES-1:0][1:0] bank_hit;
  logic [TABLES-1:0][1:0] bank_parity_error;
  word_t [TABLES-1:0][1:0] bank_word;

  logic candidate_valid;
  logic [47:6] candidate_line;

  logic mbist_start;
  logic start_sync;
  logic frontend_idle;
  logic mbist_enable;
  logic retire_hold;
  logic engine_active;
  logic sweep_request;
  logic [7:0] mem_addr;
  logic mem_write;
  logic [63:0] mem_wdata;
  logic mem_enable;
  logic mem_compare;
  logic [63:0] mem_expect;
  logic [MACROS-1:0] mem_mismatch;
  logic mbist_done;
  logic mbist_running;
  logic [MACROS-1:0] mbist_fail;
  logic [7:0] mbist_fail_addr;
  logic [3:0] mbist_fail_macro;

  logic [12:0] control;
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] events_q;
  logic [EVENTS-1:0][31:0] counts;

  // resets
  ibp_reset_sync u_core_reset (
    .clk(clk_core),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  ibp_reset_sync u_ring_reset (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n)
  );

  // The ring reset of the core copies is asserted and released on clk_core edges, so that
  // those copies change only at an edge. An asynchronous clear would let a copy that the
  // core is acting on take a mix of old and reset bits. In test mode the copies follow rst_n
  // instead, so that no ring_clk port reaches a clk_core register at the test clock.
  ibp_sync u_ring_reset_core (
    .clk(clk_core),
    .d(ring_rst_n || test_mode),
    .q(ring_reset_core_sync)
  );

  assign ring_reset_core_n = test_mode ? rst_n : ring_reset_core_sync;

  // fill bus
  ibp_fill_pipe u_fill (
    .clk(clk_core),
    .fill_in_valid(fill_in_valid),
    .fill_in_data(fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_data(fill_out_data)
  );

  // history and recovery
  ibp_history u_history (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .test_enable(scan_en),
    .update(history_update),
    .pc(request_pc),
    .kind(request_kind),
    .restore(restore),
    .restore_history(restore_history),
    .history(history),
    .next_history(next_history)
  );

  ibp_checkpoints u_checkpoints (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .test_enable(scan_en),
    .take(ckpt_take),
    .number(ckpt_number),
    .write(ckpt_write),
    .write_number(ckpt_write_number),
    .write_history(ckpt_write_history),
    .restore(restore),
    .restore_number(restore_ckpt),
    .restore_history(restore_history),
    .lost(ckpt_lost)
  );

  ibp_records u_records (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .test_enable(scan_en),
    .allocate_redirect(allocate_redirect),
    .allocate_lookup(allocate_lookup),
    .tail(record_tail),
    .full_next(records_full_next),
    .nearly_full_next(records_nearly_full_next),
    .write(record_write),
    .write_position(record_write_position),
    .write_record(record_write_data),
    .write_stale(record_write_stale),
    .retire_check(retire_check),
    .retire_position(retire_position),
    .retire_applied(retire_applied),
    .retire_dropped(retire_dropped),
    .head_record(head_record),
    .head_stale(head_stale),
    .cut(restore),
    .cut_position(cut_record),
    .cut_bad(cut_bad),
    .allocation(allocation)
  );

  // pipeline
  ibp_lookup u_lookup (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_redirect_ready(fe_redirect_ready),
    .fe_pc(fe_pc),
    .fe_kind(fe_kind),
    .fe_redirect(fe_redirect),
    .fe_ckpt(fe_ckpt),
    .fe_record(fe_record),
    .pr_valid(pr_valid),
    .pr_hit(pr_hit),
    .pr_target(pr_target),
    .pr_conf(pr_conf),
    .pr_ckpt(pr_ckpt),
    .pr_record(pr_record),
    .history_update(history_update),
    .request_pc(request_pc),
    .request_kind(request_kind),
    .history(history),
    .next_history(next_history),
    .restore(restore),
    .restore_ckpt(restore_ckpt),
    .cut_record(cut_record),
    .ckpt_take(ckpt_take),
    .ckpt_number(ckpt_number),
    .ckpt_write(ckpt_write),
    .ckpt_write_number(ckpt_write_number),
    .ckpt_write_history(ckpt_write_history),
    .allocate_redirect(allocate_redirect),
    .allocate_lookup(allocate_lookup),
    .record_tail(record_tail),
    .records_full_next(records_full_next),
    .records_nearly_full_next(records_nearly_full_next),
    .record_write(record_write),
    .record_write_position(record_write_position),
    .record_write_data(record_write_data),
    .record_write_stale(record_write_stale),
    .retire_accept(retire_accept),
    .update_pending(update_pending),
    .update_write(update_write),
    .update_enable(update_enable),
    .update_address(update_address),
    .update_data(update_data),
    .allocation(allocation),
    .sweep_next(sweep_next),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_tag(bank_tag),
    .bank_hit(bank_hit),
    .bank_parity_error(bank_parity_error),
    .bank_word(bank_word),
    .prefetch_enable(control[1]),
    .prefetch_conf0_only(control[12]),
    .candidate_valid(candidate_valid),
    .candidate_line(candidate_line),
    .mbist_enable(mbist_enable),
    .sweep_request(sweep_request),
    .frontend_idle(frontend_idle),
    .event_lookup(events[EVENT_LOOKUP]),
    .event_hit(events[EVENT_HIT]),
    .event_parity(events[EVENT_PARITY]),
    .event_redirect(events[EVENT_REDIRECT])
  );

  // tables, macro numbers 2t and 2t+1
  ibp_table_bank u_bank_t0 (
    .clk(clk_core),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .lookup_tag(bank_tag[0]),
    .hit(bank_hit[0]),
    .parity_error(bank_parity_error[0]),
    .word(bank_word[0]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[1:0])
  );

  ibp_table_bank u_bank_t1 (
    .clk(clk_core),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .lookup_tag(bank_tag[1]),
    .hit(bank_hit[1]),
    .parity_error(bank_parity_error[1]),
    .word(bank_word[1]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[3:2])
  );

  ibp_table_bank u_bank_t2 (
    .clk(clk_core),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .lookup_tag(bank_tag[2]),
    .hit(bank_hit[2]),
    .parity_error(bank_parity_error[2]),
    .word(bank_word[2]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[5:4])
  );

  ibp_table_bank u_bank_t3 (
    .clk(clk_core),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .lookup_tag(bank_tag[3]),
    .hit(bank_hit[3]),
    .parity_error(bank_parity_error[3]),
    .word(bank_word[3]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[7:6])
  );

  ibp_table_bank u_bank_t4 (
    .clk(clk_core),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_write_data[4]),
    .lookup_tag(bank_tag[4]),
    .hit(bank_hit[4]),
    .parity_error(bank_parity_error[4]),
    .word(bank_word[4]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[9:8])
  );

  // retire and update
  assign retire_block = sweep_next || retire_hold;

  ibp_update u_update (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_record(rt_record),
    .rt_target(rt_target),
    .retire_block(retire_block),
    .retire_accept(retire_accept),
    .update_pending(update_pending),
    .update_write(update_write),
    .update_idle(update_idle),
    .retire_check(retire_check),
    .retire_position(retire_position),
    .retire_applied(retire_applied),
    .head_record(head_record),
    .head_stale(head_stale),
    .allocate_enable(control[0]),
    .aging_enable(control[2]),
    .parity_invert(control[3]),
    .throttle(control[7:4]),
    .blocked_limit(control[11:8]),
    .update_enable(update_enable),
    .update_address(update_address),
    .update_data(update_data),
    .allocation(allocation),
    .event_retire(events[EVENT_RETIRE]),
    .event_mispredict(events[EVENT_MISPREDICT]),
    .event_allocate(events[EVENT_ALLOCATE]),
    .event_blocked(events[EVENT_BLOCKED]),
    .event_throttled(events[EVENT_THROTTLED])
  );

  // prefetch
  ibp_prefetch u_prefetch (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .candidate_valid(candidate_valid),
    .candidate_line(candidate_line),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_line(pf_line),
    .event_sent(events[EVENT_PF_SENT]),
    .event_filtered(events[EVENT_PF_FILTERED]),
    .event_full(events[EVENT_PF_FULL])
  );

  // mbist and tap
  ibp_sync u_start_sync (
    .clk(clk_core),
    .d(mbist_start),
    .q(start_sync)
  );

  ibp_mbist u_mbist (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .start_sync(start_sync),
    .frontend_idle(frontend_idle),
    .update_idle(update_idle),
    .mbist_enable(mbist_enable),
    .retire_hold(retire_hold),
    .engine_active(engine_active),
    .sweep_request(sweep_request),
    .mem_addr(mem_addr),
    .mem_write(mem_write),
    .mem_wdata(mem_wdata),
    .mem_enable(mem_enable),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch),
    .done(mbist_done),
    .running(mbist_running),
    .fail(mbist_fail),
    .fail_addr(mbist_fail_addr),
    .fail_macro(mbist_fail_macro)
  );

  ibp_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_running(mbist_running),
    .mbist_fail(mbist_fail),
    .mbist_fail_addr(mbist_fail_addr),
    .mbist_fail_macro(mbist_fail_macro)
  );

  // event counters and register ring
  assign events[EVENT_LOST_CKPT] = ckpt_lost;
  assign events[EVENT_BAD_RETIRE] = retire_dropped;
  assign events[EVENT_BAD_CUT] = cut_bad;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  ibp_counters #(
    .COUNT(EVENTS)
  ) u_counters (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .test_enable(scan_en),
    .events(events_q),
    .counts(counts)
  );

  ibp_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .counts(counts),
    .control(control)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
