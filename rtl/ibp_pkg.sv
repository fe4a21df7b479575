package ibp_pkg;

  function automatic int bits_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int CKPT_DEPTH = 24;
  localparam int CKPT_POINTER_WIDTH = bits_for(CKPT_DEPTH);
  localparam int RECORDS = 32;
  localparam int RECORD_LIMIT = 31;
  localparam int TABLES = 5;
  localparam int MACROS = 10;
  localparam int EVENTS = 15;

  // branch kinds
  localparam logic [2:0] KIND_JUMP = 3'd1;
  localparam logic [2:0] KIND_CALL = 3'd2;
  localparam logic [2:0] KIND_RETURN = 3'd3;
  localparam logic [2:0] KIND_INDIRECT_JUMP = 3'd4;
  localparam logic [2:0] KIND_INDIRECT_CALL = 3'd5;

  // event counter numbers
  localparam int EVENT_LOOKUP = 0;
  localparam int EVENT_HIT = 1;
  localparam int EVENT_RETIRE = 2;
  localparam int EVENT_MISPREDICT = 3;
  localparam int EVENT_ALLOCATE = 4;
  localparam int EVENT_BLOCKED = 5;
  localparam int EVENT_THROTTLED = 6;
  localparam int EVENT_PARITY = 7;
  localparam int EVENT_REDIRECT = 8;
  localparam int EVENT_LOST_CKPT = 9;
  localparam int EVENT_BAD_RETIRE = 10;
  localparam int EVENT_PF_SENT = 11;
  localparam int EVENT_PF_FILTERED = 12;
  localparam int EVENT_PF_FULL = 13;
  localparam int EVENT_BAD_CUT = 14;

  typedef struct packed {
    logic [159:0] calls;
    logic [63:0] path;
  } history_t;

  typedef struct packed {
    logic [13:0] tag;
    logic [45:0] target;
    logic [1:0] conf;
    logic useful;
    logic parity;
  } word_t;

  typedef struct packed {
    logic [TABLES-1:0][13:0] tag;
    logic [TABLES-1:0][7:0] index;
    logic provider_valid;
    logic [2:0] provider_table;
    logic provider_way;
    logic [7:0] provider_set;
    logic [1:0] provider_conf;
    logic provider_useful;
    logic [MACROS-1:0] useful;
    logic [45:0] target;
    logic alt_differs;
  } record_t;

  // location of one macro word, for stale marking
  typedef struct packed {
    logic valid;
    logic [2:0] table_number;
    logic way;
    logic [7:0] set;
  } entry_t;

  function automatic logic has_checkpoint(input logic [2:0] kind);
    return (kind >= KIND_JUMP) && (kind <= KIND_INDIRECT_CALL);
  endfunction

  function automatic logic is_indirect(input logic [2:0] kind);
    return (kind == KIND_INDIRECT_JUMP) || (kind == KIND_INDIRECT_CALL);
  endfunction

  // folds of a zero-extended vector
  function automatic logic [7:0] fold8(input logic [159:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 160; i++) begin
      result[i % 8] = result[i % 8] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [9:0] fold10(input logic [159:0] value);
    logic [9:0] result;
    result = '0;
    for (int i = 0; i < 160; i++) begin
      result[i % 10] = result[i % 10] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [12:0] fold13(input logic [159:0] value);
    logic [12:0] result;
    result = '0;
    for (int i = 0; i < 160; i++) begin
      result[i % 13] = result[i % 13] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [13:0] fold14(input logic [159:0] value);
    logic [13:0] result;
    result = '0;
    for (int i = 0; i < 160; i++) begin
      result[i % 14] = result[i % 14] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic overwrites(input entry_t location, input logic provider_valid, input logic [2:0] provider_table,
                                      input logic provider_way, input logic [7:0] provider_set);
    return location.valid && provider_valid && (location.table_number == provider_table) && (location.way == provider_way)
      && (location.set == provider_set);
  endfunction

  function automatic logic [13:0] nonzero_tag(input logic [13:0] tag);
    return (tag == '0) ? 14'd1 : tag;
  endfunction

  function automatic logic [63:0] seal_word(input word_t word, input logic invert);
    logic [63:0] bits;
    bits = word;
    bits[0] = (^bits[63:1]) ^ invert;
    return bits;
  endfunction

endpackage
