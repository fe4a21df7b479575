module ibp_mbist_collar (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic engine_active,
  input  logic mem_enable,
  input  logic mem_write,
  input  logic [7:0] mem_addr,
  input  logic [63:0] mem_wdata,
  input  logic mem_compare,
  input  logic [63:0] mem_expect,
  output logic mem_mismatch
);

  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic [63:0] macro_write_data;

  assign macro_enable = engine_active ? mem_enable : enable;
  assign macro_write = engine_active ? mem_write : write;
  assign macro_address = engine_active ? mem_addr : address;
  assign macro_write_data = engine_active ? mem_wdata : write_data;

  ibp_sram_256x64 u_sram (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(read_data)
  );

  assign mem_mismatch = mem_compare && (read_data != mem_expect);

endmodule
