// Bad input for the MBIST simulation: the macro of table 2, way 1 (macro 5)
// returns bit 17 inverted on every read of address 0x5A.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  localparam string TARGET = "u_bank_t2.u_way1.u_sram.u_macro";

  logic [63:0] mem [256];
  logic [63:0] flip;
  string path;

  initial begin
    path = $sformatf("%m");
    flip = '0;
    if (path.len() >= TARGET.len() && path.substr(path.len() - TARGET.len(), path.len() - 1) == TARGET) begin
      flip[17] = 1'b1;
      $display("%m: bit 17 inverted on reads of 0x5a");
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= addr_in == 8'h5A ? mem[addr_in] ^ flip : mem[addr_in];
    end
  end

endmodule
