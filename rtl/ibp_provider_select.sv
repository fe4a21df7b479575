module ibp_provider_select
  import ibp_pkg::*;
(
  input  logic [TABLES-1:0][1:0] hit,
  input  logic [TABLES-1:0][1:0][45:0] target,
  input  logic [TABLES-1:0][1:0][1:0] conf,
  input  logic [TABLES-1:0][1:0] useful,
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
  logic [TABLES-1:0][45:0] table_target;
  logic [TABLES-1:0][1:0] table_conf;
  logic [TABLES-1:0] table_useful;

  // way 0 first
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    assign table_hit[t] = |hit[t];
    assign way[t] = !hit[t][0];
    assign table_target[t] = hit[t][0] ? target[t][0] : target[t][1];
    assign table_conf[t] = hit[t][0] ? conf[t][0] : conf[t][1];
    assign table_useful[t] = hit[t][0] ? useful[t][0] : useful[t][1];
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
  assign alternate_valid = |remaining;

  always_comb begin
    provider_table = '0;
    provider_way = 1'b0;
    provider_target = '0;
    provider_conf = '0;
    provider_useful = 1'b0;
    alternate_target = '0;
    for (int t = 0; t < TABLES; t++) begin
      provider_table |= provider_select[t] ? 3'(t) : 3'd0;
      provider_way |= provider_select[t] && way[t];
      provider_target |= provider_select[t] ? table_target[t] : '0;
      provider_conf |= provider_select[t] ? table_conf[t] : '0;
      provider_useful |= provider_select[t] && table_useful[t];
      alternate_target |= alternate_select[t] ? table_target[t] : '0;
    end
  end

endmodule
