// Host command crossing from fabric_clk to core_clk with a four-phase request and acknowledge.
// A started command is copied into a holding register, unchanged until the core side is idle again,
// and the core takes it once on the first synchronized request after it has seen the request low.
// The core's reply register is held until the request falls and is read by the fabric side when the
// synchronized acknowledge arrives, while a core reset withdraws the request and reports ABORTED.
module fabric_core_bridge (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,

  // fabric side
  input  logic         f_command_start,
  input  logic [31:0]  f_command_word,
  input  logic [9:0]   f_array,
  input  logic [255:0] f_staging,
  output logic         f_busy,
  output logic         f_done,
  output logic [1:0]   f_result,
  output logic [255:0] f_reply,
  output logic [8:0]   f_core_status,
  output logic         f_core_in_reset,

  // core side
  output logic         c_command_valid,
  output logic [31:0]  c_command_word,
  output logic [9:0]   c_array,
  output logic [255:0] c_staging,
  input  logic         c_command_done,
  input  logic [1:0]   c_result,
  input  logic [255:0] c_reply,
  input  logic [8:0]   c_status
);

  localparam logic [1:0] ResultAborted = 2'd2;
  localparam logic [2:0] SettleCycles = 3'd7;

  logic         request;
  logic [2:0]   settle;
  logic         ack_seen;
  logic         engaged_seen;
  logic         blocked_seen;
  logic         holding_clock;
  logic [31:0]  holding_word;
  logic [9:0]   holding_array;
  logic [255:0] holding_staging;

  logic         request_seen;
  logic         blocked;
  logic         engaged;
  logic         ack;
  logic         capture;
  logic         reply_load;
  logic         reply_clock;
  logic [1:0]   reply_result;
  logic [255:0] reply_data;

  // core to fabric synchronizers
  sync_2ff u_ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff u_engaged_sync (
    .clk (fabric_clk),
    .d   (engaged),
    .q   (engaged_seen)
  );

  sync_2ff u_blocked_sync (
    .clk (fabric_clk),
    .d   (blocked),
    .q   (blocked_seen)
  );

  for (genvar index = 0; index < 9; index++) begin : g_status_sync
    sync_2ff u_status_sync (
      .clk (fabric_clk),
      .d   (c_status[index]),
      .q   (f_core_status[index])
    );
  end

  // fabric request
  // BUSY is held for seven cycles after a fabric reset. A request dropped by the reset can still be
  // taken by the core, and when both synchronizers resolve late its engaged level reaches the fabric
  // side up to five fabric edges after the drop. Holding BUSY keeps a new request from meeting a job
  // that the fabric side cannot see yet. The bound needs core_clk at least as fast as fabric_clk.
  assign f_busy = request || ack_seen || engaged_seen || (settle != 3'd0);
  assign f_done = request && (ack_seen || blocked_seen);
  assign f_result = ack_seen ? reply_result : ResultAborted;
  assign f_reply = reply_data;
  assign f_core_in_reset = blocked_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      settle <= SettleCycles;
    end else begin
      if (f_command_start) begin
        request <= 1'b1;
      end else if (f_done) begin
        request <= 1'b0;
      end
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  // holding register
  clock_gate u_holding_gate (
    .clk         (fabric_clk),
    .enable      (f_command_start),
    .test_enable (scan_enable),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_word <= f_command_word;
    holding_array <= f_array;
    holding_staging <= f_staging;
  end

  assign c_command_word = holding_word;
  assign c_array = holding_array;
  assign c_staging = holding_staging;

  // fabric to core synchronizer
  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // core handshake
  // blocked is set by the core reset and clears once the request is seen low, so a request left high
  // from before the reset is never taken. It is also the core-in-reset level that the fabric side sees.
  assign capture = request_seen && !blocked && !engaged;
  assign reply_load = c_command_done && engaged && !ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blocked <= 1'b1;
      engaged <= 1'b0;
      ack <= 1'b0;
      c_command_valid <= 1'b0;
    end else begin
      c_command_valid <= capture;
      if (!request_seen) begin
        blocked <= 1'b0;
      end
      if (capture) begin
        engaged <= 1'b1;
      end else if (ack && !request_seen) begin
        engaged <= 1'b0;
      end
      if (reply_load) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // reply register
  clock_gate u_reply_gate (
    .clk         (core_clk),
    .enable      (reply_load),
    .test_enable (scan_enable),
    .gated_clk   (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_result <= c_result;
    reply_data <= c_reply;
  end

endmodule
