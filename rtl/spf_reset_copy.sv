// Port copy of the core reset synchronizer

module spf_reset_copy (
  input  clk,
  input  first_stage_n,
  input  rst_pin_n,
  input  scan_mode,
  output rst_n
);

  logic second_stage;

  // Take the first stage of the synchronizer that resets the logic behind the port
  // The copy and that synchronizer's second stage sample one clocked signal at the same edge, so the port gate and the logic behind it go into and out of reset together, whatever the phase of the pin and its wire to each flop.
  always_ff @(posedge clk) begin
    second_stage <= first_stage_n;
  end

  assign rst_n = scan_mode ? rst_pin_n : second_stage;

endmodule
