// Reset synchroniser
module irl_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic synced;

  irl_sync u_sync (
    .clk(clk),
    .async_in(rst_n_async),
    .sync_out(synced)
  );

  // Let the pin drive reset directly in scan so the tester controls it
  assign rst_n_sync = scan_mode ? rst_n_async : synced;

endmodule
