// Sparse tensor gather unit, top level
module sgu_top #(
  parameter int SCOREBOARD_DEPTH = 64
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         desc_done,

  // memory request
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [33:0]  mreq_addr,
  output logic [6:0]   mreq_tag,

  // memory return
  input  logic         mret_valid,
  output logic         mret_ready,
  input  logic [6:0]   mret_tag,
  input  logic [511:0] mret_data,

  // APB
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,


  // tensor core read port of slice 0
  input  logic         rd0_valid,
  output logic         rd0_ready,
  input  logic [8:0]   rd0_addr,
  output logic         rd0_rvalid,
  output logic [511:0] rd0_rdata,


  // tensor core read port of slice 1
  input  logic         rd1_valid,
  output logic         rd1_ready,
  input  logic [8:0]   rd1_addr,
  output logic         rd1_rvalid,
  output logic [511:0] rd1_rdata,


  // tensor core read port of slice 2
  input  logic         rd2_valid,
  output logic         rd2_ready,
  input  logic [8:0]   rd2_addr,
  output logic         rd2_rvalid,
  output logic [511:0] rd2_rdata,


  // tensor core read port of slice 3
  input  logic         rd3_valid,
  output logic         rd3_ready,
  input  logic [8:0]   rd3_addr,
  output logic         rd3_rvalid,
  output logic [511:0] rd3_rdata,


  // scan
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  localparam int DESC_CONTEXTS = 8;
  localparam int CONTEXT_BITS = $clog2(DESC_CONTEXTS);
  localparam int INFO_BITS = 21 + CONTEXT_BITS;

  logic             main_rst_n;
  logic             apb_rst_n;

  logic             drop_window;
  logic             desc_enable;
  logic [6:0]       slot_limit;
  logic             desc_ready_register;
  logic             mreq_valid_register;
  logic             mret_ready_register;
  logic             apb_ready_register;

  logic             access_request;
  logic [11:0]      access_addr;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             access_ack;
  logic [31:0]      access_rdata;
  logic             access_error;

  logic [CONTEXT_BITS:0]             tail_pointer;
  logic [CONTEXT_BITS:0]             reader_pointer;
  logic [CONTEXT_BITS:0]             fetch_pointer;
  logic [CONTEXT_BITS:0]             contexts_in_use;
  logic                              done_pending;
  logic [DESC_CONTEXTS-1:0][33:0]    context_list_line;
  logic [DESC_CONTEXTS-1:0][33:0]    context_data_line;
  logic [DESC_CONTEXTS-1:0][11:0]    context_rows;
  logic [DESC_CONTEXTS-1:0][15:0]    context_tiles;
  logic [DESC_CONTEXTS-1:0][3:0]     context_shift;
  logic [DESC_CONTEXTS-1:0][3:0]     context_lines_minus_one;
  logic [DESC_CONTEXTS-1:0]          context_format;
  logic [DESC_CONTEXTS-1:0]          context_mode;
  logic [DESC_CONTEXTS-1:0][7:0]     context_value_row;
  logic [DESC_CONTEXTS-1:0][7:0]     context_index_row;

  logic             fetch_valid;
  logic [33:0]      fetch_addr;
  logic             fetch_ring;
  logic [2:0]       fetch_ring_line;
  logic             fetch_grant;
  logic             row_line_freed;
  logic             column_line_freed;

  logic             buffer_read_enable;
  logic [6:0]       buffer_read_addr;
  logic [63:0]      buffer_read_data;
  logic             buffer_write_enable;
  logic [6:0]       buffer_write_addr;
  logic [63:0]      buffer_write_data;
  logic             fill;
  logic             fill_ring;
  logic [2:0]       fill_line;

  logic [3:0]       queue_full;
  logic [3:0]       tile_push;
  logic [33:0]      tile_addr;
  logic [11:0]      tile_row;
  logic [3:0]       tile_lines_minus_one;
  logic [CONTEXT_BITS-1:0] tile_context;
  logic             tile_first_desc;

  logic [3:0]       line_valid;
  logic [3:0][33:0] line_addr;
  logic [3:0][CONTEXT_BITS-1:0] line_context;
  logic [3:0][11:0] line_row;
  logic [3:0][3:0]  line_index;
  logic [3:0]       line_first_desc;
  logic [3:0]       line_last_in_tile;
  logic [3:0]       line_grant;

  logic             slot_available;
  logic             allocate;
  logic [INFO_BITS-1:0] allocate_info;
  logic [6:0]       allocate_tag;
  logic             issue;
  logic [6:0]       issue_tag;
  logic [6:0]       outstanding;
  logic             error_unknown;
  logic             error_duplicate;
  logic [6:0]       error_tag;

  logic             gap_hold;
  logic             release_strobe;
  logic             release_index;
  logic [INFO_BITS-1:0] release_info;
  logic [511:0]     release_data;
  logic             data_released;
  logic             tile_released;
  logic [CONTEXT_BITS-1:0] released_context;

  logic             bus0_valid;
  logic [1:0]       bus0_hop;
  logic             bus0_format;
  logic             bus0_mode;
  logic             bus0_first_desc;
  logic             bus0_first_tile;
  logic [11:0]      bus0_row;
  logic [3:0]       bus0_line;
  logic [7:0]       bus0_value_row;
  logic [7:0]       bus0_index_row;
  logic [511:0]     bus0_data;

  logic             bus1_valid;
  logic [1:0]       bus1_hop;
  logic             bus1_format;
  logic             bus1_mode;
  logic             bus1_first_desc;
  logic             bus1_first_tile;
  logic [11:0]      bus1_row;
  logic [3:0]       bus1_line;
  logic [7:0]       bus1_value_row;
  logic [7:0]       bus1_index_row;
  logic [511:0]     bus1_data;

  logic             bus2_valid;
  logic [1:0]       bus2_hop;
  logic             bus2_format;
  logic             bus2_mode;
  logic             bus2_first_desc;
  logic             bus2_first_tile;
  logic [11:0]      bus2_row;
  logic [3:0]       bus2_line;
  logic [7:0]       bus2_value_row;
  logic [7:0]       bus2_index_row;
  logic [511:0]     bus2_data;

  logic             bus3_valid;
  logic [1:0]       bus3_hop;
  logic             bus3_format;
  logic             bus3_mode;
  logic             bus3_first_desc;
  logic             bus3_first_tile;
  logic [11:0]      bus3_row;
  logic [3:0]       bus3_line;
  logic [7:0]       bus3_value_row;
  logic [7:0]       bus3_index_row;
  logic [511:0]     bus3_data;

  logic [3:0]       gap;

  // Synchronize the resets
  sgu_reset_sync u_main_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (main_rst_n)
  );

  sgu_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // Gate the handshake outputs with the raw resets, so that no transfer completes on the first edge of a reset
  assign desc_ready = desc_ready_register & rst_n;
  assign mreq_valid = mreq_valid_register & rst_n;
  assign mret_ready = mret_ready_register & rst_n;
  assign apb_ready = apb_ready_register & presetn;

  // APB interface and registers
  sgu_apb_interface u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .main_rst_n     (main_rst_n),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready_register),
    .apb_slverr     (apb_slverr),
    .access_request (access_request),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  sgu_registers #(
    .DEPTH (SCOREBOARD_DEPTH)
  ) u_registers (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .access_request  (access_request),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .desc_enable     (desc_enable),
    .slot_limit      (slot_limit),
    .contexts_in_use (contexts_in_use),
    .outstanding     (outstanding),
    .drop_window     (drop_window),
    .idle            ((contexts_in_use == '0) & (outstanding == 7'd0) & ~done_pending),
    .error_unknown   (error_unknown),
    .error_duplicate (error_duplicate),
    .error_tag       (error_tag),
    .desc_done       (desc_done),
    .line_released   (data_released)
  );

  sgu_drop_window u_drop_window (
    .clk    (clk),
    .rst_n  (main_rst_n),
    .active (drop_window)
  );

  // Descriptor contexts
  sgu_context_table #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_contexts (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_enable      (desc_enable),
    .desc_ready       (desc_ready_register),
    .desc_done        (desc_done),
    .drop_window      (drop_window),
    .reader_pointer   (reader_pointer),
    .fetch_pointer    (fetch_pointer),
    .tile_released    (tile_released),
    .released_context (released_context),
    .tail_pointer     (tail_pointer),
    .contexts_in_use  (contexts_in_use),
    .done_pending     (done_pending),
    .list_line        (context_list_line),
    .data_line        (context_data_line),
    .rows             (context_rows),
    .tiles            (context_tiles),
    .shift            (context_shift),
    .lines_minus_one  (context_lines_minus_one),
    .format           (context_format),
    .mode             (context_mode),
    .value_row        (context_value_row),
    .index_row        (context_index_row)
  );

  // Index list fetch, buffer and reader
  sgu_index_fetcher #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_fetcher (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .tail_pointer      (tail_pointer),
    .fetch_pointer     (fetch_pointer),
    .context_list_line (context_list_line),
    .context_rows      (context_rows),
    .context_tiles     (context_tiles),
    .row_line_freed    (row_line_freed),
    .column_line_freed (column_line_freed),
    .fetch_valid       (fetch_valid),
    .fetch_addr        (fetch_addr),
    .fetch_ring        (fetch_ring),
    .fetch_ring_line   (fetch_ring_line),
    .fetch_grant       (fetch_grant)
  );

  sgu_regfile_128x64 u_index_buffer (
    .clk          (clk),
    .read_enable  (buffer_read_enable),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data),
    .write_enable (buffer_write_enable),
    .write_addr   (buffer_write_addr),
    .write_data   (buffer_write_data)
  );

  sgu_index_staging u_staging (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .load         (release_strobe & release_index),
    .load_data    (release_data),
    .load_ring    (release_info[7]),
    .load_line    (release_info[6:4]),
    .write_enable (buffer_write_enable),
    .write_addr   (buffer_write_addr),
    .write_data   (buffer_write_data),
    .fill         (fill),
    .fill_ring    (fill_ring),
    .fill_line    (fill_line)
  );

  sgu_index_reader #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_reader (
    .clk                     (clk),
    .rst_n                   (main_rst_n),
    .scan_en                 (scan_en),
    .tail_pointer            (tail_pointer),
    .reader_pointer          (reader_pointer),
    .context_data_line       (context_data_line),
    .context_rows            (context_rows),
    .context_tiles           (context_tiles),
    .context_shift           (context_shift),
    .context_lines_minus_one (context_lines_minus_one),
    .fill                    (fill),
    .fill_ring               (fill_ring),
    .fill_line               (fill_line),
    .row_line_freed          (row_line_freed),
    .column_line_freed       (column_line_freed),
    .buffer_read_enable      (buffer_read_enable),
    .buffer_read_addr        (buffer_read_addr),
    .buffer_read_data        (buffer_read_data),
    .queue_full              (queue_full),
    .tile_push               (tile_push),
    .tile_addr               (tile_addr),
    .tile_row                (tile_row),
    .tile_lines_minus_one    (tile_lines_minus_one),
    .tile_context            (tile_context),
    .tile_first_desc         (tile_first_desc)
  );


  sgu_address_generator #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_generator0 (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .tile_push            (tile_push[0]),
    .tile_addr            (tile_addr),
    .tile_row             (tile_row),
    .tile_lines_minus_one (tile_lines_minus_one),
    .tile_context         (tile_context),
    .tile_first_desc      (tile_first_desc),
    .queue_full           (queue_full[0]),
    .line_valid           (line_valid[0]),
    .line_addr            (line_addr[0]),
    .line_context         (line_context[0]),
    .line_row             (line_row[0]),
    .line_index           (line_index[0]),
    .line_first_desc      (line_first_desc[0]),
    .line_last_in_tile    (line_last_in_tile[0]),
    .line_grant           (line_grant[0])
  );

  sgu_address_generator #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_generator1 (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .tile_push            (tile_push[1]),
    .tile_addr            (tile_addr),
    .tile_row             (tile_row),
    .tile_lines_minus_one (tile_lines_minus_one),
    .tile_context         (tile_context),
    .tile_first_desc      (tile_first_desc),
    .queue_full           (queue_full[1]),
    .line_valid           (line_valid[1]),
    .line_addr            (line_addr[1]),
    .line_context         (line_context[1]),
    .line_row             (line_row[1]),
    .line_index           (line_index[1]),
    .line_first_desc      (line_first_desc[1]),
    .line_last_in_tile    (line_last_in_tile[1]),
    .line_grant           (line_grant[1])
  );

  sgu_address_generator #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_generator2 (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .tile_push            (tile_push[2]),
    .tile_addr            (tile_addr),
    .tile_row             (tile_row),
    .tile_lines_minus_one (tile_lines_minus_one),
    .tile_context         (tile_context),
    .tile_first_desc      (tile_first_desc),
    .queue_full           (queue_full[2]),
    .line_valid           (line_valid[2]),
    .line_addr            (line_addr[2]),
    .line_context         (line_context[2]),
    .line_row             (line_row[2]),
    .line_index           (line_index[2]),
    .line_first_desc      (line_first_desc[2]),
    .line_last_in_tile    (line_last_in_tile[2]),
    .line_grant           (line_grant[2])
  );

  sgu_address_generator #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_generator3 (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .tile_push            (tile_push[3]),
    .tile_addr            (tile_addr),
    .tile_row             (tile_row),
    .tile_lines_minus_one (tile_lines_minus_one),
    .tile_context         (tile_context),
    .tile_first_desc      (tile_first_desc),
    .queue_full           (queue_full[3]),
    .line_valid           (line_valid[3]),
    .line_addr            (line_addr[3]),
    .line_context         (line_context[3]),
    .line_row             (line_row[3]),
    .line_index           (line_index[3]),
    .line_first_desc      (line_first_desc[3]),
    .line_last_in_tile    (line_last_in_tile[3]),
    .line_grant           (line_grant[3])
  );

  // Request arbiter and scoreboard
  sgu_request_arbiter #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_arbiter (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .line_addr         (line_addr),
    .line_context      (line_context),
    .line_row          (line_row),
    .line_index        (line_index),
    .line_first_desc   (line_first_desc),
    .line_last_in_tile (line_last_in_tile),
    .line_grant        (line_grant),
    .fetch_valid       (fetch_valid),
    .fetch_addr        (fetch_addr),
    .fetch_ring        (fetch_ring),
    .fetch_ring_line   (fetch_ring_line),
    .fetch_grant       (fetch_grant),
    .slot_available    (slot_available),
    .drop_window       (drop_window),
    .allocate_tag      (allocate_tag),
    .allocate          (allocate),
    .allocate_info     (allocate_info),
    .issue             (issue),
    .issue_tag         (issue_tag),
    .request_valid     (mreq_valid_register),
    .request_ready     (mreq_ready),
    .request_addr      (mreq_addr),
    .request_tag       (mreq_tag)
  );

  sgu_scoreboard #(
    .DEPTH    (SCOREBOARD_DEPTH),
    .CONTEXTS (DESC_CONTEXTS)
  ) u_scoreboard (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .slot_limit      (slot_limit),
    .slot_available  (slot_available),
    .allocate        (allocate),
    .allocate_info   (allocate_info),
    .allocate_tag    (allocate_tag),
    .outstanding     (outstanding),
    .issue           (issue),
    .issue_tag       (issue_tag),
    .drop_window     (drop_window),
    .return_ready    (mret_ready_register),
    .return_valid    (mret_valid),
    .return_tag      (mret_tag),
    .return_data     (mret_data),
    .error_unknown   (error_unknown),
    .error_duplicate (error_duplicate),
    .error_tag       (error_tag),
    .gap_hold        (gap_hold),
    .release_strobe  (release_strobe),
    .release_index   (release_index),
    .release_info    (release_info),
    .release_data    (release_data)
  );

  // Release register at the head of the return bus
  sgu_release #(
    .CONTEXTS (DESC_CONTEXTS)
  ) u_release (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_en           (scan_en),
    .release_strobe    (release_strobe),
    .release_index     (release_index),
    .release_info      (release_info),
    .release_data      (release_data),
    .context_format    (context_format),
    .context_mode      (context_mode),
    .context_value_row (context_value_row),
    .context_index_row (context_index_row),
    .gap_in            (gap[0]),
    .gap_hold          (gap_hold),
    .data_released     (data_released),
    .tile_released     (tile_released),
    .released_context  (released_context),
    .bus_valid         (bus0_valid),
    .bus_hop           (bus0_hop),
    .bus_format        (bus0_format),
    .bus_mode          (bus0_mode),
    .bus_first_desc    (bus0_first_desc),
    .bus_first_tile    (bus0_first_tile),
    .bus_row           (bus0_row),
    .bus_line          (bus0_line),
    .bus_value_row     (bus0_value_row),
    .bus_index_row     (bus0_index_row),
    .bus_data          (bus0_data)
  );

  // Slices, each a station on the return bus

  sgu_slice u_slice0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:5]),
    .scan_out         (scan_out[8:5]),
    .bin_valid        (bus0_valid),
    .bin_hop          (bus0_hop),
    .bin_format       (bus0_format),
    .bin_mode         (bus0_mode),
    .bin_first_desc   (bus0_first_desc),
    .bin_first_tile   (bus0_first_tile),
    .bin_row          (bus0_row),
    .bin_line         (bus0_line),
    .bin_value_row    (bus0_value_row),
    .bin_index_row    (bus0_index_row),
    .bin_data         (bus0_data),
    .bout_valid       (bus1_valid),
    .bout_hop         (bus1_hop),
    .bout_format      (bus1_format),
    .bout_mode        (bus1_mode),
    .bout_first_desc  (bus1_first_desc),
    .bout_first_tile  (bus1_first_tile),
    .bout_row         (bus1_row),
    .bout_line        (bus1_line),
    .bout_value_row   (bus1_value_row),
    .bout_index_row   (bus1_index_row),
    .bout_data        (bus1_data),
    .gap_out          (gap[0]),
    .gap_in           (gap[1]),
    .rd_valid         (rd0_valid),
    .rd_ready         (rd0_ready),
    .rd_addr          (rd0_addr),
    .rd_rvalid        (rd0_rvalid),
    .rd_rdata         (rd0_rdata)
  );

  sgu_slice u_slice1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[12:9]),
    .scan_out         (scan_out[12:9]),
    .bin_valid        (bus1_valid),
    .bin_hop          (bus1_hop),
    .bin_format       (bus1_format),
    .bin_mode         (bus1_mode),
    .bin_first_desc   (bus1_first_desc),
    .bin_first_tile   (bus1_first_tile),
    .bin_row          (bus1_row),
    .bin_line         (bus1_line),
    .bin_value_row    (bus1_value_row),
    .bin_index_row    (bus1_index_row),
    .bin_data         (bus1_data),
    .bout_valid       (bus2_valid),
    .bout_hop         (bus2_hop),
    .bout_format      (bus2_format),
    .bout_mode        (bus2_mode),
    .bout_first_desc  (bus2_first_desc),
    .bout_first_tile  (bus2_first_tile),
    .bout_row         (bus2_row),
    .bout_line        (bus2_line),
    .bout_value_row   (bus2_value_row),
    .bout_index_row   (bus2_index_row),
    .bout_data        (bus2_data),
    .gap_out          (gap[1]),
    .gap_in           (gap[2]),
    .rd_valid         (rd1_valid),
    .rd_ready         (rd1_ready),
    .rd_addr          (rd1_addr),
    .rd_rvalid        (rd1_rvalid),
    .rd_rdata         (rd1_rdata)
  );

  sgu_slice u_slice2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[16:13]),
    .scan_out         (scan_out[16:13]),
    .bin_valid        (bus2_valid),
    .bin_hop          (bus2_hop),
    .bin_format       (bus2_format),
    .bin_mode         (bus2_mode),
    .bin_first_desc   (bus2_first_desc),
    .bin_first_tile   (bus2_first_tile),
    .bin_row          (bus2_row),
    .bin_line         (bus2_line),
    .bin_value_row    (bus2_value_row),
    .bin_index_row    (bus2_index_row),
    .bin_data         (bus2_data),
    .bout_valid       (bus3_valid),
    .bout_hop         (bus3_hop),
    .bout_format      (bus3_format),
    .bout_mode        (bus3_mode),
    .bout_first_desc  (bus3_first_desc),
    .bout_first_tile  (bus3_first_tile),
    .bout_row         (bus3_row),
    .bout_line        (bus3_line),
    .bout_value_row   (bus3_value_row),
    .bout_index_row   (bus3_index_row),
    .bout_data        (bus3_data),
    .gap_out          (gap[2]),
    .gap_in           (gap[3]),
    .rd_valid         (rd2_valid),
    .rd_ready         (rd2_ready),
    .rd_addr          (rd2_addr),
    .rd_rvalid        (rd2_rvalid),
    .rd_rdata         (rd2_rdata)
  );

  sgu_slice u_slice3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[20:17]),
    .scan_out         (scan_out[20:17]),
    .bin_valid        (bus3_valid),
    .bin_hop          (bus3_hop),
    .bin_format       (bus3_format),
    .bin_mode         (bus3_mode),
    .bin_first_desc   (bus3_first_desc),
    .bin_first_tile   (bus3_first_tile),
    .bin_row          (bus3_row),
    .bin_line         (bus3_line),
    .bin_value_row    (bus3_value_row),
    .bin_index_row    (bus3_index_row),
    .bin_data         (bus3_data),
    .bout_valid       (),
    .bout_hop         (),
    .bout_format      (),
    .bout_mode        (),
    .bout_first_desc  (),
    .bout_first_tile  (),
    .bout_row         (),
    .bout_line        (),
    .bout_value_row   (),
    .bout_index_row   (),
    .bout_data        (),
    .gap_out          (gap[3]),
    .gap_in           (1'b0),
    .rd_valid         (rd3_valid),
    .rd_ready         (rd3_ready),
    .rd_addr          (rd3_addr),
    .rd_rvalid        (rd3_rvalid),
    .rd_rdata         (rd3_rdata)
  );

  // Top chains are stitched in the flow
  assign scan_out[4:0] = 5'd0;

endmodule
