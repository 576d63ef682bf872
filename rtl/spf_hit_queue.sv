// Hit record queue

module spf_hit_queue (
  input         clk,
  input         rst_n,
  input         pair_issue,
  output logic  issue_ok,
  input         result_valid,
  input         bank0_hit,
  input  [63:0] bank0_record,
  input         bank1_hit,
  input  [63:0] bank1_record,
  output logic  hit_valid,
  input         hit_ready,
  output [63:0] hit_data,
  output        busy,
  input         scan_en
);

  // Two entries for the issuing pair and each of four in flight, nine for a candidate whose sixteen rows all hit while seven drain
  localparam DEPTH = 2 * (1 + 4) + 9;

  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [4:0]       count;
  logic [4:0]       reserved;
  logic             write_first;
  logic             write_second;
  logic [1:0]       writes;
  logic [63:0]      first_record;
  logic             pop;
  logic [5:0]       reserved_after;
  logic             room_kept;
  logic             room_freed;
  logic [63:0]      head;
  logic             output_clk;
  logic [63:0]      output_data;

  // Write up to two records, bank 0 first
  assign write_first = result_valid && (bank0_hit || bank1_hit);
  assign write_second = result_valid && bank0_hit && bank1_hit;
  assign writes = {1'b0, write_first} + {1'b0, write_second};
  assign first_record = bank0_hit ? bank0_record : bank1_record;

  for (genvar e = 0; e < DEPTH; e++) begin : entries
    localparam PREVIOUS = (e + DEPTH - 1) % DEPTH;
    logic        load_first;
    logic        load_second;
    logic        entry_clk;
    logic [63:0] value;

    assign load_first = write_first && write_slot[e];
    assign load_second = write_second && write_slot[PREVIOUS];

    spf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first || load_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load_first ? first_record : bank1_record;
    end

    assign entry[e] = value;
  end

  // Advance the one-hot pointers
  assign pop = count != 5'd0 && (!hit_valid || hit_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
    end else begin
      if (write_second)
        write_slot <= {write_slot[DEPTH-3:0], write_slot[DEPTH-1:DEPTH-2]};
      else if (write_first)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  // Count stored and promised entries
  // Both credit outcomes are formed ahead of the read, so the late hit_ready only selects one.
  assign reserved_after = {1'b0, reserved} + (pair_issue ? 6'd2 : 6'd0) - (result_valid ? 6'd2 : 6'd0) + {4'd0, writes};
  assign room_kept = reserved_after + 6'd2 <= 6'(DEPTH);
  assign room_freed = reserved_after + 6'd1 <= 6'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      reserved <= 5'd0;
      issue_ok <= 1'b1;
    end else begin
      count <= count + {3'd0, writes} - {4'd0, pop};
      reserved <= reserved_after[4:0] - {4'd0, pop};
      issue_ok <= pop ? room_freed : room_kept;
    end
  end

  // Read the head into the output register
  always_comb begin
    head = 64'd0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {64{read_slot[e]}});
    end
  end

  spf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_valid <= 1'b0;
    else if (pop)
      hit_valid <= 1'b1;
    else if (hit_ready)
      hit_valid <= 1'b0;
  end

  assign hit_data = output_data;
  assign busy = count != 5'd0 || hit_valid;

  // Check the credit
  always @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count) + 32'(writes) <= DEPTH) else $error("hit queue overflow");
      assert (!(pop && count == 5'd0)) else $error("hit queue underflow");
      assert (!(pair_issue && !issue_ok)) else $error("row pair issued without hit queue credit");
      assert (!(result_valid && reserved < count + 5'd2)) else $error("verify result without an issued row pair");
    end
  end

endmodule
