module holme_ibp_tb;
  import ibp_model_pkg::*;

  localparam real DRIVE_DELAY = 0.12;
  localparam bit [15:0] RING_BASE = 16'h1c00;
  localparam bit [31:0] ID_VALUE = 32'h1b1d_0001;
  localparam bit [31:0] ALLOCATE_OFF = CONTROL_RESET & ~32'h1;
  localparam bit [31:0] AGING_OFF = 32'h0000_02c3;
  localparam bit [31:0] AGING_ON = 32'h0000_02c7;
  localparam bit [31:0] AGING_SATURATED = 32'h0000_0fc7;
  localparam bit [31:0] CONF0_ONLY = 32'h0000_1000;
  localparam real RING_PERIOD = 5.0;

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // clocks
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  real core_period = 1.111;
  real core_high;
  real core_low;
  real core_stretch = 0.0;

  initial begin
    int period_ps;
    real stretch;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      stretch = core_stretch;
      core_stretch = 0.0;
      #(core_low + stretch) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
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
  logic pf_ready = 1'b0;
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

  string test_name = "workload";
  bit trace = 0;
  int seed = 1;
  longint cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // answered requests in program order
  ibp_request program_order[$];
  int discard_before = 0;

  // scripted lookups, ahead of the generated program
  typedef struct packed {
    logic [45:0] pc;
    logic [2:0] kind;
    logic [45:0] resolved;
    logic [3:0] anchor;
  } script_t;
  script_t script[$];
  ibp_request script_done[$];
  int script_pushed = 0;
  int script_taken = 0;

  // offers for the next cycle
  bit offer_lookups = 0;
  bit allow_indirect = 1;
  int fill_percent = 30;
  bit retiring = 0;
  int retire_gap = 8;
  longint next_retire = 0;
  int pf_mode = 1;
  bit wrong_target = 0;

  bit redirect_offered = 0;
  longint redirect_at = 0;
  bit [45:0] redirect_pc;
  bit [2:0] redirect_kind;
  bit [7:0] redirect_ckpt;
  bit [4:0] redirect_record;
  bit [45:0] redirect_resolved;
  ibp_request redirect_before;
  bit redirect_open = 0;
  ibp_request redirect_request;
  longint anchor_cycle = -1;

  // the directed tests drive the fetch and retire ports themselves
  bit directed = 0;
  bit fe_taken = 0;
  bit rt_taken = 0;
  longint fe_taken_cycle = -1;
  longint rt_taken_cycle = -1;
  ibp_request taken_request;
  longint answer_cycle[int];
  bit answer_hit[int];
  bit [45:0] answer_target[int];
  int pf_offers = 0;

  // scripted indirect lookups resolve right at confidence 0 and wrong above it
  bit swing = 0;

  // a CONTROL change that may reach clk_core at any edge from control_from to control_until
  bit control_moving = 0;
  realtime control_from;
  realtime control_until;
  longint control_edges[$];

  bit forced_retire = 0;
  bit presented_forced = 0;
  bit presented_script = 0;
  bit [4:0] forced_record;
  bit [45:0] forced_target;

  // reset and mode state seen by the scoreboard
  bit core_in_reset = 1;
  longint reset_release_cycle = -1;
  longint readies_rose_cycle = -1;
  bit first_lookup = 0;
  bit first_retire = 0;
  bit first_redirect = 0;
  bit mbist_phase = 0;

  // measurements
  longint lookups_accepted = 0;
  longint window_from = -1;
  longint window_to = -1;
  longint window_lookups = 0;
  int latency_max = 0;
  longint lookup_cycles[$];
  longint retires_accepted = 0;
  longint redirects_accepted = 0;
  int low_ready_run = 0;

  // fill bus reference
  logic fill_valid_history [3];
  logic [527:0] fill_data_history [3];
  int fill_known = 0;

  // generated program: indirect sites, each reached through a few ordinary blocks
  localparam int SITES = 48;
  bit [45:0] site_pc [SITES];
  bit [2:0] site_kind [SITES];
  int site_targets [SITES];
  bit [45:0] site_target [SITES][4];
  bit [45:0] filler_pc [SITES][8];
  bit [2:0] filler_kind [SITES][8];
  int current_site = 0;
  int previous_site = 0;
  int filler_position = 0;
  int fillers = 6;

  function automatic bit [45:0] random_pc();
    return {14'b0, $urandom()} ^ {16'($urandom()), 30'b0};
  endfunction

  // bits [3:2] of the address equal bits [5:4], so the path history shifts in zero
  function automatic bit [45:0] quiet_pc(bit [45:0] pc);
    bit [45:0] result = pc;
    result[1:0] = result[3:2];
    return result;
  endfunction

  task automatic build_program();
    for (int s = 0; s < SITES; s++) begin
      site_pc[s] = random_pc();
      site_kind[s] = ($urandom_range(0, 1) == 1) ? KIND_INDIRECT_CALL : KIND_INDIRECT_JUMP;
      site_targets[s] = $urandom_range(1, 4);
      for (int t = 0; t < 4; t++)
        site_target[s][t] = random_pc();
      for (int f = 0; f < 8; f++) begin
        int pick = $urandom_range(0, 99);
        filler_pc[s][f] = random_pc();
        if (pick < 45)
          filler_kind[s][f] = KIND_NONE;
        else if (pick < 70)
          filler_kind[s][f] = KIND_JUMP;
        else if (pick < 85)
          filler_kind[s][f] = KIND_CALL;
        else if (pick < 97)
          filler_kind[s][f] = KIND_RETURN;
        else
          filler_kind[s][f] = 3'd6 + 3'($urandom_range(0, 1));
      end
    end
  endtask

  // the previous site mostly decides the target, so the path history predicts it
  function automatic bit [45:0] site_outcome(int site, int prior);
    int choice = (prior * 7 + site) % site_targets[site];
    if ($urandom_range(0, 99) < 8)
      choice = $urandom_range(0, site_targets[site] - 1);
    return site_target[site][choice];
  endfunction

  function automatic void program_peek(output bit [45:0] pc, output bit [2:0] kind);
    if (filler_position < fillers) begin
      pc = filler_pc[current_site][filler_position];
      kind = filler_kind[current_site][filler_position];
    end
    else begin
      pc = site_pc[current_site];
      kind = allow_indirect ? site_kind[current_site] : KIND_NONE;
    end
  endfunction

  // the number of ordinary blocks keeps the record queue between a few and a dozen
  function automatic void program_advance(bit [45:0] target);
    if (filler_position < fillers)
      filler_position++;
    else begin
      previous_site = current_site;
      current_site = int'(target[11:4] ^ target[19:12]) % SITES;
      filler_position = 0;
      if (model.allocated > 10)
        fillers = 8;
      else if (model.allocated < 3)
        fillers = 4;
      else
        fillers = 6;
    end
  endfunction

  // scoreboard at every clk_core edge
  task automatic scoreboard();
    ibp_request due[$];
    string message;

    // fill bus, in every state of every reset
    if (fill_known >= 3) begin
      if (fill_out_valid !== fill_valid_history[2] || fill_out_data !== fill_data_history[2])
        fail("fill_out differs from fill_in two cycles earlier");
    end

    if (cycle < 3)
      return;

    if (core_in_reset) begin
      if (pr_valid !== 1'b0 || pf_valid !== 1'b0)
        fail("pr_valid or pf_valid high during reset or sweep");
      if (!(fe_ready === 1'b1 || fe_redirect_ready === 1'b1 || rt_ready === 1'b1))
        return;
      if (reset_release_cycle < 0 || rst_n !== 1'b1) begin
        fail("a ready is high while rst_n is asserted");
        return;
      end
      if (cycle - reset_release_cycle < 256)
        fail($sformatf("readies rose %0d cycles after rst_n, before the sweep could end",
                       cycle - reset_release_cycle));
      if (!(fe_ready && fe_redirect_ready && rt_ready))
        fail($sformatf("readies rose apart: fe %0b redirect %0b rt %0b", fe_ready, fe_redirect_ready, rt_ready));
      readies_rose_cycle = cycle;
      core_in_reset = 0;
      model.retire_cycle = cycle - 10;
      model.redirect_cycle = cycle - 10;
    end

    if (control_moving) begin
      if ($realtime > control_from && $realtime <= control_until) begin
        model.control_edge(cycle);
        control_edges.push_back(cycle);
      end
      else if ($realtime > control_until) begin
        control_moving = 0;
        if (!model.control_settled())
          fail("no clk_core edge in the window of a CONTROL change");
      end
    end

    model.begin_cycle(cycle, due);

    // answers
    if (due.size() > 1)
      fail("model has two answers in one cycle");
    if (due.size() == 0) begin
      if (pr_valid)
        fail("answer with none expected");
    end
    else begin
      ibp_request r = due[0];
      answer_cycle[r.id] = cycle;
      answer_hit[r.id] = pr_hit;
      answer_target[r.id] = pr_target;
      if (!pr_valid)
        fail($sformatf("no answer for %s %0d accepted in cycle %0d", r.redirect ? "redirect" : "lookup", r.id,
                       r.accepted));
      else if (pr_hit !== r.hit || pr_target !== r.target || pr_conf !== r.conf || pr_ckpt !== r.ckpt ||
               pr_record !== r.record)
        fail($sformatf("%s %0d kind %0d pc %h: seen hit %0b target %h conf %0d ckpt %0d record %0d, expected %0b %h %0d %0d %0d",
                       r.redirect ? "redirect" : "lookup", r.id, r.kind, {r.pc, 2'b0}, pr_hit, {pr_target, 2'b0},
                       pr_conf, pr_ckpt, pr_record, r.hit, {r.target, 2'b0}, r.conf, r.ckpt, r.record));
      if (r.id >= discard_before)
        program_order.push_back(r);
      if (redirect_open && r == redirect_request)
        redirect_open = 0;
      if (!r.redirect && lookup_cycles.size() != 0) begin
        int latency = int'(cycle - lookup_cycles.pop_front());
        if (latency > latency_max)
          latency_max = latency;
      end
    end

    // prefetch port
    if (pf_valid === 1'b1)
      pf_offers++;
    if (!model.observe_prefetch(cycle, pf_valid, pf_ready, pf_line, message))
      fail(message);

    // readies that must be low
    if (fe_ready && model.fe_ready_low(cycle))
      fail($sformatf("fe_ready high with %0d records, redirect waiting %0b, retire or redirect just before",
                     model.allocated_at_start, model.waiting != null));
    if (fe_redirect_ready && model.redirect_ready_low(cycle))
      fail("fe_redirect_ready high in the cycle after a redirect or while one waits");
    if (rt_ready && model.rt_ready_low(cycle))
      fail("rt_ready high in the cycle after a retire");

    if (trace && (rt_valid && rt_ready || fe_valid && (fe_ready || fe_redirect_ready) || pr_valid))
      $display("cycle %0d: retire %0b record %0d, fe %0b redirect %0b kind %0d ready %0b/%0b, answer %0b record %0d",
               cycle, rt_valid && rt_ready, rt_record, fe_valid, fe_redirect, fe_kind, fe_ready, fe_redirect_ready,
               pr_valid, pr_record);

    // acceptances, retire first
    if (rt_valid && rt_ready) begin
      model.retire(cycle, rt_record, rt_target);
      retires_accepted++;
      rt_taken = 1;
      rt_taken_cycle = cycle;
      first_retire |= cycle == readies_rose_cycle;
      if (presented_forced)
        forced_retire = 0;
      else
        next_retire = cycle + retire_gap;
    end
    if (fe_valid && !fe_redirect && fe_ready) begin
      ibp_request r;
      bit [45:0] outcome;
      bit scripted = presented_script;
      if (scripted)
        outcome = script[0].resolved;
      else if (directed)
        outcome = '0;
      else
        outcome = site_outcome(current_site, previous_site);
      r = model.lookup(cycle, fe_pc, fe_kind, outcome);
      if (scripted && swing && is_indirect(fe_kind) && r.hit && r.conf == 2'd0)
        model.records[r.record].resolved = r.target;
      lookups_accepted++;
      fe_taken = 1;
      fe_taken_cycle = cycle;
      taken_request = r;
      first_lookup |= cycle == readies_rose_cycle;
      lookup_cycles.push_back(cycle);
      if (cycle >= window_from && (window_to < 0 || cycle < window_to))
        window_lookups++;
      if (scripted) begin
        if (script[0].anchor != 0) begin
          anchor_cycle = cycle;
          redirect_at = cycle + script[0].anchor;
        end
        void'(script.pop_front());
        script_done.push_back(r);
        script_taken++;
      end
      else if (!directed)
        program_advance(outcome);
    end
    if (fe_valid && fe_redirect && fe_redirect_ready) begin
      redirect_request = model.redirect(cycle, fe_pc, fe_kind, fe_ckpt, fe_record, directed ? '0 : redirect_resolved);
      fe_taken = 1;
      fe_taken_cycle = cycle;
      taken_request = redirect_request;
      redirect_offered = 0;
      redirect_open = 1;
      redirects_accepted++;
      first_redirect |= cycle == readies_rose_cycle;
      discard_before = redirect_request.id;
      if (redirect_before != null)
        while (program_order.size() != 0 && program_order[program_order.size() - 1].id > redirect_before.id)
          void'(program_order.pop_back());
      script.delete();
      script_taken = script_pushed;
      lookup_cycles.delete();
      foreach (model.inflight[i])
        if (!model.inflight[i].redirect)
          lookup_cycles.push_back(model.inflight[i].accepted);
    end
  endtask

  function automatic bit retire_allowed();
    int distance;
    if (core_in_reset || model.allocated == 0 || model.records[model.head] == null)
      return 0;
    if (model.records[model.head].p3 + 1 > cycle)
      return 0;
    if (redirect_offered || redirect_open || model.waiting != null) begin
      distance = (int'(redirect_record) - model.head + RECORDS) % RECORDS;
      if (distance < 1 || distance > model.allocated)
        return 0;
    end
    return 1;
  endfunction

  // inputs for the next cycle
  task automatic drive();
    bit [45:0] pc;
    bit [2:0] kind;

    // fill bus
    fill_valid_history[2] = fill_valid_history[1];
    fill_data_history[2] = fill_data_history[1];
    fill_valid_history[1] = fill_valid_history[0];
    fill_data_history[1] = fill_data_history[0];
    fill_in_valid = ($urandom_range(0, 99) < fill_percent);
    for (int i = 0; i < 16; i++)
      fill_in_data[i * 32 +: 32] = $urandom();
    fill_in_data[527:512] = 16'($urandom());
    fill_valid_history[0] = fill_in_valid;
    fill_data_history[0] = fill_in_data;
    if (fill_known < 3)
      fill_known++;

    // fetch and retire ports, left to the directed tests while they run
    if (!directed) begin
      fe_valid = 1'b0;
      fe_redirect = 1'b0;
      presented_script = 0;
      if (redirect_offered && cycle + 1 >= redirect_at) begin
        fe_valid = 1'b1;
        fe_redirect = 1'b1;
        fe_pc = redirect_pc;
        fe_kind = redirect_kind;
        fe_ckpt = redirect_ckpt;
        fe_record = redirect_record;
      end
      else if (script.size() != 0) begin
        presented_script = 1;
        fe_valid = 1'b1;
        fe_pc = script[0].pc;
        fe_kind = script[0].kind;
      end
      else if (offer_lookups && !redirect_offered) begin
        program_peek(pc, kind);
        fe_valid = 1'b1;
        fe_pc = pc;
        fe_kind = kind;
      end
      if (!fe_redirect) begin
        fe_ckpt = 8'($urandom());
        fe_record = 5'($urandom());
      end

      // retire port
      rt_valid = 1'b0;
      presented_forced = forced_retire;
      if (forced_retire) begin
        rt_valid = 1'b1;
        rt_record = forced_record;
        rt_target = forced_target;
      end
      else if (retiring && cycle + 1 >= next_retire && retire_allowed()) begin
        rt_valid = 1'b1;
        rt_record = 5'(model.head);
        rt_target = model.records[model.head].resolved;
        if (wrong_target && $urandom_range(0, 9) == 0)
          rt_target = random_pc();
      end
      if (!rt_valid) begin
        rt_record = 5'($urandom());
        rt_target = random_pc();
      end
    end

    // prefetch port
    case (pf_mode)
      0: pf_ready = 1'b0;
      1: pf_ready = 1'b1;
      3: pf_ready = ($urandom_range(0, 7) == 0);
      default: pf_ready = (model.queue.size() >= 2) || ($urandom_range(0, 3) != 0);
    endcase
  endtask

  always @(posedge clk_core) begin
    cycle++;
    scoreboard();
    #(DRIVE_DELAY);
    drive();
  end

  // fe_ready that stays low with nothing in the way
  always @(posedge clk_core) begin
    if (!core_in_reset && !mbist_phase && (offer_lookups || script.size() != 0) && !redirect_offered &&
        fe_ready !== 1'b1 && !model.busy() && model.allocated < MAX_ALLOCATED && model.retire_cycle < cycle - 2 &&
        model.redirect_cycle < cycle - 2)
      low_ready_run++;
    else
      low_ready_run = 0;
    if (low_ready_run == 40)
      fail($sformatf("fe_ready low for 40 cycles with %0d records and nothing in flight", model.allocated));
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // just after an edge and the drive that follows it, so that settings apply from the next drive
  task automatic step_in();
    @(posedge clk_core);
    #(DRIVE_DELAY + 0.02);
  endtask

  task automatic wait_ready();
    int guard = 0;
    while (core_in_reset && guard < 5000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 5000)
      fail("readies never rose after reset");
    @(posedge clk_core);
  endtask

  task automatic quiesce();
    int guard = 0;
    offer_lookups = 0;
    retiring = 0;
    while ((model.busy() || script.size() != 0 || redirect_offered || redirect_open || forced_retire ||
            model.queue.size() != 0) && guard < 3000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 3000)
      fail("traffic did not drain");
    wait_cycles(12);
  endtask

  task automatic retire_everything();
    int guard = 0;
    int gap = retire_gap;
    retiring = 1;
    retire_gap = 2;
    while ((model.allocated != 0 || model.busy()) && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 2000)
      fail($sformatf("records did not drain, %0d left, oldest %0d answered in cycle %0d, redirect open %0b",
                     model.allocated, model.head, model.records[model.head] == null ? -1 : model.records[model.head].p3 + 1,
                     redirect_open));
    retiring = 0;
    retire_gap = gap;
    wait_cycles(4);
  endtask

  task automatic settle();
    quiesce();
    retire_everything();
    quiesce();
  endtask

  task automatic run_program(int cycles, bit retire, bit indirect = 1);
    allow_indirect = indirect;
    retiring = retire;
    offer_lookups = 1;
    wait_cycles(cycles);
  endtask

  function automatic void push_script(bit [45:0] pc, bit [2:0] kind, bit [45:0] resolved, int anchor = 0);
    script.push_back({pc, kind, resolved, 4'(anchor)});
    script_pushed++;
  endfunction

  // one scripted lookup, returned once accepted
  task automatic issue(bit [45:0] pc, bit [2:0] kind, bit [45:0] resolved, output ibp_request request);
    int guard = 0;
    int ticket;
    step_in();
    push_script(pc, kind, resolved);
    ticket = script_pushed;
    while (script_taken < ticket && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 2000)
      fail("scripted lookup never accepted");
    request = script_done[script_done.size() - 1];
    #(DRIVE_DELAY + 0.02);
  endtask

  // lookup, answer, retire and update, one at a time
  task automatic branch(bit [45:0] pc, bit [45:0] resolved);
    ibp_request request;
    issue(pc, KIND_INDIRECT_JUMP, resolved, request);
    wait_cycles(6);
    retire_everything();
  endtask

  // one more scripted lookup, with at most two waiting
  task automatic queue_lookup(bit [45:0] pc, bit [2:0] kind, bit [45:0] resolved);
    int guard = 0;
    step_in();
    while (script.size() >= 2 && guard < 2000) begin
      step_in();
      guard++;
    end
    if (guard >= 2000)
      fail("scripted lookups never accepted");
    push_script(pc, kind, resolved);
  endtask

  // prefetch sites, one set each, whose provider has confidence 0 or 1 and an alternate target in another line
  localparam int PREFETCH_SITES = 40;
  bit [45:0] prefetch_pc [PREFETCH_SITES];

  // With the history at zero and allocation on, a miss, a right prediction, a misprediction that allocates the next
  // table and a right prediction there leave every site at confidence 1. A misprediction then takes the odd sites to
  // confidence 0, so that the confidences alternate along the sites.
  task automatic train_prefetch_sites();
    bit [45:0] first [PREFETCH_SITES];
    bit [45:0] second [PREFETCH_SITES];
    bit [7:0] base_set = 8'($urandom());
    int gap = retire_gap;
    foreach (prefetch_pc[s]) begin
      prefetch_pc[s] = pc_in_set(base_set + 8'(s));
      first[s] = random_pc();
      second[s] = first[s] ^ {26'($urandom_range(1, 32'h3ff_ffff)), 20'b0};
    end
    swing = 0;
    for (int round = 0; round < 5; round++) begin
      retiring = 1;
      retire_gap = 2;
      foreach (prefetch_pc[s])
        if (round < 4)
          queue_lookup(prefetch_pc[s], KIND_INDIRECT_JUMP, (round < 2) ? first[s] : second[s]);
        else if (s % 2 == 1)
          queue_lookup(prefetch_pc[s], KIND_INDIRECT_JUMP, random_pc());
      settle();
    end
    retire_gap = gap;
  endtask

  // lookups of the first sites, in turn or at random, and now and then one of kind none
  task automatic prefetch_traffic(int count, bit in_turn, int sites);
    int site;
    int gap = retire_gap;
    swing = 1;
    retiring = 1;
    retire_gap = 2;
    for (int i = 0; i < count; i++) begin
      site = in_turn ? i % sites : $urandom_range(0, sites - 1);
      queue_lookup(prefetch_pc[site], KIND_INDIRECT_JUMP, random_pc());
      if ($urandom_range(0, 3) == 0)
        queue_lookup(prefetch_pc[$urandom_range(0, sites - 1)], KIND_NONE, '0);
    end
    retire_gap = gap;
  endtask

  // The prefetch port must narrow the change down to one edge of the window, or to a few edges between which no
  // answer tells the old value from the new. Traffic that leaves two paths differing in their counts alone fails.
  task automatic control_pinned(string where, bit judge_window = 1);
    int guard = 0;
    while (control_moving && guard < 200) begin
      @(posedge clk_core);
      guard++;
    end
    wait_cycles(12);
    if (model.paths.size() != 1)
      fail($sformatf("%s: %0d ways for the CONTROL change remain open", where, model.paths.size()));
    else if (judge_window && model.paths[0].latest - model.paths[0].change + 1 >= control_edges.size())
      fail($sformatf("scenario: %s: no answer inside the window told the old CONTROL value from the new", where));
    else
      $display("%s: CONTROL reached the lookups at edge %0d to %0d of the %0d edges in its window", where,
               model.paths[0].change - control_edges[0] + 1, model.paths[0].latest - control_edges[0] + 1,
               control_edges.size());
  endtask

  // the core copy takes the ring reset at the third or fourth clk_core edge after ring_rst_n falls
  task automatic ring_reset_window();
    control_from = 1.0e12;
    control_until = 1.0e12;
    control_moving = 1;
    fork
      begin
        repeat (2) @(posedge clk_core);
        control_from = $realtime;
        repeat (2) @(posedge clk_core);
        control_until = $realtime;
      end
    join_none
  endtask

  // a CONTROL write in mid-traffic, whose window opens as the packet leaves the node
  task automatic control_in_traffic(bit [31:0] value);
    control_from = $realtime + 1.0e9;
    control_until = control_from;
    control_edges.delete();
    model.expect_control(value);
    control_moving = 1;
    ring_write(8'h01, value);
    control_pinned($sformatf("CONTROL write %h", value));
  endtask

  task automatic arm_redirect(ibp_request prior, bit [2:0] kind, bit [45:0] pc, bit [7:0] ckpt, bit [4:0] record,
                              bit [45:0] resolved, longint at = 0);
    redirect_before = prior;
    redirect_pc = pc;
    redirect_kind = kind;
    redirect_ckpt = ckpt;
    redirect_record = record;
    redirect_resolved = resolved;
    redirect_at = at;
    redirect_offered = 1;
  endtask

  task automatic wait_redirect_taken();
    int guard = 0;
    while (redirect_offered && guard < 3000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 3000)
      fail("redirect never accepted");
  endtask

  task automatic wait_redirect_answer();
    int guard = 0;
    wait_redirect_taken();
    while (redirect_open && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 2000)
      fail("redirect never answered");
  endtask

  // redirect of block B, named by its index in program order
  task automatic redirect_at_index(int index, bit [2:0] kind, bit [45:0] pc, bit [45:0] resolved);
    ibp_request block = program_order[index];
    ibp_request prior = program_order[index - 1];
    arm_redirect(prior, kind, pc, prior.ckpt, block.record, resolved);
  endtask

  // a recent answered block, with its record still allocated where it has one
  function automatic int pick_block(int kind_wanted, int back_limit);
    for (int i = program_order.size() - 1; i >= 1 && i >= program_order.size() - back_limit; i--) begin
      ibp_request r = program_order[i];
      if (kind_wanted >= 0 && r.kind != 3'(kind_wanted))
        continue;
      if (is_indirect(r.kind) && !model.is_allocated(r.record))
        continue;
      if (!is_indirect(r.kind) && !(model.is_allocated(r.record) || r.record == 5'(model.tail())))
        continue;
      return i;
    end
    return -1;
  endfunction

  // picked between an edge and the drive after it, so that no retire of the block is already on its way
  task automatic redirect_recent(int kind_wanted, bit [2:0] resolved_kind, bit same_pc);
    int index;
    @(posedge clk_core);
    #(DRIVE_DELAY / 2);
    index = pick_block(kind_wanted, 20);
    if (index < 0)
      return;
    redirect_at_index(index, resolved_kind, same_pc ? program_order[index].pc : random_pc(),
                      site_outcome(current_site, previous_site));
  endtask

  // register ring
  typedef struct packed {
    logic write;
    logic ack;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;
  longint ring_cycle = 0;
  bit ring_in_reset = 1;
  bit ring_judge = 0;
  packet_t ring_expect[$];
  longint ring_expect_cycle[$];
  bit ring_expect_data[$];
  bit [31:0] ring_control = CONTROL_RESET;
  longint ring_grace = -1;

  function automatic bit ring_register(bit [7:0] address);
    return address <= 8'h02 || (address >= 8'h10 && address <= 8'h1e);
  endfunction

  // packets streamed through the node across ring_rst_n, judged one edge after they were sent
  bit ring_streaming = 0;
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
    ring_cycle++;
    sampled = ring_cycle - 1;
    if (ring_streaming && ring_sent_valid.exists(sampled)) begin
      lost = ring_lost_from >= 0 && sampled >= ring_lost_from && (ring_lost_to < 0 || sampled <= ring_lost_to);
      expect_valid = ring_sent_valid[sampled] && !lost;
      ours = ring_sent_addr[sampled][15:8] == RING_BASE[15:8];
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring edge %0d: ring_out_valid %0b, expected %0b", ring_cycle, ring_out_valid, expect_valid));
      else if (expect_valid) begin
        ring_packets_seen++;
        if (ring_out_addr !== ring_sent_addr[sampled] || ring_out_ack !== ours ||
            ring_out_data !== (ours ? ID_VALUE : ring_sent_data[sampled]))
          fail($sformatf("ring edge %0d: packet %h ack %0b data %h", ring_cycle, ring_out_addr, ring_out_ack,
                         ring_out_data));
      end
    end
    if (ring_judge) begin
      if (ring_expect.size() != 0 && ring_expect_cycle[0] == ring_cycle) begin
        packet_t expected;
        bit check_data;
        expected = ring_expect.pop_front();
        check_data = ring_expect_data.pop_front();
        void'(ring_expect_cycle.pop_front());
        if (ring_out_valid !== 1'b1 || ring_out_write !== expected.write || ring_out_ack !== expected.ack ||
            ring_out_addr !== expected.addr || (check_data && ring_out_data !== expected.data))
          fail($sformatf("ring packet %h: seen valid %0b write %0b ack %0b data %h, expected write %0b ack %0b data %h",
                         expected.addr, ring_out_valid, ring_out_write, ring_out_ack, ring_out_data, expected.write,
                         expected.ack, expected.data));
      end
      else if (ring_out_valid !== 1'b0 && !(ring_grace >= 0 && ring_cycle <= ring_grace))
        fail($sformatf("ring packet %h out with none expected", ring_out_addr));
      if (ring_in_reset && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring_rst_n");
    end
  end

  // one packet through the node; returns the data that left it
  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] data, bit ack_in, output bit [31:0] result);
    packet_t expected;
    bit ours;
    bit judge_data = 1;
    @(posedge ring_clk);
    #0.3;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = ack_in;
    ring_in_addr = addr;
    ring_in_data = data;
    ours = addr[15:8] == RING_BASE[15:8] && ring_register(addr[7:0]);
    expected = {write, ours ? 1'b1 : ack_in, addr, data};
    if (ours && !write)
      case (addr[7:0])
        8'h00: expected.data = ID_VALUE;
        8'h01: expected.data = ring_control;
        default: judge_data = 0;
      endcase
    if (ours && write && addr[7:0] == 8'h01)
      ring_control = data & CONTROL_MASK;
    if (!ring_in_reset) begin
      ring_expect.push_back(expected);
      ring_expect_cycle.push_back(ring_cycle + 2);
      ring_expect_data.push_back(judge_data);
    end
    @(posedge ring_clk);
    if (ours && write && addr[7:0] == 8'h01 && control_moving) begin
      control_from = $realtime;
      control_until = $realtime + 8 * core_period + 4 * RING_PERIOD;
    end
    #0.3;
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom());
    ring_in_ack = 1'($urandom());
    ring_in_addr = 16'($urandom());
    ring_in_data = $urandom();
    @(posedge ring_clk);
    result = ring_out_data;
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    ring_access(1, RING_BASE | 16'(address), data, 0, ignored);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    ring_access(0, RING_BASE | 16'(address), $urandom(), 0, data);
  endtask

  // CONTROL reaches clk_core within 8 clk_core and 4 ring_clk cycles
  task automatic write_control(bit [31:0] value);
    ring_write(8'h01, value);
    repeat (6) @(posedge ring_clk);
    wait_cycles(12);
    model.set_control(value);
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    int guard = 0;
    quiesce();
    ring_write(8'h02, 32'h1);
    do begin
      ring_read(8'h02, value);
      guard++;
    end while (value[0] && guard < 100);
    if (guard >= 100)
      fail("snapshot never completed");
    for (int i = 0; i < 15; i++) begin
      ring_read(8'h10 + 8'(i), value);
      if (value !== model.counter[i])
        fail($sformatf("%s: COUNT%0d reads %0d, expected %0d", where, i, value, model.counter[i]));
      model.snapshot[i] = value;
    end
  endtask

  // test access port
  int tap_state = TAP_RESET;
  bit tap_judge = 0;
  realtime tck_rise = 0;

  always @(posedge tck)
    tck_rise = $realtime;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tms and tdi for the next rising edge of tck; returns tdo as that edge sees it
  task automatic tap_step(bit mode, bit data, output bit out);
    if ($realtime - tck_rise > 2.0 || $realtime < tck_rise) begin
      @(posedge tck);
      #1.0;
    end
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (tap_judge && trst_n && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo high in TAP state %0d", tap_state));
    tap_state = trst_n ? tap_next(tap_state, mode) : TAP_RESET;
    #1.0;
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

  task automatic read_idcode(string where);
    bit [63:0] value;
    tap_dr(32, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("%s: IDCODE reads %h", where, value));
  endtask

  task automatic mbist_start(bit start, output bit previous);
    bit [3:0] captured;
    bit [63:0] value;
    tap_ir(4'h8, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    tap_dr(1, {31'b0, start}, value);
    previous = value[0];
  endtask

  task automatic mbist_status(output bit [23:0] status);
    bit [3:0] captured;
    bit [63:0] value;
    tap_ir(4'h9, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    tap_dr(24, 32'h0, value);
    status = value[23:0];
  endtask

  // a full March C- pass, then back to normal operation, ended by a write of start or by Test-Logic-Reset
  task automatic mbist_run(bit through_reset = 0);
    bit [23:0] status;
    bit previous;
    bit seen_running = 0;
    int polls = 0;
    mbist_phase = 1;
    mbist_start(1, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL.start captured high prior the run");
    do begin
      mbist_status(status);
      if (status[23])
        seen_running = 1;
      polls++;
    end while (!status[0] && polls < 60);
    if (!status[0])
      fail($sformatf("MBIST never finished, status %h", status));
    if (!seen_running)
      fail("MBIST_STATUS.running never seen");
    mbist_status(status);
    if (status !== 24'h000001)
      fail($sformatf("MBIST status %h, expected done without failures", status));
    if (model.busy())
      fail("requests still in flight after the engine has run");
    model.clear_tables();
    if (through_reset) begin
      tap_reset();
      wait_mbist_end();
      mbist_start(0, previous);
      if (previous !== 1'b0)
        fail("MBIST_CTRL.start survived Test-Logic-Reset");
    end
    else begin
      mbist_start(0, previous);
      if (previous !== 1'b1)
        fail("MBIST_CTRL.start did not read back high");
      wait_mbist_end();
    end
  endtask

  task automatic wait_mbist_end();
    int guard = 0;
    while (!(fe_ready === 1'b1 && rt_ready === 1'b1) && guard < 5000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 5000)
      fail("readies did not rise after MBIST");
    mbist_phase = 0;
  endtask

  // reset of the clk_core domain, asserted a little after an edge
  task automatic core_reset_assert();
    step_in();
    core_reset_now();
  endtask

  task automatic core_reset_now();
    rst_n = 1'b0;
    core_in_reset = 1;
    reset_release_cycle = -1;
    readies_rose_cycle = -1;
    first_lookup = 0;
    first_retire = 0;
    first_redirect = 0;
    model.reset();
    program_order.delete();
    lookup_cycles.delete();
    script.delete();
    script_taken = script_pushed;
    redirect_offered = 0;
    redirect_open = 0;
    discard_before = 0;
  endtask

  task automatic core_reset_release();
    #0.3;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // sustained workload
  task automatic test_workload();
    run_program(400, 1);
    window_from = cycle + 1;
    window_lookups = 0;
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    run_program(3200, 1);
    window_to = cycle + 1;
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    $display("FIGURE lookups_per_8_cycles %0.3f", 8.0 * window_lookups / real'(window_to - window_from));
    settle();
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    check_counters("workload");
  endtask

  // every cycle a lookup, no retires
  task automatic test_full_rate();
    run_program(1200, 1);
    settle();
    run_program(24, 0, 1);
    allow_indirect = 0;
    wait_cycles(8);
    window_from = cycle + 1;
    window_lookups = 0;
    $display("FIGURE full_rate_from_ns %0d", longint'($realtime));
    wait_cycles(2000);
    window_to = cycle + 1;
    $display("FIGURE full_rate_to_ns %0d", longint'($realtime));
    if (window_lookups != window_to - window_from)
      fail($sformatf("full-rate run accepted %0d lookups in %0d cycles", window_lookups, window_to - window_from));
    settle();
    allow_indirect = 1;
    check_counters("full rate");
  endtask

  // redirects after every kind, lost checkpoints, wrong-path offsets and a full record queue
  task automatic test_redirect();
    ibp_request block;
    ibp_request prior;
    ibp_request request;
    bit offsets_seen [10];
    int held;

    run_program(1200, 1);

    // conditional-style redirects after calls, returns and jumps, and indirect mispredicts
    for (int round = 0; round < 48; round++) begin
      int kind_wanted = round % 6;
      bit [2:0] resolved = (kind_wanted >= 4) ? 3'(kind_wanted) : 3'($urandom_range(0, 5));
      run_program(14 + $urandom_range(0, 9), 1);
      redirect_recent(kind_wanted, resolved, kind_wanted >= 4);
      wait_redirect_answer();
    end
    run_program(200, 1);
    held = model.covered("restore_held");
    if (held < 20)
      fail($sformatf("only %0d redirects restored a held checkpoint", held));

    // a redirect and a retire accepted together
    settle();
    run_program(60, 0);
    quiesce();
    block = program_order[program_order.size() - 1];
    step_in();
    if (model.head == block.record)
      fail("scenario: the block to redirect is the oldest record");
    forced_record = 5'(model.head);
    forced_target = model.records[model.head].resolved;
    forced_retire = 1;
    redirect_at_index(program_order.size() - 1, KIND_INDIRECT_JUMP, block.pc, random_pc());
    wait_redirect_answer();
    if (model.retire_cycle != redirect_request.accepted)
      fail("the retire was not accepted beside the redirect");

    // a checkpoint with CKPT_DEPTH - 1 newer ones is held, with CKPT_DEPTH it is lost
    for (int newer = CKPT_DEPTH - 1; newer <= CKPT_DEPTH; newer++) begin
      int held_before = model.covered("restore_held");
      int lost_before = model.covered("restore_lost");
      settle();
      prior = program_order[program_order.size() - 1];
      for (int i = 0; i < newer; i++)
        issue(random_pc(), KIND_JUMP, '0, request);
      wait_cycles(6);
      arm_redirect(prior, KIND_CALL, random_pc(), prior.ckpt, request.record, '0);
      wait_redirect_answer();
      if (newer < CKPT_DEPTH && model.covered("restore_held") == held_before)
        fail($sformatf("checkpoint with %0d newer ones not restored", newer));
      if (newer == CKPT_DEPTH && model.covered("restore_lost") == lost_before)
        fail($sformatf("checkpoint with %0d newer ones not lost", newer));
      run_program(60, 1);
    end

    // a cut outside the allocated records
    settle();
    run_program(30, 0);
    quiesce();
    block = program_order[program_order.size() - 1];
    arm_redirect(block, KIND_JUMP, block.pc, block.ckpt, 5'((model.tail() + 3) % RECORDS), '0);
    wait_redirect_answer();
    if (model.counter[14] == 0)
      fail("no cut outside the allocated records");
    run_program(40, 1);

    // a redirect at every offset from a wrong-path indirect lookup
    for (int offset = 1; offset <= 7; offset++) begin
      bit [4:0] record_of_block;
      settle();
      run_program(12, 0);
      quiesce();
      prior = program_order[program_order.size() - 1];
      record_of_block = 5'(model.tail());
      step_in();
      push_script(random_pc(), KIND_JUMP, '0);
      push_script(random_pc(), KIND_NONE, '0);
      push_script(random_pc(), KIND_NONE, '0);
      push_script(site_pc[offset], KIND_INDIRECT_JUMP, random_pc(), offset);
      for (int i = 0; i < 8; i++)
        push_script(site_pc[offset + i + 8], KIND_INDIRECT_CALL, random_pc());
      arm_redirect(prior, KIND_INDIRECT_JUMP, random_pc(), prior.ckpt, record_of_block, random_pc(), 64'h7fff_ffff);
      wait_redirect_taken();
      if (redirect_request.accepted - anchor_cycle < 10)
        offsets_seen[redirect_request.accepted - anchor_cycle] = 1;
      wait_redirect_answer();
      run_program(10, 0);
    end
    for (int offset = 1; offset <= 7; offset++)
      if (!offsets_seen[offset])
        fail($sformatf("no redirect at offset %0d from the wrong-path lookup", offset));
    if (model.covered("squash") == 0)
      fail("no request was squashed");

    // the record queue filled to its last entry
    settle();
    for (int i = 0; i < 31; i++)
      issue(site_pc[i % SITES], KIND_INDIRECT_JUMP, random_pc(), request);
    step_in();
    push_script(random_pc(), KIND_NONE, '0);
    wait_cycles(30);
    if (script.size() == 0)
      fail($sformatf("lookup accepted with %0d records allocated", model.allocated));
    step_in();
    script.delete();
    script_taken = script_pushed;
    wait_cycles(6);

    // a redirect accepted while full, cutting back to the middle
    redirect_at_index(program_order.size() - 10, KIND_INDIRECT_CALL, program_order[program_order.size() - 10].pc,
                      random_pc());
    wait_redirect_answer();
    while (model.allocated < MAX_ALLOCATED)
      issue(site_pc[model.allocated], KIND_INDIRECT_JUMP, random_pc(), request);
    quiesce();
    if (model.allocated != MAX_ALLOCATED)
      fail($sformatf("queue did not refill, %0d records", model.allocated));

    // an indirect redirect that cuts nothing waits for a retire
    block = program_order[program_order.size() - 1];
    arm_redirect(block, KIND_INDIRECT_JUMP, block.pc, block.ckpt, 5'(model.tail()), random_pc());
    wait_redirect_taken();
    wait_cycles(12);
    if (!redirect_open || model.waiting == null)
      fail("redirect needing a record did not wait");
    step_in();
    forced_record = 5'(model.head);
    forced_target = model.records[model.head].resolved;
    forced_retire = 1;
    wait_redirect_answer();
    if (model.covered("redirect_waited") == 0)
      fail("no redirect waited for a record");
    settle();
    run_program(300, 1);
    check_counters("redirect");
  endtask

  // resets of each domain alone
  task automatic test_reset();
    bit [31:0] value;
    bit out;
    int guard;
    longint sweep_cycles;
    int count;
    int offers;

    // rst_n in mid-traffic; a lookup and a retire in the first ready cycle
    run_program(900, 1);
    core_reset_assert();
    forced_record = 5'd0;
    forced_target = random_pc();
    forced_retire = 1;
    wait_cycles(6);
    core_reset_release();
    wait_ready();
    if (!first_lookup || !first_retire)
      fail("the first ready cycle took no lookup or no retire");
    run_program(300, 1);

    // rst_n keeps CONTROL in both domains, so prefetch stays off after it
    settle();
    write_control(32'h0000_08c5);
    run_program(300, 1);
    settle();
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_ready();
    ring_read(8'h01, value);
    if (value !== 32'h0000_08c5)
      fail($sformatf("CONTROL reads %h after rst_n, written 8c5", value));
    count = model.covered("prefetch_disabled");
    offers = pf_offers;
    train_prefetch_sites();
    prefetch_traffic(80, 1, PREFETCH_SITES);
    settle();
    swing = 0;
    if (model.covered("prefetch_disabled") == count)
      fail("scenario: no prefetch candidate after rst_n with CONTROL.prefetch clear");
    if (pf_offers != offers)
      fail($sformatf("CONTROL 8c5 written before rst_n: pf_valid high in %0d cycles after it, expected none with prefetch clear",
                     pf_offers - offers));
    write_control(CONTROL_RESET);

    // a snapshot asked for during reset completes after it
    core_reset_assert();
    ring_write(8'h02, 32'h1);
    ring_read(8'h02, value);
    if (value[0] !== 1'b1)
      fail("SNAPSHOT not pending during rst_n");
    ring_read(8'h10, value);
    if (value !== 32'h0)
      fail($sformatf("COUNT0 reads %h while a snapshot is pending", value));
    core_reset_release();
    guard = 0;
    do begin
      ring_read(8'h02, value);
      guard++;
    end while (value[0] && guard < 200);
    wait_ready();
    for (int i = 0; i < 15; i++) begin
      ring_read(8'h10 + 8'(i), value);
      if (value !== 32'h0)
        fail($sformatf("COUNT%0d reads %0d after a snapshot taken over rst_n", i, value));
    end

    // a redirect in the first ready cycle
    run_program(200, 1);
    core_reset_assert();
    offer_lookups = 0;
    retiring = 0;
    arm_redirect(null, KIND_CALL, random_pc(), 8'd255, 5'd0, '0);
    wait_cycles(4);
    core_reset_release();
    wait_ready();
    if (!first_redirect)
      fail("the first ready cycle took no redirect");
    wait_redirect_answer();
    run_program(400, 1);

    // ring_rst_n in mid-traffic, prediction goes on
    fork
      for (int i = 0; i < 40; i++)
        ring_access(1'($urandom()), 16'h5a00 | 16'(i), $urandom(), 1'($urandom()), value);
      begin
        repeat (37) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        ring_in_reset = 1;
        model.ring_reset();
        ring_expect.delete();
        ring_expect_cycle.delete();
        ring_expect_data.delete();
        ring_control = CONTROL_RESET;
        repeat (9) @(posedge ring_clk);
        #1.1;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_grace = ring_cycle + 3;
        @(posedge ring_clk);
        #0.5;
        ring_in_reset = 0;
      end
    join
    settle();

    // ring_rst_n restores CONTROL in both domains; an access in the first cycle after release
    write_control(32'h0000_08c5);
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_control = CONTROL_RESET;
    model.ring_reset();
    repeat (4) @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_grace = ring_cycle + 1;
    #0.5;
    ring_in_reset = 0;
    ring_read(8'h01, value);
    if (value !== CONTROL_RESET)
      fail($sformatf("CONTROL reads %h in the first cycle after ring_rst_n", value));
    run_program(500, 1);

    // trst_n in the middle of a TAP scan, traffic going on
    tap_judge = 1;
    tap_reset();
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 10; i++)
      tap_step(0, 1, out);
    #4.0;
    trst_n = 1'b0;
    #3.0;
    if (tdo !== 1'b0)
      fail("tdo high during trst_n");
    tap_step(1, 0, out);
    #2.0;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    tap_step(0, 0, out);
    read_idcode("first access after trst_n");
    run_program(200, 1);

    // test_mode bypasses the reset synchronizer, so the readies rise two cycles sooner after rst_n
    settle();
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_ready();
    sweep_cycles = readies_rose_cycle - reset_release_cycle;
    test_mode = 1'b1;
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_ready();
    test_mode = 1'b0;
    if (readies_rose_cycle - reset_release_cycle != sweep_cycles - 2)
      fail($sformatf("readies rose %0d cycles after rst_n with test_mode high, %0d without",
                     readies_rose_cycle - reset_release_cycle, sweep_cycles));
    run_program(200, 1);
    settle();
    check_counters("reset");

    // rst_n alone in mid-traffic with prefetch_conf0_only set, which both copies keep
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_ready();
    train_prefetch_sites();
    write_control(CONTROL_RESET | CONF0_ONLY);
    pf_mode = 2;
    count = model.covered("prefetch_conf1_suppressed");
    prefetch_traffic(300, 1, PREFETCH_SITES);
    if (model.covered("prefetch_conf1_suppressed") == count)
      fail("scenario: no confidence 1 lookup suppressed before rst_n");
    core_reset_assert();
    push_script(prefetch_pc[0], KIND_NONE, '0);
    forced_record = 5'd0;
    forced_target = random_pc();
    forced_retire = 1;
    wait_cycles(5);
    fork
      core_reset_release();
      ring_read(8'h01, value);
    join
    wait_ready();
    if (!first_lookup || !first_retire)
      fail("the first ready cycle took no lookup or no retire");
    ring_read(8'h01, value);
    if (value !== (CONTROL_RESET | CONF0_ONLY))
      fail($sformatf("CONTROL reads %h after rst_n alone, written %h", value, CONTROL_RESET | CONF0_ONLY));
    train_prefetch_sites();
    pf_mode = 1;
    count = model.covered("prefetch_conf1_suppressed");
    prefetch_traffic(200, 1, PREFETCH_SITES);
    if (model.covered("prefetch_conf1_suppressed") == count)
      fail("scenario: no confidence 1 lookup suppressed after rst_n");
    settle();

    // ring_rst_n alone in mid-traffic with the bit set, twice, so that the toggle is reset from both of its values
    for (int round = 0; round < 2; round++) begin
      write_control(CONTROL_RESET | CONF0_ONLY);
      fork
        prefetch_traffic(500, 1, PREFETCH_SITES);
        begin
          wait_cycles(150);
          control_edges.delete();
          model.expect_control(CONTROL_RESET);
          foreach (model.snapshot[i])
            model.snapshot[i] = '0;
          @(posedge ring_clk);
          #1.3;
          ring_rst_n = 1'b0;
          ring_in_reset = 1;
          ring_control = CONTROL_RESET;
          ring_reset_window();
          repeat (5) @(posedge ring_clk);
          #0.9;
          ring_rst_n = 1'b1;
          @(posedge ring_clk);
          ring_grace = ring_cycle + 1;
          fork
            begin
              @(posedge ring_clk);
              count = lookups_accepted;
              @(posedge ring_clk);
              if (lookups_accepted == count)
                fail("no lookup accepted in the first ring_clk cycle after ring_rst_n");
            end
            begin
              #0.5;
              ring_in_reset = 0;
              ring_read(8'h01, value);
            end
          join
          if (value !== CONTROL_RESET)
            fail($sformatf("CONTROL reads %h in the first cycle after ring_rst_n", value));
          control_pinned($sformatf("ring_rst_n round %0d", round), 0);
        end
      join
      settle();
    end
    swing = 0;
    check_counters("prefetch_conf0_only over resets");
  endtask

  // addresses of one set, with the history held at zero
  function automatic bit [45:0] pc_in_set(bit [7:0] set);
    bit [45:0] pc;
    logic [4:0][7:0] index;
    logic [4:0][13:0] tag;
    pc = quiet_pc(random_pc());
    hash('0, pc, index, tag);
    pc[15:8] = pc[15:8] ^ index[0] ^ set;
    return pc;
  endfunction

  // useful bits, stale records, throttle and aging
  task automatic test_update();
    bit [45:0] set_pcs [12];
    bit [45:0] targets [12][3];
    bit [7:0] set;
    ibp_request request;
    ibp_request first;
    int aging_before;
    int blocked_before;

    // provider right with the alternate equal leaves useful clear
    set = 8'h5c;
    foreach (set_pcs[i])
      set_pcs[i] = pc_in_set(set);
    foreach (targets[i, t])
      targets[i][t] = random_pc();
    branch(set_pcs[0], targets[0][0]);
    branch(set_pcs[0], targets[0][0]);
    if (model.memory[2][set][1] !== 1'b0 || model.memory[2][set][49:4] != targets[0][0])
      fail("scenario: T1 entry not built as planned");

    // provider right with the alternate different sets it
    write_control(CONTROL_RESET & ~32'h1);
    repeat (3)
      branch(set_pcs[0], targets[0][1]);
    if (model.memory[2][set][1] !== 1'b1)
      fail("scenario: T1 way 0 not useful after a right prediction with a different alternate");
    write_control(CONTROL_RESET);

    // the next allocation in T1 avoids the useful way
    branch(set_pcs[1], targets[1][0]);
    branch(set_pcs[1], targets[1][0]);
    branch(set_pcs[0], targets[0][1]);
    if (model.covered("allocate_way1") == 0)
      fail("scenario: no allocation took way 1");

    // an allocation over a live record's provider, then that record's retire
    set = 8'h3a;
    foreach (set_pcs[i])
      set_pcs[i] = pc_in_set(set);
    branch(set_pcs[0], targets[0][0]);
    issue(set_pcs[1], KIND_INDIRECT_JUMP, targets[1][0], first);
    issue(set_pcs[0], KIND_INDIRECT_JUMP, targets[0][0], request);
    wait_cycles(6);
    retire_everything();
    if (model.covered("stale_retire") == 0)
      fail("scenario: no stale record retired");
    branch(set_pcs[1], targets[1][0]);

    // an allocation while a lookup of the entry is in flight
    set = 8'ha7;
    foreach (set_pcs[i])
      set_pcs[i] = pc_in_set(set);
    branch(set_pcs[0], targets[0][0]);
    issue(set_pcs[1], KIND_INDIRECT_JUMP, targets[1][0], first);
    wait_cycles(8);
    step_in();
    forced_record = first.record;
    forced_target = targets[1][0];
    forced_retire = 1;
    push_script(set_pcs[0], KIND_INDIRECT_JUMP, targets[0][0]);
    while (forced_retire)
      @(posedge clk_core);
    wait_cycles(4);
    if (model.covered("stale_in_flight") == 0)
      fail("scenario: the in-flight lookup's record was not made stale");
    retire_everything();
    branch(set_pcs[1], targets[1][0]);
    branch(set_pcs[0], targets[0][0]);

    // pipelined traffic on one set: aging off, then on with a low blocked limit, then a low throttle
    set = 8'h19;
    foreach (set_pcs[i])
      set_pcs[i] = pc_in_set(set);
    write_control(32'h0000_03c3);
    for (int phase = 0; phase < 3; phase++) begin
      aging_before = model.covered("aging_allocation");
      blocked_before = model.covered("blocked");
      retiring = 1;
      retire_gap = 2;
      for (int i = 0; i < 400; i++) begin
        int which = $urandom_range(0, 9);
        int choice = ($urandom_range(0, 9) < 7) ? 0 : $urandom_range(1, 2);
        step_in();
        push_script(set_pcs[which], KIND_INDIRECT_JUMP, targets[which][choice]);
        if (model.allocated > 20 || script.size() > 4)
          wait_cycles(8);
      end
      while (script.size() != 0)
        @(posedge clk_core);
      settle();
      retire_gap = 8;
      if (phase == 0 && model.covered("aging_allocation") != aging_before)
        fail("aging allocation with CONTROL.aging clear");
      if (phase == 0 && model.covered("blocked") == blocked_before)
        fail("no blocked allocation with CONTROL.aging clear");
      if (phase == 1 && model.covered("aging_allocation") == aging_before)
        fail("blocked allocations never displaced a useful entry with CONTROL.aging set");
      write_control(phase == 0 ? 32'h0000_03c7 : 32'h0000_0f37);
    end
    if (model.covered("throttled") == 0)
      fail("no allocation throttled");
    if (model.covered("useful_set_alternate_differs") == 0 || model.covered("useful_kept_alternate_equal") == 0)
      fail("useful-bit cases not reached");
    write_control(CONTROL_RESET);
    run_program(400, 1);
    settle();
    check_counters("update");
  endtask

  // prefetch repeats with pf_ready low, filter and full queue
  task automatic test_prefetch();
    bit [45:0] pcs [8];
    bit [45:0] first [8];
    bit [45:0] second [8];
    ibp_request request;

    foreach (pcs[i]) begin
      pcs[i] = quiet_pc(random_pc());
      first[i] = random_pc();
      second[i] = first[i] ^ 46'h0000_1234_5670;
    end
    foreach (pcs[i])
      branch(pcs[i], first[i]);
    write_control(CONTROL_RESET & ~32'h1);
    foreach (pcs[i])
      branch(pcs[i], second[i]);

    // eight repeats of one line with pf_ready low
    pf_mode = 0;
    for (int i = 0; i < 8; i++)
      issue(pcs[0], KIND_INDIRECT_JUMP, second[0], request);
    wait_cycles(8);
    if (pf_valid !== 1'b1 || model.queue.size() != 1)
      fail($sformatf("repeated line: %0d queued, pf_valid %0b", model.queue.size(), pf_valid));
    if (model.counter[12] != 7)
      fail($sformatf("repeated line: %0d filtered, expected 7", model.counter[12]));

    // more lines than the queue holds
    for (int i = 1; i < 8; i++)
      issue(pcs[i], KIND_INDIRECT_JUMP, second[i], request);
    wait_cycles(20);
    if (model.counter[13] == 0)
      fail("no candidate dropped on a full queue");
    pf_mode = 1;
    wait_cycles(12);
    pf_mode = 2;
    for (int i = 0; i < 8; i++)
      issue(pcs[i], KIND_INDIRECT_JUMP, second[i], request);
    settle();
    write_control(CONTROL_RESET);
    run_program(300, 1);
    settle();
    check_counters("prefetch");

    // prefetch_conf0_only set and cleared in mid-traffic, on fresh tables
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_ready();
    pf_mode = 1;
    train_prefetch_sites();
    fork
      prefetch_traffic(800, 1, PREFETCH_SITES);
      begin
        wait_cycles(300);
        control_in_traffic(CONTROL_RESET | CONF0_ONLY);
        wait_cycles(300);
        control_in_traffic(CONTROL_RESET);
      end
    join
    check_counters("prefetch_conf0_only in mid-traffic");

    // sustained traffic with the bit clear, then set, over a few sites and a slow prefetch port
    for (int phase = 0; phase < 2; phase++) begin
      int made [2];
      int suppressed = model.covered("prefetch_conf1_suppressed");
      int filtered = model.counter[12];
      int full = model.counter[13];
      made[0] = model.covered("prefetch_candidate_conf0");
      made[1] = model.covered("prefetch_candidate_conf1");
      write_control(phase == 0 ? CONTROL_RESET : CONTROL_RESET | CONF0_ONLY);
      pf_mode = 3;
      prefetch_traffic(1200, 0, 24);
      if (model.covered("prefetch_candidate_conf0") == made[0] || model.counter[12] == filtered ||
          model.counter[13] == full)
        fail($sformatf("scenario: phase %0d made no confidence 0 candidate, or none was filtered or met a full queue",
                       phase));
      if (phase == 0 && model.covered("prefetch_candidate_conf1") == made[1])
        fail("scenario: no confidence 1 candidate with prefetch_conf0_only clear");
      if (phase == 1 && model.covered("prefetch_conf1_suppressed") == suppressed)
        fail("scenario: no confidence 1 lookup suppressed with prefetch_conf0_only set");
      check_counters($sformatf("prefetch_conf0_only %0d", phase));
    end
    swing = 0;
    pf_mode = 1;
    write_control(CONTROL_RESET);
    check_counters("prefetch_conf0_only");
  endtask

  task automatic test_mbist();
    bit [3:0] captured;
    bit [63:0] value;
    bit [23:0] status;
    bit previous;

    tap_judge = 1;
    tap_reset();
    read_idcode("after reset");
    tap_ir(4'hf, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    tap_dr(8, 32'ha5, value);
    if (value[7:0] !== 8'h4a)
      fail($sformatf("BYPASS shifted out %h", value[7:0]));
    tap_ir(4'h1, captured);
    read_idcode("IDCODE instruction");

    // a pass with the core idle
    run_program(300, 1);
    settle();
    $display("FIGURE mbist_from_ns %0d", longint'($realtime));
    mbist_run();
    $display("FIGURE mbist_to_ns %0d", longint'($realtime));
    run_program(300, 1);

    // a pass started under traffic, ended through Test-Logic-Reset
    mbist_run(1);
    run_program(300, 1);

    // trst_n stops a running MBIST
    settle();
    mbist_phase = 1;
    mbist_start(1, previous);
    do
      mbist_status(status);
    while (!status[23] && !status[0]);
    trst_n = 1'b0;
    model.clear_tables();
    repeat (2) @(posedge tck);
    #2.0;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    wait_mbist_end();
    tap_step(0, 0, previous);
    read_idcode("after trst_n");
    mbist_start(0, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL.start survived trst_n");
    run_program(300, 1);
    settle();
    check_counters("mbist");
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [45:0] pc;

    ring_read(8'h00, value);
    ring_read(8'h01, value);
    ring_write(8'h00, 32'hffff_ffff);
    ring_write(8'h15, 32'hffff_ffff);
    ring_read(8'h00, value);
    for (int i = 0; i < 32; i++) begin
      ring_write(8'h01, 32'h1 << i);
      ring_read(8'h01, value);
    end
    ring_write(8'h01, 32'hffff_ffff);
    ring_read(8'h01, value);

    // prefetch_conf0_only beside the other fields
    ring_write(8'h01, CONTROL_RESET | CONF0_ONLY);
    ring_read(8'h01, value);
    if (value !== 32'h0000_18c7)
      fail($sformatf("CONTROL reads %h, written 18c7", value));
    ring_write(8'h01, ~CONF0_ONLY);
    ring_read(8'h01, value);
    ring_write(8'h01, CONF0_ONLY);
    ring_read(8'h01, value);
    ring_write(8'h01, CONTROL_RESET);
    ring_read(8'h01, value);
    for (int i = 0; i < 8; i++)
      ring_access(1'($urandom()), {8'($urandom_range(0, 8'h1b)), 8'($urandom())}, $urandom(), 1'($urandom()), value);
    ring_access(0, RING_BASE | 16'h03, $urandom(), 0, value);
    ring_access(0, RING_BASE | 16'h0f, $urandom(), 0, value);
    ring_access(1, RING_BASE | 16'h1f, $urandom(), 0, value);
    ring_access(0, 16'h1d01, $urandom(), 0, value);
    write_control(CONTROL_RESET);

    // counters after traffic with mispredictions
    run_program(800, 1);
    wrong_target = 1;
    run_program(400, 1);
    wrong_target = 0;
    settle();
    check_counters("traffic");

    // inverted parity on update writes reads as misses and is counted
    for (int i = 0; i < 6; i++) begin
      pc = quiet_pc(random_pc());
      write_control(CONTROL_RESET | 32'h8);
      branch(pc, random_pc());
      write_control(CONTROL_RESET);
      branch(pc, random_pc());
      branch(pc, random_pc());
    end
    if (model.counter[7] == 0)
      fail("no parity error reached a lookup");
    check_counters("parity");
    run_program(300, 1);
    settle();
    check_counters("after parity");
  endtask

  task automatic test_random();
    bit [31:0] value;
    wrong_target = 1;
    pf_mode = 2;
    fill_percent = $urandom_range(10, 90);
    run_program(600, 1);
    for (int i = 0; i < 150; i++) begin
      int pick = $urandom_range(0, 99);
      retire_gap = $urandom_range(2, 12);
      if (pick < 35) begin
        run_program($urandom_range(1, 20), 1);
        redirect_recent(-1, 3'($urandom_range(0, 7)), 1'($urandom_range(0, 1)));
        if ($urandom_range(0, 1) == 1)
          wait_redirect_taken();
      end
      else if (pick < 45) begin
        offer_lookups = 0;
        wait_cycles($urandom_range(1, 10));
      end
      else if (pick < 50)
        ring_read(8'($urandom_range(0, 2)), value);
      else
        run_program($urandom_range(5, 40), 1);
    end
    wrong_target = 0;
    wait_redirect_answer();
    settle();
    check_counters("random");
  endtask

  // directed tests: each task below starts and ends just after the drive point of a cycle
  task automatic tick();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_ticks(int count);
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

  task automatic send_lookup(bit [45:0] pc, bit [2:0] kind, output ibp_request request);
    fe_send(0, pc, kind, '0, '0, request);
  endtask

  task automatic send_redirect(bit [45:0] pc, bit [2:0] kind, bit [7:0] ckpt, bit [4:0] record,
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
    wait_ticks(2);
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
    core_reset_assert();
    fe_valid = 1'b0;
    rt_valid = 1'b0;
    wait_ticks(3);
    core_reset_release();
    wait_ready();
    tick();
  endtask

  // history contexts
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
    send_redirect(random_pc(), KIND_NONE, model.checkpoint_next + 8'd128, 5'(model.tail()), request);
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
      send_lookup(call_pc(h.stack[e * 10 +: 10]), KIND_CALL, request);
    for (int q = shifts - 1; q >= 0; q--)
      send_lookup(jump_pc(h.path[q * 2 +: 2]), KIND_JUMP, request);
    if (model.history !== h)
      fail("scenario: history context not reached");
  endtask

  task automatic lookup_at(history_t h, bit [45:0] pc, bit [2:0] kind, output ibp_request request,
                           output ibp_record record);
    wait_quiet();
    clear_history();
    play_context(h);
    send_lookup(pc, kind, request);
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

  // every instruction code; unlisted codes select the one-bit BYPASS register
  task automatic test_tap();
    bit out;
    bit [3:0] captured;
    bit [63:0] pattern;
    bit [63:0] seen;
    bit [63:0] expected;
    int length;
    bit [31:0] value;
    ibp_request request;
    tap_judge = 1;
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

    // IDCODE read in two halves through Pause-DR, left through Exit2-DR to Update-DR
    tap_ir(4'h1, captured);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, out);
      seen[i] = out;
      if (i == 15 || i == 31) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(i == 31, 0, out);
      end
    end
    tap_step(0, 0, out);
    if (seen[31:0] !== ID_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %h", seen[31:0]));

    // a capture straight to Exit1-DR
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);

    // IDCODE loaded over BYPASS in two halves through Pause-IR, then read
    tap_ir(4'hf, captured);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, i == 0, out);
      if (i == 1 || i == 3) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(i == 3, 0, out);
      end
    end
    tap_step(0, 0, out);
    read_idcode("after an instruction scan through Pause-IR");

    // Capture-IR straight to Exit1-IR and Update-IR loads the captured IDCODE
    tap_ir(4'hf, captured);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    read_idcode("after an instruction capture without a shift");
    tick();
    for (int i = 0; i < 8; i++)
      send_lookup(random_pc(), KIND_JUMP, request);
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
  task automatic aging_case(int k, int blocks, bit [31:0] aging_on);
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

    // blocked with aging off, then aged
    blocked_before = model.counter[5];
    repeat (blocks)
      miss(h, x);
    if (model.counter[5] != blocked_before + blocks || model.blocked_count[k] != (blocks > 15 ? 15 : blocks))
      fail($sformatf("scenario: table %0d blocked count %0d", k, model.blocked_count[k]));
    probe(h, x);
    confirm(h, x);
    write_control(aging_on);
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
    wait_ticks(3);
    fork
      if (by_redirect)
        send_redirect(x, KIND_INDIRECT_JUMP, model.checkpoint_next + 8'd128, 5'(model.tail()), x_request);
      else
        send_lookup(x, KIND_INDIRECT_JUMP, x_request);
      begin
        wait_ticks(offset);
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
      send_lookup(random_pc(), (i % 2 == 0) ? KIND_INDIRECT_JUMP : KIND_INDIRECT_CALL, request);
      requests.push_back(request);
    end
    wait_quiet();
    request = requests[requests.size() - 1];
    send_redirect(random_pc(), KIND_JUMP, request.ckpt, 5'(model.tail()), answer);
    accepted = fe_taken_cycle;
    wait_answer(answer);
    if (answer_cycle[answer.id] - accepted != 5)
      fail($sformatf("non-indirect redirect with 31 records answered %0d cycles after acceptance",
                     answer_cycle[answer.id] - accepted));
    send_redirect(random_pc(), KIND_CALL, answer.ckpt, 5'(model.tail()), answer);
    wait_answer(answer);

    // an indirect one waits until a retire frees a record
    send_redirect(random_pc(), KIND_INDIRECT_JUMP, answer.ckpt, 5'(model.tail()), answer);
    wait_ticks(12);
    if (model.waiting != answer)
      fail("scenario: indirect redirect with 31 records did not wait");
    rt_send(5'(model.head), random_pc());
    wait_answer(answer);
    retire_all();

    // a lost checkpoint, with the records from the mispredicted block on cut
    requests.delete();
    clear_history();
    for (int i = 0; i < 8; i++) begin
      send_lookup(random_pc(), KIND_INDIRECT_JUMP, request);
      requests.push_back(request);
    end
    for (int i = 0; i < 30; i++)
      send_lookup(random_pc(), KIND_JUMP, request);
    wait_quiet();
    cut = requests[3].record;
    send_redirect(requests[3].pc, KIND_INDIRECT_JUMP, requests[2].ckpt, cut, answer);
    wait_answer(answer);
    if (model.covered("restore_lost") == 0 || model.allocated != 4)
      fail($sformatf("scenario: lost checkpoint cut left %0d records", model.allocated));
    for (int i = 0; i < 4; i++)
      rt_send(5'(model.head), random_pc());
    rt_send(cut + 5'd1, random_pc());
    wait_quiet();
    for (int i = 0; i < 4; i++)
      send_lookup(random_pc(), KIND_INDIRECT_CALL, request);
    retire_all();

    // a redirect's record retired in its P3 cycle is dropped, in its answer cycle it is applied
    for (int early = 1; early >= 0; early--) begin
      clear_history();
      send_lookup(random_pc(), KIND_INDIRECT_JUMP, request);
      wait_answer(request);
      send_redirect(request.pc, KIND_INDIRECT_JUMP, request.ckpt - 8'd1, request.record, answer);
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

  task automatic ring_stream(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge ring_clk);
      #0.3;
      ring_in_valid = 1'($urandom_range(0, 3) != 0);

      // packets flow without a gap from the assertion to the release, so a stray one would show
      if (ring_lost_from >= 0 && (ring_lost_to < 0 || ring_cycle + 1 <= ring_lost_to))
        ring_in_valid = 1'b1;
      ring_in_write = 1'($urandom());
      ring_in_ack = 1'b0;
      ring_in_addr = 16'h5a00 | 16'(i);
      ring_in_data = $urandom();
      if (ring_lost_to >= 0 && ring_cycle + 1 == ring_lost_to + 1) begin
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_addr = RING_BASE;
      end
      ring_sent_valid[ring_cycle + 1] = ring_in_valid;
      ring_sent_addr[ring_cycle + 1] = ring_in_addr;
      ring_sent_data[ring_cycle + 1] = ring_in_data;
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
    pf_mode = 0;
    foreach (x[i])
      lookup_at(h, x[i], KIND_INDIRECT_JUMP, request, record);
    wait_ticks(4);
    if (pf_valid !== 1'b1 || model.queue.size() == 0)
      fail("scenario: prefetch queue empty before the reset");

    // rst_n with lines queued; a lookup and a retire wait for the first ready cycle
    core_reset_assert();
    #0.05;
    if (pf_valid !== 1'b0 || pr_valid !== 1'b0 || fe_ready !== 1'b0 || rt_ready !== 1'b0 ||
        fe_redirect_ready !== 1'b0)
      fail("pf_valid, pr_valid or a ready still high as rst_n falls");
    wait_ticks(3);
    core_reset_release();
    fork
      send_lookup(random_pc(), KIND_INDIRECT_JUMP, request);
      rt_send(5'd0, random_pc());
    join
    if (request.accepted != readies_rose_cycle || rt_taken_cycle != readies_rose_cycle)
      fail("the first ready cycle took no lookup or no retire");
    pf_mode = 1;
    wait_answer(request);
    retire_all();

    // ring_rst_n while packets flow, and an ID read in the first cycle after it
    ring_judge = 0;
    ring_streaming = 1;
    fork
      ring_stream(60);
      begin
        repeat (20) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        ring_control = CONTROL_RESET;
        model.ring_reset();
        ring_lost_from = ring_cycle;
        #0.1;
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high as ring_rst_n falls");
        repeat (6) @(posedge ring_clk);
        #1.1;
        ring_lost_to = ring_cycle + 2;
        ring_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
    ring_streaming = 0;
    ring_judge = 1;
    if (ring_packets_seen < 20)
      fail($sformatf("scenario: only %0d ring packets passed", ring_packets_seen));
    tick();
    for (int i = 0; i < 20; i++)
      send_lookup(random_pc(), KIND_CALL, request);
    retire_all();
    check_counters("resets");
  endtask

  // watchdog, restarted by every test of the run
  realtime deadline = 400_000;

  initial begin
    while ($realtime < deadline)
      #(deadline - $realtime);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic test_throttle();
    for (int k = 1; k <= 4; k++)
      throttle_case(k);
    check_counters("throttle");
  endtask

  // the last case blocks T2 to T4 sixteen times, so only a count held at 15 reaches CONTROL.blocked of 15
  task automatic test_aging();
    for (int k = 1; k <= 4; k++)
      aging_case(k, 2, AGING_ON);
    aging_case(2, 16, AGING_SATURATED);
    check_counters("aging");
  endtask

  // snapshot handshake: one ring packet a cycle, and every event placed in the ring_clk cycle that holds it
  localparam longint RING_PERIOD_PS = 5000;
  localparam int HISTORY = 512;
  localparam int TRIAL_WRITE = 0;
  localparam int TRIAL_QUIET = 1;
  localparam int TRIAL_COUNT = 2;
  localparam int FIRST_READ = 0;
  localparam int FIRST_COUNT = 1;
  localparam int FIRST_WRITE = 2;
  localparam int WRITTEN_AFTER = 0;
  localparam int COPIED_BEFORE = 1;
  localparam int HELD = 2;

  realtime ring_first_edge = -1.0;
  realtime ring_step_time = -1.0;
  realtime core_edge_time = 0.0;
  realtime core_fall_time = 0.0;
  bit [31:0] core_fall_lookups = 0;
  longint core_release_cycle = -1;
  int snapshots_made = 0;
  bit [31:0] last_count0 = 0;
  bit [31:0] count_read [15];
  bit [31:0] count_history [HISTORY][15];
  realtime edge_history [HISTORY];
  bit trial_reads [longint];
  int tally [string];

  always @(posedge ring_clk)
    if (ring_first_edge < 0.0)
      ring_first_edge = $realtime;

  // the model's counters after each clk_core edge
  always @(posedge clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    core_edge_time = edge_time;
    #(DRIVE_DELAY / 2);
    edge_history[cycle % HISTORY] = edge_time;
    for (int i = 0; i < 15; i++)
      count_history[cycle % HISTORY][i] = model.counter[i];
  end

  // cycle n of ring_clk ends with the edge that takes a packet placed at the input during it
  function automatic longint ring_cycle_at(realtime moment);
    longint since = longint'((moment - ring_first_edge) * 1000.0);
    return (since + RING_PERIOD_PS - 1) / RING_PERIOD_PS + 1;
  endfunction

  function automatic realtime ring_edge(longint number);
    return ring_first_edge + (number - 1) * RING_PERIOD_PS / 1000.0;
  endfunction

  task automatic node_align();
    if ($realtime != ring_step_time) begin
      @(posedge ring_clk);
      #0.3;
      ring_step_time = $realtime;
    end
  endtask

  // one packet, placed just after an edge and judged just after the next; the input idles between packets
  task automatic node_packet(bit write, bit [7:0] address, output bit [31:0] data);
    node_align();
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = RING_BASE | 16'(address);
    ring_in_data = $urandom();
    @(posedge ring_clk);
    #0.3;
    ring_step_time = $realtime;
    ring_in_valid = 1'b0;
    data = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_write !== write ||
        ring_out_addr !== (RING_BASE | 16'(address)))
      fail($sformatf("ring packet %h of cycle %0d lost or changed", RING_BASE | 16'(address), ring_cycle));
  endtask

  task automatic node_idle(longint count);
    node_align();
    repeat (count) begin
      @(posedge ring_clk);
      #0.3;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring packet out in cycle %0d with none sent", ring_cycle));
    end
    ring_step_time = $realtime;
  endtask

  task automatic read_snapshot(output bit pending);
    bit [31:0] data;
    node_packet(0, 8'h02, data);
    if (data[31:1] !== 31'h0)
      fail($sformatf("SNAPSHOT reads %h", data));
    pending = data[0];
  endtask

  task automatic read_counts();
    for (int i = 0; i < 15; i++)
      node_packet(0, 8'h10 + 8'(i), count_read[i]);
  endtask

  // An event reaches a copy of the counters some edges after the edge that takes it: in the quiet tests one or two,
  // in traffic up to five, since an allocation or a prefetch is counted later than the retire or answer at which the
  // model counts it. So in traffic each counter is judged on its own.
  function automatic bit copied_in(longint first, longint last, int width, bit each, output longint found,
                                   input realtime cutoff = 1.0e12);
    realtime from = ring_edge(first - 1);
    realtime latest = ring_edge(last);
    int lags = each ? 5 : 2;
    bit matched [15];
    bit whole;
    found = -1;
    foreach (matched[i])
      matched[i] = i >= width;
    for (longint c = cycle - HISTORY + 8; c < cycle; c++) begin
      if (c < 8 || edge_history[c % HISTORY] <= from || edge_history[c % HISTORY] > latest ||
          edge_history[c % HISTORY] >= cutoff)
        continue;
      for (int lag = 1; lag <= lags; lag++) begin
        whole = 1;
        for (int i = 0; i < width; i++)
          if (count_history[(c - lag) % HISTORY][i] == count_read[i])
            matched[i] = 1;
          else
            whole = 0;
        if (whole && found < 0)
          found = c - lag;
      end
    end
    if (!each)
      return found >= 0;
    foreach (matched[i])
      if (!matched[i])
        return 0;
    return 1;
  endfunction

  // lookups counted by the last edge of a cycle
  function automatic bit [31:0] lookups_by(longint last);
    bit [31:0] value = 0;
    for (longint c = cycle - HISTORY + 8; c < cycle; c++)
      if (c >= 8 && edge_history[c % HISTORY] <= ring_edge(last))
        value = count_history[c % HISTORY][0];
    return value;
  endfunction

  task automatic judge_copy(string where, longint first, longint last, int width, bit each, bit [31:0] previous);
    longint found;
    int differs = 0;
    if (copied_in(first, last, width, each, found))
      return;
    for (int i = width - 1; i >= 0; i--)
      if (count_history[(cycle - 1) % HISTORY][i] != count_read[i])
        differs = i;
    if (count_read[0] == previous && lookups_by(last) != previous)
      fail($sformatf("%s: snapshot lost, COUNT0 still reads %0d", where, previous));
    else if (count_read[0] > lookups_by(last))
      fail($sformatf("%s: snapshot taken twice, COUNT0 reads %0d, %0d lookups by cycle %0d", where, count_read[0],
                     lookups_by(last), last));
    else
      fail($sformatf("%s: COUNT%0d reads %0d, not the counters of cycles %0d to %0d (now %0d)", where, differs,
                     count_read[differs], first, last, count_history[(cycle - 1) % HISTORY][differs]));
  endtask

  // A SNAPSHOT write with nothing in its way. Strict holds it to the cycle figures of the specification. Loose asks
  // only what every release does: SNAPSHOT reads 1 from the next cycle until the request ends, by n + 8, and COUNT
  // holds the counters of an edge from n + 1 to n + 5.
  task automatic snapshot_request(bit strict, bit count_early, bit each, output bit [31:0] count0);
    bit [31:0] data;
    bit pending;
    longint written;
    longint found;
    int ended = 0;

    node_packet(1, 8'h02, data);
    written = ring_cycle;
    for (int offset = 1; offset <= 12 && ended == 0; offset++)
      if (count_early && offset <= 5) begin
        node_packet(0, 8'h10, data);
        if (data !== 32'h0)
          fail($sformatf("COUNT0 reads %0d in cycle n + %0d, while SNAPSHOT reads 1", data, offset));
      end
      else begin
        read_snapshot(pending);
        if (!pending)
          ended = offset;
      end
    if (ended == 0)
      fail("snapshot not ended 12 cycles after the write");
    else if (ended == 1)
      fail("snapshot lost: SNAPSHOT reads 0 in the cycle after the write");
    else if (strict && ended < 6)
      fail($sformatf("SNAPSHOT reads 0 in cycle n + %0d, before n + 6", ended));
    else if (ended > 8)
      fail($sformatf("SNAPSHOT still reads 1 in cycle n + %0d", ended - 1));
    snapshots_made++;

    read_counts();
    judge_copy("snapshot", written + (strict ? 4 : 1), written + 5, 15, each, last_count0);

    if (strict) begin
      tally[$sformatf("SNAPSHOT reads 0 again from n + %0d", ended)]++;
      if (copied_in(written - 2, written + 8, 15, 0, found)) begin
        tally[$sformatf("COUNT holds the events taken up to an edge in n + %0d",
                        ring_cycle_at(edge_history[found % HISTORY]) - written)]++;
        tally[$sformatf("copy at an edge in n + %0d, counting each event at its own edge",
                        ring_cycle_at(edge_history[(found + 1) % HISTORY]) - written)]++;
      end
    end
    last_count0 = count_read[0];
    count0 = count_read[0];
    model.snapshot = count_read;
  endtask

  // readies up, and COUNT holding a snapshot of counters that are not zero, after an even or odd number of them
  task automatic snapshot_prepare(bit odd, bit busy, output bit [31:0] count0);
    wait_ready();
    if (!busy) begin
      run_program(6, 0, 0);
      quiesce();
    end
    snapshot_request(0, 0, busy, count0);
    if (snapshots_made % 2 != int'(odd))
      snapshot_request(0, 0, busy, count0);
  endtask

  // Both resets together leave the request and its acknowledge at zero in every release, so the count of snapshots
  // starts again there. Releases 1.2 and 1.3 can otherwise lose track of it once a write is lost.
  task automatic snapshot_count_reset();
    node_align();
    core_reset_now();
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_control = CONTROL_RESET;
    model.ring_reset();
    repeat (4) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_in_reset = 0;
    core_reset_release();
    snapshots_made = 0;
    last_count0 = 0;
  endtask

  // rst_n falls at phase ns into ring_clk cycle fall and rises hold cycles later, at rise ns into that cycle
  task automatic core_pulse(longint fall, real phase, longint hold, real rise);
    #(ring_edge(fall - 1) + phase - $realtime);
    core_fall_time = $realtime;
    core_fall_lookups = model.counter[0];
    core_reset_now();
    #(ring_edge(fall - 1 + hold) + rise - $realtime);

    // kept clear of a clk_core edge, so that the edge that releases the reset is known
    if ($realtime - core_edge_time < 0.03 || $realtime - core_edge_time > core_period - 0.03)
      #0.06;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    repeat (2) @(posedge clk_core);
    core_release_cycle = ring_cycle_at($realtime);
  endtask

  // ring_rst_n low from phase ns into cycle fall for length ns
  task automatic ring_pulse(longint fall, real phase, real length);
    #(ring_edge(fall - 1) + phase - $realtime);
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_control = CONTROL_RESET;
    model.ring_reset();
    #(length);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_in_reset = 0;
  endtask

  function automatic string trial_shape(longint first, longint last, longint written);
    string shape = "";
    for (longint tag = first; tag <= last; tag++)
      if (tag == written)
        shape = {shape, "w"};
      else if (trial_reads.exists(tag))
        shape = {shape, trial_reads[tag] ? "1" : "0"};
      else
        shape = {shape, "."};
    return shape;
  endfunction

  // the request of a write in cycle written, with rst_n falling in cycle fall and the core reset ending in released
  task automatic judge_core_write(longint first, longint written, longint fall, longint released, output longint ended,
                                  output int outcome);
    ended = -1;
    for (longint tag = written + 1; trial_reads.exists(tag) && ended < 0; tag++)
      if (!trial_reads[tag])
        ended = tag;
    for (longint tag = first; tag < written; tag++)
      if (trial_reads.exists(tag) && trial_reads[tag]) begin
        fail($sformatf("SNAPSHOT read 1 with no write, in cycle %0d", tag));
        break;
      end
    if (ended >= 0)
      for (longint tag = ended + 1; trial_reads.exists(tag); tag++)
        if (trial_reads[tag]) begin
          fail($sformatf("SNAPSHOT read 1 with no write, in cycle %0d after the request ended in %0d", tag, ended));
          break;
        end

    // written after the release, or pending as rst_n falls with the first copy made in n + 1 before it
    outcome = (written >= released) ? WRITTEN_AFTER : HELD;
    if (written < released && (fall >= written + 2 || (fall == written + 1 && ended >= written + 6 &&
                                                       ended <= written + 8)))
      outcome = COPIED_BEFORE;

    if (ended == written + 1)
      fail("snapshot lost: SNAPSHOT reads 0 in the cycle after the write");
    else if (outcome != HELD) begin
      if (ended < 0 || ended > written + 8)
        fail($sformatf("snapshot not ended by n + 8, %0s", (written >= released) ? "written after the core reset" :
                       $sformatf("rst_n falling in n + %0d", fall - written)));
      else if (ended < written + 6)
        fail($sformatf("SNAPSHOT reads 0 in cycle n + %0d, before n + 6, %0s", ended - written,
                       (written >= released) ? "written after the core reset" :
                       $sformatf("rst_n falling in n + %0d", fall - written)));
      else if (written >= released)
        tally[$sformatf("written after the release, reads 0 again from n + %0d", ended - written)]++;
      else
        tally[$sformatf("pending as rst_n fell in n + %0d, reads 0 again from n + %0d", fall - written,
                        ended - written)]++;
    end

    // written during the reset, or pending as it falls before the first copy
    else if (ended >= 0 && ended <= released)
      fail($sformatf("SNAPSHOT not pending during rst_n: request of cycle %0d reads 0 in cycle %0d, core reset ends in %0d",
                     written, ended, released));
    else if (ended < released + 5)
      fail($sformatf("snapshot ended in cycle %0d, %0d after the core reset, before the fifth", ended, ended - released));
    else if (ended < 0 || ended > released + 8)
      fail("snapshot not ended by the eighth cycle after the core reset");
    else
      tally[$sformatf("held through rst_n, reads 0 again from the release + %0d", ended - released)]++;
  endtask

  // A write placed at offset cycles from the fall of rst_n, no write, or COUNT0 read every cycle, with rst_n held
  // three or seven cycles. Each trial shifts clk_core against ring_clk by an eighth of its period.
  task automatic core_trial(bit odd, int phase_index, int offset, int kind, bit busy);
    real phases [4] = '{0.45, 1.7, 2.95, 4.2};
    real rises [4] = '{2.3, 4.55, 0.6, 3.35};
    int holds [4] = '{3, 7, 3, 7};
    bit [31:0] data;
    bit [31:0] previous;
    bit pending;
    longint first;
    longint fall;
    longint written = -100;
    longint ended = -1;
    longint found;
    int outcome;
    int errors_before;

    // counters moved on from the last snapshot, so that a copy made around the reset shows
    core_stretch = core_period / 8.0;
    snapshot_prepare(odd, busy, previous);
    if (!busy) begin
      run_program(5, 0, 0);
      quiesce();
    end
    errors_before = errors;
    trial_reads.delete();
    node_align();
    first = ring_cycle + 1;
    fall = first + 4;
    if (kind == TRIAL_WRITE)
      written = fall + offset;
    core_release_cycle = -1;
    fork
      core_pulse(fall, phases[phase_index], holds[phase_index], rises[phase_index]);
    join_none

    for (longint tag = first; core_release_cycle < 0 || tag <= core_release_cycle + 10 || tag <= written + 10; tag++)
      if (tag == written)
        node_packet(1, 8'h02, data);
      else if (kind == TRIAL_COUNT) begin
        node_packet(0, 8'h10, data);
        if (data !== previous)
          fail($sformatf("COUNT0 reads %0d in cycle %0d, rst_n fell in %0d and the core reset ended in %0d, expected the last snapshot, %0d",
                         data, tag, fall, core_release_cycle, previous));
      end
      else begin
        read_snapshot(pending);
        trial_reads[tag] = pending;
      end

    if (kind == TRIAL_WRITE)
      judge_core_write(first, written, fall, core_release_cycle, ended, outcome);
    else if (kind == TRIAL_QUIET)
      foreach (trial_reads[tag])
        if (trial_reads[tag]) begin
          fail($sformatf("SNAPSHOT read 1 with no write, in cycle %0d, rst_n fell in %0d", tag, fall));
          break;
        end

    // rst_n keeps the last copy, and copies only outside the reset
    read_counts();
    if (kind != TRIAL_WRITE) begin
      foreach (count_read[i])
        if (count_read[i] !== model.snapshot[i]) begin
          fail($sformatf("COUNT%0d reads %0d after rst_n with no request, expected the last snapshot, %0d", i,
                         count_read[i], model.snapshot[i]));
          break;
        end
    end
    else if (ended >= 0 && outcome == WRITTEN_AFTER)
      judge_copy("write after the core reset", written + 4, written + 5, 15, busy, previous);
    else if (ended >= 0 && outcome == HELD)
      judge_copy("request held through rst_n", core_release_cycle + 2, core_release_cycle + 5, 15, busy, previous);
    else if (ended >= 0) begin

      // a copy made before the fall, or counters copied after the release where the end of the request came after it
      if (copied_in(written + 1, written + 5, 15, busy, found, core_fall_time))
        tally[$sformatf("pending as rst_n fell in n + %0d, COUNT keeps a copy made before it", fall - written)]++;
      else if (ended >= core_release_cycle + 2 &&
               copied_in(core_release_cycle + 2, core_release_cycle + 5, 15, busy, found))
        tally[$sformatf("pending as rst_n fell in n + %0d, COUNT copied after the release", fall - written)]++;
      else
        fail($sformatf("request pending as rst_n fell in n + %0d: COUNT0 reads %0d, expected a copy made before the fall, %0d%0s",
                       fall - written, count_read[0], core_fall_lookups,
                       (ended >= core_release_cycle + 2) ? ", or counters copied after the release" : ""));
    end
    last_count0 = count_read[0];
    model.snapshot = count_read;

    // A write counts whatever became of it, since in releases 1.2 and 1.3 even a lost one flips the request.
    if (kind == TRIAL_WRITE)
      snapshots_made++;
    if (errors > errors_before)
      $display("trace: %0s snapshots, rst_n falls %0.2f ns into cycle %0d, core reset ends in %0d, write in %0d; from %0d: %s",
               odd ? "odd" : "even", phases[phase_index], fall, core_release_cycle, written, first,
               trial_shape(first, ring_cycle, written));
  endtask

  // ring_rst_n point cycles after a SNAPSHOT write, long or over the two ring_clk edges that it needs at least, then an
  // access in the first cycle after the release
  task automatic ring_trial(int point, bit long_reset, real phase, int access, bit busy);
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] first_count;
    bit pending;
    bit seen_end = 0;
    longint written;
    longint down;
    longint up;
    longint high;
    longint ended = -1;
    real length = long_reset ? 45.3 : 10.4 - phase;
    int errors_before;
    int last_one = 0;

    core_stretch = core_period / 8.0;
    snapshot_prepare((snapshots_made + 1) % 2, busy, previous);
    if (!busy) begin
      run_program(5, 0, 0);
      quiesce();
    end
    errors_before = errors;
    trial_reads.delete();
    node_packet(1, 8'h02, data);
    written = ring_cycle;
    down = written + point;
    up = ring_cycle_at(ring_edge(down - 1) + phase + length);
    high = ((down < written + 3) ? down : written + 3) + 2;

    // a lookup after the first copy, so that a copy made later would show
    fork
      ring_pulse(down, phase, length);
      if (!busy) begin
        #(ring_edge(high + 1) + 0.5 - $realtime);
        push_script(random_pc(), KIND_NONE, '0);
      end
    join_none

    while (ring_cycle < down - 1) begin
      read_snapshot(pending);
      trial_reads[ring_cycle] = pending;
    end
    node_idle(up + 1 - ring_cycle);

    case (access)
      FIRST_READ: begin
        read_snapshot(pending);
        trial_reads[ring_cycle] = pending;
      end
      FIRST_COUNT:
        node_packet(0, 8'h10, first_count);
      default:
        node_packet(1, 8'h02, data);
    endcase
    while (ring_cycle < up + 12) begin
      read_snapshot(pending);
      trial_reads[ring_cycle] = pending;
    end

    // before the reset
    if (!trial_reads.exists(written + 1) || !trial_reads[written + 1]) begin
      if (point > 1)
        fail("snapshot lost: SNAPSHOT reads 0 in the cycle after the write");
    end
    for (longint tag = written + 1; tag < down; tag++)
      if (!trial_reads[tag])
        seen_end = 1;
      else if (seen_end) begin
        fail($sformatf("SNAPSHOT read 1 with no write, in cycle %0d", tag));
        break;
      end

    // after the release
    seen_end = 0;
    for (longint tag = up + 2; tag <= up + 12; tag++) begin
      if (!trial_reads.exists(tag))
        continue;
      if (access == FIRST_WRITE) begin
        if (tag == up + 3 && !trial_reads[tag])
          fail("snapshot lost: a SNAPSHOT write in the first cycle after ring_rst_n");
        if (!trial_reads[tag] && ended < 0)
          ended = tag;
        else if (trial_reads[tag] && ended >= 0) begin
          fail($sformatf("SNAPSHOT read 1 with no write, in cycle %0d", tag));
          break;
        end
      end
      else if (trial_reads[tag]) begin
        last_one = int'(tag - up - 1);
        if (seen_end) begin
          fail($sformatf("SNAPSHOT read 1 with no write, in cycle %0d after ring_rst_n", tag));
          break;
        end
        else if (tag > up + 4) begin
          fail($sformatf("SNAPSHOT reads 1 in cycle %0d, %0d cycles after ring_rst_n", tag, tag - up - 1));
          break;
        end
      end
      else
        seen_end = 1;
    end
    if (access == FIRST_WRITE && (ended < 0 || ended > up + 10))
      fail("snapshot written in the first cycle after ring_rst_n not ended by n + 8");
    if (access != FIRST_WRITE)
      tally[$sformatf("%0s ring_rst_n: SNAPSHOT reads 1 in the first %0d cycles after it", long_reset ? "long" : "short",
                      last_one)]++;

    read_counts();
    if (access == FIRST_WRITE) begin
      judge_copy("write in the first cycle after ring_rst_n", up + 3, up + 7, 15, busy, last_count0);
      snapshots_made += 2;
    end
    else begin
      foreach (count_read[i])
        if (count_read[i] !== 32'h0) begin
          fail($sformatf("COUNT%0d reads %0d after ring_rst_n in cycle n + %0d, expected zero", i, count_read[i], point));
          break;
        end
      if (access == FIRST_COUNT && first_count !== 32'h0)
        fail($sformatf("COUNT0 reads %0d in the first cycle after ring_rst_n, expected zero", first_count));
      snapshots_made++;
    end
    last_count0 = count_read[0];
    model.snapshot = count_read;
    if (errors > errors_before)
      $display("trace: write in %0d, ring_rst_n falls %0.2f ns into cycle %0d for %0.1f ns, takes packets from %0d; from %0d: %s",
               written, phase, down, length, up + 2, written, trial_shape(written, ring_cycle, written));
  endtask

  // ring_rst_n takes a request down while rst_n is asserted. Form 0 has the write during rst_n and the ring out of
  // reset first, form 1 the same with the core out first, form 2 the write before rst_n, which falls after the first
  // copy.
  task automatic both_trial(int form, real phase);
    bit [31:0] data;
    bit [31:0] previous;
    bit pending;
    bit late_write = 0;
    longint first;
    longint written;
    longint core_fall;
    longint ring_fall;
    longint ring_up;
    longint rewritten = -100;
    longint hold;
    real ring_length = (form == 1) ? 40.3 : 15.3;
    int errors_before;

    core_stretch = core_period / 8.0;
    snapshot_prepare((snapshots_made + 1) % 2, 0, previous);
    errors_before = errors;
    trial_reads.delete();
    node_align();
    first = ring_cycle + 1;
    written = first + 2;
    core_fall = (form == 2) ? written + 2 : written - 1;
    ring_fall = (form == 2) ? written + 3 : written + 2;
    ring_up = ring_cycle_at(ring_edge(ring_fall - 1) + phase + ring_length);
    hold = (form == 1) ? ring_fall + 3 - core_fall : ring_up + 3 - core_fall;
    core_release_cycle = -1;
    fork
      core_pulse(core_fall, 4.6 - phase, hold, 2.45);
      ring_pulse(ring_fall, phase, ring_length);
    join_none

    for (longint tag = first; core_release_cycle < 0 || tag <= core_release_cycle + 10 || tag <= ring_up + 12; tag++)
      if (tag >= ring_fall && tag <= ring_up + 1)
        node_idle(1);
      else if (tag == written)
        node_packet(1, 8'h02, data);
      else if (form == 1 && tag == ring_up + 2) begin
        node_packet(0, 8'h10, data);
        if (data !== 32'h0)
          fail($sformatf("COUNT0 reads %0d in the first cycle after both resets, expected zero", data));
      end
      else if (form != 1 && !late_write && core_release_cycle >= 0) begin
        late_write = 1;
        rewritten = tag;
        node_packet(1, 8'h02, data);
      end
      else begin
        read_snapshot(pending);
        trial_reads[tag] = pending;
      end

    if (!trial_reads[written + 1])
      fail("snapshot lost: SNAPSHOT reads 0 in the cycle after the write");
    else if (form != 2)
      for (longint tag = written + 1; tag < ring_fall; tag++)
        if (!trial_reads[tag]) begin
          fail($sformatf("SNAPSHOT not pending during rst_n: request of cycle %0d reads 0 in cycle %0d", written, tag));
          break;
        end
    for (longint tag = ring_up + 5; tag <= ring_cycle; tag++)
      if (tag != rewritten && trial_reads.exists(tag) && trial_reads[tag] &&
          !(rewritten >= 0 && tag > rewritten && tag <= rewritten + 8)) begin
        fail($sformatf("snapshot not dropped: SNAPSHOT reads 1 in cycle %0d after both resets", tag));
        break;
      end
    if (rewritten >= 0) begin
      if (!trial_reads[rewritten + 1])
        fail("snapshot lost: a SNAPSHOT write just after both resets");
      if (trial_reads[rewritten + 8])
        fail("snapshot written just after both resets not ended by n + 8");
      snapshots_made++;
    end

    read_counts();
    foreach (count_read[i])
      if (count_read[i] !== 32'h0)
        fail($sformatf("COUNT%0d reads %0d after both resets, expected zero", i, count_read[i]));
    last_count0 = 0;
    model.snapshot = count_read;
    if (errors > errors_before)
      $display("trace: form %0d, write in %0d, rst_n falls in %0d and ends in %0d, ring_rst_n falls in %0d, packets from %0d; from %0d: %s",
               form, written, core_fall, core_release_cycle, ring_fall, ring_up + 2, first,
               trial_shape(first, ring_cycle, written));
  endtask

  task automatic snapshot_finish(string label);
    foreach (tally[key])
      $display("%s: %s, %0d times", label, key, tally[key]);
    tally.delete();
    wait_ready();
    node_idle(2);
    ring_expect.delete();
    ring_expect_cycle.delete();
    ring_expect_data.delete();
    ring_judge = 1;
    settle();
    check_counters(label);
  endtask

  // the cycle figures, under lookups in every cycle so that COUNT0 tells the edge of the copy
  task automatic test_snapshot_cycles();
    bit [31:0] count0;
    ring_judge = 0;
    run_program(40, 0, 0);
    for (int i = 0; i < 32; i++) begin
      core_stretch = core_period / 8.0;
      snapshot_request(1, i % 2 == 1, 0, count0);
    end
    snapshot_finish("snapshot cycles");
  endtask

  task automatic test_snapshot_core();
    ring_judge = 0;
    for (int odd = 1; odd >= 0; odd--)
      for (int phase = 0; phase < 4; phase++) begin
        snapshot_count_reset();
        for (int offset = 0; offset <= ((phase % 2 == 1) ? 10 : 6); offset++)
          core_trial(odd, phase, offset, TRIAL_WRITE, 0);
        for (int offset = -3; offset < 0; offset++)
          core_trial(odd, phase, offset, TRIAL_WRITE, 0);
        snapshot_count_reset();
        core_trial(odd, phase, 0, TRIAL_QUIET, 0);
        core_trial(odd, phase, 0, TRIAL_COUNT, 0);
      end
    snapshot_finish("snapshot over rst_n");
  endtask

  task automatic test_snapshot_ring();
    real phases [6] = '{0.45, 2.2, 3.9, 1.3, 2.9, 0.8};
    ring_judge = 0;
    for (int point = 1; point <= 6; point++) begin
      ring_trial(point, 1, phases[point - 1], FIRST_READ, 0);
      ring_trial(point, 1, phases[6 - point], FIRST_COUNT, 0);
      ring_trial(point, 1, phases[point % 6], FIRST_WRITE, 0);
      ring_trial(point, 0, phases[point - 1] > 3.0 ? 0.6 : phases[point - 1], FIRST_READ, 0);
    end
    snapshot_finish("snapshot over ring_rst_n");
  endtask

  task automatic test_snapshot_both();
    ring_judge = 0;
    for (int form = 0; form < 3; form++) begin
      both_trial(form, 0.7);
      both_trial(form, 3.3);
    end
    snapshot_finish("snapshot over both resets");
  endtask

  // each reset alone under lookups, retires and prefetch, with a snapshot around it
  task automatic test_snapshot_traffic();
    ring_judge = 0;
    pf_mode = 2;
    run_program(600, 1);
    core_trial((snapshots_made + 1) % 2, 1, -1, TRIAL_WRITE, 1);
    run_program(300, 1);
    core_trial((snapshots_made + 1) % 2, 2, 2, TRIAL_WRITE, 1);
    run_program(300, 1);
    ring_trial(2, 1, 1.3, FIRST_READ, 1);
    run_program(100, 1);
    ring_trial(4, 0, 2.1, FIRST_READ, 1);
    run_program(100, 1);
    ring_trial(1, 1, 3.4, FIRST_WRITE, 1);
    snapshot_finish("snapshot in traffic");
  endtask

  // CONTROL around the resets. Every written value differs from the reset value in one field, judged by its effect.
  localparam int WRITE_BEFORE = 0;
  localparam int WRITE_EARLY = 1;
  localparam int WRITE_MIDDLE = 2;
  localparam int WRITE_LATE = 3;
  localparam int FIELDS = 7;

  bit [31:0] field_value [FIELDS] = '{32'h0000_08c6, 32'h0000_08c5, 32'h0000_08c3, 32'h0000_08cf, 32'h0000_0807,
                                      32'h0000_01c7, 32'h0000_18c7};
  string field_name [FIELDS] = '{"allocate", "prefetch", "aging", "parity_invert", "throttle", "blocked",
                                 "prefetch_conf0_only"};
  string point_name [4] = '{"before rst_n", "early in rst_n", "in the middle of rst_n",
                            "in the last ring_clk cycles of rst_n"};

  // COUNT4 and COUNT5 through a snapshot of their own
  task automatic allocation_counts(output bit [31:0] allocations, output bit [31:0] blocked);
    bit [31:0] value;
    int guard = 0;
    ring_write(8'h02, 32'h1);
    do begin
      ring_read(8'h02, value);
      guard++;
    end while (value[0] && guard < 100);
    ring_read(8'h14, allocations);
    ring_read(8'h15, blocked);
    tick();
  endtask

  // the effect of one field, on fresh tables
  task automatic control_probe(int field, string where);
    history_t h = '0;
    history_t other = '0;
    bit [45:0] x = random_pc();
    bit [45:0] first = random_pc();
    bit [45:0] second = random_pc();
    bit [45:0] owners [2];
    bit [31:0] allocations [2];
    bit [31:0] blocked [2];
    logic [4:0][7:0] index;
    logic [4:0][13:0] tag;
    ibp_request request;
    ibp_record record;
    int offers;
    int misses;
    other.path = 64'h1;
    case (field)

      // a branch that missed and was retired misses again
      0, 3: begin
        miss(h, x);
        lookup_at(h, x, KIND_INDIRECT_JUMP, request, record);
        if (answer_hit[request.id] !== 1'b0)
          fail($sformatf("%s: a branch retired once %0s hits on its next lookup with target %h, expected a miss", where,
                         (field == 0) ? "with allocation off" : "with inverted parity", {answer_target[request.id], 2'b0}));
      end

      // A confidence 1 provider whose alternate line was never queued. The base entry changes under another history.
      1, 6: begin
        miss(h, x);
        confirm(h, x);
        miss(other, x);
        offers = pf_offers;
        lookup_at(h, x, KIND_INDIRECT_JUMP, request, record);
        wait_ticks(6);
        if (!request.prefetch_candidate || request.conf != 2'd1)
          fail("scenario: no confidence 1 prefetch candidate");
        if (pf_offers != offers)
          fail($sformatf("%s: pf_valid high in %0d cycles after a confidence 1 lookup with its alternate in another line, expected no prefetch",
                         where, pf_offers - offers));
      end

      // both ways of T4 useful, then a T3 provider of confidence 2 that mispredicts
      2, 5: begin
        owners[0] = x ^ 46'h101;
        owners[1] = x ^ 46'h202;
        foreach (owners[i]) begin
          climb(h, owners[i], 4);
          miss(h, owners[i]);
          confirm(h, owners[i]);
        end
        hash(h, x, index, tag);
        if (!(model.memory[8][index[4]][1] && model.memory[9][index[4]][1]))
          fail("scenario: T4 not useful in both ways");
        climb(h, x, 3);
        confirm(h, x);
        confirm(h, x);
        allocation_counts(allocations[0], blocked[0]);
        misses = (field == 2) ? 8 : 1;
        repeat (misses)
          miss(h, x);
        allocation_counts(allocations[1], blocked[1]);
        if (field == 2 && (allocations[1] != allocations[0] || blocked[1] - blocked[0] != 8))
          fail($sformatf("%s: 8 allocations blocked in T4 count %0d tagged allocations and %0d blocked, expected 0 and 8",
                         where, allocations[1] - allocations[0], blocked[1] - blocked[0]));
        if (field == 5 && (allocations[1] - allocations[0] != 1 || blocked[1] != blocked[0]))
          fail($sformatf("%s: 1 allocation blocked in T4 counts %0d tagged allocations and %0d blocked, expected 1 and 0",
                         where, allocations[1] - allocations[0], blocked[1] - blocked[0]));
      end

      // with throttle 0 every tagged table is skipped, so only the base entry learns
      default: begin
        train(h, x, first, 0, record);
        train(h, x, second, 0, record);
        lookup_at(other, x, KIND_INDIRECT_JUMP, request, record);
        if (answer_hit[request.id] !== 1'b1 || answer_target[request.id] !== second)
          fail($sformatf("%s: a branch mispredicted twice reads hit %0b target %h under another history, expected the base entry's %h",
                         where, answer_hit[request.id], {answer_target[request.id], 2'b0}, {second, 2'b0}));
      end
    endcase
    retire_all();
  endtask

  // CONTROL written before rst_n or at a point of it, then read and judged after the sweep
  task automatic control_trial(int field, int point);
    bit [31:0] value = field_value[field];
    bit [31:0] data;
    string where = $sformatf("CONTROL %h (%0s) written %0s", value, field_name[field], point_name[point]);
    if (ring_control != CONTROL_RESET)
      write_control(CONTROL_RESET);
    if (point == WRITE_BEFORE)
      write_control(value);
    core_reset_assert();
    fe_valid = 1'b0;
    rt_valid = 1'b0;
    if (point != WRITE_BEFORE) begin
      repeat ((point - WRITE_EARLY) * 4) @(posedge ring_clk);
      ring_write(8'h01, value);
      model.set_control(value);
    end
    repeat ((point == WRITE_BEFORE) ? 11 : (WRITE_LATE - point) * 4) @(posedge ring_clk);
    core_reset_release();
    wait_ready();
    tick();
    ring_read(8'h01, data);
    if (data !== value)
      fail($sformatf("%s: CONTROL reads %h after the reset", where, data));
    tick();
    control_probe(field, where);
  endtask

  // a CONTROL write in the first ring_clk cycle after rst_n rises, a read after it, and a lookup in the first ready cycle
  task automatic control_first_after_core();
    history_t h = '0;
    bit [45:0] x = random_pc();
    bit [31:0] value = field_value[0];
    bit [31:0] data;
    ibp_request request;
    ibp_record record;
    string where = $sformatf("CONTROL %h written in the first ring_clk cycle after rst_n", value);
    if (ring_control != CONTROL_RESET)
      write_control(CONTROL_RESET);
    core_reset_assert();
    fe_valid = 1'b0;
    rt_valid = 1'b0;
    repeat (6) @(posedge ring_clk);
    fork
      ring_write(8'h01, value);
      begin
        @(posedge ring_clk);
        core_reset_release();
      end
    join
    model.set_control(value);
    ring_read(8'h01, data);
    if (data !== value)
      fail($sformatf("%s: CONTROL reads %h in the next cycle", where, data));
    tick();
    send_lookup(x, KIND_INDIRECT_JUMP, request);
    if (request.accepted != readies_rose_cycle)
      fail($sformatf("lookup held through the sweep accepted in cycle %0d, the readies rose in %0d", request.accepted,
                     readies_rose_cycle));
    wait_answer(request);
    rt_send(request.record, random_pc());
    wait_quiet();
    lookup_at(h, x, KIND_INDIRECT_JUMP, request, record);
    if (answer_hit[request.id] !== 1'b0)
      fail($sformatf("%s: a branch retired once with allocation off hits on its next lookup, expected a miss", where));
    retire_all();
  endtask

  // The core copy takes the reset value within four clk_core edges of the fall of ring_rst_n, so allocation is on while
  // it is held. Then a lookup in the first clk_core cycle after ring_rst_n rises, and a CONTROL write and read in the
  // first ring_clk cycles after its release. That write meets the toggle flip that follows every release and flips it
  // once, so the toggle is known after a round, and the second and third rounds, with one and two writes before the
  // reset, meet the ring reset with the toggle at both of its values.
  task automatic control_over_ring_reset(int round);
    history_t h = '0;
    bit [45:0] x = random_pc();
    bit [31:0] value = field_value[0];
    bit [31:0] data;
    ibp_request request;
    ibp_request first;
    ibp_record record;
    longint rise_cycle;
    repeat ((round == 2) ? 2 : 1)
      write_control(value);
    tick();
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_control = CONTROL_RESET;
    model.ring_reset();
    tick();
    miss(h, x);
    lookup_at(h, x, KIND_INDIRECT_JUMP, request, record);
    if (answer_hit[request.id] !== 1'b1)
      fail("ring_rst_n held after CONTROL 08c6: a branch retired once misses on its next lookup, expected a hit with the core copy of CONTROL at its reset value");
    retire_all();

    @(posedge ring_clk);
    #0.9;
    if ($realtime - core_edge_time < 0.03 || $realtime - core_edge_time > core_period - 0.03)
      #0.1;
    ring_rst_n = 1'b1;
    rise_cycle = cycle;
    fork
      send_lookup(random_pc(), KIND_JUMP, first);
      begin
        @(posedge ring_clk);
        ring_grace = ring_cycle + 1;
        #0.5;
        ring_in_reset = 0;
        ring_write(8'h01, value);
        ring_read(8'h01, data);
      end
    join
    if (first.accepted != rise_cycle + 1)
      fail($sformatf("lookup presented as ring_rst_n rose accepted in cycle %0d, expected %0d", first.accepted,
                     rise_cycle + 1));
    if (data !== value)
      fail($sformatf("CONTROL written in the first cycle after ring_rst_n reads %h, expected %h", data, value));
    repeat (6) @(posedge ring_clk);
    wait_ticks(12);
    model.set_control(value);
    control_probe(0, "CONTROL 08c6 written in the first ring_clk cycle after ring_rst_n");
  endtask

  task automatic test_control_resets();
    for (int field = 0; field < FIELDS; field++)
      for (int point = WRITE_BEFORE; point <= WRITE_LATE; point++)
        control_trial(field, point);
    control_first_after_core();
    for (int round = 0; round < 3; round++)
      control_over_ring_reset(round);
    write_control(CONTROL_RESET);
    tick();
    check_counters("CONTROL over resets");
  endtask

  // Every test waits in a process of its own. Called from one case statement, all of them were inlined into one
  // function of about 650,000 lines of C++, which took the compiler over half an hour. The forever loop stops
  // version 5.046 of Verilator from splitting a test's body, which left the forks in it without their join.
  typedef enum {
    NO_TEST,
    WORKLOAD,
    FULL_RATE,
    REDIRECT,
    RESET,
    UPDATE,
    PREFETCH,
    MBIST,
    RING,
    RANDOM,
    SNAPSHOT_CYCLES,
    SNAPSHOT_CORE,
    SNAPSHOT_RING,
    SNAPSHOT_BOTH,
    SNAPSHOT_TRAFFIC,
    // directed tests, which drive the fetch and retire ports themselves
    ALIAS_TAG,
    ALIAS_INDEX_LOW,
    ALIAS_INDEX_HIGH,
    TAP,
    THROTTLE,
    AGING,
    STALE,
    RECORDS,
    RESETS,
    CONTROL_RESETS
  } test_t;

  test_t running = NO_TEST;

  initial forever begin
    wait (running == WORKLOAD);
    test_workload();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == FULL_RATE);
    test_full_rate();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == REDIRECT);
    test_redirect();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == RESET);
    test_reset();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == UPDATE);
    test_update();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == PREFETCH);
    test_prefetch();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == MBIST);
    test_mbist();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == RING);
    test_ring();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == RANDOM);
    test_random();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == SNAPSHOT_CYCLES);
    test_snapshot_cycles();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == SNAPSHOT_CORE);
    test_snapshot_core();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == SNAPSHOT_RING);
    test_snapshot_ring();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == SNAPSHOT_BOTH);
    test_snapshot_both();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == SNAPSHOT_TRAFFIC);
    test_snapshot_traffic();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == ALIAS_TAG);
    test_alias_tag();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == ALIAS_INDEX_LOW);
    test_alias_index(0, 2);
    running = NO_TEST;
  end

  initial forever begin
    wait (running == ALIAS_INDEX_HIGH);
    test_alias_index(3, 4);
    running = NO_TEST;
  end

  initial forever begin
    wait (running == TAP);
    test_tap();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == THROTTLE);
    test_throttle();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == AGING);
    test_aging();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == STALE);
    test_stale();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == RECORDS);
    test_records();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == RESETS);
    test_resets();
    running = NO_TEST;
  end

  initial forever begin
    wait (running == CONTROL_RESETS);
    test_control_resets();
    running = NO_TEST;
  end

  task automatic run_test(string name);
    test_t test = NO_TEST;
    while (test.name() != name.toupper() && test != test.last())
      test = test.next();
    if (test.name() != name.toupper() || test == NO_TEST) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    directed = test >= ALIAS_TAG;
    if (directed)
      tick();
    running = test;
    wait (running == NO_TEST);
    directed = 0;
  endtask

  // the next test of a run starts, as in a run of its own, from a reset of the core and the usual settings
  task automatic restart();
    quiesce();
    pf_mode = 1;
    fill_percent = 30;
    retire_gap = 8;
    wrong_target = 0;
    allow_indirect = 1;
    tap_judge = 0;
    if (ring_control != CONTROL_RESET)
      write_control(CONTROL_RESET);
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_ready();
  endtask

  // +test= takes one test or a list separated by commas
  string tests[$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0, from = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    build_program();

    // power-up reset of all three domains
    repeat (3) @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    repeat (2) @(posedge ring_clk);
    #0.5;
    ring_in_reset = 0;
    ring_judge = 1;
    @(posedge clk_core);
    core_reset_release();
    wait_ready();

    foreach (tests[i]) begin
      if (i > 0)
        restart();
      deadline = $realtime + 400_000;
      run_test(tests[i]);
    end

    $display("cycles %0d lookups %0d retires %0d redirects %0d errors %0d", cycle, lookups_accepted,
             retires_accepted, redirects_accepted, errors);
    foreach (model.coverage[name])
      $display("covered %s %0d", name, model.coverage[name]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
