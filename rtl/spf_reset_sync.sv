// Reset synchronizer

module spf_reset_sync (
  input  clk,
  input  rst_pin_n,
  input  scan_mode,
  output rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release two edges after the pin
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = scan_mode ? rst_pin_n : second_stage;

endmodule
