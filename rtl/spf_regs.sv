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
  output       [2:0]   read_index,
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
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        write_now;
  logic        is_ctrl;
  logic        is_status;
  logic        is_flood_limit;
  logic        is_max;
  logic        is_row_cmd;
  logic        is_row_data;
  logic        is_row_result;
  logic        command_legal;
  logic        command_run;
  logic        command_refused;

  logic        flood_flag;
  logic        protocol_flag;
  logic        command_error;
  logic [31:0] flood_limit;
  logic [31:0] unit_count;
  logic [31:0] last_unit_count;
  logic [31:0] max_unit_count;
  logic [11:0] flood_context;
  logic        unit_open;
  logic [32:0] sum;
  logic [31:0] running;
  logic        update_valid;
  logic        update_sop;
  logic [31:0] update_count;
  logic [11:0] update_ctx;
  logic        flood_armed;
  logic        flood_set;
  logic        max_write;

  logic [3:0]  result_source;
  logic [31:0] local_word;
  logic [31:0] result_select;
  logic [31:0] read_local;
  logic [31:0] read_staging;
  logic [31:0] read_result;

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

  // Take the held access
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_sync) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Decode the address
  assign is_ctrl = access_addr == 8'h01;
  assign is_status = access_addr == 8'h02;
  assign is_flood_limit = access_addr == 8'h03;
  assign is_max = access_addr == 8'h06;
  assign is_row_cmd = access_addr == 8'h08;
  assign is_row_data = access_addr[7:3] == 5'b00010;
  assign is_row_result = access_addr[7:3] == 5'b00011;

  assign write_now = state == STATE_ACCESS && step == 4'd0 && access_we;

  // Check the row command
  assign command_legal = !enable && idle && (!cmd_op[1] || cmd_select[2:1] == 2'd0);
  assign command_run = write_now && is_row_cmd && command_legal;
  assign command_refused = write_now && is_row_cmd && !command_legal;

  assign cmd_row = access_wdata[7:0];
  assign cmd_select = access_wdata[10:8];
  assign cmd_op = access_wdata[13:12];
  assign staging_index = access_addr[2:0];
  assign staging_data = access_wdata;
  assign read_index = access_addr[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      table_write <= 1'b0;
      staging_write <= 1'b0;
    end else begin
      cmd_valid <= command_run;
      table_write <= command_run && cmd_op == 2'd0;
      staging_write <= write_now && is_row_data;
    end
  end

  // Remember the channel of the last read
  always_ff @(posedge clk) begin
    if (command_run && cmd_op[0])
      result_source <= {cmd_op[1], cmd_select};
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

  // Count the beat's candidates into its unit
  assign sum = {1'b0, count_sop ? 32'd0 : unit_count} + 33'(count_value);
  assign running = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_open <= 1'b0;
      unit_count <= 32'd0;
      last_unit_count <= 32'd0;
      update_valid <= 1'b0;
    end else begin
      update_valid <= count_valid;
      if (count_valid) begin
        if (count_eop) begin
          unit_open <= 1'b0;
          unit_count <= 32'd0;
          last_unit_count <= running;
        end else begin
          unit_open <= 1'b1;
          unit_count <= running;
          if (count_sop && unit_open)
            last_unit_count <= unit_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      update_sop <= count_sop;
      update_count <= running;
      update_ctx <= count_ctx;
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

  // Select the read word
  always_comb begin
    case (access_addr)
      8'h00: local_word = {16'h5350, 8'h01, 8'(GROUPS)};
      8'h01: local_word = {31'd0, enable};
      8'h02: local_word = {28'd0, command_error, protocol_flag, flood_flag, idle};
      8'h03: local_word = flood_limit;
      8'h04: local_word = unit_count;
      8'h05: local_word = last_unit_count;
      8'h06: local_word = max_unit_count;
      8'h07: local_word = {20'd0, flood_context};
      default: local_word = 32'd0;
    endcase
  end

  always_comb begin
    if (result_source[3])
      result_select = bank_result_word[32*result_source[0] +: 32];
    else
      result_select = lane_result_word[32*result_source[2:0] +: 32];
  end

  // Register the read in two stages
  // The word bus settles for two cycles after read_index changes, because it runs out to every macro channel and back.
  always_ff @(posedge clk) begin
    if (state == STATE_ACCESS && step == 4'd1) begin
      read_local <= local_word;
      read_staging <= access_addr[2] ? lane_staging_word[31:0] : bank_staging_word[31:0];
      read_result <= result_select;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ACCESS && step == ACCESS_LAST_STEP) begin
      if (access_we)
        core_rdata <= 32'd0;
      else if (is_row_data)
        core_rdata <= read_staging;
      else if (is_row_result)
        core_rdata <= read_result;
      else
        core_rdata <= read_local;
    end
  end

endmodule
