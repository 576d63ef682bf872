// Register port, clk_reg side

module spf_reg_port (
  input               clk,
  input               rst_n,
  input               core_rst_n,
  input               reg_req,
  input               reg_we,
  input        [7:0]  reg_addr,
  input        [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input               acknowledge,
  input        [31:0] core_rdata
);

  logic acknowledge_sync;
  logic core_running;
  logic start;
  logic answer;

  // Synchronize the core side
  spf_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  spf_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // Start only once the previous acknowledge has fallen
  // In the reg_ack cycle reg_req still belongs to the finished access, so it cannot start another.
  assign start = reg_req && !request && !reg_ack && !acknowledge_sync;

  // Answer only while the core runs
  // An access cut by a core reset stays requested and is carried out after release.
  assign answer = request && acknowledge_sync && core_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start)
        request <= 1'b1;
      else if (answer)
        request <= 1'b0;
      reg_ack <= answer;
    end
  end

  // Hold the access and take the read data
  always_ff @(posedge clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (answer)
      reg_rdata <= core_rdata;
  end

endmodule
