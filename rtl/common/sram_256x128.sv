// SRAM 256x128

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic select;
  logic write;

  // Keep the macro deselected while the scan chains shift, so that its
  // contents survive the shift and it draws no access current then.
  assign select = chip_enable && !scan_enable;
  assign write = write_enable && !scan_enable;

  // Read data appears after the clock edge and is unknown after a cycle
  // without chip_enable.
  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (select),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
