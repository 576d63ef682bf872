// Stream input stage
module spf_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_be,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [11:0] in_ctx,

  output logic        beat_take,
  output logic        protocol_error,

  output logic [7:0]  lane_read,
  output logic [63:0] lane_bytes,

  output logic        beat_valid,
  output logic [63:0] beat_bytes,
  output logic [7:0]  beat_present,
  output logic        beat_sop,
  output logic        beat_eop,
  output logic [11:0] beat_ctx,
  output logic        busy
);

  logic        accept;
  logic        unit_open;
  logic [3:0]  valid;
  logic [3:0]  stage_clk;
  logic [63:0] input_bytes;
  logic [7:0]  input_present;
  logic        input_sop;
  logic        input_eop;
  logic [11:0] input_ctx;
  logic [85:0] delay [1:3];

  // Track the open unit
  assign accept = in_valid & in_ready;
  assign beat_take = accept & (in_sop | unit_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_open <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (beat_take) begin
        unit_open <= ~in_eop;
      end
      protocol_error <= accept & ~in_sop & ~unit_open;
    end
  end

  // Advance valid bits and lane reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      lane_read <= '0;
    end else begin
      valid <= {valid[2:0], beat_take};
      lane_read <= beat_take ? in_be : 8'h00;
    end
  end

  // Register the input beat
  // Keep the context of the sop beat. The register loads only on taken beats, so it still holds the open unit's context.
  spf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  always_ff @(posedge stage_clk[0]) begin
    input_bytes <= in_data;
    input_present <= in_be;
    input_sop <= in_sop;
    input_eop <= in_eop;
    input_ctx <= in_sop ? in_ctx : input_ctx;
  end

  // Delay metadata to the capture stage
  for (genvar stage = 1; stage < 4; stage++) begin : g_delay
    logic [85:0] meta;

    spf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      if (stage == 1) begin
        meta <= {input_ctx, input_eop, input_sop, input_present, input_bytes};
      end else begin
        meta <= delay[stage-1];
      end
    end

    assign delay[stage] = meta;
  end

  assign lane_bytes = input_bytes;

  assign beat_valid = valid[3];
  assign beat_bytes = delay[3][63:0];
  assign beat_present = delay[3][71:64];
  assign beat_sop = delay[3][72];
  assign beat_eop = delay[3][73];
  assign beat_ctx = delay[3][85:74];

  assign busy = |valid;

endmodule
