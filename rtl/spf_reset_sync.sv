// Reset synchronizer

module spf_reset_sync (
  input  clk,
  input  rst_pin_n,
  input  scan_mode,
  output rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert and release two edges after the pin
  // Both edges pass the two stages, so the output changes only on a clock edge. The port gates and the synchronously reset logic behind them then change together, and no handshake output changes inside a neighbour's setup window.
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst_n = scan_mode ? rst_pin_n : second_stage;

endmodule
