// AHB-Lite register slave on the fabric clock, holding the host registers of the command crossing.
// Reads and plain register writes complete with no wait state, and hrdata comes from a register.
// A COMMAND write takes one wait state to check the written operation against the bridge and core
// state, then starts the command with OKAY or answers a two-cycle ERROR. hreadyout stays low while
// the fabric reset synchronizer is cleared, so no transfer completes into logic held in reset.
module ahb_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         scan_enable,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // fabric side of the bridge
  output logic         f_command_start,
  output logic [31:0]  f_command_word,
  output logic [9:0]   f_array,
  output logic [255:0] f_staging,
  input  logic         f_busy,
  input  logic         f_done,
  input  logic [1:0]   f_result,
  input  logic [255:0] f_reply,
  input  logic [7:0]   f_core_status,
  input  logic         f_core_in_reset
);

  localparam logic [31:0] IdValue = 32'h4344_4601;

  localparam logic [3:0] OpTableWrite = 4'd1;
  localparam logic [3:0] OpTableRead = 4'd2;
  localparam logic [3:0] OpSnapshot = 4'd5;
  localparam logic [3:0] OpLast = 4'd6;

  localparam logic [1:0] ResultOk = 2'd0;

  logic        address_valid;
  logic        select_id;
  logic        select_command;
  logic        select_array;
  logic        select_status;
  logic        select_staging;
  logic        select_read_data;
  logic        select_counter;
  logic        mapped;
  logic        writable;
  logic        access_error;

  logic        response_ready;
  logic        response_error;
  logic        command_wait;

  logic        write_array;
  logic        write_staging;
  logic [2:0]  write_word;
  logic        forward_write;
  logic [31:0] write_value;

  logic [3:0]  written_op;
  logic        command_busy;
  logic        command_refused;
  logic        command_accept;

  logic [6:0]  command_fields;
  logic [9:0]  array_index;
  logic [255:0] read_data;
  logic [255:0] counter;
  logic [1:0]  result;
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_load;

  logic        command_clock;
  logic        array_clock;
  logic        read_clock;
  logic [7:0]  staging_clock;
  logic        read_data_clock;
  logic        counter_clock;
  logic        reply_ok;

  // address decode
  assign address_valid = hsel && hready && htrans[1];
  assign select_id = (haddr[11:2] == 10'h000);
  assign select_command = (haddr[11:2] == 10'h001);
  assign select_array = (haddr[11:2] == 10'h002);
  assign select_status = (haddr[11:2] == 10'h003);
  assign select_staging = (haddr[11:5] == 7'h01);
  assign select_read_data = (haddr[11:5] == 7'h02);
  assign select_counter = (haddr[11:5] == 7'h03);
  assign mapped = select_id || select_command || select_array || select_status || select_staging || select_read_data || select_counter;
  assign writable = select_command || select_array || select_staging;
  assign access_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped || (hwrite && !writable);

  // command check in the wait state
  assign written_op = hwdata[3:0];
  assign command_busy = f_busy || f_command_start;
  assign command_refused = (written_op == 4'd0) || (written_op > OpLast) || command_busy || f_core_in_reset || ((written_op == OpTableWrite) && f_core_status[0]);
  assign command_accept = command_wait && !command_refused;

  // response state
  // The pair (ready, error) walks OKAY (1,0), wait (0,0), first ERROR cycle (0,1), second (1,1).
  assign command_wait = !response_ready && !response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
    end else if (command_wait) begin
      response_ready <= !command_refused;
      response_error <= command_refused;
    end else if (!response_ready) begin
      response_ready <= 1'b1;
      response_error <= 1'b1;
    end else if (address_valid && access_error) begin
      response_ready <= 1'b0;
      response_error <= 1'b1;
    end else if (address_valid && hwrite && select_command) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
    end
  end

  assign hreadyout = port_enable && response_ready;
  assign hresp = response_error;

  // write data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_array <= 1'b0;
      write_staging <= 1'b0;
      f_command_start <= 1'b0;
    end else begin
      write_array <= address_valid && !access_error && hwrite && select_array;
      write_staging <= address_valid && !access_error && hwrite && select_staging;
      f_command_start <= command_accept;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= haddr[4:2];
  end

  // command register
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_accept || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (!rst_n) begin
      command_fields <= '0;
    end else begin
      command_fields <= {hwdata[12], hwdata[9:8], hwdata[3:0]};
    end
  end

  assign f_command_word = {19'd0, command_fields[6], 2'd0, command_fields[5:4], 4'd0, command_fields[3:0]};

  // array register
  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (write_array || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (array_clock)
  );

  always_ff @(posedge array_clock) begin
    if (!rst_n) begin
      array_index <= '0;
    end else begin
      array_index <= hwdata[9:0];
    end
  end

  assign f_array = array_index;

  // staging registers
  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic [31:0] value;

    // the gate opens in reset so that the synchronous clear reaches the word
    clock_gate u_staging_gate (
      .clk         (clk),
      .enable      ((write_staging && (write_word == 3'(word))) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (staging_clock[word])
    );

    always_ff @(posedge staging_clock[word]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= hwdata;
      end
    end

    assign f_staging[32 * word +: 32] = value;
  end

  // command result and reply
  assign reply_ok = f_done && (f_result == ResultOk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= ResultOk;
    end else if (f_done) begin
      result <= f_result;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((reply_ok && (command_fields[3:0] == OpTableRead)) || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read_data_clock)
  );

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((reply_ok && (command_fields[3:0] == OpSnapshot)) || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= f_reply;
    end
  end

  always_ff @(posedge counter_clock) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      counter <= f_reply;
    end
  end

  // read mux
  assign status_value = {20'd0, f_core_in_reset, f_core_status, result, command_busy};

  always_comb begin
    register_value = '0;
    if (select_id) begin
      register_value = IdValue;
    end
    if (select_command) begin
      register_value = f_command_word;
    end
    if (select_array) begin
      register_value = {22'd0, array_index};
    end
    if (select_status) begin
      register_value = status_value;
    end
    if (select_staging) begin
      register_value = f_staging[32 * haddr[4:2] +: 32];
    end
    if (select_read_data) begin
      register_value = read_data[32 * haddr[4:2] +: 32];
    end
    if (select_counter) begin
      register_value = counter[32 * haddr[4:2] +: 32];
    end
  end

  // A read issued in the data phase of a write to the same register takes the written value, because
  // the register is loaded at the same edge that loads hrdata.
  assign forward_write = (write_array && select_array) || (write_staging && select_staging && (haddr[4:2] == write_word));
  assign write_value = write_array ? {22'd0, hwdata[9:0]} : hwdata;
  assign read_value = forward_write ? write_value : register_value;

  // read data register
  assign read_load = address_valid && !hwrite;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_value;
    end
  end

endmodule
