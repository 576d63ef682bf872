// Table lane address, staging and capture
module spf_table_lane #(
  parameter int GROUPS = 32,
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                lane_read,
  input  logic [7:0]          lane_byte,

  input  logic                cmd_valid,
  input  logic [1:0]          cmd_op,
  input  logic [2:0]          cmd_select,
  input  logic [7:0]          cmd_row,
  input  logic                staging_write,
  input  logic [2:0]          staging_index,
  input  logic [31:0]         staging_data,
  input  logic [7:0]          read_select,
  output logic [31:0]         staging_word,
  output logic [31:0]         result_word,
  output logic                busy,

  output logic                ram_ce,
  output logic                ram_we,
  output logic [7:0]          ram_addr,
  output logic [8*GROUPS-1:0] ram_wd,
  input  logic [8*GROUPS-1:0] ram_rd,

  output logic [8*GROUPS-1:0] row
);

  logic              command;
  logic              command_write;
  logic              command_stage;
  logic              command_done;
  logic              read_issued;
  logic              capture_clk;
  logic [7:0]        staging_clk;
  logic [GROUPS-1:0] staging [8];

  // Decode row command
  assign command = cmd_valid & ((cmd_op == 2'd0) | ((cmd_op == 2'd1) & (cmd_select == 3'(LANE))));
  assign command_write = cmd_valid & (cmd_op == 2'd0);

  // Load the lane address
  always_ff @(posedge clk) begin
    ram_addr <= cmd_valid ? cmd_row : lane_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_issued <= 1'b0;
      command_stage <= 1'b0;
      command_done <= 1'b0;
    end else begin
      ram_ce <= lane_read | command;
      ram_we <= command_write;
      read_issued <= ram_ce & ~ram_we;
      command_stage <= command;
      command_done <= command_stage;
    end
  end

  assign busy = command | command_stage | command_done;

  // Capture the macro row
  // Load only in the cycle after a read, because the macro model drives rd_out unknown after an edge with ce low.
  spf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row <= ram_rd;
  end

  // Load write staging
  for (genvar word = 0; word < 8; word++) begin : g_staging
    spf_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write & (staging_index == 3'(word))),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[word])
    );

    logic [GROUPS-1:0] value;

    always_ff @(posedge staging_clk[word]) begin
      value <= staging_data[GROUPS-1:0];
    end

    assign staging[word] = value;
  end

  // Check staging stability
  // The staging-to-wd_in paths carry a two-cycle multicycle, so the staging must hold around every row command.
  always_ff @(posedge clk) begin
    if (rst_n && staging_write) begin
      assert (!busy) else $error("table lane %0d: staging written within two cycles of a row command", LANE);
    end
  end

  // Permute staging to macro bits
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 8; p++) begin
        ram_wd[g*8+p] = staging[p][g];
      end
    end
  end

  // Select read-back words
  // The select is one-hot, so each word is an AND-OR. The words are registered beside the channel, so that the select and the wires back to spf_regs each take a cycle of their own.
  logic [31:0] staging_pick;
  logic [31:0] result_pick;

  always_comb begin
    staging_pick = '0;
    result_pick = '0;
    for (int p = 0; p < 8; p++) begin
      staging_pick = staging_pick | (32'(staging[p]) & {32{read_select[p]}});
    end
    for (int g = 0; g < GROUPS; g++) begin
      result_pick[g] = |(row[g*8 +: 8] & read_select);
    end
  end

  always_ff @(posedge clk) begin
    staging_word <= staging_pick;
    result_word <= result_pick;
  end

endmodule
