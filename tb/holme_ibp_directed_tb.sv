module holme_ibp_directed_tb;
  import ibp_model_pkg::*;

  localparam real DRIVE_DELAY = 0.12;
  localparam bit [15:0] RING_BASE = 16'h1c00;
  localparam bit [31:0] ID_VALUE = 32'h1b1d_0001;
  localparam bit [31:0] ALLOCATE_OFF = CONTROL_RESET & ~32'h1;
  localparam bit [31:0] AGING_OFF = 32'h0000_02c3;
  localparam bit [31:0] AGING_ON = 32'h0000_02c7;

  // clocks
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  real core_period = 1.111;

  initial begin
    int period_ps;
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #10.0 tck = ~tck;
  end

  // design inputs
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic fe_valid = 1'b0;
  logic [47:2] fe_pc = '0;
  logic [2:0] fe_kind = '0;
  logic fe_redirect = 1'b0;
  logic [7:0] fe_ckpt = '0;
  logic [4:0] fe_record = '0;
  logic rt_valid = 1'b0;
  logic [4:0] rt_record = '0;
  logic [47:2] rt_target = '0;
  logic pf_ready = 1'b1;
  logic fill_in_valid = 1'b0;
  logic [527:0] fill_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // design outputs
  wire fe_ready;
  wire fe_redirect_ready;
  wire pr_valid;
  wire pr_hit;
  wire [47:2] pr_target;
  wire [1:0] pr_conf;
  wire [7:0] pr_ckpt;
  wire [4:0] pr_record;
  wire rt_ready;
  wire pf_valid;
  wire [47:6] pf_line;
  wire fill_out_valid;
  wire [527:0] fill_out_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire tdo;
  wire [15:0] scan_out;

  holme_ibp dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_record(rt_record),
    .rt_target(rt_target),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_line(pf_line),
    .fill_in_valid(fill_in_valid),
    .fill_in_data(fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_data(fill_out_data),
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
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ibp_model model = new();

  string test_name = "records";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // scoreboard state
  bit core_in_reset = 1;
  bit core_released = 0;
  longint readies_rose_cycle = -1;
  bit fe_taken = 0;
  bit rt_taken = 0;
  longint fe_taken_cycle = -1;
  longint rt_taken_cycle = -1;
  ibp_request taken_request;
  longint answer_cycle[int];
  int prefetch_wait = 0;

  task automatic scoreboard();
    ibp_request due[$];
    logic [41:0] expected_line;

    if (cycle < 3)
      return;

    if (core_in_reset) begin
      if (pr_valid !== 1'b0 || pf_valid !== 1'b0)
        fail("pr_valid or pf_valid high during reset or sweep");
      if (!(fe_ready === 1'b1 || fe_redirect_ready === 1'b1 || rt_ready === 1'b1))
        return;
      if (!core_released || rst_n !== 1'b1) begin
        fail("a ready is high while rst_n is asserted");
        return;
      end
      if (!(fe_ready && fe_redirect_ready && rt_ready))
        fail($sformatf("readies rose apart: fe %0b redirect %0b rt %0b", fe_ready, fe_redirect_ready, rt_ready));
      readies_rose_cycle = cycle;
      core_in_reset = 0;
      model.retire_cycle = cycle - 10;
      model.redirect_cycle = cycle - 10;
    end

    model.begin_cycle(cycle, due);

    // answers
    if (due.size() == 0) begin
      if (pr_valid)
        fail("answer with none expected");
    end
    else begin
      ibp_request r = due[0];
      answer_cycle[r.id] = cycle;
      if (!pr_valid)
        fail($sformatf("no answer for %s %0d accepted in cycle %0d", r.redirect ? "redirect" : "lookup", r.id,
                       r.accepted));
      else if (pr_hit !== r.hit || pr_target !== r.target || pr_conf !== r.conf || pr_ckpt !== r.ckpt ||
               pr_record !== r.record)
        fail($sformatf("%s %0d kind %0d pc %h: seen hit %0b target %h conf %0d ckpt %0d record %0d, expected %0b %h %0d %0d %0d",
                       r.redirect ? "redirect" : "lookup", r.id, r.kind, {r.pc, 2'b0}, pr_hit, {pr_target, 2'b0},
                       pr_conf, pr_ckpt, pr_record, r.hit, {r.target, 2'b0}, r.conf, r.ckpt, r.record));
    end

    // prefetch port
    if (pf_valid === 1'b1 && model.queue.size() == 0)
      fail("prefetch offered with no line queued");
    if (pf_valid && pf_ready)
      if (!model.prefetch_sent(pf_line, expected_line))
        fail($sformatf("prefetch line %h sent, expected %h", {pf_line, 6'b0}, {expected_line, 6'b0}));
    if (model.queue.size() != 0 && pf_valid !== 1'b1)
      prefetch_wait++;
    else
      prefetch_wait = 0;
    if (prefetch_wait == 4)
      fail("queued prefetch line not offered within three cycles");

    // readies that must be low
    if (fe_ready && model.fe_ready_low(cycle))
      fail($sformatf("fe_ready high with %0d records, redirect waiting %0b", model.allocated_at_start,
                     model.waiting != null));
    if (fe_redirect_ready && model.redirect_ready_low(cycle))
      fail("fe_redirect_ready high in the cycle after a redirect or while one waits");
    if (rt_ready && model.rt_ready_low(cycle))
      fail("rt_ready high in the cycle after a retire");

    // acceptances, retire first
    if (rt_valid && rt_ready) begin
      model.retire(cycle, rt_record, rt_target);
      rt_taken = 1;
      rt_taken_cycle = cycle;
    end
    if (fe_valid && !fe_redirect && fe_ready) begin
      taken_request = model.lookup(cycle, fe_pc, fe_kind, '0);
      fe_taken = 1;
      fe_taken_cycle = cycle;
    end
    if (fe_valid && fe_redirect && fe_redirect_ready) begin
      taken_request = model.redirect(cycle, fe_pc, fe_kind, fe_ckpt, fe_record, '0);
      fe_taken = 1;
      fe_taken_cycle = cycle;
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    scoreboard();
  end

  // fill bus beats keep moving through every test
  logic fill_valid_history [3];
  logic [527:0] fill_data_history [3];
  int fill_known = 0;

  always @(posedge clk_core) begin
    if (fill_known >= 3 && (fill_out_valid !== fill_valid_history[2] || fill_out_data !== fill_data_history[2]))
      fail("fill_out differs from fill_in two cycles earlier");
    #(DRIVE_DELAY);
    fill_valid_history[2] = fill_valid_history[1];
    fill_data_history[2] = fill_data_history[1];
    fill_valid_history[1] = fill_valid_history[0];
    fill_data_history[1] = fill_data_history[0];
    fill_in_valid = 1'($urandom());
    for (int i = 0; i < 16; i++)
      fill_in_data[i * 32 +: 32] = $urandom();
    fill_valid_history[0] = fill_in_valid;
    fill_data_history[0] = fill_in_data;
    if (fill_known < 3)
      fill_known++;
  end

  // every task below starts and ends just after the drive point of a cycle
  task automatic tick();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      tick();
  endtask

  task automatic fe_send(bit redirect, bit [45:0] pc, bit [2:0] kind, bit [7:0] ckpt, bit [4:0] record,
                         output ibp_request request);
    int guard = 0;
    fe_valid = 1'b1;
    fe_redirect = redirect;
    fe_pc = pc;
    fe_kind = kind;
    fe_ckpt = ckpt;
    fe_record = record;
    fe_taken = 0;
    do begin
      tick();
      guard++;
    end while (!fe_taken && guard < 3000);
    if (!fe_taken)
      fail($sformatf("%s never accepted", redirect ? "redirect" : "lookup"));
    fe_valid = 1'b0;
    fe_redirect = 1'b0;
    request = taken_request;
  endtask

  task automatic rt_send(bit [4:0] record, bit [45:0] target);
    int guard = 0;
    rt_valid = 1'b1;
    rt_record = record;
    rt_target = target;
    rt_taken = 0;
    do begin
      tick();
      guard++;
    end while (!rt_taken && guard < 3000);
    if (!rt_taken)
      fail("retire never accepted");
    rt_valid = 1'b0;
  endtask

  task automatic lookup(bit [45:0] pc, bit [2:0] kind, output ibp_request request);
    fe_send(0, pc, kind, '0, '0, request);
  endtask

  task automatic redirect(bit [45:0] pc, bit [2:0] kind, bit [7:0] ckpt, bit [4:0] record,
                          output ibp_request request);
    fe_send(1, pc, kind, ckpt, record, request);
  endtask

  function automatic bit pending(ibp_request request);
    if (model.waiting == request)
      return 1;
    foreach (model.inflight[i])
      if (model.inflight[i] == request)
        return 1;
    return 0;
  endfunction

  task automatic wait_answer(ibp_request request);
    int guard = 0;
    while (pending(request) && guard < 3000) begin
      tick();
      guard++;
    end
    if (guard >= 3000)
      fail("request never answered");
  endtask

  task automatic wait_quiet();
    int guard = 0;
    while (model.busy() && guard < 3000) begin
      tick();
      guard++;
    end
    if (guard >= 3000)
      fail("traffic did not drain");
    wait_cycles(2);
  endtask

  task automatic retire_all();
    int guard = 0;
    wait_quiet();
    while (model.allocated != 0 && guard < 64) begin
      rt_send(5'(model.head), random_pc());
      guard++;
    end
    wait_quiet();
  endtask

  task automatic core_reset();
    tick();
    rst_n = 1'b0;
    core_in_reset = 1;
    core_released = 0;
    model.reset();
    fe_valid = 1'b0;
    rt_valid = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    core_released = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int guard = 0;
    while (core_in_reset && guard < 3000) begin
      tick();
      guard++;
    end
    if (core_in_reset)
      fail("readies never rose after reset");
  endtask

  function automatic bit [45:0] random_pc();
    return {14'b0, $urandom()} ^ {16'($urandom()), 30'b0};
  endfunction

  // register ring access
  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] data, output bit [31:0] result);
    @(posedge ring_clk);
    #0.3;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = addr;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.3;
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    result = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_addr !== addr)
      fail($sformatf("ring packet %h not acknowledged", addr));
  endtask

  task automatic write_control(bit [31:0] value);
    bit [31:0] ignored;
    ring_access(1, RING_BASE | 16'h01, value, ignored);
    repeat (6) @(posedge ring_clk);
    wait_cycles(12);
    model.set_control(value);
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    int guard = 0;
    wait_quiet();
    ring_access(1, RING_BASE | 16'h02, 32'h1, value);
    do begin
      ring_access(0, RING_BASE | 16'h02, 32'h0, value);
      guard++;
    end while (value[0] && guard < 100);
    if (guard >= 100)
      fail("snapshot never completed");
    for (int i = 0; i < 15; i++) begin
      ring_access(0, RING_BASE | (16'h10 + 16'(i)), 32'h0, value);
      if (value !== model.counter[i])
        fail($sformatf("%s: COUNT%0d reads %0d, expected %0d", where, i, value, model.counter[i]));
    end
    tick();
  endtask

  // history contexts
  function automatic bit [45:0] quiet_pc(bit [45:0] pc);
    bit [45:0] result = pc;
    result[1:0] = result[3:2];
    return result;
  endfunction

  function automatic bit [45:0] call_pc(bit [9:0] entry);
    bit [45:0] pc = quiet_pc(random_pc());
    logic [13:0] folded = fold({114'b0, pc}, 46, 10);
    pc[19:10] = pc[19:10] ^ folded[9:0] ^ entry;
    return pc;
  endfunction

  function automatic bit [45:0] jump_pc(bit [1:0] bits);
    bit [45:0] pc = quiet_pc(random_pc());
    pc[1:0] = pc[1:0] ^ bits;
    return pc;
  endfunction

  function automatic history_t random_context();
    history_t h;
    h.path = {$urandom(), $urandom()};
    for (int e = 0; e < 16; e++)
      h.stack[e * 10 +: 10] = 10'($urandom());
    return h;
  endfunction

  // a redirect to a checkpoint that is not held brings the history back to zero
  task automatic clear_history();
    ibp_request request;
    redirect(random_pc(), KIND_NONE, model.checkpoint_next + 8'd128, 5'(model.tail()), request);
  endtask

  // calls build the stack from its deepest entry, then jumps build the path
  task automatic play_context(history_t h);
    ibp_request request;
    int calls = 0;
    int shifts = 0;
    for (int e = 0; e < 16; e++)
      if (h.stack[e * 10 +: 10] != 0)
        calls = e + 1;
    for (int q = 0; q < 32; q++)
      if (h.path[q * 2 +: 2] != 0)
        shifts = q + 1;
    for (int e = calls - 1; e >= 0; e--)
      lookup(call_pc(h.stack[e * 10 +: 10]), KIND_CALL, request);
    for (int q = shifts - 1; q >= 0; q--)
      lookup(jump_pc(h.path[q * 2 +: 2]), KIND_JUMP, request);
    if (model.history !== h)
      fail("scenario: history context not reached");
  endtask

  task automatic lookup_at(history_t h, bit [45:0] pc, bit [2:0] kind, output ibp_request request,
                           output ibp_record record);
    wait_quiet();
    clear_history();
    play_context(h);
    lookup(pc, kind, request);
    record = model.record_at(request.record);
    wait_answer(request);
  endtask

  task automatic probe(history_t h, bit [45:0] pc);
    ibp_request request;
    ibp_record record;
    lookup_at(h, pc, KIND_NONE, request, record);
  endtask

  // one indirect lookup and its retire, confirming the prediction when correct is set
  task automatic train(history_t h, bit [45:0] pc, bit [45:0] target, bit correct, output ibp_record record);
    ibp_request request;
    lookup_at(h, pc, KIND_INDIRECT_JUMP, request, record);
    if (correct && !request.hit)
      fail("scenario: nothing to confirm");
    rt_send(request.record, correct ? request.target : target);
    wait_quiet();
  endtask

  task automatic miss(history_t h, bit [45:0] pc);
    ibp_record record;
    train(h, pc, random_pc(), 0, record);
  endtask

  task automatic confirm(history_t h, bit [45:0] pc);
    ibp_record record;
    train(h, pc, '0, 1, record);
  endtask

  // way + 1 of the entry of this branch in table t, or 0
  function automatic int holds(history_t h, bit [45:0] pc, int t);
    logic [4:0][7:0] index;
    logic [4:0][13:0] tag;
    logic [63:0] word;
    hash(h, pc, index, tag);
    for (int w = 0; w < 2; w++) begin
      word = model.memory[2 * t + w][index[t]];
      if (word[63:50] == tag[t] && ^word == 1'b0)
        return w + 1;
    end
    return 0;
  endfunction

  // mispredicts until the branch owns an entry in table t
  task automatic climb(history_t h, bit [45:0] pc, int t);
    int tries = 0;
    while (holds(h, pc, t) == 0 && tries < 8) begin
      miss(h, pc);
      tries++;
    end
    if (holds(h, pc, t) == 0)
      fail($sformatf("scenario: branch %h never reached table %0d", pc, t));
  endtask

  // {tag, index} change from one input bit of operand 0 (address), 1 (path) or 2 (call stack)
  function automatic bit [21:0] contribution(int t, int operand, int j);
    bit [13:0] tag = '0;
    bit [7:0] index = '0;
    index[j % 8] = 1'b1;
    if (operand == 0 && t == 0) begin
      if (j >= 8)
        tag[(j - 8) % 14] = 1'b1;
    end
    else if (operand == 1) begin
      tag[j % 14] = 1'b1;
      tag[(j % 13) + 1] = tag[(j % 13) + 1] ^ 1'b1;
    end
    else
      tag[j % 14] = 1'b1;
    return {tag, index};
  endfunction

  // input bits 45:0 are the address, 109:46 the path and 269:110 the call stack
  function automatic bit [21:0] input_contribution(int t, int v);
    if (v < 46)
      return contribution(t, 0, v);
    if (v < 110)
      return contribution(t, 1, v - 46);
    return contribution(t, 2, v - 110);
  endfunction

  function automatic bit [269:0] table_inputs(int t);
    bit [269:0] inputs = '0;
    inputs[45:0] = '1;
    if (t > 0) begin
      for (int j = 0; j < (8 << (t - 1)); j++)
        inputs[46 + j] = 1'b1;
      for (int j = 0; j < (20 << (t - 1)); j++)
        inputs[110 + j] = 1'b1;
    end
    return inputs;
  endfunction

  // input bits that feed tag bit b of table t
  function automatic bit [269:0] tag_class(int t, int b);
    bit [269:0] inputs = table_inputs(t);
    bit [21:0] vector;
    for (int v = 0; v < 270; v++) begin
      vector = input_contribution(t, v);
      if (vector[8 + b])
        inputs[v] = 1'b0;
    end
    return ~inputs;
  endfunction

  // input bits, from those allowed, whose change in table t is exactly goal
  function automatic bit solve_inputs(int t, bit [269:0] allowed, bit [21:0] goal, output bit [269:0] delta);
    bit [21:0] basis [22];
    bit [269:0] mix [22];
    bit used [22];
    bit [21:0] vector;
    bit [269:0] bits;
    foreach (used[p])
      used[p] = 0;
    allowed = allowed & table_inputs(t);
    for (int v = 0; v < 270; v++) begin
      if (!allowed[v])
        continue;
      vector = input_contribution(t, v);
      bits = 270'b1 << v;
      for (int p = 21; p >= 0; p--)
        if (vector[p]) begin
          if (used[p]) begin
            vector = vector ^ basis[p];
            bits = bits ^ mix[p];
          end
          else begin
            basis[p] = vector;
            mix[p] = bits;
            used[p] = 1;
            break;
          end
        end
    end
    delta = '0;
    vector = goal;
    for (int p = 21; p >= 0; p--)
      if (vector[p]) begin
        if (!used[p])
          return 0;
        vector = vector ^ basis[p];
        delta = delta ^ mix[p];
      end
    return 1;
  endfunction

  function automatic void apply_inputs(bit [269:0] delta, inout history_t h, inout bit [45:0] pc);
    pc = pc ^ delta[45:0];
    h.path = h.path ^ delta[109:46];
    h.stack = h.stack ^ delta[269:110];
  endfunction

  // a branch that shares the index and differs in tag bit b, through input bit v and bits outside that tag bit
  task automatic tag_probe(int t, history_t h, bit [45:0] pc, int v, int b);
    history_t other = h;
    bit [45:0] other_pc = pc;
    bit [269:0] delta;
    logic [4:0][7:0] index_x;
    logic [4:0][13:0] tag_x;
    logic [4:0][7:0] index_y;
    logic [4:0][13:0] tag_y;
    if (!solve_inputs(t, ~tag_class(t, b), input_contribution(t, v) ^ {14'b1 << b, 8'b0}, delta)) begin
      fail($sformatf("scenario: no pair for table %0d bit %0d", t, b));
      return;
    end
    delta[v] = ~delta[v];
    apply_inputs(delta, other, other_pc);
    hash(h, pc, index_x, tag_x);
    hash(other, other_pc, index_y, tag_y);
    if (index_x[t] != index_y[t] || (tag_x[t] ^ tag_y[t]) != (14'b1 << b))
      fail($sformatf("scenario: pair for table %0d bit %0d is not one tag bit apart", t, b));
    probe(other, other_pc);
  endtask

  task automatic test_alias_tag();
    history_t h;
    history_t zero_h;
    history_t one_h;
    bit [45:0] pc;
    bit [45:0] zero_pc;
    bit [45:0] one_pc;
    bit [269:0] delta;
    bit [269:0] used;
    logic [4:0][7:0] index;
    logic [4:0][13:0] tag;
    int path_length;
    for (int t = 0; t <= 4; t++) begin
      h = (t == 0) ? '0 : random_context();
      pc = random_pc();
      path_length = (t == 0) ? 0 : 8 << (t - 1);
      core_reset();
      climb(h, pc, t);

      // one tag bit apart, through the lowest input bit of each chain into that tag bit
      for (int b = 0; b < 14; b++) begin
        tag_probe(t, h, pc, (t == 0) ? b + 8 : b, b);
        if (t == 0)
          continue;
        if (b < path_length)
          tag_probe(t, h, pc, 46 + b, b);
        if (b >= 1 && b - 1 < path_length)
          tag_probe(t, h, pc, 46 + b - 1, b);
        tag_probe(t, h, pc, 110 + b, b);
      end

      // raw tags 0 and 1 both store tag 1, so they alias
      zero_h = h;
      zero_pc = pc;
      hash(h, pc, index, tag);
      if (tag[t] == 14'd1)
        zero_pc[13] = ~zero_pc[13];
      hash(h, zero_pc, index, tag);
      if (!solve_inputs(t, '1, {tag[t], 8'b0}, delta))
        fail("scenario: raw tag 0 not reachable");
      apply_inputs(delta, zero_h, zero_pc);
      climb(zero_h, zero_pc, t);
      used = '0;
      for (int i = 0; i < 2; i++) begin
        one_h = zero_h;
        one_pc = zero_pc;
        if (!solve_inputs(t, ~used, {14'd1, 8'b0}, delta))
          continue;
        used = used | delta;
        apply_inputs(delta, one_h, one_pc);
        probe(one_h, one_pc);
      end
    end
    check_counters("alias tag");
  endtask

  // pairs one index bit apart, or sharing an index through two operands, each trained into table t
  task automatic alias_index_group(int t, int variant);
    history_t h = random_context();
    bit [45:0] pc = random_pc();
    history_t other;
    bit [45:0] other_pc;
    core_reset();
    climb(h, pc, t);
    if (t > 0)
      confirm(h, pc);
    for (int c = 0; c < 8; c++) begin
      other = h;
      other_pc = pc;
      case (variant)
        0: other_pc[c] = ~other_pc[c];
        1: other.path[c] = ~other.path[c];
        2: other.stack[c] = ~other.stack[c];
        3: begin
          other.path[c] = ~other.path[c];
          other_pc[c] = ~other_pc[c];
        end
        default: begin
          other.stack[c] = ~other.stack[c];
          other_pc[c] = ~other_pc[c];
        end
      endcase
      climb(other, other_pc, t);
      probe((t == 0) ? random_context() : h, pc);
    end
  endtask

  task automatic test_alias_index(int first, int last);
    for (int t = first; t <= last; t++)
      for (int variant = 0; variant < ((t == 0) ? 1 : 5); variant++)
        alias_index_group(t, variant);
  endtask

  // test access port
  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5)
      tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    bit out;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_dr(int length, bit [63:0] data, output bit [63:0] captured);
    bit out;
    captured = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // every instruction code; unlisted codes select the one-bit BYPASS register
  task automatic test_tap();
    bit [3:0] captured;
    bit [63:0] pattern;
    bit [63:0] seen;
    bit [63:0] expected;
    int length;
    bit [31:0] value;
    ibp_request request;
    tap_reset();
    for (int code = 0; code < 16; code++) begin
      tap_ir(4'(code), captured);
      if (captured !== 4'b0001)
        fail($sformatf("code %h: instruction register captured %b", code, captured));
      pattern = {$urandom(), $urandom()};
      pattern[39] = 1'b0;
      case (code)
        1: begin
          length = 32;
          value = ID_VALUE;
        end
        9: begin
          length = 24;
          value = '0;
        end
        default: begin
          length = 1;
          value = '0;
        end
      endcase
      expected = (pattern << length) | 64'(value);
      tap_dr(40, pattern, seen);
      if (seen[39:0] !== expected[39:0])
        fail($sformatf("code %h: data register shifted out %h, expected %h", code, seen[39:0], expected[39:0]));
    end
    tick();
    for (int i = 0; i < 8; i++)
      lookup(random_pc(), KIND_JUMP, request);
    wait_quiet();
    if (fe_ready !== 1'b1)
      fail("fe_ready low after the instruction scans");
  endtask

  // T(k) at CONTROL.throttle is skipped, so the allocation lands in the next table up
  task automatic throttle_case(int k);
    history_t h = '0;
    history_t window = '0;
    history_t other = 64'h1;
    bit [45:0] x = random_pc();
    bit [45:0] z = random_pc();
    int guard = 0;
    core_reset();

    // branch x, provided by table k - 1 with confidence 1
    if (k == 1)
      miss(other, x);
    else
      climb(h, x, k - 1);
    confirm(h, x);

    // branch z mispredicts in table k until its counter reaches the throttle
    climb(h, z, k);
    write_control(ALLOCATE_OFF);
    while (model.mispredict_count[k] < model.throttle && guard < 20) begin
      miss(h, z);
      guard++;
    end
    write_control(CONTROL_RESET);
    for (int t = 1; t <= 4; t++)
      if ((t == k) != (model.mispredict_count[t] >= model.throttle))
        fail($sformatf("scenario: table %0d counter %0d", t, model.mispredict_count[t]));

    miss(h, x);
    if (k < 4 && holds(h, x, k + 1) == 0)
      fail($sformatf("scenario: no allocation above throttled table %0d", k));
    if (k < 4)
      window.path[8 << (k - 1)] = 1'b1;
    probe(window, x);
    probe(h, x);
  endtask

  // with both ways of T(k) to T4 useful, the blocked counts age T(k) only while CONTROL.aging is set
  task automatic aging_case(int k);
    history_t h = '0;
    history_t window = '0;
    history_t other = 64'h1;
    bit [45:0] x = random_pc();
    bit [45:0] owners [2];
    logic [4:0][7:0] index;
    logic [4:0][13:0] tag;
    int blocked_before;
    core_reset();
    write_control(AGING_OFF);
    owners[0] = x ^ 46'h101;
    owners[1] = x ^ 46'h202;
    hash(h, x, index, tag);

    foreach (owners[i]) begin
      climb(h, owners[i], k);
      write_control(AGING_OFF & ~32'h1);
      miss(h, owners[i]);
      write_control(AGING_OFF);
      confirm(h, owners[i]);
      for (int t = k + 1; t <= 4; t++) begin
        miss(h, owners[i]);
        confirm(h, owners[i]);
      end
    end
    for (int t = k; t <= 4; t++)
      if (!(model.memory[2 * t][index[t]][1] && model.memory[2 * t + 1][index[t]][1]))
        fail($sformatf("scenario: set %0d of table %0d not useful in both ways", index[t], t));

    // branch x, provided by table k - 1 with confidence 2
    if (k == 1)
      miss(other, x);
    else
      climb(h, x, k - 1);
    confirm(h, x);
    confirm(h, x);

    // blocked twice with aging off, then aged
    blocked_before = model.counter[5];
    miss(h, x);
    miss(h, x);
    if (model.counter[5] != blocked_before + 2 || model.blocked_count[k] < model.blocked_limit)
      fail($sformatf("scenario: table %0d blocked count %0d", k, model.blocked_count[k]));
    probe(h, x);
    confirm(h, x);
    write_control(AGING_ON);
    miss(h, x);
    if (holds(h, x, k) == 0)
      fail($sformatf("scenario: no aging allocation in table %0d", k));
    if (k < 4)
      window.path[8 << (k - 1)] = 1'b1;
    probe(window, x);
    probe(h, x);
  endtask

  // allocation over a provider while a lookup or redirect of it reads the macros
  task automatic stale_case(int offset, bit by_redirect);
    history_t h = '0;
    bit [45:0] x = random_pc();
    bit [45:0] y = x ^ 46'h101;
    ibp_request request;
    ibp_record record;
    ibp_request x_request;
    bit [4:0] y_record;
    core_reset();
    miss(h, x);
    lookup_at(h, y, KIND_INDIRECT_JUMP, request, record);
    y_record = request.record;
    wait_quiet();
    if (!by_redirect)
      clear_history();
    wait_cycles(3);
    fork
      if (by_redirect)
        redirect(x, KIND_INDIRECT_JUMP, model.checkpoint_next + 8'd128, 5'(model.tail()), x_request);
      else
        lookup(x, KIND_INDIRECT_JUMP, x_request);
      begin
        wait_cycles(offset);
        rt_send(y_record, random_pc());
      end
    join
    if (rt_taken_cycle - x_request.accepted != offset)
      fail($sformatf("scenario: retire %0d cycles after the request, planned %0d", rt_taken_cycle - x_request.accepted,
                     offset));
    wait_answer(x_request);
    if (!model.records[x_request.record].stale)
      fail("scenario: record not stale");
    record = model.records[x_request.record];
    rt_send(x_request.record, record.target);
    wait_quiet();
    probe(h, x);
    probe(h, y);
  endtask

  task automatic test_stale();
    for (int offset = 0; offset <= 2; offset++)
      stale_case(offset, 0);
    for (int offset = 1; offset <= 2; offset++)
      stale_case(offset, 1);
    check_counters("stale");
  endtask

  // redirects with the record queue full, a lost checkpoint with a cut, and retires around a redirect answer
  task automatic test_records();
    ibp_request requests[$];
    ibp_request request;
    ibp_request answer;
    bit [4:0] cut;
    longint accepted;

    // a non-indirect redirect with 31 records goes at once
    clear_history();
    for (int i = 0; i < MAX_ALLOCATED; i++) begin
      lookup(random_pc(), (i % 2 == 0) ? KIND_INDIRECT_JUMP : KIND_INDIRECT_CALL, request);
      requests.push_back(request);
    end
    wait_quiet();
    request = requests[requests.size() - 1];
    redirect(random_pc(), KIND_JUMP, request.ckpt, 5'(model.tail()), answer);
    accepted = fe_taken_cycle;
    wait_answer(answer);
    if (answer_cycle[answer.id] - accepted != 5)
      fail($sformatf("non-indirect redirect with 31 records answered %0d cycles after acceptance",
                     answer_cycle[answer.id] - accepted));
    redirect(random_pc(), KIND_CALL, answer.ckpt, 5'(model.tail()), answer);
    wait_answer(answer);

    // an indirect one waits until a retire frees a record
    redirect(random_pc(), KIND_INDIRECT_JUMP, answer.ckpt, 5'(model.tail()), answer);
    wait_cycles(12);
    if (model.waiting != answer)
      fail("scenario: indirect redirect with 31 records did not wait");
    rt_send(5'(model.head), random_pc());
    wait_answer(answer);
    retire_all();

    // a lost checkpoint, with the records from the mispredicted block on cut
    requests.delete();
    clear_history();
    for (int i = 0; i < 8; i++) begin
      lookup(random_pc(), KIND_INDIRECT_JUMP, request);
      requests.push_back(request);
    end
    for (int i = 0; i < 30; i++)
      lookup(random_pc(), KIND_JUMP, request);
    wait_quiet();
    cut = requests[3].record;
    redirect(requests[3].pc, KIND_INDIRECT_JUMP, requests[2].ckpt, cut, answer);
    wait_answer(answer);
    if (model.covered("restore_lost") == 0 || model.allocated != 4)
      fail($sformatf("scenario: lost checkpoint cut left %0d records", model.allocated));
    for (int i = 0; i < 4; i++)
      rt_send(5'(model.head), random_pc());
    rt_send(cut + 5'd1, random_pc());
    wait_quiet();
    for (int i = 0; i < 4; i++)
      lookup(random_pc(), KIND_INDIRECT_CALL, request);
    retire_all();

    // a redirect's record retired in its P3 cycle is dropped, in its answer cycle it is applied
    for (int early = 1; early >= 0; early--) begin
      clear_history();
      lookup(random_pc(), KIND_INDIRECT_JUMP, request);
      wait_answer(request);
      redirect(request.pc, KIND_INDIRECT_JUMP, request.ckpt - 8'd1, request.record, answer);
      while (pending(answer) && !(model.inflight.size() != 0 && cycle + 1 == answer.p1 + 3 - early))
        tick();
      rt_send(answer.record, random_pc());
      if (rt_taken_cycle != answer.p1 + 3 - early)
        fail($sformatf("scenario: retire in cycle %0d, answer in %0d", rt_taken_cycle, answer.p1 + 3));
      wait_quiet();
      retire_all();
    end
    check_counters("records");
  endtask

  // ring packets across ring_rst_n
  longint ring_edge = 0;
  bit ring_checking = 0;
  bit ring_sent_valid [longint];
  bit [15:0] ring_sent_addr [longint];
  bit [31:0] ring_sent_data [longint];
  longint ring_lost_from = -1;
  longint ring_lost_to = -1;
  int ring_packets_seen = 0;

  always @(posedge ring_clk) begin
    longint sampled;
    bit lost;
    bit expect_valid;
    bit ours;
    ring_edge++;
    sampled = ring_edge - 1;
    if (ring_checking && ring_sent_valid.exists(sampled)) begin
      lost = ring_lost_from >= 0 && sampled >= ring_lost_from && (ring_lost_to < 0 || sampled <= ring_lost_to);
      expect_valid = ring_sent_valid[sampled] && !lost;
      ours = ring_sent_addr[sampled][15:8] == RING_BASE[15:8];
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring edge %0d: ring_out_valid %0b, expected %0b", ring_edge, ring_out_valid, expect_valid));
      else if (expect_valid) begin
        ring_packets_seen++;
        if (ring_out_addr !== ring_sent_addr[sampled] || ring_out_ack !== ours ||
            ring_out_data !== (ours ? ID_VALUE : ring_sent_data[sampled]))
          fail($sformatf("ring edge %0d: packet %h ack %0b data %h", ring_edge, ring_out_addr, ring_out_ack,
                         ring_out_data));
      end
    end
  end

  task automatic ring_stream(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge ring_clk);
      #0.3;
      ring_in_valid = 1'($urandom_range(0, 3) != 0);

      // packets flow without a gap from the assertion to the release, so a stray one would show
      if (ring_lost_from >= 0 && (ring_lost_to < 0 || ring_edge + 1 <= ring_lost_to))
        ring_in_valid = 1'b1;
      ring_in_write = 1'($urandom());
      ring_in_ack = 1'b0;
      ring_in_addr = 16'h5a00 | 16'(i);
      ring_in_data = $urandom();
      if (ring_lost_to >= 0 && ring_edge + 1 == ring_lost_to + 1) begin
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_addr = RING_BASE;
      end
      ring_sent_valid[ring_edge + 1] = ring_in_valid;
      ring_sent_addr[ring_edge + 1] = ring_in_addr;
      ring_sent_data[ring_edge + 1] = ring_in_data;
    end
    @(posedge ring_clk);
    #0.3;
    ring_in_valid = 1'b0;
  endtask

  task automatic test_resets();
    bit [45:0] x [4];
    bit [45:0] first [4];
    history_t h = '0;
    ibp_request request;
    ibp_record record;

    // low-confidence providers whose alternates lie in other lines
    foreach (x[i]) begin
      x[i] = random_pc();
      first[i] = random_pc();
      train(h, x[i], first[i], 0, record);
    end
    write_control(ALLOCATE_OFF);
    foreach (x[i])
      miss(h, x[i]);
    pf_ready = 1'b0;
    foreach (x[i])
      lookup_at(h, x[i], KIND_INDIRECT_JUMP, request, record);
    wait_cycles(4);
    if (pf_valid !== 1'b1 || model.queue.size() == 0)
      fail("scenario: prefetch queue empty before the reset");

    // rst_n with lines queued; a lookup and a retire wait for the first ready cycle
    rst_n = 1'b0;
    #0.05;
    if (pf_valid !== 1'b0 || pr_valid !== 1'b0 || fe_ready !== 1'b0 || rt_ready !== 1'b0 ||
        fe_redirect_ready !== 1'b0)
      fail("pf_valid, pr_valid or a ready still high as rst_n falls");
    core_in_reset = 1;
    core_released = 0;
    model.reset();
    wait_cycles(3);
    rst_n = 1'b1;
    core_released = 1;
    fork
      lookup(random_pc(), KIND_INDIRECT_JUMP, request);
      rt_send(5'd0, random_pc());
    join
    if (request.accepted != readies_rose_cycle || rt_taken_cycle != readies_rose_cycle)
      fail("the first ready cycle took no lookup or no retire");
    pf_ready = 1'b1;
    wait_answer(request);
    retire_all();

    // ring_rst_n while packets flow, and an ID read in the first cycle after it
    ring_checking = 1;
    fork
      ring_stream(60);
      begin
        repeat (20) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        ring_lost_from = ring_edge;
        #0.1;
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high as ring_rst_n falls");
        repeat (6) @(posedge ring_clk);
        #1.1;
        ring_lost_to = ring_edge + 2;
        ring_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
    ring_checking = 0;
    if (ring_packets_seen < 20)
      fail($sformatf("scenario: only %0d ring packets passed", ring_packets_seen));
    repeat (6) @(posedge ring_clk);
    tick();
    wait_cycles(12);
    model.set_control(CONTROL_RESET);
    for (int i = 0; i < 20; i++)
      lookup(random_pc(), KIND_CALL, request);
    retire_all();
    check_counters("resets");
  endtask

  // watchdog
  initial begin
    #300_000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up reset of all three domains
    repeat (3) @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    tick();
    rst_n = 1'b1;
    core_released = 1;
    wait_ready();

    case (test_name)
      "alias_tag": test_alias_tag();
      "alias_index_low": test_alias_index(0, 2);
      "alias_index_high": test_alias_index(3, 4);
      "tap": test_tap();
      "throttle": begin
        for (int k = 1; k <= 4; k++)
          throttle_case(k);
        check_counters("throttle");
      end
      "aging": begin
        for (int k = 1; k <= 4; k++)
          aging_case(k);
        check_counters("aging");
      end
      "stale": test_stale();
      "records": test_records();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("cycles %0d errors %0d", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
