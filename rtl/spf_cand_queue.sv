// Candidate queue, credits and counts
module spf_cand_queue #(
  parameter int GROUPS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                enable,
  input  logic                beat_take,
  output logic                in_ready,

  input  logic                beat_valid,
  input  logic [8*GROUPS-1:0] beat_vector,
  input  logic [7:0]          beat_window_any,
  input  logic [63:0]         beat_bytes,
  input  logic [7:0]          beat_present,
  input  logic                beat_sop,
  input  logic                beat_eop,
  input  logic [11:0]         beat_ctx,

  output logic                count_valid,
  output logic [8:0]          count_value,
  output logic                count_sop,
  output logic                count_eop,
  output logic [11:0]         count_ctx,

  output logic                head_valid,
  output logic [8*GROUPS-1:0] head_vector,
  output logic [7:0]          head_window_any,
  output logic [63:0]         head_bytes,
  output logic [7:0]          head_present,
  output logic [55:0]         head_previous_bytes,
  output logic [6:0]          head_previous_present,
  output logic [11:0]         head_ctx,
  output logic [28:0]         head_beat,
  input  logic                head_take,
  output logic                busy
);

  // Depth 9 = 6 beats from acceptance to queue write + 1 for the in_ready register + 2 entries of slack
  localparam int DEPTH = 9;
  localparam int CHUNKS = (GROUPS + 7) / 8;
  localparam int ENTRY_BITS = 8*GROUPS + 8 + 64 + 8 + 56 + 7 + 12 + 29;

  logic                beat_any;
  logic                beat_release;
  logic                pop_release;
  logic [3:0]          credits;
  logic [3:0]          credits_returned;
  logic [DEPTH-1:0]    write_slot;
  logic [DEPTH-1:0]    head_slot;
  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH-1:0]    entry_clk;
  logic                previous_clk;
  logic [55:0]         previous_bytes;
  logic [6:0]          previous_present;
  logic [28:0]         unit_beat;
  logic [28:0]         this_beat;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] entry_read [DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;

  logic [8*CHUNKS-1:0] padded_window [8];
  logic [3:0]          chunk_sum [8][CHUNKS];
  logic [5:0]          window_sum [8];
  logic [7:0]          half_sum [2];
  logic                chunk_clk;
  logic [3:0]          chunk_count [8][CHUNKS];
  logic [5:0]          window_count [8];
  logic [7:0]          half_count [2];
  logic [3:0]          count_stage;
  logic                chunk_sop;
  logic                chunk_eop;
  logic [11:0]         chunk_ctx;
  logic [2:0]          stage_sop;
  logic [2:0]          stage_eop;
  logic [2:0][11:0]    stage_ctx;

  // Return and spend credits
  // A beat without candidates returns its credit at the queue write, an entry returns it one cycle after the extractor takes it.
  assign beat_any = |beat_window_any;
  assign beat_release = beat_valid & ~beat_any;
  assign credits_returned = credits + 4'(beat_release) + 4'(pop_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(DEPTH);
      pop_release <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      credits <= credits_returned - 4'(beat_take);
      pop_release <= head_take;
      in_ready <= enable & (beat_take ? (credits_returned >= 4'd2) : (credits_returned >= 4'd1));
    end
  end

  // Keep the previous beat and beat number
  assign this_beat = beat_sop ? 29'd0 : unit_beat;

  spf_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_bytes <= beat_bytes[63:8];
    previous_present <= beat_present[7:1];
    unit_beat <= this_beat + 29'd1;
  end

  // Write a beat with candidates into the free slot
  assign write_entry = {beat_vector, beat_window_any, beat_bytes, beat_present, previous_bytes, beat_sop ? 7'd0 : previous_present, beat_ctx, this_beat};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ENTRY_BITS-1:0] entry;

    spf_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & beat_any & write_slot[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry <= write_entry;
    end

    assign entry_read[e] = entry & {ENTRY_BITS{head_slot[e]}};
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      head_slot <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (beat_valid && beat_any) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (head_take) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(head_slot & {DEPTH{head_take}})) | (write_slot & {DEPTH{beat_valid & beat_any}});
    end
  end

  // Check occupancy
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && beat_any && |(entry_valid & write_slot))) else $error("candidate queue overflow");
      assert (!(head_take && !head_valid)) else $error("candidate queue underflow");
    end
  end

  // Read the head entry
  // The one-hot head pointer comes straight from a register, so the read is a single AND-OR level.
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry |= entry_read[e];
    end
  end

  assign head_valid = |(entry_valid & head_slot);
  assign {head_vector, head_window_any, head_bytes, head_present, head_previous_bytes, head_previous_present, head_ctx, head_beat} = head_entry;

  // Count candidates per byte chunk
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      padded_window[j] = (8*CHUNKS)'(beat_vector[j*GROUPS +: GROUPS]);
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_sum[j][c] = '0;
        for (int b = 0; b < 8; b++) begin
          chunk_sum[j][c] += 4'(padded_window[j][c*8+b]);
        end
      end
    end
  end

  spf_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_count[j][c] <= chunk_sum[j][c];
      end
    end
    chunk_sop <= beat_sop;
    chunk_eop <= beat_eop;
    chunk_ctx <= beat_ctx;
  end

  // Sum chunks, windows and halves
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window_sum[j] = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        window_sum[j] += 6'(chunk_count[j][c]);
      end
    end
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = '0;
      for (int j = 0; j < 4; j++) begin
        half_sum[h] += 8'(window_count[h*4+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      window_count[j] <= window_sum[j];
    end
    for (int h = 0; h < 2; h++) begin
      half_count[h] <= half_sum[h];
    end
    count_value <= 9'(half_count[0]) + 9'(half_count[1]);
    stage_sop <= {stage_sop[1:0], chunk_sop};
    stage_eop <= {stage_eop[1:0], chunk_eop};
    stage_ctx <= {stage_ctx[1:0], chunk_ctx};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_stage <= '0;
    end else begin
      count_stage <= {count_stage[2:0], beat_valid};
    end
  end

  assign count_valid = count_stage[3];
  assign count_sop = stage_sop[2];
  assign count_eop = stage_eop[2];
  assign count_ctx = stage_ctx[2];

  assign busy = |entry_valid | |count_stage;

endmodule
