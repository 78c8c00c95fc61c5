// One tile lane: intake, context store, adaptation, cost generator and cost queue
// The lane opens on open_lane, accepts one symbol a cycle while it has credits, and closes or asks for
// a reload at the tile end that it accepts. Every accepted symbol leaves exactly one cost message.
module cdf_lane
  import cdf_pkg::*;
#(
  parameter int COST_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   scan_enable,

  input  logic                   sym_valid,
  input  logic [SymbolBits-1:0]  sym_data,
  output logic                   sym_ready,

  output logic                   cost_valid,
  output logic [MessageBits-1:0] cost_data,
  input  logic                   cost_ready,

  output logic                   lane_open,
  output logic                   lane_empty,
  output logic                   reload_request,
  input  logic                   open_lane,
  output logic                   holds_update,
  output logic                   protocol_error,
  input  logic                   clear_flags,

  input  logic [3:0]             load_small_enable,
  input  logic [6:0]             load_small_row,
  input  logic [255:0]           load_small_data,
  input  logic                   load_large_enable,
  input  logic [6:0]             load_large_row,
  input  logic [255:0]           load_large_data,

  input  logic                   save_enable,
  input  logic [6:0]             save_row,
  output logic [255:0]           save_small_data,
  output logic [255:0]           save_large_data,

  output logic                   event_accepted,
  output logic                   event_message,
  output logic                   event_invalid,
  output logic                   event_tile_end
);

  // Credit round trip, counted in edges after a symbol is accepted at edge 0: the queue head loads at
  // edge 5, the pop at edge 6 sets the credit flop beside the queue, the unregistered return wire
  // reaches the counter and the registered ready at edge 7, and the credit is spent again at edge 8.
  // Eight entries therefore sustain one symbol a cycle with cost ready held high.
  localparam int QueueDepth = 8;

  // lane state
  typedef enum logic [1:0] {
    Closed,
    Open,
    Reloading
  } lane_state_t;

  lane_state_t state;
  lane_state_t state_next;
  logic        accept;
  logic        tile_end;
  logic        closing;
  logic        reloading;
  logic        open_next;

  assign tile_end = accept && sym_data[TileEndBit];
  assign closing = tile_end && (sym_data[LastTileBit] || sym_data[UpdateTileBit]);
  assign reloading = tile_end && !closing;

  always_comb begin
    state_next = state;
    if (closing) begin
      state_next = Closed;
    end else if (reloading) begin
      state_next = Reloading;
    end else if (open_lane) begin
      state_next = Open;
    end
  end

  assign open_next = state_next == Open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Closed;
      holds_update <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      state <= state_next;
      if (closing) begin
        holds_update <= sym_data[UpdateTileBit];
      end else if (clear_flags) begin
        holds_update <= 1'b0;
      end
      if (tile_end && sym_data[UpdateTileBit] && !sym_data[LastTileBit]) begin
        protocol_error <= 1'b1;
      end else if (clear_flags) begin
        protocol_error <= 1'b0;
      end
    end
  end

  assign lane_open = state == Open;
  assign reload_request = state == Reloading;

  // intake
  logic                  credit_return;
  logic                  intake_valid;
  logic [SymbolBits-1:0] intake_word;

  symbol_intake #(
    .COST_WIDTH (COST_WIDTH),
    .CREDITS    (QueueDepth)
  ) u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_enable   (port_enable),
    .scan_enable   (scan_enable),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .open_next     (open_next),
    .credit_return (credit_return),
    .accept        (accept),
    .intake_valid  (intake_valid),
    .intake_word   (intake_word)
  );

  // context store and adaptation
  logic [3:0]                     read_small_enable;
  logic                           read_large_enable;
  logic [6:0]                     read_small_row;
  logic [6:0]                     read_large_row;
  logic [ContextBits-1:0]         read_context;
  logic [LargeProbs-1:0][1:0]     read_count_high;
  logic [3:0]                     write_small_enable;
  logic                           write_large_enable;
  logic [6:0]                     write_small_row;
  logic [6:0]                     write_large_row;
  logic [ContextBits-1:0]         write_context;
  logic                           update_valid;
  logic [IndexBits-1:0]           update_index;
  logic                           update_last;
  logic                           update_large;
  logic [CostSlots-1:0]           update_live;
  logic [CostSlots-1:0]           update_end;
  logic [LargeProbs*ProbBits-1:0] update_probs;
  logic                           read_forwarded;
  logic                           adapt_busy;

  context_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_small_enable  (read_small_enable),
    .read_large_enable  (read_large_enable),
    .read_small_row     (read_small_row),
    .read_large_row     (read_large_row),
    .read_forwarded     (read_forwarded),
    .read_context       (read_context),
    .read_count_high    (read_count_high),
    .write_small_enable (write_small_enable),
    .write_large_enable (write_large_enable),
    .write_small_row    (write_small_row),
    .write_large_row    (write_large_row),
    .write_context      (write_context),
    .load_small_enable  (load_small_enable),
    .load_small_row     (load_small_row),
    .load_small_data    (load_small_data),
    .load_large_enable  (load_large_enable),
    .load_large_row     (load_large_row),
    .load_large_data    (load_large_data),
    .save_enable        (save_enable),
    .save_row           (save_row),
    .save_small_data    (save_small_data),
    .save_large_data    (save_large_data)
  );

  context_adapt u_adapt (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .intake_valid       (intake_valid),
    .intake_word        (intake_word),
    .read_small_enable  (read_small_enable),
    .read_large_enable  (read_large_enable),
    .read_small_row     (read_small_row),
    .read_large_row     (read_large_row),
    .read_forwarded     (read_forwarded),
    .read_context       (read_context),
    .read_count_high    (read_count_high),
    .write_small_enable (write_small_enable),
    .write_large_enable (write_large_enable),
    .write_small_row    (write_small_row),
    .write_large_row    (write_large_row),
    .write_context      (write_context),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_last        (update_last),
    .update_large       (update_large),
    .update_live        (update_live),
    .update_end         (update_end),
    .update_probs       (update_probs),
    .busy               (adapt_busy),
    .invalid_event      (event_invalid)
  );

  assign lane_empty = !intake_valid && !adapt_busy;

  // cost generator
  logic                   message_valid;
  logic [MessageBits-1:0] message_data;

  cost_generator #(
    .COST_WIDTH (COST_WIDTH)
  ) u_cost (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .update_valid  (update_valid),
    .update_index  (update_index),
    .update_last   (update_last),
    .update_large  (update_large),
    .update_live   (update_live),
    .update_end    (update_end),
    .update_probs  (update_probs),
    .message_valid (message_valid),
    .message_data  (message_data)
  );

  // output queue
  cost_queue #(
    .DEPTH (QueueDepth),
    .WIDTH (MessageBits)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_enable   (port_enable),
    .scan_enable   (scan_enable),
    .in_valid      (message_valid),
    .in_data       (message_data),
    .cost_valid    (cost_valid),
    .cost_data     (cost_data),
    .cost_ready    (cost_ready),
    .credit_return (credit_return)
  );

  // events
  assign event_accepted = intake_valid;
  assign event_tile_end = intake_valid && intake_word[TileEndBit];
  assign event_message = credit_return;

  // the context port serves loads and saves only while the lane is shut and drained
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((|load_small_enable || load_large_enable || save_enable) && (state == Open || !lane_empty)));
    end
  end

endmodule
