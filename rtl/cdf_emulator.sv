module cdf_emulator #(
  parameter int COST_WIDTH = 16
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         sym0_valid,
  input  logic [23:0]  sym0_data,
  output logic         sym0_ready,
  input  logic         sym1_valid,
  input  logic [23:0]  sym1_data,
  output logic         sym1_ready,
  output logic         cost0_valid,
  output logic [203:0] cost0_data,
  input  logic         cost0_ready,
  output logic         cost1_valid,
  output logic [203:0] cost1_data,
  input  logic         cost1_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // resets
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_n_sync)
  );

  // lane and copy signals, index 0 for lane 0
  logic [1:0]   lane_open;
  logic [1:0]   lane_empty;
  logic [1:0]   reload_request;
  logic [1:0]   holds_update;
  logic [1:0]   protocol_error;
  logic [1:0]   open_lane;
  logic         clear_flags;
  logic [3:0]   load_small_enable_0;
  logic [3:0]   load_small_enable_1;
  logic [6:0]   load_small_row;
  logic [255:0] load_small_data;
  logic [1:0]   load_large_enable;
  logic [6:0]   load_large_row;
  logic [255:0] load_large_data;
  logic [1:0]   save_enable;
  logic [6:0]   save_row;
  logic [255:0] save_small_data_0;
  logic [255:0] save_large_data_0;
  logic [255:0] save_small_data_1;
  logic [255:0] save_large_data_1;
  logic [1:0]   event_accepted;
  logic [1:0]   event_message;
  logic [1:0]   event_invalid;
  logic [1:0]   event_tile_end;

  // lanes
  cdf_lane #(
    .COST_WIDTH (COST_WIDTH)
  ) u_lane0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .port_enable       (core_rst_n_sync),
    .scan_enable       (scan_enable),
    .sym_valid         (sym0_valid),
    .sym_data          (sym0_data),
    .sym_ready         (sym0_ready),
    .cost_valid        (cost0_valid),
    .cost_data         (cost0_data),
    .cost_ready        (cost0_ready),
    .lane_open         (lane_open[0]),
    .lane_empty        (lane_empty[0]),
    .reload_request    (reload_request[0]),
    .open_lane         (open_lane[0]),
    .holds_update      (holds_update[0]),
    .protocol_error    (protocol_error[0]),
    .clear_flags       (clear_flags),
    .load_small_enable (load_small_enable_0),
    .load_small_row    (load_small_row),
    .load_small_data   (load_small_data),
    .load_large_enable (load_large_enable[0]),
    .load_large_row    (load_large_row),
    .load_large_data   (load_large_data),
    .save_enable       (save_enable[0]),
    .save_row          (save_row),
    .save_small_data   (save_small_data_0),
    .save_large_data   (save_large_data_0),
    .event_accepted    (event_accepted[0]),
    .event_message     (event_message[0]),
    .event_invalid     (event_invalid[0]),
    .event_tile_end    (event_tile_end[0])
  );

  cdf_lane #(
    .COST_WIDTH (COST_WIDTH)
  ) u_lane1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .port_enable       (core_rst_n_sync),
    .scan_enable       (scan_enable),
    .sym_valid         (sym1_valid),
    .sym_data          (sym1_data),
    .sym_ready         (sym1_ready),
    .cost_valid        (cost1_valid),
    .cost_data         (cost1_data),
    .cost_ready        (cost1_ready),
    .lane_open         (lane_open[1]),
    .lane_empty        (lane_empty[1]),
    .reload_request    (reload_request[1]),
    .open_lane         (open_lane[1]),
    .holds_update      (holds_update[1]),
    .protocol_error    (protocol_error[1]),
    .clear_flags       (clear_flags),
    .load_small_enable (load_small_enable_1),
    .load_small_row    (load_small_row),
    .load_small_data   (load_small_data),
    .load_large_enable (load_large_enable[1]),
    .load_large_row    (load_large_row),
    .load_large_data   (load_large_data),
    .save_enable       (save_enable[1]),
    .save_row          (save_row),
    .save_small_data   (save_small_data_1),
    .save_large_data   (save_large_data_1),
    .event_accepted    (event_accepted[1]),
    .event_message     (event_message[1]),
    .event_invalid     (event_invalid[1]),
    .event_tile_end    (event_tile_end[1])
  );

  // saved store
  logic [1:0]   store_small_enable;
  logic         store_small_write;
  logic [7:0]   store_small_row;
  logic [127:0] store_small_write_data;
  logic [127:0] store_small_read_data;
  logic         store_large_enable;
  logic         store_large_write;
  logic [6:0]   store_large_row;
  logic [255:0] store_large_write_data;
  logic [255:0] store_large_read_data;

  saved_context_store u_saved_store (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .small_enable     (store_small_enable),
    .small_write      (store_small_write),
    .small_row        (store_small_row),
    .small_write_data (store_small_write_data),
    .small_read_data  (store_small_read_data),
    .large_enable     (store_large_enable),
    .large_write      (store_large_write),
    .large_row        (store_large_row),
    .large_write_data (store_large_write_data),
    .large_read_data  (store_large_read_data)
  );

  // context copy and command path
  logic         c_command_valid;
  logic [31:0]  c_command_word;
  logic [9:0]   c_array;
  logic [255:0] c_staging;
  logic         c_command_done;
  logic [1:0]   c_result;
  logic [255:0] c_reply;
  logic [8:0]   c_status;
  logic [255:0] counter_values;
  logic         counter_clear;
  logic         frame_started;
  logic         frame_ended;

  context_copy u_copy (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n_sync),
    .scan_enable            (scan_enable),
    .command_valid          (c_command_valid),
    .command_word           (c_command_word),
    .command_array          (c_array),
    .command_staging        (c_staging),
    .command_done           (c_command_done),
    .command_result         (c_result),
    .command_reply          (c_reply),
    .core_status            (c_status),
    .counter_values         (counter_values),
    .counter_clear          (counter_clear),
    .frame_started          (frame_started),
    .frame_ended            (frame_ended),
    .lane_open              (lane_open),
    .lane_empty             (lane_empty),
    .reload_request         (reload_request),
    .holds_update           (holds_update),
    .protocol_error         (protocol_error),
    .open_lane              (open_lane),
    .clear_flags            (clear_flags),
    .load_small_enable_0    (load_small_enable_0),
    .load_small_enable_1    (load_small_enable_1),
    .load_small_row         (load_small_row),
    .load_small_data        (load_small_data),
    .load_large_enable      (load_large_enable),
    .load_large_row         (load_large_row),
    .load_large_data        (load_large_data),
    .save_enable            (save_enable),
    .save_row               (save_row),
    .save_small_data_0      (save_small_data_0),
    .save_large_data_0      (save_large_data_0),
    .save_small_data_1      (save_small_data_1),
    .save_large_data_1      (save_large_data_1),
    .store_small_enable     (store_small_enable),
    .store_small_write      (store_small_write),
    .store_small_row        (store_small_row),
    .store_small_write_data (store_small_write_data),
    .store_small_read_data  (store_small_read_data),
    .store_large_enable     (store_large_enable),
    .store_large_write      (store_large_write),
    .store_large_row        (store_large_row),
    .store_large_write_data (store_large_write_data),
    .store_large_read_data  (store_large_read_data)
  );

  // counters
  core_counters u_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_enable    (scan_enable),
    .clear          (counter_clear),
    .event_accepted (event_accepted),
    .event_message  (event_message),
    .event_invalid  (event_invalid),
    .event_tile_end (event_tile_end),
    .protocol_error (protocol_error),
    .frame_started  (frame_started),
    .frame_ended    (frame_ended),
    .counter_values (counter_values)
  );

  // crossing
  logic         f_command_start;
  logic [31:0]  f_command_word;
  logic [9:0]   f_array;
  logic [255:0] f_staging;
  logic         f_busy;
  logic         f_done;
  logic [1:0]   f_result;
  logic [255:0] f_reply;
  logic [8:0]   f_core_status;
  logic         f_core_in_reset;

  fabric_core_bridge u_bridge (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n_sync),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .scan_enable     (scan_enable),
    .f_command_start (f_command_start),
    .f_command_word  (f_command_word),
    .f_array         (f_array),
    .f_staging       (f_staging),
    .f_busy          (f_busy),
    .f_done          (f_done),
    .f_result        (f_result),
    .f_reply         (f_reply),
    .f_core_status   (f_core_status),
    .f_core_in_reset (f_core_in_reset),
    .c_command_valid (c_command_valid),
    .c_command_word  (c_command_word),
    .c_array         (c_array),
    .c_staging       (c_staging),
    .c_command_done  (c_command_done),
    .c_result        (c_result),
    .c_reply         (c_reply),
    .c_status        (c_status)
  );

  // host port
  ahb_slave u_ahb (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n_sync),
    .port_enable     (fabric_rst_n_sync),
    .scan_enable     (scan_enable),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .f_command_start (f_command_start),
    .f_command_word  (f_command_word),
    .f_array         (f_array),
    .f_staging       (f_staging),
    .f_busy          (f_busy),
    .f_done          (f_done),
    .f_result        (f_result),
    .f_reply         (f_reply),
    .f_core_status   (f_core_status[7:0]),
    .f_core_in_reset (f_core_in_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
