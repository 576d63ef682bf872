// Candidate extractor
module spf_extractor #(
  parameter int GROUPS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                head_valid,
  input  logic [8*GROUPS-1:0] head_vector,
  input  logic [7:0]          head_window_any,
  input  logic [63:0]         head_bytes,
  input  logic [7:0]          head_present,
  input  logic [55:0]         head_previous_bytes,
  input  logic [6:0]          head_previous_present,
  input  logic [11:0]         head_ctx,
  input  logic [28:0]         head_beat,
  output logic                head_take,

  output logic                cand_valid,
  input  logic                cand_ready,
  output logic [2:0]          cand_window,
  output logic [4:0]          cand_group,
  output logic [63:0]         cand_bytes,
  output logic [7:0]          cand_present,
  output logic [11:0]         cand_ctx,
  output logic [31:0]         cand_offset,
  output logic                busy
);

  logic [8*GROUPS-1:0] vector;
  logic [63:0]         bytes;
  logic [7:0]          present;
  logic [55:0]         previous_bytes;
  logic [6:0]          previous_present;
  logic [11:0]         ctx;
  logic [28:0]         beat;
  logic                entry_clk;

  logic [7:0]          windows_left;
  logic [7:0]          next_window;
  logic [2:0]          next_index;
  logic [GROUPS-1:0]   next_groups;
  logic [63:0]         next_bytes;
  logic [7:0]          next_present;
  logic                window_load;
  logic                window_clk;
  logic [2:0]          window;
  logic [63:0]         window_bytes;
  logic [7:0]          window_present;

  logic [GROUPS-1:0]   groups_left;
  logic [GROUPS-1:0]   lower_set;
  logic [4:0]          lowest_group;
  logic                groups_any;
  logic                pick;
  logic                cand_clk;

  // Take the head entry
  assign groups_any = |groups_left;
  assign head_take = head_valid & ~groups_any & ~(|windows_left);

  spf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    vector <= head_vector;
    bytes <= head_bytes;
    present <= head_present;
    previous_bytes <= head_previous_bytes;
    previous_present <= head_previous_present;
    ctx <= head_ctx;
    beat <= head_beat;
  end

  // Select the next window with candidates
  // Position p of window j is lane j-7+p of the beat, or lane j+1+p of the previous beat when that is negative.
  always_comb begin
    next_window = windows_left & ~(windows_left - 8'd1);
    next_index = '0;
    next_groups = '0;
    next_bytes = '0;
    next_present = '0;
    for (int j = 0; j < 8; j++) begin
      if (next_window[j]) begin
        next_index |= 3'(j);
        next_groups |= vector[j*GROUPS +: GROUPS];
      end
      for (int p = 0; p < 8; p++) begin
        if (p >= 7 - j) begin
          next_bytes[p*8 +: 8] |= bytes[(j-7+p)*8 +: 8] & {8{next_window[j]}};
          next_present[p] |= present[j-7+p] & next_window[j];
        end else begin
          next_bytes[p*8 +: 8] |= previous_bytes[(j+p)*8 +: 8] & {8{next_window[j]}};
          next_present[p] |= previous_present[j+p] & next_window[j];
        end
      end
    end
  end

  assign window_load = ~groups_any & (|windows_left);

  spf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= next_index;
    window_bytes <= next_bytes;
    window_present <= next_present;
  end

  // Find the lowest group left
  always_comb begin
    lower_set = '0;
    for (int g = 1; g < GROUPS; g++) begin
      lower_set[g] = |(groups_left & GROUPS'((64'd1 << g) - 64'd1));
    end
    lowest_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (groups_left[g] && !lower_set[g]) begin
        lowest_group |= 5'(g);
      end
    end
  end

  // Walk windows and groups
  assign pick = groups_any & (~cand_valid | cand_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_left <= '0;
      groups_left <= '0;
      cand_valid <= 1'b0;
    end else begin
      if (head_take) begin
        windows_left <= head_window_any;
      end else if (window_load) begin
        windows_left <= windows_left & ~next_window;
      end
      if (window_load) begin
        groups_left <= next_groups;
      end else if (pick) begin
        groups_left <= groups_left & lower_set;
      end
      if (pick) begin
        cand_valid <= 1'b1;
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
    end
  end

  // Offer the candidate
  spf_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_window <= window;
    cand_group <= lowest_group;
    cand_bytes <= window_bytes;
    cand_present <= window_present;
    cand_ctx <= ctx;
    cand_offset <= {beat, window};
  end

  assign busy = groups_any | (|windows_left) | cand_valid;

endmodule
