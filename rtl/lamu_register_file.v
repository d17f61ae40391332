module lamu_register_file (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,

  output wire         start_request,
  input  wire         capture_acknowledge,
  input  wire         done_event,
  input  wire         read_error_event,
  input  wire         write_error_event,
  input  wire         busy_status,
  input  wire         core_in_reset,
  input  wire         core_reset_hold,
  output reg          interrupt_level,

  output wire [15:0]  config_width,
  output wire [15:0]  config_height,
  output wire [39:0]  config_src_addr,
  output wire [23:0]  config_src_stride,
  output wire [39:0]  config_dst_addr,
  output wire [23:0]  config_dst_stride,
  output wire [7:0]   config_threshold,
  output wire [191:0] config_coef
);

  localparam [31:0] IDENTIFIER = 32'h4C4D0100;

  reg         irq_enable;
  reg         done;
  reg         read_error;
  reg         write_error;
  reg         start_ignored;
  reg         capture_pending;
  reg [15:0]  width;
  reg [15:0]  height;
  reg [31:6]  src_addr_low;
  reg [7:0]   src_addr_high;
  reg [23:6]  src_stride;
  reg [31:6]  dst_addr_low;
  reg [7:0]   dst_addr_high;
  reg [23:6]  dst_stride;
  reg [7:0]   threshold;
  wire [127:0] coef_low_words;
  wire [63:0]  coef_high_words;

  // address decode
  wire       in_map = (reg_addr[15:7] == 9'd0);
  wire [4:0] word = reg_addr[6:2];
  wire       config_address = in_map & (word >= 5'd4) & (word <= 5'd23);

  wire select_control = in_map & (word == 5'd1);
  wire select_status = in_map & (word == 5'd2);
  wire select_width = in_map & (word == 5'd4);
  wire select_height = in_map & (word == 5'd5);
  wire select_src_addr_low = in_map & (word == 5'd6);
  wire select_src_addr_high = in_map & (word == 5'd7);
  wire select_src_stride = in_map & (word == 5'd8);
  wire select_dst_addr_low = in_map & (word == 5'd10);
  wire select_dst_addr_high = in_map & (word == 5'd11);
  wire select_dst_stride = in_map & (word == 5'd12);
  wire select_threshold = in_map & (word == 5'd13);

  // handshake
  // a request seen in the ack cycle is the one just served, and a
  // configuration write waits while a capture is pending
  wire write_held = reg_we & config_address & capture_pending;
  wire accept = reg_req & ~reg_ack & ~write_held;
  wire write_access = accept & reg_we;
  wire read_access = accept & ~reg_we;

  // start and capture wait
  wire start_write = write_access & select_control & reg_wdata[0];
  wire start_allowed = ~busy_status & ~capture_pending & ~core_reset_hold;
  wire capture_abandoned = capture_pending & core_in_reset;

  assign start_request = start_write & start_allowed;

  always @(posedge clk) begin
    if (!reset_n)
      capture_pending <= 1'b0;
    else
      capture_pending <= start_request | (capture_pending & ~capture_acknowledge & ~core_in_reset);
  end

  // control and status
  // a set and a clear of one status bit in the same cycle leave it set
  wire status_clear = write_access & select_status;
  wire start_ignored_set = (start_write & ~start_allowed) | capture_abandoned;

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 1'b0;
      done <= 1'b0;
      read_error <= 1'b0;
      write_error <= 1'b0;
      start_ignored <= 1'b0;
      interrupt_level <= 1'b0;
    end else begin
      if (write_access & select_control)
        irq_enable <= reg_wdata[1];
      done <= (done & ~(status_clear & reg_wdata[1])) | done_event;
      read_error <= (read_error & ~(status_clear & reg_wdata[2])) | read_error_event;
      write_error <= (write_error & ~(status_clear & reg_wdata[3])) | write_error_event;
      start_ignored <= (start_ignored & ~(status_clear & reg_wdata[4])) | start_ignored_set;
      interrupt_level <= done & irq_enable;
    end
  end

  // configuration registers
  wire width_clock;
  wire height_clock;
  wire src_addr_low_clock;
  wire src_addr_high_clock;
  wire src_stride_clock;
  wire dst_addr_low_clock;
  wire dst_addr_high_clock;
  wire dst_stride_clock;
  wire threshold_clock;

  lamu_clock_gate u_width_gate (
    .clk        (clk),
    .enable     ((write_access & select_width) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (width_clock)
  );

  always @(posedge width_clock) begin
    if (!reset_n)
      width <= 16'd0;
    else
      width <= reg_wdata[15:0];
  end

  lamu_clock_gate u_height_gate (
    .clk        (clk),
    .enable     ((write_access & select_height) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (height_clock)
  );

  always @(posedge height_clock) begin
    if (!reset_n)
      height <= 16'd0;
    else
      height <= reg_wdata[15:0];
  end

  lamu_clock_gate u_src_addr_low_gate (
    .clk        (clk),
    .enable     ((write_access & select_src_addr_low) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (src_addr_low_clock)
  );

  always @(posedge src_addr_low_clock) begin
    if (!reset_n)
      src_addr_low <= 26'd0;
    else
      src_addr_low <= reg_wdata[31:6];
  end

  lamu_clock_gate u_src_addr_high_gate (
    .clk        (clk),
    .enable     ((write_access & select_src_addr_high) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (src_addr_high_clock)
  );

  always @(posedge src_addr_high_clock) begin
    if (!reset_n)
      src_addr_high <= 8'd0;
    else
      src_addr_high <= reg_wdata[7:0];
  end

  lamu_clock_gate u_src_stride_gate (
    .clk        (clk),
    .enable     ((write_access & select_src_stride) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (src_stride_clock)
  );

  always @(posedge src_stride_clock) begin
    if (!reset_n)
      src_stride <= 18'd0;
    else
      src_stride <= reg_wdata[23:6];
  end

  lamu_clock_gate u_dst_addr_low_gate (
    .clk        (clk),
    .enable     ((write_access & select_dst_addr_low) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (dst_addr_low_clock)
  );

  always @(posedge dst_addr_low_clock) begin
    if (!reset_n)
      dst_addr_low <= 26'd0;
    else
      dst_addr_low <= reg_wdata[31:6];
  end

  lamu_clock_gate u_dst_addr_high_gate (
    .clk        (clk),
    .enable     ((write_access & select_dst_addr_high) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (dst_addr_high_clock)
  );

  always @(posedge dst_addr_high_clock) begin
    if (!reset_n)
      dst_addr_high <= 8'd0;
    else
      dst_addr_high <= reg_wdata[7:0];
  end

  lamu_clock_gate u_dst_stride_gate (
    .clk        (clk),
    .enable     ((write_access & select_dst_stride) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (dst_stride_clock)
  );

  always @(posedge dst_stride_clock) begin
    if (!reset_n)
      dst_stride <= 18'd0;
    else
      dst_stride <= reg_wdata[23:6];
  end

  lamu_clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     ((write_access & select_threshold) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (threshold_clock)
  );

  always @(posedge threshold_clock) begin
    if (!reset_n)
      threshold <= 8'd32;
    else
      threshold <= reg_wdata[7:0];
  end

  // coefficients, phase p at words 16 + 2p and 17 + 2p
  genvar phase;

  generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : coefficient
      reg  [31:0] low_word;
      reg  [15:0] high_word;
      wire        low_clock;
      wire        high_clock;
      wire        select_low = in_map & (word == 5'd16 + 2 * phase);
      wire        select_high = in_map & (word == 5'd17 + 2 * phase);

      lamu_clock_gate u_low_gate (
        .clk        (clk),
        .enable     ((write_access & select_low) | ~reset_n),
        .test_enable(scan_en),
        .gated_clk  (low_clock)
      );

      always @(posedge low_clock) begin
        if (!reset_n)
          low_word <= 32'h00000040;
        else
          low_word <= reg_wdata;
      end

      lamu_clock_gate u_high_gate (
        .clk        (clk),
        .enable     ((write_access & select_high) | ~reset_n),
        .test_enable(scan_en),
        .gated_clk  (high_clock)
      );

      always @(posedge high_clock) begin
        if (!reset_n)
          high_word <= 16'd0;
        else
          high_word <= reg_wdata[15:0];
      end

      assign coef_low_words[32 * phase +: 32] = low_word;
      assign coef_high_words[16 * phase +: 16] = high_word;
      assign config_coef[48 * phase +: 48] = {high_word, low_word};
    end
  endgenerate

  // configuration to the core
  assign config_width = width;
  assign config_height = height;
  assign config_src_addr = {src_addr_high, src_addr_low, 6'd0};
  assign config_src_stride = {src_stride, 6'd0};
  assign config_dst_addr = {dst_addr_high, dst_addr_low, 6'd0};
  assign config_dst_stride = {dst_stride, 6'd0};
  assign config_threshold = threshold;

  // read data
  // status reads include this cycle's events, which keeps a read from
  // showing BUSY low without the DONE that came with it
  reg [31:0] read_data;

  always @* begin
    read_data = 32'd0;
    if (in_map) begin
      case (word)
        5'd0:    read_data = IDENTIFIER;
        5'd1:    read_data = {30'd0, irq_enable, 1'b0};
        5'd2:    read_data = {27'd0, start_ignored | start_ignored_set, write_error | write_error_event, read_error | read_error_event, done | done_event, busy_status | capture_pending};
        5'd4:    read_data = {16'd0, width};
        5'd5:    read_data = {16'd0, height};
        5'd6:    read_data = {src_addr_low, 6'd0};
        5'd7:    read_data = {24'd0, src_addr_high};
        5'd8:    read_data = {8'd0, src_stride, 6'd0};
        5'd10:   read_data = {dst_addr_low, 6'd0};
        5'd11:   read_data = {24'd0, dst_addr_high};
        5'd12:   read_data = {8'd0, dst_stride, 6'd0};
        5'd13:   read_data = {24'd0, threshold};
        5'd16:   read_data = coef_low_words[31:0];
        5'd17:   read_data = {16'd0, coef_high_words[15:0]};
        5'd18:   read_data = coef_low_words[63:32];
        5'd19:   read_data = {16'd0, coef_high_words[31:16]};
        5'd20:   read_data = coef_low_words[95:64];
        5'd21:   read_data = {16'd0, coef_high_words[47:32]};
        5'd22:   read_data = coef_low_words[127:96];
        5'd23:   read_data = {16'd0, coef_high_words[63:48]};
        default: read_data = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= read_access ? read_data : 32'd0;
    end
  end

endmodule
