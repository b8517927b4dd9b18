// Stub finder top

module stub_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [3:0]   lane_inner_valid,
  input  logic [127:0] lane_inner_data,
  input  logic [3:0]   lane_outer_valid,
  input  logic [127:0] lane_outer_data,
  output logic         stub_valid,
  output logic [47:0]  stub_data,
  input  logic         stub_ready,
  input  logic [95:0]  readout_in,
  output logic [95:0]  readout_out
);

  logic         rst_sync_n;

  logic [3:0]   inner_valid;
  logic [127:0] inner_data;
  logic [3:0]   outer_valid;
  logic [127:0] outer_data;
  logic         start_marker;
  logic [3:0]   start_number;

  logic [7:0]   ram_write;
  logic [63:0]  ram_write_address;
  logic [255:0] ram_write_data;
  logic [7:0]   ram_read;
  logic [63:0]  ram_read_address;
  logic [255:0] ram_read_data;

  logic [3:0]   hit_valid;
  logic [3:0]   hit_outer;
  logic [3:0]   hit_last;
  logic [39:0]  hit_column;
  logic [43:0]  hit_time;
  logic [23:0]  hit_tot;
  logic [23:0]  hit_index;
  logic [3:0]   hit_forward_west;
  logic [3:0]   hit_forward_east;
  logic [11:0]  hit_forward_slot;
  logic [3:0]   hit_forward_bank;
  logic [3:0]   hit_ready;
  logic [3:0]   cfg_valid;
  logic [23:0]  cfg_address;
  logic [47:0]  cfg_data;

  logic         crossing_valid;
  logic         crossing_ready;
  logic [3:0]   crossing_number;
  logic [3:0]   crossing_tiles;
  logic [7:0]   crossing_missing;
  logic [7:0]   crossing_overflow;
  logic [3:0]   crossing_boundary;
  logic         crossing_resync;
  logic         crossing_config_dropped;

  logic [3:0]   tile_stub_valid;
  logic [3:0]   tile_stub_end;
  logic [139:0] tile_stub_data;
  logic [3:0]   tile_stub_ready;

  logic [1:0]   stub_ram_enable;
  logic [1:0]   stub_ram_write;
  logic [15:0]  stub_ram_address;
  logic [47:0]  stub_ram_write_data;
  logic [95:0]  stub_ram_read_data;

  logic [2:0]        eastward_valid;
  logic [2:0]        eastward_bank;
  logic [2:0][2:0]   eastward_slot;
  logic [2:0][9:0]   eastward_column;
  logic [2:0][11:0]  eastward_time;
  logic [2:0]        westward_valid;
  logic [2:0]        westward_bank;
  logic [2:0][2:0]   westward_slot;
  logic [2:0][9:0]   westward_column;
  logic [2:0][11:0]  westward_time;
  logic [2:0][95:0]  readout_link;

  logic              unused_west_valid;
  logic              unused_west_bank;
  logic [2:0]        unused_west_slot;
  logic [9:0]        unused_west_column;
  logic [11:0]       unused_west_time;
  logic              unused_east_valid;
  logic              unused_east_bank;
  logic [2:0]        unused_east_slot;
  logic [9:0]        unused_east_column;
  logic [11:0]       unused_east_time;
  logic [3:0]        unused_scan_in;

  // Synchronize the reset
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Register the hit lanes
  lane_receiver u_receiver (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .lane_inner_valid (lane_inner_valid),
    .lane_inner_data  (lane_inner_data),
    .lane_outer_valid (lane_outer_valid),
    .lane_outer_data  (lane_outer_data),
    .inner_valid      (inner_valid),
    .inner_data       (inner_data),
    .outer_valid      (outer_valid),
    .outer_data       (outer_data),
    .start_marker     (start_marker),
    .start_number     (start_number)
  );

  // Buffer, schedule and feed crossings
  crossing_control u_control (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .scan_en                 (scan_en),
    .inner_valid             (inner_valid),
    .inner_data              (inner_data),
    .outer_valid             (outer_valid),
    .outer_data              (outer_data),
    .start_marker            (start_marker),
    .start_number            (start_number),
    .ram_write               (ram_write),
    .ram_write_address       (ram_write_address),
    .ram_write_data          (ram_write_data),
    .ram_read                (ram_read),
    .ram_read_address        (ram_read_address),
    .ram_read_data           (ram_read_data),
    .hit_valid               (hit_valid),
    .hit_outer               (hit_outer),
    .hit_last                (hit_last),
    .hit_column              (hit_column),
    .hit_time                (hit_time),
    .hit_tot                 (hit_tot),
    .hit_index               (hit_index),
    .hit_forward_west        (hit_forward_west),
    .hit_forward_east        (hit_forward_east),
    .hit_forward_slot        (hit_forward_slot),
    .hit_forward_bank        (hit_forward_bank),
    .hit_ready               (hit_ready),
    .cfg_valid               (cfg_valid),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .crossing_valid          (crossing_valid),
    .crossing_ready          (crossing_ready),
    .crossing_number         (crossing_number),
    .crossing_tiles          (crossing_tiles),
    .crossing_missing        (crossing_missing),
    .crossing_overflow       (crossing_overflow),
    .crossing_boundary       (crossing_boundary),
    .crossing_resync         (crossing_resync),
    .crossing_config_dropped (crossing_config_dropped)
  );

  // Buffer inner lanes 0 to 3 and outer lanes 4 to 7
  lane_ram u_inner_ram0 (
    .clk           (clk),
    .write         (ram_write[0]),
    .write_address (ram_write_address[7:0]),
    .write_data    (ram_write_data[31:0]),
    .read          (ram_read[0]),
    .read_address  (ram_read_address[7:0]),
    .read_data     (ram_read_data[31:0])
  );

  lane_ram u_inner_ram1 (
    .clk           (clk),
    .write         (ram_write[1]),
    .write_address (ram_write_address[15:8]),
    .write_data    (ram_write_data[63:32]),
    .read          (ram_read[1]),
    .read_address  (ram_read_address[15:8]),
    .read_data     (ram_read_data[63:32])
  );

  lane_ram u_inner_ram2 (
    .clk           (clk),
    .write         (ram_write[2]),
    .write_address (ram_write_address[23:16]),
    .write_data    (ram_write_data[95:64]),
    .read          (ram_read[2]),
    .read_address  (ram_read_address[23:16]),
    .read_data     (ram_read_data[95:64])
  );

  lane_ram u_inner_ram3 (
    .clk           (clk),
    .write         (ram_write[3]),
    .write_address (ram_write_address[31:24]),
    .write_data    (ram_write_data[127:96]),
    .read          (ram_read[3]),
    .read_address  (ram_read_address[31:24]),
    .read_data     (ram_read_data[127:96])
  );

  lane_ram u_outer_ram0 (
    .clk           (clk),
    .write         (ram_write[4]),
    .write_address (ram_write_address[39:32]),
    .write_data    (ram_write_data[159:128]),
    .read          (ram_read[4]),
    .read_address  (ram_read_address[39:32]),
    .read_data     (ram_read_data[159:128])
  );

  lane_ram u_outer_ram1 (
    .clk           (clk),
    .write         (ram_write[5]),
    .write_address (ram_write_address[47:40]),
    .write_data    (ram_write_data[191:160]),
    .read          (ram_read[5]),
    .read_address  (ram_read_address[47:40]),
    .read_data     (ram_read_data[191:160])
  );

  lane_ram u_outer_ram2 (
    .clk           (clk),
    .write         (ram_write[6]),
    .write_address (ram_write_address[55:48]),
    .write_data    (ram_write_data[223:192]),
    .read          (ram_read[6]),
    .read_address  (ram_read_address[55:48]),
    .read_data     (ram_read_data[223:192])
  );

  lane_ram u_outer_ram3 (
    .clk           (clk),
    .write         (ram_write[7]),
    .write_address (ram_write_address[63:56]),
    .write_data    (ram_write_data[255:224]),
    .read          (ram_read[7]),
    .read_address  (ram_read_address[63:56]),
    .read_data     (ram_read_data[255:224])
  );

  // Chain the tiles from west to east
  stub_tile u_tile0 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .hit_valid        (hit_valid[0]),
    .hit_outer        (hit_outer[0]),
    .hit_last         (hit_last[0]),
    .hit_column       (hit_column[9:0]),
    .hit_time         (hit_time[10:0]),
    .hit_tot          (hit_tot[5:0]),
    .hit_index        (hit_index[5:0]),
    .hit_forward_west (hit_forward_west[0]),
    .hit_forward_east (hit_forward_east[0]),
    .hit_forward_slot (hit_forward_slot[2:0]),
    .hit_forward_bank (hit_forward_bank[0]),
    .hit_ready        (hit_ready[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_address      (cfg_address[5:0]),
    .cfg_data         (cfg_data[11:0]),
    .stub_valid       (tile_stub_valid[0]),
    .stub_end         (tile_stub_end[0]),
    .stub_data        (tile_stub_data[34:0]),
    .stub_ready       (tile_stub_ready[0]),
    .west_in_valid    (1'b0),
    .west_in_bank     (1'b0),
    .west_in_slot     (3'd0),
    .west_in_column   (10'd0),
    .west_in_time     (12'd0),
    .west_out_valid   (unused_west_valid),
    .west_out_bank    (unused_west_bank),
    .west_out_slot    (unused_west_slot),
    .west_out_column  (unused_west_column),
    .west_out_time    (unused_west_time),
    .east_in_valid    (westward_valid[0]),
    .east_in_bank     (westward_bank[0]),
    .east_in_slot     (westward_slot[0]),
    .east_in_column   (westward_column[0]),
    .east_in_time     (westward_time[0]),
    .east_out_valid   (eastward_valid[0]),
    .east_out_bank    (eastward_bank[0]),
    .east_out_slot    (eastward_slot[0]),
    .east_out_column  (eastward_column[0]),
    .east_out_time    (eastward_time[0]),
    .readout_in       (readout_in),
    .readout_out      (readout_link[0])
  );

  stub_tile u_tile1 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .hit_valid        (hit_valid[1]),
    .hit_outer        (hit_outer[1]),
    .hit_last         (hit_last[1]),
    .hit_column       (hit_column[19:10]),
    .hit_time         (hit_time[21:11]),
    .hit_tot          (hit_tot[11:6]),
    .hit_index        (hit_index[11:6]),
    .hit_forward_west (hit_forward_west[1]),
    .hit_forward_east (hit_forward_east[1]),
    .hit_forward_slot (hit_forward_slot[5:3]),
    .hit_forward_bank (hit_forward_bank[1]),
    .hit_ready        (hit_ready[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_address      (cfg_address[11:6]),
    .cfg_data         (cfg_data[23:12]),
    .stub_valid       (tile_stub_valid[1]),
    .stub_end         (tile_stub_end[1]),
    .stub_data        (tile_stub_data[69:35]),
    .stub_ready       (tile_stub_ready[1]),
    .west_in_valid    (eastward_valid[0]),
    .west_in_bank     (eastward_bank[0]),
    .west_in_slot     (eastward_slot[0]),
    .west_in_column   (eastward_column[0]),
    .west_in_time     (eastward_time[0]),
    .west_out_valid   (westward_valid[0]),
    .west_out_bank    (westward_bank[0]),
    .west_out_slot    (westward_slot[0]),
    .west_out_column  (westward_column[0]),
    .west_out_time    (westward_time[0]),
    .east_in_valid    (westward_valid[1]),
    .east_in_bank     (westward_bank[1]),
    .east_in_slot     (westward_slot[1]),
    .east_in_column   (westward_column[1]),
    .east_in_time     (westward_time[1]),
    .east_out_valid   (eastward_valid[1]),
    .east_out_bank    (eastward_bank[1]),
    .east_out_slot    (eastward_slot[1]),
    .east_out_column  (eastward_column[1]),
    .east_out_time    (eastward_time[1]),
    .readout_in       (readout_link[0]),
    .readout_out      (readout_link[1])
  );

  stub_tile u_tile2 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .hit_valid        (hit_valid[2]),
    .hit_outer        (hit_outer[2]),
    .hit_last         (hit_last[2]),
    .hit_column       (hit_column[29:20]),
    .hit_time         (hit_time[32:22]),
    .hit_tot          (hit_tot[17:12]),
    .hit_index        (hit_index[17:12]),
    .hit_forward_west (hit_forward_west[2]),
    .hit_forward_east (hit_forward_east[2]),
    .hit_forward_slot (hit_forward_slot[8:6]),
    .hit_forward_bank (hit_forward_bank[2]),
    .hit_ready        (hit_ready[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_address      (cfg_address[17:12]),
    .cfg_data         (cfg_data[35:24]),
    .stub_valid       (tile_stub_valid[2]),
    .stub_end         (tile_stub_end[2]),
    .stub_data        (tile_stub_data[104:70]),
    .stub_ready       (tile_stub_ready[2]),
    .west_in_valid    (eastward_valid[1]),
    .west_in_bank     (eastward_bank[1]),
    .west_in_slot     (eastward_slot[1]),
    .west_in_column   (eastward_column[1]),
    .west_in_time     (eastward_time[1]),
    .west_out_valid   (westward_valid[1]),
    .west_out_bank    (westward_bank[1]),
    .west_out_slot    (westward_slot[1]),
    .west_out_column  (westward_column[1]),
    .west_out_time    (westward_time[1]),
    .east_in_valid    (westward_valid[2]),
    .east_in_bank     (westward_bank[2]),
    .east_in_slot     (westward_slot[2]),
    .east_in_column   (westward_column[2]),
    .east_in_time     (westward_time[2]),
    .east_out_valid   (eastward_valid[2]),
    .east_out_bank    (eastward_bank[2]),
    .east_out_slot    (eastward_slot[2]),
    .east_out_column  (eastward_column[2]),
    .east_out_time    (eastward_time[2]),
    .readout_in       (readout_link[1]),
    .readout_out      (readout_link[2])
  );

  stub_tile u_tile3 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .hit_valid        (hit_valid[3]),
    .hit_outer        (hit_outer[3]),
    .hit_last         (hit_last[3]),
    .hit_column       (hit_column[39:30]),
    .hit_time         (hit_time[43:33]),
    .hit_tot          (hit_tot[23:18]),
    .hit_index        (hit_index[23:18]),
    .hit_forward_west (hit_forward_west[3]),
    .hit_forward_east (hit_forward_east[3]),
    .hit_forward_slot (hit_forward_slot[11:9]),
    .hit_forward_bank (hit_forward_bank[3]),
    .hit_ready        (hit_ready[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_address      (cfg_address[23:18]),
    .cfg_data         (cfg_data[47:36]),
    .stub_valid       (tile_stub_valid[3]),
    .stub_end         (tile_stub_end[3]),
    .stub_data        (tile_stub_data[139:105]),
    .stub_ready       (tile_stub_ready[3]),
    .west_in_valid    (eastward_valid[2]),
    .west_in_bank     (eastward_bank[2]),
    .west_in_slot     (eastward_slot[2]),
    .west_in_column   (eastward_column[2]),
    .west_in_time     (eastward_time[2]),
    .west_out_valid   (westward_valid[2]),
    .west_out_bank    (westward_bank[2]),
    .west_out_slot    (westward_slot[2]),
    .west_out_column  (westward_column[2]),
    .west_out_time    (westward_time[2]),
    .east_in_valid    (1'b0),
    .east_in_bank     (1'b0),
    .east_in_slot     (3'd0),
    .east_in_column   (10'd0),
    .east_in_time     (12'd0),
    .east_out_valid   (unused_east_valid),
    .east_out_bank    (unused_east_bank),
    .east_out_slot    (unused_east_slot),
    .east_out_column  (unused_east_column),
    .east_out_time    (unused_east_time),
    .readout_in       (readout_link[2]),
    .readout_out      (readout_out)
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[11:8] = '0;
  assign unused_scan_in = scan_in[11:8];

  // Hold one crossing in each stub SRAM
  stub_ram u_stub_ram0 (
    .clk        (clk),
    .enable     (stub_ram_enable[0]),
    .write      (stub_ram_write[0]),
    .address    (stub_ram_address[7:0]),
    .write_data (stub_ram_write_data),
    .read_data  (stub_ram_read_data[47:0])
  );

  stub_ram u_stub_ram1 (
    .clk        (clk),
    .enable     (stub_ram_enable[1]),
    .write      (stub_ram_write[1]),
    .address    (stub_ram_address[15:8]),
    .write_data (stub_ram_write_data),
    .read_data  (stub_ram_read_data[95:48])
  );

  // Sort stubs by slice and send them out
  stub_sorter u_sorter (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .scan_en                 (scan_en),
    .tile_stub_valid         (tile_stub_valid),
    .tile_stub_end           (tile_stub_end),
    .tile_stub_data          (tile_stub_data),
    .tile_stub_ready         (tile_stub_ready),
    .crossing_valid          (crossing_valid),
    .crossing_ready          (crossing_ready),
    .crossing_number         (crossing_number),
    .crossing_tiles          (crossing_tiles),
    .crossing_missing        (crossing_missing),
    .crossing_overflow       (crossing_overflow),
    .crossing_boundary       (crossing_boundary),
    .crossing_resync         (crossing_resync),
    .crossing_config_dropped (crossing_config_dropped),
    .ram_enable              (stub_ram_enable),
    .ram_write               (stub_ram_write),
    .ram_address             (stub_ram_address),
    .ram_write_data          (stub_ram_write_data),
    .ram_read_data           (stub_ram_read_data),
    .stub_valid              (stub_valid),
    .stub_data               (stub_data),
    .stub_ready              (stub_ready)
  );

endmodule
