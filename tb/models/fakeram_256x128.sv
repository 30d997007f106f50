`timescale 1ns/1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // a write replaces the word and the read in that cycle returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if ($isunknown(we_in) || (we_in && $isunknown(addr_in))) begin
        for (int address = 0; address < 256; address++)
          memory[address] <= 'x;
      end else if (we_in)
        memory[addr_in] <= wd_in;
    end else
      rd_out <= 'x;
  end

endmodule
