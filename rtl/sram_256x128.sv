module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [103:0] write_data,
  output logic [103:0] read_data
);

  logic [127:0] macro_read;

  // bits 127 to 104 are written as zero and never read
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({24'd0, write_data}),
    .rd_out  (macro_read)
  );

  assign read_data = macro_read[103:0];

endmodule
