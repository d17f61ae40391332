module lamu_isp #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  output wire         irq,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire [3:0]   m_axi_arid,
  output wire         m_axi_arlock,
  output wire [3:0]   m_axi_arcache,
  output wire [2:0]   m_axi_arprot,
  output wire [3:0]   m_axi_arqos,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  input  wire [127:0] m_axi_rdata,
  input  wire [3:0]   m_axi_rid,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,

  output wire [39:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire [2:0]   m_axi_awsize,
  output wire [1:0]   m_axi_awburst,
  output wire [3:0]   m_axi_awid,
  output wire         m_axi_awlock,
  output wire [3:0]   m_axi_awcache,
  output wire [2:0]   m_axi_awprot,
  output wire [3:0]   m_axi_awqos,
  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [127:0] m_axi_wdata,
  output wire [15:0]  m_axi_wstrb,
  output wire         m_axi_wlast,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  input  wire [3:0]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready
);

  // four lanes are the only count that meets the tile time, and any other
  // value instantiates a missing module to stop elaboration
  generate
    if (LANES != 4) begin : lanes_check
      lamu_isp_lanes_must_be_4 u_unsupported_lanes ();
    end
  endgenerate

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // reset synchronizers
  wire reset_pin_n;
  wire reset_n;
  wire reg_reset_n;

  lamu_synchronizer u_reset_sync (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(reset_pin_n)
  );

  // core reset stretch
  // the core stays in reset for at least 32 cycles however short the pin's pulse, so that
  // the register side, which samples the core reset at reg_clk, always sees it
  reg [4:0] reset_count;
  reg       core_reset_n;

  always @(posedge clk) begin
    if (!reset_pin_n) begin
      reset_count <= 5'd0;
      core_reset_n <= 1'b0;
    end else begin
      if (!core_reset_n)
        reset_count <= reset_count + 5'd1;
      core_reset_n <= core_reset_n | (reset_count == 5'd31);
    end
  end

  assign reset_n = core_reset_n;

  lamu_synchronizer u_reg_reset_sync (
    .clk     (reg_clk),
    .data_in (reg_rst_n),
    .data_out(reg_reset_n)
  );

  // register side
  wire         start_request;
  wire         capture_acknowledge;
  wire         done_event;
  wire         read_error_event;
  wire         write_error_event;
  wire         busy_status;
  wire         core_in_reset;
  wire         core_reset_hold;
  wire         interrupt_level;
  wire [15:0]  config_width;
  wire [15:0]  config_height;
  wire [39:0]  config_src_addr;
  wire [23:0]  config_src_stride;
  wire [39:0]  config_dst_addr;
  wire [23:0]  config_dst_stride;
  wire [7:0]   config_threshold;
  wire [191:0] config_coef;

  lamu_register_file u_register_file (
    .clk                (reg_clk),
    .reset_n            (reg_reset_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .start_request      (start_request),
    .capture_acknowledge(capture_acknowledge),
    .done_event         (done_event),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .busy_status        (busy_status),
    .core_in_reset      (core_in_reset),
    .core_reset_hold    (core_reset_hold),
    .interrupt_level    (interrupt_level),
    .config_width       (config_width),
    .config_height      (config_height),
    .config_src_addr    (config_src_addr),
    .config_src_stride  (config_src_stride),
    .config_dst_addr    (config_dst_addr),
    .config_dst_stride  (config_dst_stride),
    .config_threshold   (config_threshold),
    .config_coef        (config_coef)
  );

  // crossings and configuration capture
  wire         core_start;
  wire [15:0]  cfg_width;
  wire [15:0]  cfg_height;
  wire [39:0]  cfg_src_addr;
  wire [23:0]  cfg_src_stride;
  wire [39:0]  cfg_dst_addr;
  wire [23:0]  cfg_dst_stride;
  wire [7:0]   cfg_threshold;
  wire [191:0] cfg_coef;
  wire         core_busy;
  wire         frame_done;
  wire         read_error;
  wire         write_error;

  lamu_config_sync u_config_sync (
    .clk                (clk),
    .reset_n            (reset_n),
    .reg_clk            (reg_clk),
    .reg_reset_n        (reg_reset_n),
    .scan_en            (scan_en),
    .start_request      (start_request),
    .capture_acknowledge(capture_acknowledge),
    .done_event         (done_event),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .busy_status        (busy_status),
    .core_in_reset      (core_in_reset),
    .core_reset_hold    (core_reset_hold),
    .interrupt_level    (interrupt_level),
    .config_width       (config_width),
    .config_height      (config_height),
    .config_src_addr    (config_src_addr),
    .config_src_stride  (config_src_stride),
    .config_dst_addr    (config_dst_addr),
    .config_dst_stride  (config_dst_stride),
    .config_threshold   (config_threshold),
    .config_coef        (config_coef),
    .core_start         (core_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_src_addr       (cfg_src_addr),
    .cfg_src_stride     (cfg_src_stride),
    .cfg_dst_addr       (cfg_dst_addr),
    .cfg_dst_stride     (cfg_dst_stride),
    .cfg_threshold      (cfg_threshold),
    .cfg_coef           (cfg_coef),
    .core_busy          (core_busy),
    .frame_done         (frame_done),
    .read_error         (read_error),
    .write_error        (write_error),
    .irq                (irq)
  );

  // tile scheduler
  wire         fetch_start;
  wire         fetch_set;
  wire [10:0]  fetch_tile_x;
  wire [10:0]  fetch_tile_y;
  wire [39:0]  fetch_address;
  wire         fetch_done;
  wire         row_valid;
  wire         row_ready;
  wire         row_set;
  wire [10:0]  row_tile_x;
  wire [10:0]  row_tile_y;
  wire [4:0]   row_index;
  wire         tile_valid;
  wire [39:0]  tile_address;
  wire [6:0]   tile_columns;
  wire [5:0]   tile_rows;
  wire         tile_last;
  wire         slot_release;
  wire [4:0]   slot_release_row;
  wire         frame_written;

  lamu_scheduler u_scheduler (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .core_start      (core_start),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_src_addr    (cfg_src_addr),
    .cfg_src_stride  (cfg_src_stride),
    .cfg_dst_addr    (cfg_dst_addr),
    .cfg_dst_stride  (cfg_dst_stride),
    .core_busy       (core_busy),
    .frame_done      (frame_done),
    .fetch_start     (fetch_start),
    .fetch_set       (fetch_set),
    .fetch_tile_x    (fetch_tile_x),
    .fetch_tile_y    (fetch_tile_y),
    .fetch_address   (fetch_address),
    .fetch_done      (fetch_done),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_set         (row_set),
    .row_tile_x      (row_tile_x),
    .row_tile_y      (row_tile_y),
    .row_index       (row_index),
    .tile_valid      (tile_valid),
    .tile_address    (tile_address),
    .tile_columns    (tile_columns),
    .tile_rows       (tile_rows),
    .tile_last       (tile_last),
    .slot_release    (slot_release),
    .slot_release_row(slot_release_row),
    .frame_written   (frame_written)
  );

  // fetcher
  wire         write_set;
  wire         write0_valid;
  wire [5:0]   write0_row;
  wire [4:0]   write0_word;
  wire [63:0]  write0_data;
  wire         write1_valid;
  wire [5:0]   write1_row;
  wire [4:0]   write1_word;
  wire [63:0]  write1_data;

  lamu_fetcher u_fetcher (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_src_stride(cfg_src_stride),
    .fetch_start   (fetch_start),
    .fetch_set     (fetch_set),
    .fetch_tile_x  (fetch_tile_x),
    .fetch_tile_y  (fetch_tile_y),
    .fetch_address (fetch_address),
    .fetch_done    (fetch_done),
    .read_error    (read_error),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .write_set     (write_set),
    .write0_valid  (write0_valid),
    .write0_row    (write0_row),
    .write0_word   (write0_word),
    .write0_data   (write0_data),
    .write1_valid  (write1_valid),
    .write1_row    (write1_row),
    .write1_word   (write1_word),
    .write1_data   (write1_data)
  );

  // tile buffer
  wire [5:0]   read_enable;
  wire         read_set;
  wire [41:0]  read_address;
  wire [287:0] read_data;

  lamu_tile_buffer u_tile_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .write_set   (write_set),
    .write0_valid(write0_valid),
    .write0_row  (write0_row),
    .write0_word (write0_word),
    .write0_data (write0_data),
    .write1_valid(write1_valid),
    .write1_row  (write1_row),
    .write1_word (write1_word),
    .write1_data (write1_data),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_address(read_address),
    .read_data   (read_data)
  );

  // window generator
  wire         lane_valid;
  wire [4:0]   lane_row;
  wire [3:0]   lane_group;
  wire [479:0] lane_window;

  lamu_window u_window (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .cfg_width   (cfg_width),
    .cfg_height  (cfg_height),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_set     (row_set),
    .row_tile_x  (row_tile_x),
    .row_tile_y  (row_tile_y),
    .row_index   (row_index),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_address(read_address),
    .read_data   (read_data),
    .lane_valid  (lane_valid),
    .lane_row    (lane_row),
    .lane_group  (lane_group),
    .lane_window (lane_window)
  );

  // filter lanes
  // lane i sees columns i to i + 4 of each window row, and the two
  // phases of its column parity
  wire [LANES - 1:0]  lane_out_valid;
  wire [9 * LANES - 1:0] lane_out_tag;
  wire [12 * LANES - 1:0] result_pixels;

  genvar i;
  genvar k;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      wire [299:0] window;

      for (k = 0; k < 5; k = k + 1) begin : window_row
        assign window[60 * k +: 60] = lane_window[96 * k + 12 * i +: 60];
      end

      lamu_lane u_lane (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .in_valid     (lane_valid),
        .in_tag       ({lane_row, lane_group}),
        .in_window    (window),
        .cfg_threshold(cfg_threshold),
        .cfg_coef_even(cfg_coef[48 * (i % 2) +: 48]),
        .cfg_coef_odd (cfg_coef[48 * (2 + i % 2) +: 48]),
        .out_valid    (lane_out_valid[i]),
        .out_tag      (lane_out_tag[9 * i +: 9]),
        .out_pixel    (result_pixels[12 * i +: 12])
      );
    end
  endgenerate

  // write-back merger
  lamu_merger u_merger (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .frame_active    (core_busy),
    .cfg_dst_stride  (cfg_dst_stride),
    .result_valid    (lane_out_valid[0]),
    .result_row      (lane_out_tag[8:4]),
    .result_group    (lane_out_tag[3:0]),
    .result_pixels   (result_pixels),
    .tile_valid      (tile_valid),
    .tile_address    (tile_address),
    .tile_columns    (tile_columns),
    .tile_rows       (tile_rows),
    .tile_last       (tile_last),
    .slot_release    (slot_release),
    .slot_release_row(slot_release_row),
    .frame_written   (frame_written),
    .write_error     (write_error),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready)
  );

  // write-back latency bound
  // The bench sees only the ports, so every write-back word is checked here. Bank
  // read cycles are numbered by their word in the row, and the buffer capture of word
  // m of row y, at the edge after the odd group's lane results, must come at most
  // ten edges after the banks took the address of word 2m of that row.
  localparam LATENCY_LIMIT = 10;

  reg [15:0] bound_edge;
  reg [4:0]  bound_queue [0:1];
  reg [1:0]  bound_queue_count;
  reg [4:0]  bound_word;
  reg [15:0] bound_read_edge [0:511];

  wire bound_push = row_valid && row_ready;
  wire bound_pop = |read_enable && bound_word == 5'd16;
  wire [8:0] bound_read_slot = {bound_queue[0], bound_word[4:1]};
  wire [8:0] bound_result_slot = {lane_out_tag[8:4], 1'b0, lane_out_tag[3:1]};
  wire [15:0] bound_latency = bound_edge - bound_read_edge[bound_result_slot];

  always @(posedge clk) begin
    if (!reset_n) begin
      bound_edge <= 16'd0;
      bound_queue_count <= 2'd0;
      bound_word <= 5'd0;
    end else begin
      bound_edge <= bound_edge + 16'd1;

      // rows accepted and not yet read to their end
      if (bound_push && !bound_pop) begin
        bound_queue[bound_queue_count[0]] <= row_index;
        bound_queue_count <= bound_queue_count + 2'd1;
      end else if (bound_pop && !bound_push) begin
        bound_queue[0] <= bound_queue[1];
        bound_queue_count <= bound_queue_count - 2'd1;
      end else if (bound_pop && bound_push) begin
        bound_queue[0] <= bound_queue_count == 2'd2 ? bound_queue[1] : row_index;
        bound_queue[1] <= row_index;
      end

      // edges of the even reads
      if (|read_enable) begin
        if (!bound_word[0])
          bound_read_edge[bound_read_slot] <= bound_edge;
        bound_word <= bound_pop ? 5'd0 : bound_word + 5'd1;
      end

      if (lane_out_valid[0] && lane_out_tag[0])
        assert (bound_latency <= LATENCY_LIMIT);
    end
  end

endmodule
