// Core-side registers and row commands

module spf_regs #(
  parameter GROUPS = 32
) (
  input                clk,
  input                rst_n,
  input                request,
  input                held_we,
  input        [7:0]   held_addr,
  input        [31:0]  held_wdata,
  output logic         acknowledge,
  output logic [31:0]  core_rdata,
  output logic         enable,
  input                idle,
  input                protocol_error,
  input                count_valid,
  input        [8:0]   count_value,
  input                count_sop,
  input                count_eop,
  input        [11:0]  count_ctx,
  output logic         cmd_valid,
  output       [1:0]   cmd_op,
  output       [2:0]   cmd_select,
  output       [7:0]   cmd_row,
  output logic         staging_write,
  output       [2:0]   staging_index,
  output       [31:0]  staging_data,
  output       [10*8-1:0] read_select,
  // ROW_DATA reads back lane 0 and bank 0, which hold every staging word between them
  /* verilator lint_off UNUSEDSIGNAL */
  input        [8*32-1:0] lane_staging_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input        [8*32-1:0] lane_result_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input        [2*32-1:0] bank_staging_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input        [2*32-1:0] bank_result_word,
  output logic         table_write
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACCESS = 2'd1;
  localparam logic [1:0] STATE_ANSWER = 2'd2;

  // Acknowledge a row command only after every channel has captured its read and the staging lies two cycles past the write strobe
  localparam logic [3:0] COMMAND_LAST_STEP = 4'd9;
  localparam logic [3:0] ACCESS_LAST_STEP = 4'd2;

  logic        request_sync;
  logic [1:0]  state;
  logic [3:0]  step;
  logic        withdrawn;
  logic        finish;
  logic        take_access;
  logic        access_we;
  logic [31:0] access_wdata;
  logic [2:0]  write_index;
  logic [7:0]  channel_select [10];
  logic [7:0]  local_select;
  logic        data_from_bank;
  logic        data_from_lane;
  logic        is_row_cmd;
  logic        is_row_result;
  logic        command_table_write;
  logic        command_select_ok;
  logic [9:0]  command_read_channel;
  logic        write_now;
  logic        is_ctrl;
  logic        is_status;
  logic        is_flood_limit;
  logic        is_max;
  logic        is_row_data;
  logic        command_legal;
  logic        command_run;
  logic        command_refused;
  logic        settled;

  logic        flood_flag;
  logic        protocol_flag;
  logic        command_error;
  logic [31:0] flood_limit;
  logic [31:0] unit_count;
  logic [31:0] last_unit_count;
  logic [31:0] max_unit_count;
  logic [11:0] flood_context;
  logic        unit_open;
  logic        unit_saturated;
  logic [16:0] low_sum;
  logic [15:0] low_total;
  logic        low_carry;
  logic        stage_valid;
  logic        stage_sop;
  logic        stage_eop;
  logic [11:0] stage_ctx;
  logic [15:0] high_base;
  logic [16:0] high_sum;
  logic        saturated;
  logic [31:0] running;
  logic        update_valid;
  logic        update_sop;
  logic [31:0] update_count;
  logic [11:0] update_ctx;
  logic        flood_armed;
  logic        flood_set;
  logic        max_write;

  logic [9:0]  result_source;
  logic [31:0] local_word;
  logic [31:0] result_select;
  logic [31:0] read_local;
  logic [31:0] read_staging;
  logic [31:0] read_result;
  logic        result_held;

  // Synchronize the request
  spf_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Run the handshake
  // An access whose request fell meanwhile was cut by a port reset, so it completes without acknowledge.
  assign finish = state == STATE_ACCESS && step == (access_we && is_row_cmd ? COMMAND_LAST_STEP : ACCESS_LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 4'd0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_sync) begin
            state <= STATE_ACCESS;
            step <= 4'd0;
            withdrawn <= 1'b0;
          end
        end
        STATE_ACCESS: begin
          step <= step + 4'd1;
          if (!request_sync)
            withdrawn <= 1'b1;
          if (finish) begin
            if (request_sync && !withdrawn) begin
              state <= STATE_ANSWER;
              acknowledge <= 1'b1;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the held access and decode it
  // Every select is decoded here from the held fields, so that the word index and the wide staging bus, which run out to every macro channel, feed no local logic.
  assign take_access = state == STATE_IDLE && request_sync;

  always_ff @(posedge clk) begin
    if (take_access) begin
      access_we <= held_we;
      access_wdata <= held_wdata;
      for (int a = 0; a < 8; a++) begin
        local_select[a] <= held_addr == 8'(a);
      end
      data_from_bank <= held_addr[7:2] == 6'b000100;
      data_from_lane <= held_addr[7:2] == 6'b000101;
      is_row_cmd <= held_addr == 8'h08;
      is_row_result <= held_addr[7:3] == 5'b00011;
      command_table_write <= held_wdata[13:12] == 2'd0;
      command_select_ok <= !held_wdata[13] || held_wdata[10:9] == 2'd0;
      for (int lane = 0; lane < 8; lane++) begin
        command_read_channel[lane] <= held_wdata[13:12] == 2'd1 && held_wdata[10:8] == 3'(lane);
      end
      for (int bank = 0; bank < 2; bank++) begin
        command_read_channel[8 + bank] <= held_wdata[13:12] == 2'd3 && held_wdata[10:8] == 3'(bank);
      end
    end
  end

  // Load the word index for writes
  always_ff @(posedge clk) begin
    if (take_access && held_we)
      write_index <= held_addr[2:0];
  end

  // Load a one-hot word select for each macro channel
  // Each lane and bank takes its own copy, loaded only by a read that it answers, so every copy is placed beside its channel and no select net crosses the die. One-hot keeps each bit's fanout to the words of one channel.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (take_access && !held_we && (held_addr[7:3] == 5'b00011 && result_source[lane] || lane == 0 && held_addr[7:2] == 6'b000101))
        channel_select[lane] <= 8'b1 << held_addr[2:0];
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (take_access && !held_we && (held_addr[7:3] == 5'b00011 && result_source[8 + bank] || bank == 0 && held_addr[7:2] == 6'b000100))
        channel_select[8 + bank] <= 8'b1 << held_addr[2:0];
    end
  end

  assign is_ctrl = local_select[1];
  assign is_status = local_select[2];
  assign is_flood_limit = local_select[3];
  assign is_max = local_select[6];
  assign is_row_data = data_from_bank || data_from_lane;

  assign write_now = state == STATE_ACCESS && step == 4'd0 && access_we;

  // Check the row command
  assign command_legal = !enable && settled && command_select_ok;
  assign command_run = write_now && is_row_cmd && command_legal;
  assign command_refused = write_now && is_row_cmd && !command_legal;

  assign cmd_row = access_wdata[7:0];
  assign cmd_select = access_wdata[10:8];
  assign cmd_op = access_wdata[13:12];
  assign staging_index = write_index;
  assign staging_data = access_wdata;
  for (genvar channel = 0; channel < 10; channel++) begin : indexes
    assign read_select[channel*8 +: 8] = channel_select[channel];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      table_write <= 1'b0;
      staging_write <= 1'b0;
    end else begin
      cmd_valid <= command_run;
      table_write <= command_run && command_table_write;
      staging_write <= write_now && is_row_data;
    end
  end

  // Remember the channel of the last read
  always_ff @(posedge clk) begin
    if (command_run && command_read_channel != 10'd0)
      result_source <= command_read_channel;
  end

  // Hold ROW_RESULT from a read command until ENABLE is set or another row command runs
  // Scanning reloads the capture registers that ROW_RESULT reads, so outside this window ROW_RESULT reads 0 instead of rows chosen by payload bytes.
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_held <= 1'b0;
    else if (command_run)
      result_held <= command_read_channel != 10'd0;
    else if (write_now && is_ctrl && access_wdata[0])
      result_held <= 1'b0;
  end

  // Write control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      flood_limit <= 32'hFFFF_FFFF;
      flood_flag <= 1'b0;
      protocol_flag <= 1'b0;
      command_error <= 1'b0;
    end else begin
      if (write_now && is_ctrl)
        enable <= access_wdata[0];
      if (write_now && is_flood_limit)
        flood_limit <= access_wdata;
      flood_flag <= flood_set || (flood_flag && !(write_now && is_status && access_wdata[1]));
      protocol_flag <= protocol_error || (protocol_flag && !(write_now && is_status && access_wdata[2]));
      command_error <= command_refused || (command_error && !(write_now && is_status && access_wdata[3]));
    end
  end

  // Add the beat's candidates to the low half
  // The count is added in two halves on successive cycles to keep each carry chain short, and STATUS.IDLE waits for the second half.
  assign low_sum = {1'b0, count_sop ? 16'd0 : low_total} + 17'(count_value);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_total <= 16'd0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= count_valid;
      if (count_valid)
        low_total <= low_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      low_carry <= low_sum[16];
      stage_sop <= count_sop;
      stage_eop <= count_eop;
      stage_ctx <= count_ctx;
    end
  end

  // Carry into the high half and saturate
  assign high_base = stage_sop ? 16'd0 : unit_count[31:16];
  assign high_sum = {1'b0, high_base} + 17'(low_carry);
  assign saturated = high_sum[16] || (!stage_sop && unit_saturated);
  assign running = saturated ? 32'hFFFF_FFFF : {high_sum[15:0], low_total};

  // Count the beat into its unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_open <= 1'b0;
      unit_saturated <= 1'b0;
      unit_count <= 32'd0;
      last_unit_count <= 32'd0;
      update_valid <= 1'b0;
    end else begin
      update_valid <= stage_valid;
      if (stage_valid) begin
        unit_saturated <= saturated && !stage_eop;
        if (stage_eop) begin
          unit_open <= 1'b0;
          unit_count <= 32'd0;
          last_unit_count <= running;
        end else begin
          unit_open <= 1'b1;
          unit_count <= running;
          if (stage_sop && unit_open)
            last_unit_count <= unit_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      update_sop <= stage_sop;
      update_count <= running;
      update_ctx <= stage_ctx;
    end
  end

  // Update maximum and flood
  assign flood_set = update_valid && (update_sop || flood_armed) && update_count > flood_limit;
  assign max_write = write_now && is_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_unit_count <= 32'd0;
      flood_armed <= 1'b0;
      flood_context <= 12'd0;
    end else begin
      if (max_write)
        max_unit_count <= access_wdata;
      else if (update_valid && update_count > max_unit_count)
        max_unit_count <= update_count;
      if (flood_set) begin
        flood_armed <= 1'b0;
        flood_context <= update_ctx;
      end else if (update_valid && update_sop) begin
        flood_armed <= 1'b1;
      end
    end
  end

  // Report idle once the counts have settled
  always_ff @(posedge clk) begin
    if (!rst_n)
      settled <= 1'b0;
    else
      settled <= idle && !stage_valid && !update_valid;
  end

  // Select the read words
  always_comb begin
    local_word = {16'h5350, 8'h01, 8'(GROUPS)} & {32{local_select[0]}};
    local_word = local_word | ({31'd0, enable} & {32{local_select[1]}});
    local_word = local_word | ({28'd0, command_error, protocol_flag, flood_flag, settled} & {32{local_select[2]}});
    local_word = local_word | (flood_limit & {32{local_select[3]}});
    local_word = local_word | (unit_count & {32{local_select[4]}});
    local_word = local_word | (last_unit_count & {32{local_select[5]}});
    local_word = local_word | (max_unit_count & {32{local_select[6]}});
    local_word = local_word | ({20'd0, flood_context} & {32{local_select[7]}});
  end

  always_comb begin
    result_select = 32'd0;
    for (int lane = 0; lane < 8; lane++) begin
      result_select = result_select | (lane_result_word[32*lane +: 32] & {32{result_source[lane]}});
    end
    for (int bank = 0; bank < 2; bank++) begin
      result_select = result_select | (bank_result_word[32*bank +: 32] & {32{result_source[8 + bank]}});
    end
  end

  // Register the read words every cycle
  // Each channel registers its word beside it, so the path here is the wire back from the channel and this select, and the capture needs no enable.
  always_ff @(posedge clk) begin
    read_local <= local_word;
    read_staging <= (lane_staging_word[31:0] & {32{data_from_lane}}) | (bank_staging_word[31:0] & {32{data_from_bank}});
    read_result <= result_select;
  end

  // Hold the answer
  always_ff @(posedge clk) begin
    if (state == STATE_ACCESS && step == ACCESS_LAST_STEP) begin
      if (access_we)
        core_rdata <= 32'd0;
      else if (is_row_data)
        core_rdata <= read_staging;
      else if (is_row_result)
        core_rdata <= read_result & {32{result_held}};
      else
        core_rdata <= read_local;
    end
  end

endmodule
