// Event counters of the core domain, wrapping, each clock-gated on its own events
module core_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         clear,
  input  logic [1:0]   event_accepted,
  input  logic [1:0]   event_message,
  input  logic [1:0]   event_invalid,
  input  logic [1:0]   event_tile_end,
  input  logic [1:0]   protocol_error,
  input  logic         frame_started,
  input  logic         frame_ended,

  output logic [255:0] counter_values
);

  logic [1:0]  accepted_seen;
  logic [1:0]  message_seen;
  logic [1:0]  invalid_seen;
  logic [1:0]  tile_end_seen;
  logic [1:0]  error_level;
  logic [1:0]  error_seen;
  logic        frame_started_seen;
  logic        frame_ended_seen;

  logic [3:0]       wide_event;
  logic [7:0]       half_event;
  logic [3:0][31:0] wide_value;
  logic [7:0][15:0] half_value;

  // Events are registered first because the lanes sit far from the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 2'b00;
      message_seen <= 2'b00;
      invalid_seen <= 2'b00;
      tile_end_seen <= 2'b00;
      error_level <= 2'b00;
      error_seen <= 2'b00;
      frame_started_seen <= 1'b0;
      frame_ended_seen <= 1'b0;
    end else begin
      accepted_seen <= event_accepted;
      message_seen <= event_message;
      invalid_seen <= event_invalid;
      tile_end_seen <= event_tile_end;
      error_level <= protocol_error;
      error_seen <= protocol_error & ~error_level;
      frame_started_seen <= frame_started;
      frame_ended_seen <= frame_ended;
    end
  end

  // COUNTER0 to COUNTER3
  assign wide_event = {message_seen[1], accepted_seen[1], message_seen[0], accepted_seen[0]};

  for (genvar i = 0; i < 4; i++) begin : g_wide
    logic        counter_clock;
    logic [31:0] count;

    // reset needs the gated clock too
    clock_gate u_gate (
      .clk         (clk),
      .enable      (wide_event[i] || clear || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign wide_value[i] = count;
  end

  // COUNTER4 to COUNTER7, lane 0 or the first event in the low half
  assign half_event = {error_seen, frame_ended_seen, frame_started_seen, tile_end_seen, invalid_seen};

  for (genvar i = 0; i < 8; i++) begin : g_half
    logic        counter_clock;
    logic [15:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (half_event[i] || clear || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign half_value[i] = count;
  end

  assign counter_values = {half_value, wide_value};

endmodule
