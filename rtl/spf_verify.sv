// Fragment verify engine

module spf_verify #(
  parameter BANK = 0
) (
  input                clk,
  input                rst_n,
  input                cand_valid,
  output               cand_ready,
  // The offset already names the window's last byte, so the window number is not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input        [2:0]   cand_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input        [4:0]   cand_group,
  input        [63:0]  cand_bytes,
  input        [7:0]   cand_present,
  input        [11:0]  cand_ctx,
  input        [31:0]  cand_offset,
  input                issue_ok,
  output               pair_issue,
  output logic         result_valid,
  output logic         result_hit,
  output logic [63:0]  result_record,
  input                cmd_valid,
  input        [1:0]   cmd_op,
  input        [2:0]   cmd_select,
  input        [7:0]   cmd_row,
  input                staging_write,
  input        [2:0]   staging_index,
  input        [31:0]  staging_data,
  // A bank has four words, so select bits 7..4 only leave the words at 0
  /* verilator lint_off UNUSEDSIGNAL */
  input        [7:0]   read_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  staging_word,
  output logic [31:0]  result_word,
  output               busy,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output       [127:0] ram_wd,
  input        [127:0] ram_rd,
  input                scan_en
);

  logic         candidate_valid;
  logic [2:0]   member;
  logic         last_member;
  logic         accept;
  logic         issue_clk;
  logic [4:0]   issue_group;
  logic [63:0]  issue_bytes;
  logic [7:0]   issue_present;
  logic [11:0]  issue_ctx;
  logic [31:0]  issue_offset;
  logic         command_here;
  logic         address_row;
  logic         address_first;
  logic         macro_read;
  logic         macro_row;
  logic         macro_first;
  logic         capture_clk;
  logic [127:0] capture;
  logic         capture_row;
  logic         compare_clk;
  logic [63:0]  compare_bytes;
  logic [7:0]   compare_present;
  logic [11:0]  compare_ctx;
  logic [31:0]  compare_offset;
  logic [7:0]   position_match;
  logic         row_hit;
  logic         record_clk;
  logic [31:0]  staging [4];
  logic         staging_load;

  // Walk the eight members of the held candidate
  assign last_member = member == 3'd7;
  assign pair_issue = candidate_valid && issue_ok;
  assign cand_ready = !candidate_valid || (pair_issue && last_member);
  assign accept = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      member <= 3'd0;
    end else begin
      if (accept)
        candidate_valid <= 1'b1;
      else if (pair_issue && last_member)
        candidate_valid <= 1'b0;
      if (pair_issue)
        member <= member + 3'd1;
    end
  end

  // Hold the candidate for issue
  spf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_group <= cand_group;
    issue_bytes <= cand_bytes;
    issue_present <= cand_present;
    issue_ctx <= cand_ctx;
    issue_offset <= cand_offset;
  end

  // Load the fragment address
  assign command_here = cmd_valid && cmd_op[1] && cmd_select == 3'(BANK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      address_row <= 1'b0;
    end else begin
      ram_ce <= pair_issue || command_here;
      ram_we <= command_here && !cmd_op[0];
      address_row <= pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (command_here)
      ram_addr <= cmd_row;
    else if (pair_issue)
      ram_addr <= {issue_group, member};
    address_first <= member == 3'd0;
  end

  // Track the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      macro_row <= 1'b0;
    end else begin
      macro_read <= ram_ce && !ram_we;
      macro_row <= address_row;
    end
  end

  always_ff @(posedge clk) begin
    macro_first <= address_first;
  end

  // Capture the row
  // Load only after a read, because the macro model drives rd_out unknown after an idle edge.
  spf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= ram_rd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_row <= 1'b0;
    else
      capture_row <= macro_row;
  end

  // Copy the candidate beside the first member's row
  // The issue copy may take the next candidate while the last members still compare.
  spf_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (macro_row && macro_first),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_bytes <= issue_bytes;
    compare_present <= issue_present;
    compare_ctx <= issue_ctx;
    compare_offset <= issue_offset;
  end

  // Compare prefix bytes under the mask
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      position_match[i] = !capture[64 + i] || (compare_present[i] && capture[8*i +: 8] == compare_bytes[8*i +: 8]);
    end
  end

  assign row_hit = capture[88] && &position_match;

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
    end else begin
      result_valid <= capture_row;
      result_hit <= capture_row && row_hit;
    end
  end

  spf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (capture_row),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    result_record <= {compare_ctx, capture[87:72], 4'd0, compare_offset};
  end

  // Load the write staging
  for (genvar w = 0; w < 4; w++) begin : staging_words
    logic        word_clk;
    logic [31:0] word;

    spf_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write && staging_index == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= staging_data;
    end

    assign staging[w] = word;
  end

  assign ram_wd = {staging[3], staging[2], staging[1], staging[0]};

  // Present words on the register bus
  // The words are registered beside the bank, so that the word select and the wires back to spf_regs each take a cycle of their own.
  logic [31:0] staging_pick;
  logic [31:0] result_pick;

  always_comb begin
    staging_pick = '0;
    result_pick = '0;
    for (int w = 0; w < 4; w++) begin
      staging_pick = staging_pick | (staging[w] & {32{read_select[w]}});
      result_pick = result_pick | (capture[32*w +: 32] & {32{read_select[w]}});
    end
  end

  always_ff @(posedge clk) begin
    staging_word <= staging_pick;
    result_word <= result_pick;
  end

  assign busy = candidate_valid || ram_ce || macro_read || capture_row || result_valid;

  // Check staging and commands
  // The staging to wd_in paths carry a two-cycle multicycle, so the staging must stay still for two cycles on each side of a write strobe.
  logic [2:0] load_history;
  logic       write_previous;

  assign staging_load = staging_write && !staging_index[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_history <= 3'd0;
      write_previous <= 1'b0;
    end else begin
      load_history <= {load_history[1:0], staging_load};
      write_previous <= ram_ce && ram_we;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ram_ce && ram_we && (staging_load || |load_history))) else $error("fragment staging changed less than two cycles before a write strobe");
      assert (!(staging_load && write_previous)) else $error("fragment staging changed less than two cycles after a write strobe");
      assert (!(command_here && busy)) else $error("fragment command while the verify engine is busy");
    end
  end

endmodule
