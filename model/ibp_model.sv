package ibp_model_pkg;

  localparam int CKPT_DEPTH = 24;
  localparam int RECORDS = 32;
  localparam int MAX_ALLOCATED = 31;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam bit [2:0] KIND_NONE = 3'd0;
  localparam bit [2:0] KIND_JUMP = 3'd1;
  localparam bit [2:0] KIND_CALL = 3'd2;
  localparam bit [2:0] KIND_RETURN = 3'd3;
  localparam bit [2:0] KIND_INDIRECT_JUMP = 3'd4;
  localparam bit [2:0] KIND_INDIRECT_CALL = 3'd5;

  localparam bit [31:0] CONTROL_RESET = 32'h0000_08c7;
  localparam bit [31:0] CONTROL_MASK = 32'h0000_1fff;

  typedef struct packed {
    logic [159:0] stack;
    logic [63:0] path;
  } history_t;

  function automatic logic [13:0] fold(logic [159:0] x, int width, int chunk);
    logic [13:0] result = '0;
    for (int i = 0; i < width; i++)
      if (x[i])
        result[i % chunk] ^= 1'b1;
    return result;
  endfunction

  function automatic logic [13:0] nonzero(logic [13:0] tag);
    return (tag == '0) ? 14'd1 : tag;
  endfunction

  function automatic bit takes_checkpoint(bit [2:0] kind);
    return kind inside {[3'd1 : 3'd5]};
  endfunction

  function automatic bit is_indirect(bit [2:0] kind);
    return kind == KIND_INDIRECT_JUMP || kind == KIND_INDIRECT_CALL;
  endfunction

  function automatic logic [63:0] make_word(logic [13:0] tag, logic [45:0] target, logic [1:0] conf, logic useful,
                                            bit invert);
    logic [63:0] word;
    word = {tag, target, conf, useful, 1'b0};
    word[0] = ^word[63:1] ^ invert;
    return word;
  endfunction

  function automatic history_t advance(history_t h, logic [45:0] pc, bit [2:0] kind);
    history_t next = h;
    logic [13:0] return_hash;
    return_hash = fold({114'b0, pc}, 46, 10);
    if (takes_checkpoint(kind))
      next.path = {h.path[61:0], pc[1:0] ^ pc[3:2]};
    if (kind == KIND_CALL || kind == KIND_INDIRECT_CALL)
      next.stack = {h.stack[149:0], return_hash[9:0]};
    if (kind == KIND_RETURN)
      next.stack = {10'b0, h.stack[159:10]};
    return next;
  endfunction

  // index and tag of every table, from the history before the request
  function automatic void hash(history_t h, logic [45:0] pc, output logic [4:0][7:0] index,
                               output logic [4:0][13:0] tag);
    logic [159:0] address;
    logic [159:0] path_bits;
    logic [159:0] call_bits;
    logic [13:0] address_index;
    logic [13:0] address_tag;
    logic [13:0] path_index;
    logic [13:0] call_index;
    logic [13:0] path_fold13;
    int path_length;
    int call_length;
    address = {114'b0, pc};
    address_index = fold(address, 46, 8);
    address_tag = fold(address, 46, 14);
    index[0] = address_index[7:0];
    tag[0] = nonzero(fold({122'b0, pc[45:8]}, 38, 14));
    for (int t = 1; t <= 4; t++) begin
      path_length = 8 << (t - 1);
      call_length = 20 << (t - 1);
      path_bits = '0;
      call_bits = '0;
      for (int i = 0; i < path_length; i++)
        path_bits[i] = h.path[i];
      for (int i = 0; i < call_length; i++)
        call_bits[i] = h.stack[i];
      path_index = fold(path_bits, path_length, 8);
      call_index = fold(call_bits, call_length, 8);
      path_fold13 = fold(path_bits, path_length, 13);
      index[t] = address_index[7:0] ^ path_index[7:0] ^ call_index[7:0];
      tag[t] = nonzero(address_tag ^ fold(path_bits, path_length, 14) ^ {path_fold13[12:0], 1'b0} ^
                       fold(call_bits, call_length, 14));
    end
  endfunction

  class ibp_record;
    logic [4:0][7:0] index;
    logic [4:0][13:0] tag;
    bit has_provider;
    int provider_table;
    int provider_way;
    logic [1:0] provider_conf;
    bit provider_useful;
    bit has_alternate;
    logic [9:0] useful;
    logic [45:0] target;
    bit alternate_differs;
    bit stale;
    longint p3;
    bit [45:0] resolved;
  endclass

  class ibp_request;
    int id;
    bit redirect;
    bit [2:0] kind;
    logic [45:0] pc;
    longint accepted;
    longint p1;
    bit hit;
    logic [45:0] target;
    logic [1:0] conf;
    logic [7:0] ckpt;
    logic [4:0] record;
    bit has_checkpoint;
    bit checkpoint_written;
    history_t after;
    bit prefetch_candidate;
    logic [41:0] prefetch_line;
    bit [7:0] redirect_ckpt;
    bit [4:0] redirect_record;
    bit [45:0] resolved;
  endclass

  class ibp_checkpoint;
    logic [7:0] number;
    history_t history;
  endclass

  // prefetch queue, filter and counts, assuming that the core copy of CONTROL changed at the edge that ends cycle change
  class ibp_prefetch_path;
    longint change;
    longint latest;
    logic [41:0] filter[$];
    logic [41:0] queue[$];
    bit [31:0] sent;
    bit [31:0] filtered;
    bit [31:0] full;
    int wait_cycles;

    function ibp_prefetch_path copy();
      ibp_prefetch_path other = new();
      other.change = change;
      other.latest = latest;
      other.filter = filter;
      other.queue = queue;
      other.sent = sent;
      other.filtered = filtered;
      other.full = full;
      other.wait_cycles = wait_cycles;
      return other;
    endfunction

    function bit same(ibp_prefetch_path other);
      return filter == other.filter && queue == other.queue && sent == other.sent && filtered == other.filtered &&
             full == other.full && wait_cycles == other.wait_cycles;
    endfunction
  endclass

  class ibp_write;
    longint cycle;
    int macro;
    int set;
    logic [63:0] word;
    bit allocation;
  endclass

  class ibp_model;

    // core copy of CONTROL
    bit allocate;
    bit prefetch;
    bit aging;
    bit parity_invert;
    bit [3:0] throttle;
    bit [3:0] blocked_limit;
    bit prefetch_conf0_only;
    bit [31:0] control;
    bit [31:0] control_before;

    logic [63:0] memory [10][256];

    history_t history;
    ibp_checkpoint store[$];
    bit [7:0] checkpoint_next;

    ibp_record records [RECORDS];
    int head;
    int allocated;

    ibp_request inflight[$];
    ibp_request waiting;
    ibp_write writes[$];
    int allocated_at_start;
    longint freed_cycle;
    longint retire_cycle;
    longint redirect_cycle;
    int next_id;

    bit [3:0] mispredict_count [5];
    bit [3:0] blocked_count [5];

    // queue and filter of the first path, kept for the testbench
    logic [41:0] filter[$];
    logic [41:0] queue[$];
    ibp_prefetch_path paths[$];

    bit [31:0] counter [15];
    int coverage[string];

    // COUNT0 to COUNT14 as of the last completed snapshot
    bit [31:0] snapshot [15];

    function new();
      set_control(CONTROL_RESET);
      ring_reset();
      reset();
    endfunction

    function void set_control(bit [31:0] value);
      allocate = value[0];
      prefetch = value[1];
      aging = value[2];
      parity_invert = value[3];
      throttle = value[7:4];
      blocked_limit = value[11:8];
      prefetch_conf0_only = value[12];
      control = value & CONTROL_MASK;
      foreach (paths[p])
        paths[p].change = -NEVER;
    endfunction

    // A written CONTROL value whose crossing time is known only to a window. Every prefetch path keeps the old value
    // until control_edge gives it an edge to change at, and paths that the prefetch port contradicts are dropped.
    function void expect_control(bit [31:0] value);
      control_before = control;
      set_control(value);
      foreach (paths[p])
        paths[p].change = NEVER;
    endfunction

    function void control_edge(longint at);
      ibp_prefetch_path other;
      foreach (paths[p])
        if (paths[p].change == NEVER) begin
          other = paths[p].copy();
          other.change = at;
          other.latest = at;
          paths.push_back(other);
          return;
        end
    endfunction

    // the window has closed, so the core copy has changed; returns 0 when no path is left
    function bit control_settled();
      ibp_prefetch_path kept[$];
      foreach (paths[p])
        if (paths[p].change != NEVER)
          kept.push_back(paths[p]);
      if (kept.size() == 0)
        return 0;
      paths = kept;
      mirror();
      return 1;
    endfunction

    function bit prefetch_allowed(bit [31:0] value, logic [1:0] conf);
      return value[1] && !(value[12] && conf == 2'd1);
    endfunction

    function void mirror();
      queue = paths[0].queue;
      filter = paths[0].filter;
      counter[11] = paths[0].sent;
      counter[12] = paths[0].filtered;
      counter[13] = paths[0].full;
    endfunction

    function void clear_tables();
      foreach (memory[m, s])
        memory[m][s] = '0;
    endfunction

    // The core reset keeps CONTROL, its core copy and the snapshot, since all three belong to the ring.
    function void reset();
      ibp_prefetch_path fresh = new();
      fresh.change = -NEVER;
      paths.delete();
      paths.push_back(fresh);
      set_control(control);
      clear_tables();
      history = '0;
      store.delete();
      checkpoint_next = 8'd0;
      foreach (records[i])
        records[i] = null;
      head = 0;
      allocated = 0;
      inflight.delete();
      waiting = null;
      writes.delete();
      retire_cycle = -10;
      redirect_cycle = -10;
      freed_cycle = -10;
      foreach (mispredict_count[t]) begin
        mispredict_count[t] = '0;
        blocked_count[t] = '0;
      end
      foreach (counter[i])
        counter[i] = '0;
      mirror();
    endfunction

    // ring reset: CONTROL and its core copy return to their reset value, and a request that it takes down makes no copy
    function void ring_reset();
      set_control(CONTROL_RESET);
      foreach (snapshot[i])
        snapshot[i] = '0;
    endfunction

    function void count_case(string name);
      if (coverage.exists(name))
        coverage[name]++;
      else
        coverage[name] = 1;
    endfunction

    function int covered(string name);
      return coverage.exists(name) ? coverage[name] : 0;
    endfunction

    function int tail();
      return (head + allocated) % RECORDS;
    endfunction

    // every accepted retire holds the macros two cycles later, whether or not it writes
    function bit write_in(longint cycle);
      return retire_cycle == cycle - 2;
    endfunction

    // readies that must be low in this cycle
    function bit fe_ready_low(longint cycle);
      return retire_cycle == cycle - 1 || allocated_at_start >= MAX_ALLOCATED || redirect_cycle == cycle - 1 ||
             waiting != null;
    endfunction

    function bit redirect_ready_low(longint cycle);
      return redirect_cycle == cycle - 1 || waiting != null;
    endfunction

    function bit rt_ready_low(longint cycle);
      return retire_cycle == cycle - 1;
    endfunction

    function bit busy();
      return inflight.size() != 0 || waiting != null || writes.size() != 0;
    endfunction

    function ibp_record record_at(int position);
      return records[position];
    endfunction

    function bit is_allocated(int position);
      return ((position - head + RECORDS) % RECORDS) < allocated;
    endfunction

    function bit oldest_live(longint cycle);
      return allocated != 0 && records[head] != null && records[head].p3 < cycle;
    endfunction

    // table read in the P1 cycle
    function void read_tables(ibp_request request, ibp_record record, bit count_parity);
      logic [4:0][7:0] index;
      logic [4:0][13:0] tag;
      logic [63:0] word;
      bit hit [5];
      int way [5];
      logic [63:0] chosen [5];
      bit bad_parity;
      int provider;
      int alternate;

      hash(history, request.pc, index, tag);
      bad_parity = 0;
      record.useful = '0;
      for (int t = 0; t < 5; t++) begin
        hit[t] = 0;
        way[t] = 0;
        chosen[t] = '0;
        for (int w = 1; w >= 0; w--) begin
          word = memory[2 * t + w][index[t]];
          record.useful[2 * t + w] = word[1];
          if (^word != 1'b0)
            bad_parity = 1;
          else if (word[63:50] == tag[t] && tag[t] != '0) begin
            hit[t] = 1;
            way[t] = w;
            chosen[t] = word;
          end
        end
      end
      if (bad_parity && count_parity)
        counter[7]++;
      if (bad_parity)
        count_case("parity_miss");

      provider = -1;
      alternate = -1;
      for (int t = 4; t >= 0; t--)
        if (hit[t]) begin
          if (provider < 0)
            provider = t;
          else if (alternate < 0)
            alternate = t;
        end

      record.index = index;
      record.tag = tag;
      record.has_provider = provider >= 0;
      record.provider_table = provider;
      record.provider_way = (provider >= 0) ? way[provider] : 0;
      record.provider_conf = (provider >= 0) ? chosen[provider][3:2] : 2'd0;
      record.provider_useful = (provider >= 0) ? chosen[provider][1] : 1'b0;
      record.target = (provider >= 0) ? chosen[provider][49:4] : '0;
      record.has_alternate = alternate >= 0;
      record.alternate_differs = (alternate < 0) || (chosen[alternate][49:4] != record.target);
      record.stale = 0;

      request.hit = provider >= 0;
      request.target = record.target;
      request.conf = record.provider_conf;
      request.prefetch_candidate = is_indirect(request.kind) && !request.redirect && provider >= 0 &&
                                   record.provider_conf <= 2'd1 && alternate >= 0 &&
                                   chosen[alternate][49:8] != record.target[45:4];
      request.prefetch_line = (alternate >= 0) ? chosen[alternate][49:8] : '0;
      if (provider >= 0)
        count_case($sformatf("provider_t%0d", provider));
      if (provider >= 0 && alternate >= 0)
        count_case("provider_and_alternate");
    endfunction

    // common to a lookup at acceptance and a redirect at P1
    function void start(ibp_request request, longint p1);
      ibp_record record;
      request.p1 = p1;
      record = new();
      record.p3 = p1 + 2;
      record.resolved = request.resolved;
      read_tables(request, record, !request.redirect);
      if (request.redirect) begin
        request.hit = 0;
        request.target = '0;
        request.conf = '0;
        request.prefetch_candidate = 0;
      end
      request.has_checkpoint = takes_checkpoint(request.kind);
      if (request.has_checkpoint) begin
        request.ckpt = checkpoint_next;
        checkpoint_next++;
      end
      else
        request.ckpt = checkpoint_next - 8'd1;
      request.record = tail();
      if (is_indirect(request.kind)) begin
        records[tail()] = record;
        allocated++;
      end
      history = advance(history, request.pc, request.kind);
      request.after = history;
      inflight.push_back(request);
    endfunction

    function ibp_request lookup(longint cycle, logic [45:0] pc, bit [2:0] kind, bit [45:0] resolved);
      ibp_request request = new();
      request.resolved = resolved;
      request.id = next_id++;
      request.redirect = 0;
      request.kind = kind;
      request.pc = pc;
      request.accepted = cycle;
      counter[0]++;
      start(request, cycle + 1);
      return request;
    endfunction

    function void commit_checkpoints(longint last_p3);
      foreach (inflight[i]) begin
        if (inflight[i].p1 + 2 <= last_p3 && inflight[i].has_checkpoint && !inflight[i].checkpoint_written) begin
          ibp_checkpoint entry = new();
          entry.number = inflight[i].ckpt;
          entry.history = inflight[i].after;
          store.push_back(entry);
          if (store.size() > CKPT_DEPTH)
            void'(store.pop_front());
          inflight[i].checkpoint_written = 1;
        end
      end
    endfunction

    function ibp_request redirect(longint cycle, logic [45:0] pc, bit [2:0] kind, bit [7:0] ckpt, bit [4:0] record,
                                  bit [45:0] resolved);
      ibp_request request = new();
      ibp_request kept[$];
      int found;
      int distance;

      request.resolved = resolved;
      request.id = next_id++;
      request.redirect = 1;
      request.kind = kind;
      request.pc = pc;
      request.accepted = cycle;
      request.redirect_ckpt = ckpt;
      request.redirect_record = record;
      counter[8]++;
      redirect_cycle = cycle;

      // squash the two youngest P1 slots
      commit_checkpoints(cycle);
      foreach (inflight[i]) begin
        if (inflight[i].p1 >= cycle - 1) begin
          count_case("squash");
          if (is_indirect(inflight[i].kind) && records[inflight[i].record] != null)
            records[inflight[i].record].p3 = NEVER;
        end
        else
          kept.push_back(inflight[i]);
      end
      inflight = kept;

      // restore
      found = -1;
      foreach (store[i])
        if (store[i].number == ckpt)
          found = i;
      if (found >= 0) begin
        history = store[found].history;
        while (store.size() > found + 1)
          void'(store.pop_back());
        count_case("restore_held");
      end
      else begin
        history = '0;
        store.delete();
        counter[9]++;
        count_case("restore_lost");
      end
      checkpoint_next = ckpt + 8'd1;

      // cut back the records
      distance = (record - head + RECORDS) % RECORDS;
      if (distance <= allocated) begin
        for (int i = distance; i < allocated; i++)
          records[(head + i) % RECORDS] = null;
        allocated = distance;
      end
      else begin
        counter[14]++;
        count_case("bad_cut");
      end

      waiting = request;
      return request;
    endfunction

    function void retire(longint cycle, bit [4:0] position, logic [45:0] resolved);
      ibp_record record;
      bit mispredicted;
      int eligible_low;
      bit remaining [5];
      bit any_skipped;
      int chosen_table;
      int chosen_way;
      bit allocated_entry;

      retire_cycle = cycle;
      if (allocated == 0 || position != head || records[head] == null || records[head].p3 >= cycle) begin
        counter[10]++;
        count_case("bad_retire");
        return;
      end
      record = records[head];
      records[head] = null;
      head = (head + 1) % RECORDS;
      allocated--;
      freed_cycle = cycle;
      counter[2]++;

      mispredicted = !record.has_provider || record.target != resolved;
      if (mispredicted)
        counter[3]++;

      // provider word
      if (record.has_provider && record.stale)
        count_case("stale_retire");
      if (record.has_provider && !record.stale) begin
        logic [45:0] target = record.target;
        logic [1:0] conf = record.provider_conf;
        logic useful = record.provider_useful;
        if (!mispredicted) begin
          if (conf != 2'd3)
            conf++;
          if (record.alternate_differs) begin
            useful = 1'b1;
            count_case(record.has_alternate ? "useful_set_alternate_differs" : "useful_set_no_alternate");
          end
          else
            count_case("useful_kept_alternate_equal");
        end
        else if (conf != 2'd0)
          conf--;
        else begin
          target = resolved;
          count_case("target_replaced");
        end
        schedule(cycle, 2 * record.provider_table + record.provider_way, record.index[record.provider_table],
                 make_word(record.tag[record.provider_table], target, conf, useful, parity_invert), 0);
      end

      if (record.has_provider && record.provider_table > 0) begin
        int t = record.provider_table;
        if (mispredicted && mispredict_count[t] != 4'd15)
          mispredict_count[t]++;
        else if (!mispredicted && mispredict_count[t] != 4'd0)
          mispredict_count[t]--;
      end

      // tagged allocation
      if (mispredicted && allocate && !(record.has_provider && record.provider_conf == 2'd3)) begin
        eligible_low = record.has_provider ? record.provider_table + 1 : 1;
        any_skipped = 0;
        for (int t = 1; t <= 4; t++) begin
          remaining[t] = 0;
          if (t >= eligible_low) begin
            if (mispredict_count[t] >= throttle) begin
              if (mispredict_count[t] != 4'd0)
                mispredict_count[t]--;
              any_skipped = 1;
            end
            else
              remaining[t] = 1;
          end
        end
        if (any_skipped) begin
          counter[6]++;
          count_case("throttled");
        end

        allocated_entry = 0;
        for (int t = 1; t <= 4 && !allocated_entry; t++)
          if (remaining[t] && (!record.useful[2 * t] || !record.useful[2 * t + 1])) begin
            chosen_table = t;
            chosen_way = record.useful[2 * t] ? 1 : 0;
            allocated_entry = 1;
            blocked_count[t] = '0;
            count_case(chosen_way == 1 ? "allocate_way1" : "allocate_way0");
          end

        if (!allocated_entry) begin
          for (int t = 1; t <= 4; t++)
            if (remaining[t] && blocked_count[t] != 4'd15)
              blocked_count[t]++;
          if (aging)
            for (int t = 1; t <= 4 && !allocated_entry; t++)
              if (remaining[t] && blocked_count[t] >= blocked_limit) begin
                chosen_table = t;
                chosen_way = record.index[t][0];
                allocated_entry = 1;
                blocked_count[t] = '0;
                count_case("aging_allocation");
              end
          if (!allocated_entry) begin
            counter[5]++;
            count_case("blocked");
          end
        end

        if (allocated_entry) begin
          counter[4]++;
          schedule(cycle, 2 * chosen_table + chosen_way, record.index[chosen_table],
                   make_word(record.tag[chosen_table], resolved, 2'd0, 1'b0, parity_invert), 1);
        end
      end

      // base allocation
      if (!record.has_provider && allocate) begin
        int way = record.useful[0] ? 1 : 0;
        schedule(cycle, way, record.index[0], make_word(record.tag[0], resolved, 2'd0, 1'b0, parity_invert), 1);
        count_case("base_allocation");
      end
    endfunction

    function void schedule(longint cycle, int macro, int set, logic [63:0] word, bit allocation);
      ibp_write entry = new();
      entry.cycle = cycle + 2;
      entry.macro = macro;
      entry.set = set;
      entry.word = word;
      entry.allocation = allocation;
      writes.push_back(entry);
    endfunction

    // an allocation marks stale every record, read already, whose provider it replaces
    function void mark_stale(longint cycle, int macro, int set);
      for (int i = 0; i < allocated; i++) begin
        ibp_record record = records[(head + i) % RECORDS];
        if (record != null && record.has_provider && 2 * record.provider_table + record.provider_way == macro &&
            record.index[record.provider_table] == set) begin
          record.stale = 1;
          if (record.p3 >= cycle)
            count_case("stale_in_flight");
          else
            count_case("stale_live");
        end
      end
    endfunction

    // work of the cycle before any acceptance in it; returns the answers due in this cycle
    function void begin_cycle(longint cycle, output ibp_request due[$]);
      ibp_write kept[$];
      ibp_request still[$];

      foreach (writes[i]) begin
        if (writes[i].cycle == cycle) begin
          memory[writes[i].macro][writes[i].set] = writes[i].word;
          if (writes[i].allocation)
            mark_stale(cycle, writes[i].macro, writes[i].set);
        end
        else
          kept.push_back(writes[i]);
      end
      writes = kept;

      allocated_at_start = allocated;
      // a record freed by a retire is taken from the second cycle after it, as the retire is applied in the first
      if (waiting != null && cycle >= waiting.accepted + 2 && !write_in(cycle) &&
          !(is_indirect(waiting.kind) && allocated + (freed_cycle == cycle - 1 ? 1 : 0) >= MAX_ALLOCATED)) begin
        if (cycle > waiting.accepted + 2)
          count_case("redirect_waited");
        start(waiting, cycle);
        waiting = null;
      end

      commit_checkpoints(cycle - 1);

      due.delete();
      foreach (inflight[i]) begin
        if (inflight[i].p1 + 3 == cycle) begin
          due.push_back(inflight[i]);
          if (inflight[i].hit)
            counter[1]++;
          if (inflight[i].prefetch_candidate)
            offer_prefetch(cycle, inflight[i]);
        end
        else
          still.push_back(inflight[i]);
      end
      inflight = still;
    endfunction

    // a lookup answered in this cycle follows the core copy held in the cycle before
    function void offer_prefetch(longint cycle, ibp_request request);
      bit [31:0] value;
      foreach (paths[p]) begin
        value = (paths[p].change <= cycle - 2) ? control : control_before;
        if (p == 0 && !value[1])
          count_case("prefetch_disabled");
        if (p == 0 && value[1] && value[12] && request.conf == 2'd1)
          count_case("prefetch_conf1_suppressed");
        if (!prefetch_allowed(value, request.conf))
          continue;
        if (p == 0)
          count_case(request.conf == 2'd0 ? "prefetch_candidate_conf0" : "prefetch_candidate_conf1");
        take_candidate(paths[p], request.prefetch_line, p == 0);
      end
      mirror();
    endfunction

    function void take_candidate(ibp_prefetch_path path, logic [41:0] line, bit counted);
      foreach (path.filter[i])
        if (path.filter[i] == line) begin
          path.filtered++;
          if (counted)
            count_case("prefetch_filtered");
          return;
        end
      if (path.queue.size() >= 4) begin
        path.full++;
        if (counted)
          count_case("prefetch_queue_full");
        return;
      end
      path.queue.push_back(line);
      path.filter.push_back(line);
      if (path.filter.size() > 16)
        void'(path.filter.pop_front());
      if (counted)
        count_case("prefetch_queued");
    endfunction

    // the prefetch port as seen at the end of this cycle; a path that it contradicts is dropped, and the message of the
    // first one is returned when none is left
    function bit observe_prefetch(longint cycle, logic valid, logic ready, logic [41:0] line, output string message);
      ibp_prefetch_path kept[$];
      string first_message;
      foreach (paths[p]) begin
        ibp_prefetch_path path = paths[p];
        string problem = "";
        if (valid === 1'b1 && path.queue.size() == 0)
          problem = "prefetch offered with no line queued";
        else if (valid === 1'b1 && ready === 1'b1) begin
          if (path.queue[0] != line)
            problem = $sformatf("prefetch line %h sent, expected %h", {line, 6'b0}, {path.queue[0], 6'b0});
          else begin
            void'(path.queue.pop_front());
            path.sent++;
          end
        end
        if (path.queue.size() != 0 && valid !== 1'b1)
          path.wait_cycles++;
        else
          path.wait_cycles = 0;
        if (problem == "" && path.wait_cycles == 4)
          problem = "queued prefetch line not offered within three cycles";
        if (p == 0)
          first_message = problem;
        if (problem == "")
          kept.push_back(path);
      end
      message = first_message;
      if (kept.size() == 0) begin
        kept.push_back(paths[0]);
        paths = kept;
        mirror();
        return 0;
      end

      // paths that have both changed and agree can no longer part
      for (int a = 0; a < kept.size(); a++)
        for (int b = kept.size() - 1; b > a; b--)
          if (kept[a].change <= cycle - 1 && kept[b].change <= cycle - 1 && kept[a].same(kept[b])) begin
            if (kept[b].change < kept[a].change)
              kept[a].change = kept[b].change;
            if (kept[b].latest > kept[a].latest)
              kept[a].latest = kept[b].latest;
            kept.delete(b);
          end
      paths = kept;
      mirror();
      return 1;
    endfunction

  endclass

endpackage
