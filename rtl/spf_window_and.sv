// Window AND network
module spf_window_and #(
  parameter int GROUPS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [64*GROUPS-1:0]  lane_rows,
  input  logic                  beat_valid,
  input  logic [63:0]           beat_bytes,
  input  logic [7:0]            beat_present,
  input  logic                  beat_sop,
  input  logic                  beat_eop,
  input  logic [11:0]           beat_ctx,
  input  logic                  table_write,

  output logic                  cand_valid,
  output logic [8*GROUPS-1:0]   cand_vector,
  output logic [7:0]            cand_window_any,
  output logic [63:0]           cand_bytes,
  output logic [7:0]            cand_present,
  output logic                  cand_sop,
  output logic                  cand_eop,
  output logic [11:0]           cand_ctx,
  output logic                  busy
);

  logic [GROUPS-1:0] lane_pass [8][8];
  logic [7:0][GROUPS-1:0] low_current;
  logic [3:0][GROUPS-1:0] high_current;
  logic [2:0][GROUPS-1:0] low_next;
  logic [6:0][GROUPS-1:0] high_next;
  logic [7:0][GROUPS-1:0] low_current_q;
  logic [3:0][GROUPS-1:0] high_current_q;
  logic [2:0][GROUPS-1:0] low_next_q;
  logic [6:0][GROUPS-1:0] high_next_q;
  logic [GROUPS-1:0] carry [7];
  logic [GROUPS-1:0] window [8];
  logic [1:0]        valid;
  logic              partial_clk;
  logic              carry_clk;
  logic              cand_clk;
  logic [63:0]       partial_bytes;
  logic [7:0]        partial_present;
  logic              partial_sop;
  logic              partial_eop;
  logic [11:0]       partial_ctx;

  // Pass absent lanes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int p = 0; p < 8; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          lane_pass[lane][p][g] = lane_rows[lane*8*GROUPS+g*8+p] | ~beat_present[lane];
        end
      end
    end
  end

  // Combine lanes within each half row
  // Lane i is position 7-j+i of window j in its own beat and position i-j-1 of window j in the next beat.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_current[j] = {GROUPS{j >= 4 || beat_present[j]}};
      for (int lane = 0; lane < 4; lane++) begin
        if (lane <= j) begin
          low_current[j] &= lane_pass[lane][7-j+lane];
        end
      end
    end
    for (int j = 4; j < 8; j++) begin
      high_current[j-4] = {GROUPS{beat_present[j]}};
      for (int lane = 4; lane < 8; lane++) begin
        if (lane <= j) begin
          high_current[j-4] &= lane_pass[lane][7-j+lane];
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      low_next[j] = '1;
      for (int lane = 1; lane < 4; lane++) begin
        if (lane > j) begin
          low_next[j] &= lane_pass[lane][lane-j-1];
        end
      end
    end
    for (int j = 0; j < 7; j++) begin
      high_next[j] = '1;
      for (int lane = 4; lane < 8; lane++) begin
        if (lane > j) begin
          high_next[j] &= lane_pass[lane][lane-j-1];
        end
      end
    end
  end

  // Register half-row partials
  spf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low_current_q <= low_current;
    high_current_q <= high_current;
    low_next_q <= low_next;
    high_next_q <= high_next;
    partial_bytes <= beat_bytes;
    partial_present <= beat_present;
    partial_sop <= beat_sop;
    partial_eop <= beat_eop;
    partial_ctx <= beat_ctx;
  end

  // Join the halves and the previous beat
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window[j] = low_current_q[j];
      if (j >= 4) begin
        window[j] &= high_current_q[j-4];
      end
      if (j < 7) begin
        window[j] &= carry[j] | {GROUPS{partial_sop}};
      end
    end
  end

  // Hold the previous beat's carry
  // A table write sets the carry to all ones, so rows loaded inside an open unit only add candidates.
  spf_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (valid[0] | table_write),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    for (int j = 0; j < 7; j++) begin
      if (table_write) begin
        carry[j] <= '1;
      end else if (j < 3) begin
        carry[j] <= low_next_q[j] & high_next_q[j];
      end else begin
        carry[j] <= high_next_q[j];
      end
    end
  end

  // Register candidates
  spf_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    for (int j = 0; j < 8; j++) begin
      cand_vector[j*GROUPS +: GROUPS] <= window[j];
      cand_window_any[j] <= |window[j];
    end
    cand_bytes <= partial_bytes;
    cand_present <= partial_present;
    cand_sop <= partial_sop;
    cand_eop <= partial_eop;
    cand_ctx <= partial_ctx;
  end

  // Advance valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], beat_valid};
    end
  end

  assign cand_valid = valid[1];
  assign busy = |valid;

endmodule
