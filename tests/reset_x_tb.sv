// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real REG_PERIOD = 5.0;
  localparam logic [31:0] ID_VALUE = 32'h5350_0120;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] read_value;

  wire in_ready;
  wire hit_valid;
  wire [63:0] hit_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  logic core_checked = 1'b0;
  logic reg_checked = 1'b0;
  int errors = 0;
  int hit_data_unknown = 0;
  int reg_rdata_unknown = 0;

  // Keep the stream idle and the test inputs in functional mode
  amrum_spf dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_be(8'd0),
    .in_sop(1'b0),
    .in_eop(1'b0),
    .in_ctx(12'd0),
    .hit_valid(hit_valid),
    .hit_ready(1'b1),
    .hit_data(hit_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Run both clocks from the start, out of phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Use a reduction instead of $isunknown, which Icarus gets wrong on concatenations
  function automatic logic unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic error(input string text);
    if (errors < 20)
      $display("reset_x_tb: ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // Check the control outputs on every change and clock edge once their reset pin has fallen
  always @(in_ready, hit_valid, scan_out, clk_core) begin
    #0.001;
    if (core_checked && unknown({in_ready, hit_valid}))
      error($sformatf("in_ready %b, hit_valid %b", in_ready, hit_valid));
    if (core_checked && unknown(scan_out))
      error($sformatf("scan_out %b", scan_out));
  end

  always @(reg_ack, clk_reg) begin
    #0.001;
    if (reg_checked && unknown(reg_ack))
      error($sformatf("reg_ack %b", reg_ack));
  end

  // Count unknown data bits, which the interface allows while their valid is low
  always @(posedge clk_core) begin
    if (core_checked && !hit_valid && unknown(hit_data))
      hit_data_unknown++;
  end

  always @(posedge clk_reg) begin
    if (reg_checked && !reg_ack && unknown(reg_rdata))
      reg_rdata_unknown++;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) begin
      error($sformatf("no reg_ack for address 0x%02h", address));
      value = 'x;
    end else begin
      value = reg_rdata;
      if (unknown(reg_rdata))
        error($sformatf("reg_rdata %h in the reg_ack cycle of address 0x%02h", reg_rdata, address));
    end
    reg_req <= 1'b0;
    @(posedge clk_reg);
  endtask

  initial begin
    $display("reset_x_tb: every flop and memory starts unknown");

    // Assert both resets with both clocks running
    #20.0;
    $display("reset_x_tb: before reset in_ready %b, hit_valid %b, reg_ack %b", in_ready, hit_valid, reg_ack);
    // Check each domain once its reset takes effect, two rising edges after its pin falls
    #0.17 rst_core_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_checked = 1'b1;
        $display("reset_x_tb: core reset in effect at %0.3f ns", $realtime);
      end
    join_none
    #1.13 rst_reg_n = 1'b0;
    $display("reset_x_tb: both resets asserted at %0.3f ns", $realtime);
    repeat (2) @(posedge clk_reg);
    reg_checked = 1'b1;
    $display("reset_x_tb: register port reset in effect at %0.3f ns", $realtime);

    // Release the core reset, then the register port reset, off both clock edges
    #60.0 rst_core_n = 1'b1;
    $display("reset_x_tb: rst_core_n released at %0.3f ns", $realtime);
    #11.4 rst_reg_n = 1'b1;
    $display("reset_x_tb: rst_reg_n released at %0.3f ns", $realtime);

    // Offer a read in the first clk_reg cycle after release
    @(posedge clk_reg);
    access(1'b0, 8'h00, 32'd0, read_value);
    if (read_value !== ID_VALUE)
      error($sformatf("ID read 0x%08h, expected 0x%08h", read_value, ID_VALUE));
    access(1'b0, 8'h02, 32'd0, read_value);
    if (read_value !== 32'h1)
      error($sformatf("STATUS read 0x%08h, expected 0x1", read_value));
    $display("reset_x_tb: ID and STATUS read back");

    // Enable the stream and wait for in_ready
    access(1'b1, 8'h01, 32'h1, read_value);
    if (read_value !== 32'h0)
      error($sformatf("reg_rdata 0x%08h on a write, expected 0", read_value));
    repeat (40) @(posedge clk_core);
    if (in_ready !== 1'b1)
      error($sformatf("in_ready %b after CTRL.ENABLE was set", in_ready));
    access(1'b0, 8'h02, 32'd0, read_value);
    if (read_value !== 32'h1)
      error($sformatf("STATUS read 0x%08h with the stream enabled, expected 0x1", read_value));
    $display("reset_x_tb: stream enabled, in_ready %b", in_ready);

    repeat (20) @(posedge clk_reg);
    $display("reset_x_tb: hit_data unknown in %0d cycles and reg_rdata in %0d, both with their valid low", hit_data_unknown, reg_rdata_unknown);
    if (errors == 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    error("watchdog expired");
    $display("RESET SIM FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
