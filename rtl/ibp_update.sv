module ibp_update
  import ibp_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,

  input  logic rt_valid,
  output logic rt_ready,
  input  logic [4:0] rt_record,
  input  logic [47:2] rt_target,
  input  logic retire_block,
  output logic retire_accept,
  output logic update_pending,
  output logic update_write,
  output logic update_idle,

  output logic retire_check,
  output logic [4:0] retire_position,
  input  logic retire_applied,
  input  record_t head_record,
  input  logic head_stale,

  input  logic allocate_enable,
  input  logic aging_enable,
  input  logic parity_invert,
  input  logic [3:0] throttle,
  input  logic [3:0] blocked_limit,

  output logic [TABLES-1:0][1:0] update_enable,
  output logic [TABLES-1:0][7:0] update_address,
  output logic [TABLES-1:0][63:0] update_data,
  output entry_t [1:0] allocation,

  output logic event_retire,
  output logic event_mispredict,
  output logic event_allocate,
  output logic event_blocked,
  output logic event_throttled
);

  logic rt_ready_q;
  logic [45:0] target;
  logic written;

  logic [TABLES-1:0][13:0] record_tag;
  logic [TABLES-1:0][7:0] record_index;
  logic [MACROS-1:0] record_useful;
  logic [TABLES-1:0] index_low;
  logic mispredicted;
  logic right;
  logic provider_update;
  logic allocation_attempt;
  logic [2:0] base_level;
  logic [TABLES-1:0] eligible;
  logic [TABLES-1:0] skipped;
  logic [TABLES-1:0] remaining;
  logic [TABLES-1:0] free_way;
  logic [TABLES-1:0] candidate;
  logic [TABLES-1:0] aged;
  logic [TABLES-1:0] chosen;
  logic [TABLES-1:0][3:0] blocked_raised;
  logic [TABLES-1:0][3:0] mispredict_count;
  logic [TABLES-1:0][3:0] blocked_count;
  logic tagged_allocate;
  logic base_allocate;
  logic [2:0] tagged_table;
  logic tagged_way;
  word_t provider_word;
  word_t tagged_word;
  word_t base_word;

  logic first_valid;
  logic first_allocation;
  logic [2:0] first_table;
  logic first_way;
  logic [7:0] first_set;
  logic [63:0] first_data;
  logic second_valid;
  logic [2:0] second_table;
  logic second_way;
  logic [7:0] second_set;
  logic [63:0] second_data;

  // retire port
  assign rt_ready = rt_ready_q && core_reset_n;
  assign retire_accept = rt_valid && rt_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rt_ready_q <= 1'b0;
      retire_check <= 1'b0;
      written <= 1'b0;
    end else begin
      rt_ready_q <= !retire_accept && !retire_block;
      retire_check <= retire_accept;
      written <= retire_check;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_accept) begin
      retire_position <= rt_record;
      target <= rt_target;
    end
  end

  assign update_pending = retire_check;
  assign update_write = written;
  assign update_idle = !rt_ready_q && !retire_check && !written;

  // outcome
  assign record_tag = head_record.tag;
  assign record_index = head_record.index;
  assign record_useful = head_record.useful;

  for (genvar t = 0; t < TABLES; t++) begin : g_index
    assign index_low[t] = record_index[t][0];
  end

  assign mispredicted = !head_record.provider_valid || (head_record.target != target);
  assign right = !mispredicted;
  assign provider_update = retire_applied && head_record.provider_valid && !head_stale;

  always_comb begin
    provider_word.tag = record_tag[head_record.provider_table];
    provider_word.target = head_record.target;
    provider_word.conf = head_record.provider_conf;
    provider_word.useful = head_record.provider_useful;
    provider_word.parity = 1'b0;
    if (right) begin
      provider_word.conf = (head_record.provider_conf == 2'd3) ? 2'd3 : head_record.provider_conf + 2'd1;
      provider_word.useful = head_record.provider_useful || head_record.alt_differs;
    end else if (head_record.provider_conf != 2'd0) begin
      provider_word.conf = head_record.provider_conf - 2'd1;
    end else begin
      provider_word.target = target;
    end
  end

  // tagged allocation
  assign allocation_attempt = retire_applied && mispredicted && allocate_enable && (head_record.provider_conf != 2'd3);
  assign base_level = head_record.provider_valid ? head_record.provider_table : 3'd0;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      eligible[t] = (t != 0) && (3'(t) > base_level);
      skipped[t] = eligible[t] && (mispredict_count[t] >= throttle);
      remaining[t] = eligible[t] && !skipped[t];
      free_way[t] = !record_useful[2 * t] || !record_useful[2 * t + 1];
      candidate[t] = remaining[t] && free_way[t];
      blocked_raised[t] = (blocked_count[t] == 4'd15) ? 4'd15 : blocked_count[t] + 4'd1;
      aged[t] = aging_enable && remaining[t] && (blocked_raised[t] >= blocked_limit);
    end
  end

  always_comb begin
    chosen = '0;
    tagged_table = '0;
    tagged_way = 1'b0;
    for (int t = TABLES - 1; t >= 1; t--) begin
      if (|candidate) begin
        if (candidate[t]) begin
          chosen = TABLES'(1) << t;
          tagged_table = 3'(t);
          tagged_way = record_useful[2 * t];
        end
      end else if (aged[t]) begin
        chosen = TABLES'(1) << t;
        tagged_table = 3'(t);
        tagged_way = index_low[t];
      end
    end
  end

  assign tagged_allocate = allocation_attempt && (|chosen);

  always_comb begin
    tagged_word.tag = record_tag[tagged_table];
    tagged_word.target = target;
    tagged_word.conf = 2'd0;
    tagged_word.useful = 1'b0;
    tagged_word.parity = 1'b0;
  end

  // base allocation when nothing hit
  assign base_allocate = retire_applied && !head_record.provider_valid && allocate_enable;

  always_comb begin
    base_word.tag = record_tag[0];
    base_word.target = target;
    base_word.conf = 2'd0;
    base_word.useful = 1'b0;
    base_word.parity = 1'b0;
  end

  // per-table counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mispredict_count <= '0;
      blocked_count <= '0;
    end else begin
      for (int t = 1; t < TABLES; t++) begin
        if (retire_applied && head_record.provider_valid && (head_record.provider_table == 3'(t))) begin
          if (mispredicted && (mispredict_count[t] != 4'd15)) begin
            mispredict_count[t] <= mispredict_count[t] + 4'd1;
          end else if (right && (mispredict_count[t] != 4'd0)) begin
            mispredict_count[t] <= mispredict_count[t] - 4'd1;
          end
        end else if (allocation_attempt && skipped[t] && (mispredict_count[t] != 4'd0)) begin
          mispredict_count[t] <= mispredict_count[t] - 4'd1;
        end
        if (allocation_attempt && chosen[t]) begin
          blocked_count[t] <= 4'd0;
        end else if (allocation_attempt && !(|candidate) && remaining[t]) begin
          blocked_count[t] <= blocked_raised[t];
        end
      end
    end
  end

  // words for the write cycle
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      first_valid <= 1'b0;
      first_allocation <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= provider_update || base_allocate;
      first_allocation <= base_allocate;
      second_valid <= tagged_allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (base_allocate) begin
      first_table <= 3'd0;
      first_way <= record_useful[0];
      first_set <= record_index[0];
      first_data <= seal_word(base_word, parity_invert);
    end else begin
      first_table <= head_record.provider_table;
      first_way <= head_record.provider_way;
      first_set <= head_record.provider_set;
      first_data <= seal_word(provider_word, parity_invert);
    end
    second_table <= tagged_table;
    second_way <= tagged_way;
    second_set <= record_index[tagged_table];
    second_data <= seal_word(tagged_word, parity_invert);
  end

  // macro ports in the write cycle
  for (genvar t = 0; t < TABLES; t++) begin : g_port
    logic first_here;
    logic second_here;

    assign first_here = first_valid && (first_table == 3'(t));
    assign second_here = second_valid && (second_table == 3'(t));
    assign update_enable[t][0] = (first_here && !first_way) || (second_here && !second_way);
    assign update_enable[t][1] = (first_here && first_way) || (second_here && second_way);
    assign update_address[t] = first_here ? first_set : second_set;
    assign update_data[t] = first_here ? first_data : second_data;
  end

  always_comb begin
    allocation[0].valid = first_valid && first_allocation;
    allocation[0].table_number = first_table;
    allocation[0].way = first_way;
    allocation[0].set = first_set;
    allocation[1].valid = second_valid;
    allocation[1].table_number = second_table;
    allocation[1].way = second_way;
    allocation[1].set = second_set;
  end

  assign event_retire = retire_applied;
  assign event_mispredict = retire_applied && mispredicted;
  assign event_allocate = tagged_allocate;
  assign event_blocked = allocation_attempt && !(|chosen);
  assign event_throttled = allocation_attempt && (|skipped);

endmodule
