// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // Resets are synchronous inside, so the pin is synchronized like any other
  // asynchronous level and must stay low for at least two cycles.
  sync_2ff u_sync (
    .clk(clk),
    .d  (rst_async_n),
    .q  (rst_sync_n)
  );

endmodule
