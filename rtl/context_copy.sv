// Context copy: runs one saved-store job at a time and answers the host commands.
// Jobs are tile reloads, frame loads, the frame-end save and single-array table reads and writes. A load
// or a save moves one saved-store row a cycle through three steps (issue, data register, write), so it
// takes a little over 256 cycles. Tile reloads go first, then the host command, and a frame command only
// becomes a job once both lanes are closed and empty.
module context_copy
  import cdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // host command, core half of the bridge
  input  logic         command_valid,
  input  logic [31:0]  command_word,
  input  logic [9:0]   command_array,
  input  logic [255:0] command_staging,
  output logic         command_done,
  output logic [1:0]   command_result,
  output logic [255:0] command_reply,
  output logic [8:0]   core_status,

  // counters
  input  logic [255:0] counter_values,
  output logic         counter_clear,
  output logic         frame_started,
  output logic         frame_ended,

  // lane control, index 0 for lane 0
  input  logic [1:0]   lane_open,
  input  logic [1:0]   lane_empty,
  input  logic [1:0]   reload_request,
  input  logic [1:0]   holds_update,
  input  logic [1:0]   protocol_error,
  output logic [1:0]   open_lane,
  output logic         clear_flags,

  // lane loads
  output logic [3:0]   load_small_enable_0,
  output logic [3:0]   load_small_enable_1,
  output logic [6:0]   load_small_row,
  output logic [255:0] load_small_data,
  output logic [1:0]   load_large_enable,
  output logic [6:0]   load_large_row,
  output logic [255:0] load_large_data,

  // lane saves
  output logic [1:0]   save_enable,
  output logic [6:0]   save_row,
  input  logic [255:0] save_small_data_0,
  input  logic [255:0] save_large_data_0,
  input  logic [255:0] save_small_data_1,
  input  logic [255:0] save_large_data_1,

  // saved store
  output logic [1:0]   store_small_enable,
  output logic         store_small_write,
  output logic [7:0]   store_small_row,
  output logic [127:0] store_small_write_data,
  input  logic [127:0] store_small_read_data,
  output logic         store_large_enable,
  output logic         store_large_write,
  output logic [6:0]   store_large_row,
  output logic [255:0] store_large_write_data,
  input  logic [255:0] store_large_read_data
);

  // command ops and results
  localparam logic [3:0] OpTableWrite = 4'd1;
  localparam logic [3:0] OpTableRead = 4'd2;
  localparam logic [3:0] OpFrameStart = 4'd3;
  localparam logic [3:0] OpFrameEnd = 4'd4;
  localparam logic [3:0] OpSnapshot = 4'd5;
  localparam logic [3:0] OpCounterClear = 4'd6;
  localparam logic [1:0] ResultOk = 2'd0;
  localparam logic [1:0] ResultRefused = 2'd1;

  // A load keeps the probabilities alone, and clears the count and the unused bits above it.
  localparam logic [63:0] SmallLoadMask = (64'(1) << SmallCountLsb) - 64'(1);
  localparam logic [255:0] LargeLoadMask = (256'(1) << LargeCountLsb) - 256'(1);

  typedef enum logic [2:0] {
    Idle,
    Run,
    Finish,
    Settle,
    Reply
  } job_state_t;

  // host command slot
  logic         host_busy;
  logic         command_take;
  logic [3:0]   command_op;
  logic         index_valid;
  logic         accept_write;
  logic         accept_read;
  logic         accept_start;
  logic         accept_end;
  logic         accept_snapshot;
  logic         accept_clear;
  logic         pending_write;
  logic         pending_read;
  logic         pending_start;
  logic         pending_end;
  logic [1:0]   pending_lanes;
  logic         pending_update;
  logic [9:0]   pending_index;
  logic         quick_done;
  logic         quick_refused;
  logic         quick_snapshot;
  logic         host_data_clock;
  logic [255:0] host_data;
  logic         frame_active;
  logic         save_skipped;

  // job engine
  job_state_t   state;
  logic         idle;
  logic         finishing;
  logic         replying;
  logic         reload_go;
  logic         lanes_idle;
  logic         start_reload;
  logic         start_table;
  logic         start_frame_start;
  logic         start_frame_end;
  logic         start_save;
  logic         job_load;
  logic         job_save;
  logic         job_read;
  logic         job_write;
  logic         job_host;
  logic         job_frame_start;
  logic         job_frame_end;
  logic [1:0]   job_lanes;
  logic         issuing;
  logic [7:0]   step;
  logic         stage1_valid;
  logic [7:0]   stage1_step;
  logic         stage2_valid;
  logic [7:0]   stage2_step;
  logic         index_large;

  // data registers
  logic         data_clock;
  logic [127:0] data_small;
  logic [255:0] data_large;
  logic [63:0]  small_load_mask;
  logic [255:0] large_load_mask;
  logic [127:0] small_from_store;
  logic [255:0] large_from_store;
  logic [127:0] small_from_lane_0;
  logic [127:0] small_from_lane_1;
  logic         source_store;
  logic         source_lane_0;
  logic         source_lane_1;
  logic         source_host;
  logic [127:0] small_next;
  logic [255:0] large_next;
  logic [63:0]  reply_small;
  logic [255:0] reply_table;
  logic         reply_counters;
  logic         reply_read;

  // command decode
  assign command_op = command_word[3:0];
  assign index_valid = !command_array[9] || (command_array[8:7] == 2'b00);
  assign host_busy = pending_write || pending_read || pending_start || pending_end || quick_done;
  assign command_take = command_valid && !host_busy;

  assign accept_write = command_take && (command_op == OpTableWrite) && index_valid && !frame_active;
  assign accept_read = command_take && (command_op == OpTableRead) && index_valid;
  assign accept_start = command_take && (command_op == OpFrameStart);
  assign accept_end = command_take && (command_op == OpFrameEnd);
  assign accept_snapshot = command_take && (command_op == OpSnapshot);
  assign accept_clear = command_take && (command_op == OpCounterClear);

  // command slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      pending_read <= 1'b0;
      pending_start <= 1'b0;
      pending_end <= 1'b0;
      pending_lanes <= 2'b00;
      pending_update <= 1'b0;
      pending_index <= '0;
      quick_done <= 1'b0;
      quick_refused <= 1'b0;
      quick_snapshot <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (command_take) begin
        pending_write <= accept_write;
        pending_read <= accept_read;
        pending_start <= accept_start;
        pending_end <= accept_end;
        pending_lanes <= command_word[9:8];
        pending_update <= command_word[12];
        pending_index <= command_array;
      end else if (replying) begin
        pending_write <= 1'b0;
        pending_read <= 1'b0;
        pending_start <= 1'b0;
        pending_end <= 1'b0;
      end
      quick_done <= command_take && !(accept_write || accept_read || accept_start || accept_end);
      quick_refused <= command_take && !(accept_write || accept_read || accept_start || accept_end || accept_snapshot || accept_clear);
      quick_snapshot <= accept_snapshot;
      counter_clear <= accept_clear;
    end
  end

  // The bridge sends no new request before the reply of the last one is taken.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(command_valid && host_busy));
    end
  end

  // staging, taken once on the request
  clock_gate u_host_data_gate (
    .clk         (clk),
    .enable      (accept_write),
    .test_enable (scan_enable),
    .gated_clk   (host_data_clock)
  );

  always_ff @(posedge host_data_clock) begin
    host_data <= command_staging;
  end

  // frame flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      save_skipped <= 1'b0;
    end else begin
      if (accept_start) begin
        frame_active <= 1'b1;
      end else if (finishing && job_frame_end) begin
        frame_active <= 1'b0;
      end
      if (start_frame_start) begin
        save_skipped <= 1'b0;
      end else if (start_frame_end && pending_update && (holds_update == 2'b00)) begin
        save_skipped <= 1'b1;
      end
    end
  end

  // job arbitration
  assign idle = (state == Idle);
  assign finishing = (state == Finish);
  assign replying = (state == Reply);
  assign reload_go = (reload_request != 2'b00) && ((reload_request & ~lane_empty) == 2'b00);
  assign lanes_idle = ((lane_open | ~lane_empty | reload_request) == 2'b00);
  assign start_reload = idle && reload_go;
  assign start_table = idle && !reload_go && (pending_write || pending_read);
  assign start_frame_start = idle && pending_start && lanes_idle;
  assign start_frame_end = idle && pending_end && lanes_idle;
  assign start_save = start_frame_end && pending_update && (holds_update != 2'b00);

  // job engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      job_load <= 1'b0;
      job_save <= 1'b0;
      job_read <= 1'b0;
      job_write <= 1'b0;
      job_host <= 1'b0;
      job_frame_start <= 1'b0;
      job_frame_end <= 1'b0;
      job_lanes <= 2'b00;
      issuing <= 1'b0;
      step <= '0;
      clear_flags <= 1'b0;
    end else begin
      clear_flags <= start_frame_start;
      case (state)
        Idle: begin
          if (start_reload) begin
            state <= Run;
            job_load <= 1'b1;
            job_save <= 1'b0;
            job_read <= 1'b0;
            job_write <= 1'b0;
            job_host <= 1'b0;
            job_frame_start <= 1'b0;
            job_frame_end <= 1'b0;
            job_lanes <= reload_request;
            issuing <= 1'b1;
            step <= '0;
          end else if (start_table) begin
            // A table read issues its one access with step at 255, so the issue ends after a cycle.
            state <= Run;
            job_load <= 1'b0;
            job_save <= 1'b0;
            job_read <= pending_read;
            job_write <= pending_write;
            job_host <= 1'b1;
            job_frame_start <= 1'b0;
            job_frame_end <= 1'b0;
            job_lanes <= 2'b00;
            issuing <= pending_read;
            step <= 8'hFF;
          end else if (start_frame_start) begin
            if (pending_lanes == 2'b00) begin
              state <= Finish;
            end else begin
              state <= Run;
            end
            job_load <= 1'b1;
            job_save <= 1'b0;
            job_read <= 1'b0;
            job_write <= 1'b0;
            job_host <= 1'b1;
            job_frame_start <= 1'b1;
            job_frame_end <= 1'b0;
            job_lanes <= pending_lanes;
            issuing <= (pending_lanes != 2'b00);
            step <= '0;
          end else if (start_frame_end) begin
            if (start_save) begin
              state <= Run;
            end else begin
              state <= Finish;
            end
            job_load <= 1'b0;
            job_save <= start_save;
            job_read <= 1'b0;
            job_write <= 1'b0;
            job_host <= 1'b1;
            job_frame_start <= 1'b0;
            job_frame_end <= 1'b1;
            job_lanes <= holds_update[0] ? 2'b01 : 2'b10;
            issuing <= start_save;
            step <= '0;
          end
        end
        Run: begin
          if (issuing) begin
            step <= step + 8'd1;
            if (step == 8'hFF) begin
              issuing <= 1'b0;
            end
          end
          if (!issuing && !stage1_valid && !stage2_valid) begin
            state <= Finish;
          end
        end
        Finish: begin
          if (job_host) begin
            state <= Settle;
          end else begin
            state <= Idle;
          end
        end
        Settle: begin
          state <= Reply;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // copy pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_step <= '0;
      stage2_valid <= 1'b0;
      stage2_step <= '0;
    end else begin
      stage1_valid <= issuing || (start_table && pending_write);
      stage1_step <= step;
      stage2_valid <= stage1_valid;
      stage2_step <= stage1_step;
    end
  end

  // saved store access
  assign index_large = pending_index[9];

  always_comb begin
    store_small_enable = 2'b00;
    store_large_enable = 1'b0;
    if (issuing && job_load) begin
      store_small_enable = 2'b11;
      store_large_enable = !step[7];
    end
    if (issuing && job_read) begin
      store_small_enable = index_large ? 2'b00 : {pending_index[0], !pending_index[0]};
      store_large_enable = index_large;
    end
    if (stage2_valid && job_save) begin
      store_small_enable = 2'b11;
      store_large_enable = !stage2_step[0];
    end
    if (stage2_valid && job_write) begin
      store_small_enable = index_large ? 2'b00 : {pending_index[0], !pending_index[0]};
      store_large_enable = index_large;
    end
  end

  assign store_small_write = stage2_valid && (job_save || job_write);
  assign store_large_write = stage2_valid && (job_save || job_write);
  assign store_small_row = job_save ? stage2_step : (job_load ? step : pending_index[8:1]);
  assign store_large_row = job_save ? stage2_step[7:1] : (job_load ? step[6:0] : pending_index[6:0]);
  assign store_small_write_data = data_small;
  assign store_large_write_data = data_large;

  // data register sources
  assign small_load_mask = job_load ? SmallLoadMask : '1;
  assign large_load_mask = job_load ? LargeLoadMask : '1;
  assign small_from_store = store_small_read_data & {small_load_mask, small_load_mask};
  assign large_from_store = store_large_read_data & large_load_mask;
  assign small_from_lane_0 = stage1_step[0] ? save_small_data_0[255:128] : save_small_data_0[127:0];
  assign small_from_lane_1 = stage1_step[0] ? save_small_data_1[255:128] : save_small_data_1[127:0];
  assign source_store = job_load || job_read;
  assign source_lane_0 = job_save && job_lanes[0];
  assign source_lane_1 = job_save && job_lanes[1];
  assign source_host = job_write;

  assign small_next = ({128{source_store}} & small_from_store)
                    | ({128{source_lane_0}} & small_from_lane_0)
                    | ({128{source_lane_1}} & small_from_lane_1)
                    | ({128{source_host}} & {host_data[63:0], host_data[63:0]});
  assign large_next = ({256{source_store}} & large_from_store)
                    | ({256{source_lane_0}} & save_large_data_0)
                    | ({256{source_lane_1}} & save_large_data_1)
                    | ({256{source_host}} & host_data);

  // data registers
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_small <= small_next;
    data_large <= large_next;
  end

  // lane loads, two four-symbol arrays and one sixteen-symbol array a cycle
  assign load_small_enable_0 = (stage2_valid && job_load && job_lanes[0]) ? (stage2_step[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign load_small_enable_1 = (stage2_valid && job_load && job_lanes[1]) ? (stage2_step[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign load_small_row = stage2_step[7:1];
  assign load_small_data = {data_small, data_small};
  assign load_large_enable = {2{stage2_valid && job_load && !stage2_step[7]}} & job_lanes;
  assign load_large_row = stage2_step[6:0];
  assign load_large_data = data_large;

  // Each lane row is read twice, once for each half of its four-symbol banks.
  assign save_enable = {2{issuing && job_save}} & job_lanes;
  assign save_row = step[7:1];

  // a lane is written only once its last update is in its store
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((load_small_enable_0 != 4'b0000 || load_large_enable[0]) && !lane_empty[0]));
      assert (!((load_small_enable_1 != 4'b0000 || load_large_enable[1]) && !lane_empty[1]));
    end
  end

  // job end
  assign open_lane = {2{finishing && job_load}} & job_lanes;
  assign frame_started = finishing && job_frame_start;
  assign frame_ended = finishing && job_frame_end;

  // reply
  assign reply_small = pending_index[0] ? data_small[127:64] : data_small[63:0];
  assign reply_table = index_large ? data_large : {192'd0, reply_small};
  assign reply_counters = quick_snapshot;
  assign reply_read = replying && job_read;
  assign command_reply = ({256{reply_counters}} & counter_values) | ({256{reply_read}} & reply_table);
  assign command_done = quick_done || replying;
  assign command_result = (quick_done && quick_refused) ? ResultRefused : ResultOk;

  // Lane levels are registered ahead of the bridge's synchronizers. A host job replies two cycles after
  // its last status change, so the fabric side never sees the reply before the new status. A lane
  // reads as open from its frame load to its last tile, its tile reloads included.
  logic [5:0] lane_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_status <= '0;
    end else begin
      lane_status <= {protocol_error, holds_update, lane_open | reload_request};
    end
  end

  assign core_status = {1'b0, save_skipped, lane_status, frame_active};

endmodule
