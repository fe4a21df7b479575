module ibp_provider_select
  import ibp_pkg::*;
(
  input  logic [TABLES-1:0][1:0] hit,
  input  word_t [TABLES-1:0][1:0] word,
  output logic provider_valid,
  output logic [2:0] provider_table,
  output logic provider_way,
  output logic [45:0] provider_target,
  output logic [1:0] provider_conf,
  output logic provider_useful,
  output logic alternate_valid,
  output logic [45:0] alternate_target
);

  logic [TABLES-1:0] table_hit;
  logic [TABLES-1:0] way;
  logic [TABLES-1:0] provider_select;
  logic [TABLES-1:0] remaining;
  logic [TABLES-1:0] alternate_select;
  word_t provider_word;
  word_t [TABLES-1:0] table_word;

  // way 0 first
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    assign table_hit[t] = |hit[t];
    assign way[t] = !hit[t][0];
    assign table_word[t] = hit[t][0] ? word[t][0] : word[t][1];
  end

  // longest hit, then the next one below it
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      provider_select[t] = table_hit[t];
      for (int u = 0; u < TABLES; u++) begin
        provider_select[t] &= (u <= t) || !table_hit[u];
      end
    end
    remaining = table_hit & ~provider_select;
    for (int t = 0; t < TABLES; t++) begin
      alternate_select[t] = remaining[t];
      for (int u = 0; u < TABLES; u++) begin
        alternate_select[t] &= (u <= t) || !remaining[u];
      end
    end
  end

  assign provider_valid = |table_hit;
  assign provider_target = provider_word.target;
  assign provider_conf = provider_word.conf;
  assign provider_useful = provider_word.useful;
  assign alternate_valid = |remaining;

  always_comb begin
    provider_table = '0;
    provider_way = 1'b0;
    provider_word = '0;
    alternate_target = '0;
    for (int t = 0; t < TABLES; t++) begin
      provider_table |= provider_select[t] ? 3'(t) : 3'd0;
      provider_way |= provider_select[t] && way[t];
      provider_word |= provider_select[t] ? table_word[t] : '0;
      alternate_target |= alternate_select[t] ? table_word[t].target : '0;
    end
  end

endmodule
