// Cost message queue: head register on the port, storage behind it, a credit back on each pop
module cost_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 204
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             scan_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             cost_valid,
  output logic [WIDTH-1:0] cost_data,
  input  logic             cost_ready,

  output logic             credit_return
);

  function automatic int bits_for(input int values);
    bits_for = 1;
    while ((1 << bits_for) < values) begin
      bits_for++;
    end
  endfunction

  localparam int Entries = DEPTH - 1;
  localparam int PointerBits = bits_for(Entries);
  localparam int CountBits = bits_for(Entries + 1);

  logic                   head_valid;
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic [CountBits-1:0]   stored;
  logic [WIDTH-1:0]       entry [Entries];

  // handshake
  logic pop;
  logic head_free;
  logic storage_empty;
  logic head_from_storage;
  logic head_from_input;
  logic store;

  assign cost_valid = head_valid && port_enable;
  assign pop = cost_valid && cost_ready;
  assign head_free = !head_valid || pop;
  assign storage_empty = stored == '0;
  assign head_from_storage = head_free && !storage_empty;
  assign head_from_input = head_free && storage_empty && in_valid;
  assign store = in_valid && !head_from_input;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credit_return <= 1'b0;
    end else begin
      head_valid <= !head_free || !storage_empty || in_valid;
      credit_return <= pop;
      if (store) begin
        write_pointer <= write_pointer == PointerBits'(Entries - 1) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_storage) begin
        read_pointer <= read_pointer == PointerBits'(Entries - 1) ? '0 : read_pointer + 1'b1;
      end
      if (store && !head_from_storage) begin
        stored <= stored + 1'b1;
      end else if (!store && head_from_storage) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // storage entries
  for (genvar i = 0; i < Entries; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && write_pointer == PointerBits'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  // Head register. The data select comes from the occupancy alone and cost_ready reaches only the
  // gate enable, because cost_ready arrives late at the east edge.
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_storage || head_from_input),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    cost_data <= storage_empty ? in_data : entry[read_pointer];
  end

  // credits keep the storage from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && !head_from_storage && stored == CountBits'(Entries)));
    end
  end

endmodule
