module ibp_table_bank
  import ibp_pkg::*;
(
  input  logic clk,
  input  logic [1:0] enable,
  input  logic [1:0] write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  input  logic [13:0] lookup_tag,
  output logic [1:0] hit,
  output logic [1:0] parity_error,
  output word_t [1:0] word,
  input  logic engine_active,
  input  logic mem_enable,
  input  logic mem_write,
  input  logic [7:0] mem_addr,
  input  logic [63:0] mem_wdata,
  input  logic mem_compare,
  input  logic [63:0] mem_expect,
  output logic [1:0] mem_mismatch
);

  logic [1:0][63:0] read_data;

  ibp_mbist_collar u_way0 (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address),
    .write_data(write_data),
    .read_data(read_data[0]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[0])
  );

  ibp_mbist_collar u_way1 (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address),
    .write_data(write_data),
    .read_data(read_data[1]),
    .engine_active(engine_active),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_compare(mem_compare),
    .mem_expect(mem_expect),
    .mem_mismatch(mem_mismatch[1])
  );

  // tag and parity check, lookup tags are never zero
  for (genvar w = 0; w < 2; w++) begin : g_check
    assign word[w] = read_data[w];
    assign parity_error[w] = ^read_data[w];
    assign hit[w] = !parity_error[w] && (word[w].tag == lookup_tag);
  end

endmodule
