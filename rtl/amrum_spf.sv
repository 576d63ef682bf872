// Amrum-SPF signature prefilter engine
module amrum_spf #(
  parameter int GROUPS = 32
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_be,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [11:0] in_ctx,

  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [63:0] hit_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic reg_rst_n;

  spf_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  spf_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_n)
  );

  // Stream input
  logic        in_ready_q;
  logic        in_ready_core;
  logic        beat_take;
  logic        protocol_error;
  logic [7:0]  lane_read;
  logic [63:0] lane_bytes;
  logic        capture_valid;
  logic [63:0] capture_bytes;
  logic [7:0]  capture_present;
  logic        capture_sop;
  logic        capture_eop;
  logic [11:0] capture_ctx;
  logic        stream_busy;

  // Gate in_ready for the pin and for the stream stage apart, both with the core reset
  // rst_core_n has one synchronizer, so the pin and the logic behind it go into and out of reset at the same edge, whatever the phase of the pin. The stream stage takes its own gate, so the pin is driven by nothing else.
  assign in_ready = in_ready_q & core_rst_n;
  assign in_ready_core = in_ready_q & core_rst_n;

  spf_stream_in u_stream_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready_core),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_ctx         (in_ctx),
    .beat_take      (beat_take),
    .protocol_error (protocol_error),
    .lane_read      (lane_read),
    .lane_bytes     (lane_bytes),
    .beat_valid     (capture_valid),
    .beat_bytes     (capture_bytes),
    .beat_present   (capture_present),
    .beat_sop       (capture_sop),
    .beat_eop       (capture_eop),
    .beat_ctx       (capture_ctx),
    .busy           (stream_busy)
  );

  // Row command bus
  logic          cmd_valid;
  logic [1:0]    cmd_op;
  logic [2:0]    cmd_select;
  logic [7:0]    cmd_row;
  logic          staging_write;
  logic [2:0]    staging_index;
  logic [31:0]   staging_data;
  logic [79:0]   read_select;
  logic          table_write;
  logic [255:0]  lane_staging_word;
  logic [255:0]  lane_result_word;
  logic [63:0]   bank_staging_word;
  logic [63:0]   bank_result_word;

  // Table lanes
  logic [64*GROUPS-1:0] lane_rows;
  logic [7:0]           lane_busy;

  for (genvar lane = 0; lane < 8; lane++) begin : u_lane
    logic                ram_ce;
    logic                ram_we;
    logic [7:0]          ram_addr;
    logic [8*GROUPS-1:0] ram_wd;
    logic [8*GROUPS-1:0] ram_rd;

    spf_table_lane #(
      .GROUPS (GROUPS),
      .LANE   (lane)
    ) u_ctrl (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .lane_read     (lane_read[lane]),
      .lane_byte     (lane_bytes[lane*8 +: 8]),
      .cmd_valid     (cmd_valid),
      .cmd_op        (cmd_op),
      .cmd_select    (cmd_select),
      .cmd_row       (cmd_row),
      .staging_write (staging_write),
      .staging_index (staging_index),
      .staging_data  (staging_data),
      .read_select   (read_select[lane*8 +: 8]),
      .staging_word  (lane_staging_word[lane*32 +: 32]),
      .result_word   (lane_result_word[lane*32 +: 32]),
      .busy          (lane_busy[lane]),
      .ram_ce        (ram_ce),
      .ram_we        (ram_we),
      .ram_addr      (ram_addr),
      .ram_wd        (ram_wd),
      .ram_rd        (ram_rd),
      .row           (lane_rows[lane*8*GROUPS +: 8*GROUPS])
    );

    spf_table_ram #(
      .GROUPS (GROUPS)
    ) u_ram (
      .clk  (clk_core),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wd   (ram_wd),
      .rd   (ram_rd)
    );
  end

  // Window network
  logic                cand_beat_valid;
  logic [8*GROUPS-1:0] cand_beat_vector;
  logic [7:0]          cand_beat_window_any;
  logic [63:0]         cand_beat_bytes;
  logic [7:0]          cand_beat_present;
  logic                cand_beat_sop;
  logic                cand_beat_eop;
  logic [11:0]         cand_beat_ctx;
  logic                window_busy;

  spf_window_and #(
    .GROUPS (GROUPS)
  ) u_window_and (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_rows       (lane_rows),
    .beat_valid      (capture_valid),
    .beat_bytes      (capture_bytes),
    .beat_present    (capture_present),
    .beat_sop        (capture_sop),
    .beat_eop        (capture_eop),
    .beat_ctx        (capture_ctx),
    .table_write     (table_write),
    .cand_valid      (cand_beat_valid),
    .cand_vector     (cand_beat_vector),
    .cand_window_any (cand_beat_window_any),
    .cand_bytes      (cand_beat_bytes),
    .cand_present    (cand_beat_present),
    .cand_sop        (cand_beat_sop),
    .cand_eop        (cand_beat_eop),
    .cand_ctx        (cand_beat_ctx),
    .busy            (window_busy)
  );

  // Candidate queue
  logic                enable;
  logic                count_valid;
  logic [8:0]          count_value;
  logic                count_sop;
  logic                count_eop;
  logic [11:0]         count_ctx;
  logic                head_valid;
  logic [8*GROUPS-1:0] head_vector;
  logic [7:0]          head_window_any;
  logic [63:0]         head_bytes;
  logic [7:0]          head_present;
  logic [55:0]         head_previous_bytes;
  logic [6:0]          head_previous_present;
  logic [11:0]         head_ctx;
  logic [28:0]         head_beat;
  logic                head_take;
  logic                queue_busy;

  spf_cand_queue #(
    .GROUPS (GROUPS)
  ) u_cand_queue (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .enable                (enable),
    .beat_take             (beat_take),
    .in_ready              (in_ready_q),
    .beat_valid            (cand_beat_valid),
    .beat_vector           (cand_beat_vector),
    .beat_window_any       (cand_beat_window_any),
    .beat_bytes            (cand_beat_bytes),
    .beat_present          (cand_beat_present),
    .beat_sop              (cand_beat_sop),
    .beat_eop              (cand_beat_eop),
    .beat_ctx              (cand_beat_ctx),
    .count_valid           (count_valid),
    .count_value           (count_value),
    .count_sop             (count_sop),
    .count_eop             (count_eop),
    .count_ctx             (count_ctx),
    .head_valid            (head_valid),
    .head_vector           (head_vector),
    .head_window_any       (head_window_any),
    .head_bytes            (head_bytes),
    .head_present          (head_present),
    .head_previous_bytes   (head_previous_bytes),
    .head_previous_present (head_previous_present),
    .head_ctx              (head_ctx),
    .head_beat             (head_beat),
    .head_take             (head_take),
    .busy                  (queue_busy)
  );

  // Extractor
  logic        cand_valid;
  logic        cand_ready;
  logic [2:0]  cand_window;
  logic [4:0]  cand_group;
  logic [63:0] cand_bytes;
  logic [7:0]  cand_present;
  logic [11:0] cand_ctx;
  logic [31:0] cand_offset;
  logic        extractor_busy;

  spf_extractor #(
    .GROUPS (GROUPS)
  ) u_extractor (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_vector           (head_vector),
    .head_window_any       (head_window_any),
    .head_bytes            (head_bytes),
    .head_present          (head_present),
    .head_previous_bytes   (head_previous_bytes),
    .head_previous_present (head_previous_present),
    .head_ctx              (head_ctx),
    .head_beat             (head_beat),
    .head_take             (head_take),
    .cand_valid            (cand_valid),
    .cand_ready            (cand_ready),
    .cand_window           (cand_window),
    .cand_group            (cand_group),
    .cand_bytes            (cand_bytes),
    .cand_present          (cand_present),
    .cand_ctx              (cand_ctx),
    .cand_offset           (cand_offset),
    .busy                  (extractor_busy)
  );

  // Verify engines
  logic         issue_ok;
  logic [1:0]   engine_ready;
  logic [1:0]   pair_issue;
  logic [1:0]   result_valid;
  logic [1:0]   result_hit;
  logic [127:0] result_record;
  logic [1:0]   verify_busy;

  assign cand_ready = engine_ready[0];

  for (genvar bank = 0; bank < 2; bank++) begin : u_verify
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wd;
    logic [127:0] ram_rd;

    spf_verify #(
      .BANK (bank)
    ) u_engine (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .cand_valid    (cand_valid),
      .cand_ready    (engine_ready[bank]),
      .cand_window   (cand_window),
      .cand_group    (cand_group),
      .cand_bytes    (cand_bytes),
      .cand_present  (cand_present),
      .cand_ctx      (cand_ctx),
      .cand_offset   (cand_offset),
      .issue_ok      (issue_ok),
      .pair_issue    (pair_issue[bank]),
      .result_valid  (result_valid[bank]),
      .result_hit    (result_hit[bank]),
      .result_record (result_record[bank*64 +: 64]),
      .cmd_valid     (cmd_valid),
      .cmd_op        (cmd_op),
      .cmd_select    (cmd_select),
      .cmd_row       (cmd_row),
      .staging_write (staging_write),
      .staging_index (staging_index),
      .staging_data  (staging_data),
      .read_select   (read_select[(8 + bank)*8 +: 8]),
      .staging_word  (bank_staging_word[bank*32 +: 32]),
      .result_word   (bank_result_word[bank*32 +: 32]),
      .busy          (verify_busy[bank]),
      .ram_ce        (ram_ce),
      .ram_we        (ram_we),
      .ram_addr      (ram_addr),
      .ram_wd        (ram_wd),
      .ram_rd        (ram_rd),
      .scan_en       (scan_en)
    );

    spf_frag_ram u_ram (
      .clk  (clk_core),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wd   (ram_wd),
      .rd   (ram_rd)
    );
  end

  // Check engine lockstep
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (engine_ready[1] == engine_ready[0] && pair_issue[1] == pair_issue[0] && result_valid[1] == result_valid[0]) else $error("verify engines out of lockstep");
    end
  end

  // Hit queue
  logic hit_valid_q;
  logic hit_busy;

  // Gate hit_valid with the core reset, which also resets the hit queue at the same edge
  assign hit_valid = hit_valid_q & core_rst_n;

  spf_hit_queue u_hit_queue (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .pair_issue   (pair_issue[0]),
    .issue_ok     (issue_ok),
    .result_valid (result_valid[0]),
    .bank0_hit    (result_hit[0]),
    .bank0_record (result_record[63:0]),
    .bank1_hit    (result_hit[1]),
    .bank1_record (result_record[127:64]),
    .hit_valid    (hit_valid_q),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .busy         (hit_busy),
    .scan_en      (scan_en)
  );

  // Idle when no beat, command, candidate or record is inside
  logic idle;

  assign idle = ~(stream_busy | window_busy | queue_busy | extractor_busy | (|lane_busy) | (|verify_busy) | hit_busy);

  // Core registers
  logic        request;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;

  spf_regs #(
    .GROUPS (GROUPS)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .request           (request),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .core_rdata        (core_rdata),
    .enable            (enable),
    .idle              (idle),
    .protocol_error    (protocol_error),
    .count_valid       (count_valid),
    .count_value       (count_value),
    .count_sop         (count_sop),
    .count_eop         (count_eop),
    .count_ctx         (count_ctx),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_select        (cmd_select),
    .cmd_row           (cmd_row),
    .staging_write     (staging_write),
    .staging_index     (staging_index),
    .staging_data      (staging_data),
    .read_select       (read_select),
    .lane_staging_word (lane_staging_word),
    .lane_result_word  (lane_result_word),
    .bank_staging_word (bank_staging_word),
    .bank_result_word  (bank_result_word),
    .table_write       (table_write)
  );

  // Register port
  logic reg_ack_q;

  assign reg_ack = reg_ack_q & reg_rst_n;

  spf_reg_port u_reg_port (
    .clk         (clk_reg),
    .rst_n       (reg_rst_n),
    .core_rst_n  (core_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack_q),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .core_rdata  (core_rdata)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
