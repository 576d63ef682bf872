// Hit record queue

module spf_hit_queue (
  input         clk,
  input         rst_n,
  input         pair_issue,
  output        issue_ok,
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
  logic [4:0]       read_pointer;
  logic [4:0]       read_following;
  logic [4:0]       count;
  logic [4:0]       reserved;
  logic             offered;
  logic             write_first;
  logic             write_second;
  logic [1:0]       writes;
  logic [63:0]      first_record;
  logic             stored;
  logic             take_ready;
  logic             take_waiting;
  logic             pop;
  logic [4:0]       count_kept;
  logic [5:0]       reserved_base;
  logic [4:0]       reserved_kept;
  logic             room_kept;
  logic             room_freed;
  logic             hit_ready_last;
  logic             read_undecided;
  logic             read_missed;
  logic [4:0]       read_if_ready;
  logic [4:0]       read_if_waiting;
  logic [4:0]       count_if_ready;
  logic [4:0]       reserved_if_ready;
  logic             issue_if_ready;
  logic             issue_if_waiting;
  logic [63:0]      head;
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

  // Advance the write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else begin
      if (write_second)
        write_slot <= {write_slot[DEPTH-3:0], write_slot[DEPTH-1:DEPTH-2]};
      else if (write_first)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // Follow the outcome that hit_ready chose
  // hit_ready arrives late in the cycle, so the read state is registered as if hit_ready were high, and hit_ready_last corrects it in the next cycle. Only hit_ready_last, the offered bits and the output clock gate see hit_ready itself.
  assign read_missed = read_undecided && !hit_ready_last;
  assign read_pointer = hit_ready_last ? read_if_ready : read_if_waiting;
  assign count = count_if_ready + {4'd0, read_missed};
  assign reserved = reserved_if_ready + {4'd0, read_missed};
  assign issue_ok = hit_ready_last ? issue_if_ready : issue_if_waiting;

  // Decide the read for both values of hit_ready
  assign stored = count_if_ready != 5'd0 || read_missed;
  assign take_ready = stored;
  assign take_waiting = stored && !offered;
  assign pop = hit_ready ? take_ready : take_waiting;

  // Prepare the read pointer
  assign read_following = read_pointer == 5'(DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;

  // Prepare the stored and promised counts
  assign count_kept = count + {3'd0, writes};

  // Prepare the issue credit for both values of pair_issue
  // pair_issue comes back from the verify engines late in the cycle, so it only picks between results formed without it.
  assign reserved_base = {1'b0, reserved} - (result_valid ? 6'd2 : 6'd0) + {4'd0, writes};
  assign room_kept = pair_issue ? reserved_base <= 6'(DEPTH - 4) : reserved_base <= 6'(DEPTH - 2);
  assign room_freed = pair_issue ? reserved_base <= 6'(DEPTH - 3) : reserved_base <= 6'(DEPTH - 1);
  assign reserved_kept = reserved_base[4:0] - {4'd0, take_ready};

  // Register the read as if hit_ready were high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready_last <= 1'b0;
      read_undecided <= 1'b0;
      read_if_ready <= 5'd0;
      read_if_waiting <= 5'd0;
      count_if_ready <= 5'd0;
      reserved_if_ready <= 5'd0;
      issue_if_ready <= 1'b1;
      issue_if_waiting <= 1'b1;
    end else begin
      hit_ready_last <= hit_ready;
      read_undecided <= take_ready && !take_waiting;
      read_if_ready <= take_ready ? read_following : read_pointer;
      read_if_waiting <= take_waiting ? read_following : read_pointer;
      count_if_ready <= count_kept - {4'd0, take_ready};
      reserved_if_ready <= pair_issue ? reserved_kept + 5'd2 : reserved_kept;
      issue_if_ready <= take_ready ? room_freed : room_kept;
      issue_if_waiting <= take_waiting ? room_freed : room_kept;
    end
  end

  // Read the head into the output register
  always_comb begin
    head = 64'd0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {64{read_pointer == 5'(e)}});
    end
  end

  // Load the head when the output register moves on
  // A plain enable is used because pop follows hit_ready, which arrives late, and a clock gate's
  // enable must settle before the gate's own clock edge, which comes ahead of the flops' edge.
  always_ff @(posedge clk) begin
    if (pop) begin
      output_data <= head;
    end
  end

  // Offer the record
  // hit_valid keeps a twin for the logic inside, so the port register drives only the reset gate in front of the pin. Each copy holds through its own output, which keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      hit_valid <= stored || (hit_valid && !hit_ready);
      offered <= stored || (offered && !hit_ready);
    end
  end

  assign hit_data = output_data;
  assign busy = stored || offered;

  // Check the credit
  always @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count) + 32'(writes) <= DEPTH) else $error("hit queue overflow");
      assert (!(pop && count == 5'd0)) else $error("hit queue underflow");
      assert (!(pair_issue && !issue_ok)) else $error("row pair issued without hit queue credit");
      assert (!(result_valid && reserved < count + 5'd2)) else $error("verify result without an issued row pair");
      assert (hit_valid == offered) else $error("hit_valid and its twin differ");
    end
  end

endmodule
