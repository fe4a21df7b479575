module ibp_index_hash
  import ibp_pkg::*;
(
  input  logic [47:2] pc,
  input  history_t history,
  output logic [TABLES-1:0][7:0] index,
  output logic [TABLES-1:0][13:0] tag
);

  logic [159:0] address;

  assign address = 160'(pc);

  // base table
  assign index[0] = fold8(address);
  assign tag[0] = nonzero_tag(fold14(160'(pc[47:10])));

  // tagged tables, history doubling from 8 path bits and 2 call entries
  for (genvar t = 1; t < TABLES; t++) begin : g_table
    localparam int PATH_BITS = 4 << t;
    localparam int CALL_BITS = 10 << t;
    logic [159:0] path;
    logic [159:0] calls;

    assign path = 160'(history.path[PATH_BITS-1:0]);
    assign calls = 160'(history.calls[CALL_BITS-1:0]);
    assign index[t] = fold8(address) ^ fold8(path) ^ fold8(calls);
    assign tag[t] = nonzero_tag(fold14(address) ^ fold14(path) ^ {fold13(path), 1'b0} ^ fold14(calls));
  end

endmodule
