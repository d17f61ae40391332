`timescale 1ns/1ps

module lamu_isp_tb;

  localparam int SLOTS = 2;
  localparam int SLOT_WORDS = 4096;
  localparam int MAX_TILES = 64;
  localparam int CONFIG_FIELDS = 24;
  localparam int REGISTER_TIMEOUT = 2000;
  localparam int FRAME_TIMEOUT = 20000;
  localparam int TILE_CYCLES = 32 * (64 / 4 + 1);

  // reg_clk edges after a reset pin changes, from Lamu-ISP Interface, section Resets
  localparam int REGISTER_RESET_EDGES = 3;
  localparam int CAPTURE_RELEASE_LIMIT = 4;
  localparam int START_RESTART_LIMIT = 12;

  // case file fields
  localparam int FIELD_WIDTH = 0;
  localparam int FIELD_HEIGHT = 1;
  localparam int FIELD_SOURCE = 2;
  localparam int FIELD_SOURCE_STRIDE = 3;
  localparam int FIELD_DESTINATION = 4;
  localparam int FIELD_DESTINATION_STRIDE = 5;
  localparam int FIELD_THRESHOLD = 6;
  localparam int FIELD_COEFFICIENTS = 7;
  localparam int FIELD_SOURCE_WORDS = 15;
  localparam int FIELD_REGION = 16;
  localparam int FIELD_REGION_WORDS = 17;
  localparam int FIELD_FILL = 18;
  localparam int FIELD_BURSTS = 19;
  localparam int FIELD_READABLE = 20;
  localparam int FIELD_TILES_X = 21;
  localparam int FIELD_TILES_Y = 22;
  localparam int FIELD_FULL_TILES = 23;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h008;
  localparam logic [15:0] ADDRESS_WIDTH = 16'h010;
  localparam logic [15:0] ADDRESS_HEIGHT = 16'h014;
  localparam logic [15:0] ADDRESS_SOURCE_LOW = 16'h018;
  localparam logic [15:0] ADDRESS_SOURCE_HIGH = 16'h01C;
  localparam logic [15:0] ADDRESS_SOURCE_STRIDE = 16'h020;
  localparam logic [15:0] ADDRESS_DESTINATION_LOW = 16'h028;
  localparam logic [15:0] ADDRESS_DESTINATION_HIGH = 16'h02C;
  localparam logic [15:0] ADDRESS_DESTINATION_STRIDE = 16'h030;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h034;
  localparam logic [15:0] ADDRESS_COEFFICIENT = 16'h040;
  localparam logic [31:0] IDENTIFIER = 32'h4C4D0100;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_READ_ERROR = 32'h4;
  localparam logic [31:0] STATUS_WRITE_ERROR = 32'h8;
  localparam logic [31:0] STATUS_START_IGNORED = 32'h10;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real clock_period = 0.943;

  // dut ports
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;
  logic irq;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arid;
  logic m_axi_arlock;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = 128'h0;
  logic [3:0] m_axi_rid = 4'h0;
  logic [1:0] m_axi_rresp = 2'h0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awid;
  logic m_axi_awlock;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [3:0] m_axi_bid = 4'h0;
  logic [1:0] m_axi_bresp = 2'h0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;

  lamu_isp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .irq             (irq),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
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

  // clock generation
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.943;
    high = $rtoi(clock_period * 500.0 + 0.5) / 1000.0;
    low = clock_period - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  localparam real REGISTER_PERIOD = 5.0;

  initial begin
    #1.3;
    forever #(REGISTER_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int register_edges = 0;
  always @(posedge reg_clk)
    register_edges <= register_edges + 1;

  // expected core reset
  // the core takes its reset at the fourth clk edge after rst_n falls and leaves it at the 35th
  // after rst_n rises, so a pulse seen at one edge holds it for 32 edges; rst_n moves only on
  // falling clk edges, which makes the first edge that sees it exact
  logic [2:0] reset_pin_samples = 3'b000;
  int reset_stretch = 31;
  wire core_reset_expected = !reset_pin_samples[2] || reset_stretch != 0;

  // the AXI slave is reset with the pin and stays so while the core is in reset
  wire axi_reset = !rst_n || reset_pin_samples != 3'b111 || reset_stretch != 0;

  always @(posedge clk) begin
    reset_pin_samples <= {reset_pin_samples[1:0], rst_n};
    if (!reset_pin_samples[2])
      reset_stretch <= 31;
    else if (reset_stretch != 0)
      reset_stretch <= reset_stretch - 1;
  end

  // reset pin drivers
  // a process woken by a rising edge can move a signal before or after the design samples it at
  // that edge, so the reset pins change on falling edges, and the caller keeps its own timing
  int core_fall_edge = 0;
  int core_rise_edge = 0;
  int register_fall_edge = 0;

  task automatic drive_core_reset(logic level);
    fork
      begin
        @(negedge clk);
        rst_n = level;
        if (level)
          core_rise_edge = register_edges;
        else
          core_fall_edge = register_edges;
      end
    join_none
  endtask

  task automatic drive_register_reset(logic level);
    fork
      begin
        @(negedge reg_clk);
        reg_rst_n = level;
        if (!level)
          register_fall_edge = register_edges;
      end
    join_none
  endtask

  task automatic pulse_core_reset();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        core_fall_edge = register_edges;
        @(negedge clk);
        rst_n = 1'b1;
        core_rise_edge = register_edges;
      end
    join_none
  endtask

  // verdict
  int errors = 0;
  string test_name = "workload";

  function automatic void finish_bench();
    $display("%0d errors, %0d clk cycles, test %s", errors, cycle, test_name);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 12)
      finish_bench();
  endfunction

  int watchdog_cycles = 400000;
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // pseudo-random source
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // case slots
  logic [63:0] case_config [SLOTS * CONFIG_FIELDS];
  logic [127:0] source_memory [SLOTS * SLOT_WORDS];
  logic [127:0] destination_memory [SLOTS * SLOT_WORDS];
  logic [127:0] expected_memory [SLOTS * SLOT_WORDS];
  logic [63:0] config_buffer [CONFIG_FIELDS];
  logic [127:0] load_buffer [SLOT_WORDS];
  logic slot_active [SLOTS];
  string slot_name [SLOTS];
  int slot_bursts [SLOTS];
  int slot_responses [SLOTS];
  int slot_start_cycle [SLOTS];
  int tile_responses [SLOTS * MAX_TILES];
  int tile_finish [SLOTS * MAX_TILES];

  function automatic longint field(int slot, int index);
    return longint'(case_config[slot * CONFIG_FIELDS + index]);
  endfunction

  function automatic logic [31:0] low_word(longint value);
    return value[31:0];
  endfunction

  function automatic logic [31:0] high_byte(longint value);
    return {24'h0, value[39:32]};
  endfunction

  task automatic clear_slot_counters(int slot);
    slot_bursts[slot] = 0;
    slot_responses[slot] = 0;
    slot_start_cycle[slot] = cycle;
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      tile_responses[slot * MAX_TILES + tile] = 0;
      tile_finish[slot * MAX_TILES + tile] = 0;
    end
  endtask

  task automatic fill_destination(int slot);
    for (int word = 0; word < SLOT_WORDS; word++)
      destination_memory[slot * SLOT_WORDS + word] = {4{low_word(field(slot, FIELD_FILL) * 65537)}};
    clear_slot_counters(slot);
    slot_active[slot] = 1'b1;
  endtask

  task automatic load_case(int slot, string name);
    string prefix;
    prefix = {"tests/cases/", name};

    for (int index = 0; index < CONFIG_FIELDS; index++)
      config_buffer[index] = 64'h0;
    $readmemh({prefix, "_config.hex"}, config_buffer);
    for (int index = 0; index < CONFIG_FIELDS; index++)
      case_config[slot * CONFIG_FIELDS + index] = config_buffer[index];
    if (field(slot, FIELD_WIDTH) < 8 || field(slot, FIELD_SOURCE_WORDS) > SLOT_WORDS || field(slot, FIELD_REGION_WORDS) > SLOT_WORDS
        || field(slot, FIELD_TILES_X) * field(slot, FIELD_TILES_Y) > MAX_TILES) begin
      fail({"case ", name, " is missing or too large"});
      finish_bench();
    end

    for (int word = 0; word < SLOT_WORDS; word++)
      load_buffer[word] = 128'h0;
    $readmemh({prefix, "_source.hex"}, load_buffer);
    for (int word = 0; word < SLOT_WORDS; word++)
      source_memory[slot * SLOT_WORDS + word] = load_buffer[word];

    for (int word = 0; word < SLOT_WORDS; word++)
      load_buffer[word] = 128'h0;
    $readmemh({prefix, "_expected.hex"}, load_buffer);
    for (int word = 0; word < SLOT_WORDS; word++)
      expected_memory[slot * SLOT_WORDS + word] = load_buffer[word];

    fill_destination(slot);
    slot_name[slot] = name;
    $display("case %s in slot %0d: %0d x %0d, %0d write bursts", name, slot,
             field(slot, FIELD_WIDTH), field(slot, FIELD_HEIGHT), field(slot, FIELD_BURSTS));
  endtask

  // address decoding
  function automatic int source_slot(longint address);
    for (int slot = 0; slot < SLOTS; slot++) begin
      longint base;
      base = field(slot, FIELD_SOURCE);
      if (slot_active[slot] && address >= base && address < base + 16 * field(slot, FIELD_SOURCE_WORDS))
        return slot;
    end
    return -1;
  endfunction

  function automatic int destination_slot(longint address);
    for (int slot = 0; slot < SLOTS; slot++) begin
      longint base;
      base = field(slot, FIELD_REGION);
      if (slot_active[slot] && address >= base && address < base + 16 * field(slot, FIELD_REGION_WORDS))
        return slot;
    end
    return -1;
  endfunction

  function automatic logic readable(longint address);
    int slot;
    longint offset;
    slot = source_slot(address);
    if (slot < 0)
      return 1'b0;
    offset = address - field(slot, FIELD_SOURCE);
    return offset / field(slot, FIELD_SOURCE_STRIDE) < field(slot, FIELD_HEIGHT)
           && offset % field(slot, FIELD_SOURCE_STRIDE) < field(slot, FIELD_READABLE);
  endfunction

  function automatic logic [127:0] source_word(longint address);
    int slot;
    slot = source_slot(address);
    if (slot < 0)
      return {8{16'hBAD0}};
    return source_memory[slot * SLOT_WORDS + int'((address - field(slot, FIELD_SOURCE)) / 16)];
  endfunction

  // expected strobe of one beat
  function automatic logic [15:0] expected_strobe(int slot, longint address);
    longint offset;
    longint row;
    longint column_byte;
    logic [15:0] strobe;
    offset = address - field(slot, FIELD_DESTINATION);
    strobe = 16'h0;
    if (offset < 0)
      return strobe;
    row = offset / field(slot, FIELD_DESTINATION_STRIDE);
    column_byte = offset % field(slot, FIELD_DESTINATION_STRIDE);
    if (row >= field(slot, FIELD_HEIGHT))
      return strobe;
    for (int byte_index = 0; byte_index < 16; byte_index++)
      strobe[byte_index] = (column_byte + byte_index) / 2 < field(slot, FIELD_WIDTH);
    return strobe;
  endfunction

  function automatic int tile_of(int slot, longint address);
    longint offset;
    longint row;
    longint column;
    offset = address - field(slot, FIELD_DESTINATION);
    row = offset / field(slot, FIELD_DESTINATION_STRIDE);
    column = (offset % field(slot, FIELD_DESTINATION_STRIDE)) / 2;
    return int'((row / 32) * field(slot, FIELD_TILES_X) + column / 64);
  endfunction

  function automatic int tile_bursts(int slot, int tile);
    longint tile_x;
    longint tile_y;
    longint rows;
    longint halves;
    tile_x = tile % field(slot, FIELD_TILES_X);
    tile_y = tile / field(slot, FIELD_TILES_X);
    rows = field(slot, FIELD_HEIGHT) - 32 * tile_y;
    if (rows > 32)
      rows = 32;
    halves = 0;
    if (64 * tile_x < field(slot, FIELD_WIDTH))
      halves++;
    if (64 * tile_x + 32 < field(slot, FIELD_WIDTH))
      halves++;
    return int'(rows * halves);
  endfunction

  // memory options
  int ready_percent = 100;
  int read_latency_low = 128;
  int read_latency_high = 128;
  int read_gap_percent = 0;
  int response_delay_high = 0;
  int read_error_period = 0;
  int write_error_period = 0;
  logic response_gate = 1'b1;
  logic ready_after_valid = 1'b0;
  int stall_after_beats = -1;
  int stall_cycles = 0;
  int stall_end = 0;
  int read_error_beats [$];
  int write_error_responses [$];

  // traffic counters
  int read_bursts_accepted = 0;
  int read_beats_returned = 0;
  int read_errors_sent = 0;
  int write_bursts_accepted = 0;
  int write_beats_accepted = 0;
  int responses_returned = 0;
  int write_errors_sent = 0;
  int page_splits = 0;
  longint previous_read_end = 0;
  int read_error_cycles [$];
  int read_error_numbers [$];
  int write_error_positions [$];

  // read channel
  logic [39:0] read_address_queue [$];
  int read_length_queue [$];
  int read_ready_queue [$];
  int read_beat = 0;

  task automatic accept_read(logic [39:0] address, logic [7:0] length);
    longint first;
    longint last;
    first = longint'(address);
    last = first + 16 * (longint'(length) + 1) - 1;
    if (m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1)
      fail($sformatf("read burst at %h: size %0d, burst type %0d", address, m_axi_arsize, m_axi_arburst));
    if (m_axi_arid != 4'd0 || m_axi_arlock || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'd0 || m_axi_arqos != 4'd0)
      fail($sformatf("read burst at %h: fixed fields id %0d lock %0d cache %0d prot %0d qos %0d",
                     address, m_axi_arid, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos));
    if (address[3:0] != 4'd0)
      fail($sformatf("read burst at %h is not beat aligned", address));
    if (first / 4096 != last / 4096)
      fail($sformatf("read burst at %h of %0d beats crosses 4 KB", address, length + 1));
    if (first % 4096 == 0 && first == previous_read_end)
      page_splits++;
    previous_read_end = last + 1;
    for (int beat = 0; beat <= int'(length); beat++) begin
      if (!readable(first + 16 * beat)) begin
        fail($sformatf("read beat at %h lies outside the source frame", first + 16 * beat));
        break;
      end
    end
    read_address_queue.push_back(address);
    read_length_queue.push_back(int'(length));
    read_ready_queue.push_back(cycle + random_range(read_latency_low, read_latency_high));
    read_bursts_accepted++;
    if (read_address_queue.size() > 32)
      fail($sformatf("%0d read bursts outstanding", read_address_queue.size()));
  endtask

  always @(posedge clk) begin
    if (axi_reset) begin
      read_address_queue.delete();
      read_length_queue.delete();
      read_ready_queue.delete();
      read_beat = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready)
        accept_read(m_axi_araddr, m_axi_arlen);

      if (m_axi_rvalid && m_axi_rready) begin
        read_beats_returned++;
        if (m_axi_rresp != 2'd0) begin
          read_errors_sent++;
          read_error_cycles.push_back(cycle);
          read_error_numbers.push_back(read_beats_returned - 1);
        end
        if (read_beat == read_length_queue[0]) begin
          void'(read_address_queue.pop_front());
          void'(read_length_queue.pop_front());
          void'(read_ready_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      if (m_axi_rvalid && !m_axi_rready) begin
      end else if (read_address_queue.size() != 0 && cycle >= read_ready_queue[0] && !chance(read_gap_percent)) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= source_word(longint'(read_address_queue[0]) + 16 * read_beat);
        m_axi_rlast <= read_beat == read_length_queue[0];
        if (read_error_period != 0 && read_beats_returned % read_error_period == read_error_period - 1)
          m_axi_rresp <= read_beats_returned % 2 == 0 ? 2'd2 : 2'd3;
        else if (read_error_beats.size() != 0 && read_beats_returned == read_error_beats[0])
          m_axi_rresp <= 2'(1 + read_error_beats.pop_front() % 3);
        else
          m_axi_rresp <= 2'd0;
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast <= 1'b0;
        m_axi_rdata <= {next_random(), next_random(), next_random(), next_random()};
      end

      m_axi_arready <= chance(ready_percent);
    end
  end

  // write channels
  logic [39:0] write_address_queue [$];
  int write_length_queue [$];
  logic [127:0] write_data_queue [$];
  logic [15:0] write_strobe_queue [$];
  logic write_last_queue [$];
  logic [39:0] response_address_queue [$];
  int response_ready_queue [$];
  int write_beat = 0;

  // a stall holds both ready outputs low, and a slave may wait for valid before ready
  function automatic logic write_ready(logic waiting);
    if (cycle < stall_end)
      return 1'b0;
    if (ready_after_valid)
      return waiting;
    return ready_percent >= 100 ? 1'b1 : chance(ready_percent);
  endfunction

  task automatic accept_write(logic [39:0] address, logic [7:0] length);
    int slot;
    if (m_axi_awsize != 3'd4 || m_axi_awburst != 2'd1)
      fail($sformatf("write burst at %h: size %0d, burst type %0d", address, m_axi_awsize, m_axi_awburst));
    if (m_axi_awid != 4'd0 || m_axi_awlock || m_axi_awcache != 4'b0011 || m_axi_awprot != 3'd0 || m_axi_awqos != 4'd0)
      fail($sformatf("write burst at %h: fixed fields id %0d lock %0d cache %0d prot %0d qos %0d",
                     address, m_axi_awid, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos));
    if (length != 8'd3 || address[5:0] != 6'd0)
      fail($sformatf("write burst at %h of %0d beats is not one aligned 64-byte burst", address, length + 1));
    slot = destination_slot(longint'(address));
    if (slot < 0)
      fail($sformatf("write burst at %h outside every destination", address));
    else if (expected_strobe(slot, longint'(address)) == 16'h0)
      fail($sformatf("write burst at %h lies wholly outside the frame", address));
    write_address_queue.push_back(address);
    write_length_queue.push_back(int'(length));
    write_bursts_accepted++;
    if (write_bursts_accepted - responses_returned > 16)
      fail($sformatf("%0d write bursts await a response", write_bursts_accepted - responses_returned));
  endtask

  task automatic store_beat();
    longint address;
    logic [127:0] data;
    logic [15:0] strobe;
    logic last;
    int slot;
    int index;
    address = longint'(write_address_queue[0]) + 16 * write_beat;
    data = write_data_queue.pop_front();
    strobe = write_strobe_queue.pop_front();
    last = write_last_queue.pop_front();
    slot = destination_slot(address);

    if (last != (write_beat == write_length_queue[0]))
      fail($sformatf("wlast %0d on beat %0d of a burst of %0d at %h", last, write_beat, write_length_queue[0] + 1,
                     write_address_queue[0]));
    if (slot >= 0) begin
      if (strobe != expected_strobe(slot, address))
        fail($sformatf("write beat at %h: strobe %h, expected %h", address, strobe, expected_strobe(slot, address)));
      index = slot * SLOT_WORDS + int'((address - field(slot, FIELD_REGION)) / 16);
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (strobe[byte_index])
          destination_memory[index][8 * byte_index +: 8] = data[8 * byte_index +: 8];
      end
    end

    if (write_beat == write_length_queue[0]) begin
      response_address_queue.push_back(write_address_queue.pop_front());
      response_ready_queue.push_back(cycle + random_range(0, response_delay_high));
      void'(write_length_queue.pop_front());
      write_beat = 0;
      if (slot >= 0)
        slot_bursts[slot]++;
    end else begin
      write_beat++;
    end
  endtask

  task automatic count_response(logic [39:0] address);
    int slot;
    int tile;
    slot = destination_slot(longint'(address));
    responses_returned++;
    if (m_axi_bresp != 2'd0)
      write_errors_sent++;
    if (slot < 0)
      return;
    slot_responses[slot]++;
    if (m_axi_bresp != 2'd0)
      write_error_positions.push_back(slot_responses[slot]);
    tile = tile_of(slot, longint'(address));
    if (tile < 0 || tile >= MAX_TILES)
      return;
    tile_responses[slot * MAX_TILES + tile]++;
    if (tile_responses[slot * MAX_TILES + tile] == tile_bursts(slot, tile))
      tile_finish[slot * MAX_TILES + tile] = cycle;
  endtask

  always @(posedge clk) begin
    if (axi_reset) begin
      write_address_queue.delete();
      write_length_queue.delete();
      write_data_queue.delete();
      write_strobe_queue.delete();
      write_last_queue.delete();
      response_address_queue.delete();
      response_ready_queue.delete();
      write_beat = 0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready)
        accept_write(m_axi_awaddr, m_axi_awlen);
      if (m_axi_wvalid && m_axi_wready) begin
        write_data_queue.push_back(m_axi_wdata);
        write_strobe_queue.push_back(m_axi_wstrb);
        write_last_queue.push_back(m_axi_wlast);
        write_beats_accepted++;
      end
      while (write_address_queue.size() != 0 && write_data_queue.size() != 0)
        store_beat();

      if (m_axi_bvalid && m_axi_bready) begin
        count_response(response_address_queue.pop_front());
        void'(response_ready_queue.pop_front());
      end

      if (m_axi_bvalid && !m_axi_bready) begin
      end else if (response_address_queue.size() != 0 && cycle >= response_ready_queue[0] && response_gate && cycle >= stall_end) begin
        m_axi_bvalid <= 1'b1;
        if (write_error_period != 0 && responses_returned % write_error_period == write_error_period - 1)
          m_axi_bresp <= 2'd2;
        else if (write_error_responses.size() != 0 && responses_returned == write_error_responses[0])
          m_axi_bresp <= 2'(2 + write_error_responses.pop_front() % 2);
        else
          m_axi_bresp <= 2'd0;
      end else begin
        m_axi_bvalid <= 1'b0;
      end

      if (stall_after_beats >= 0 && write_beats_accepted >= stall_after_beats && (m_axi_awvalid || m_axi_wvalid)) begin
        stall_end = cycle + stall_cycles;
        stall_after_beats = -1;
      end

      m_axi_awready <= write_ready(m_axi_awvalid && !m_axi_awready);
      m_axi_wready <= write_ready(m_axi_wvalid && !m_axi_wready);
    end
  end

  // axi handshake rules
  logic axi_was_live = 1'b0;
  logic read_request_stalled = 1'b0;
  logic write_request_stalled = 1'b0;
  logic write_data_stalled = 1'b0;
  logic [68:0] read_request_payload = 69'h0;
  logic [68:0] write_request_payload = 69'h0;
  logic [144:0] write_data_payload = 145'h0;

  always @(posedge clk) begin
    logic [68:0] read_payload;
    logic [68:0] write_payload;
    logic [144:0] data_payload;
    read_payload = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos};
    write_payload = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos};
    data_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    if (!axi_reset && axi_was_live) begin
      if (read_request_stalled && (!m_axi_arvalid || read_payload != read_request_payload))
        fail("read address channel changed while stalled");
      if (write_request_stalled && (!m_axi_awvalid || write_payload != write_request_payload))
        fail("write address channel changed while stalled");
      if (write_data_stalled && (!m_axi_wvalid || data_payload != write_data_payload))
        fail("write data channel changed while stalled");
    end

    axi_was_live <= !axi_reset;
    read_request_stalled <= m_axi_arvalid && !m_axi_arready;
    write_request_stalled <= m_axi_awvalid && !m_axi_awready;
    write_data_stalled <= m_axi_wvalid && !m_axi_wready;
    read_request_payload <= read_payload;
    write_request_payload <= write_payload;
    write_data_payload <= data_payload;
  end

  // outputs against the expected core reset, one report per stretch in or out of reset
  logic core_reset_previous = 1'b1;
  logic core_report_sent = 1'b0;
  int rready_low_run = 0;
  int rready_low_last = 0;
  realtime rready_rise_time = 0.0;

  always @(posedge clk) begin
    if (cycle > 8 && !core_report_sent) begin
      if (core_reset_previous && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready || irq)) begin
        fail($sformatf("clk reset: ARVALID %0d AWVALID %0d WVALID %0d RREADY %0d BREADY %0d irq %0d in the cycle after a reset edge",
                       m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready, irq));
        core_report_sent <= 1'b1;
      end
      if (!core_reset_previous && !(m_axi_rready && m_axi_bready)) begin
        fail($sformatf("clk reset: RREADY %0d BREADY %0d in the cycle after an edge out of reset", m_axi_rready, m_axi_bready));
        core_report_sent <= 1'b1;
      end
    end
    if (core_reset_expected != core_reset_previous)
      core_report_sent <= 1'b0;
    core_reset_previous <= core_reset_expected;

    if (cycle > 8) begin
      if (!m_axi_rready) begin
        rready_low_run <= rready_low_run + 1;
      end else if (rready_low_run != 0) begin
        rready_low_last <= rready_low_run;
        rready_low_run <= 0;
        rready_rise_time <= $realtime;
      end
    end
  end

  // register port rules
  // reg_ack in a cycle follows from the request sampled at the edge that starts the cycle, and the
  // register domain takes its reset at the third edge after reg_rst_n changes
  int register_reset_edges = 0;
  logic register_reset_noisy = 1'b0;
  logic [2:0] register_pin_samples = 3'b000;
  int register_monitor_edges = 0;
  logic register_reset_previous = 1'b1;
  logic request_pending = 1'b0;
  logic write_sampled = 1'b0;
  logic [15:0] address_sampled = 16'h0;
  logic ack_expected = 1'b0;
  int register_acks = 0;
  int request_low_edges = 0;

  function automatic logic configuration_write(logic write, logic [15:0] address);
    return write && address[15:7] == 9'd0 && address[6:2] >= 5'd4 && address[6:2] <= 5'd23;
  endfunction

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      register_reset_edges <= 0;
      register_reset_noisy <= 1'b0;
    end else begin
      register_reset_edges <= register_reset_edges + 1;
      if (register_reset_edges >= 5 && irq && !register_reset_noisy) begin
        fail("irq high during the reg_clk reset");
        register_reset_noisy <= 1'b1;
      end
    end

    register_monitor_edges <= register_monitor_edges + 1;
    if (register_monitor_edges > 4) begin
      if (register_reset_previous) begin
        if (reg_ack)
          fail("reg_ack high in the cycle after a reg_clk edge in reset");
      end else begin
        if (reg_ack && !request_pending)
          fail("reg_ack without a new request sampled at the edge before");
        if (!reg_ack && ack_expected)
          fail($sformatf("no reg_ack in the cycle after an access to %h was sampled (write %0d), which is never held",
                         address_sampled, write_sampled));
      end
      if (!reg_ack && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && write_sampled && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
      if (reg_ack)
        register_acks <= register_acks + 1;
    end
    if (!reg_req)
      request_low_edges <= request_low_edges + 1;

    request_pending <= reg_req && !reg_ack && register_pin_samples[1];
    ack_expected <= reg_req && !reg_ack && register_pin_samples[1] && !configuration_write(reg_we, reg_addr);
    register_reset_previous <= !register_pin_samples[1];
    write_sampled <= reg_we;
    address_sampled <= reg_addr;
    register_pin_samples <= {register_pin_samples[1:0], reg_rst_n};
  end

  // irq as seen at reg_clk edges
  // irq follows DONE one reg_clk edge and three or four clk edges later, so it is first seen high
  // two reg_clk edges after the edge that set DONE
  int irq_rises = 0;
  realtime irq_seen_time = 0.0;
  logic irq_sampled = 1'b0;

  always @(posedge reg_clk) begin
    if (irq && !irq_sampled) begin
      irq_rises <= irq_rises + 1;
      irq_seen_time <= $realtime;
    end
    irq_sampled <= irq;
  end

  // irq held low over a span that a test marks
  logic irq_low_expected = 1'b0;
  string irq_low_reason = "";

  always @(posedge clk) begin
    if (irq_low_expected && irq) begin
      fail({irq_low_reason, ": irq high after the reset cleared IRQ_ENABLE"});
      irq_low_expected = 1'b0;
    end
  end

  // register port driver
  // an access is presented on a falling edge and its acknowledge read on a falling edge; reg_req
  // stays high through the rising edge that ends the acknowledge cycle and falls on the next
  // falling edge unless the next access is presented there, so back-to-back accesses keep reg_req
  // high and take two cycles each; a late host keeps reg_req high for one more cycle
  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_WAIT = 1;
  localparam int ACCESS_HELD = 2;
  localparam int ACCESS_AGAIN = 3;

  logic access_write = 1'b0;
  logic [15:0] access_address = 16'h0;
  logic [31:0] access_data = 32'h0;
  logic access_late = 1'b0;
  int access_stage = ACCESS_IDLE;
  int access_wait = 0;
  logic release_pending = 1'b0;
  int accesses_issued = 0;
  int accesses_started = 0;
  int accesses_done = 0;
  logic [31:0] access_result = 32'h0;
  realtime last_ack_time = 0.0;
  int last_ack_edge = 0;

  function automatic int register_cycles(realtime later, realtime earlier);
    return $rtoi((later - earlier) / REGISTER_PERIOD + 0.5);
  endfunction

  always @(negedge reg_clk) begin
    case (access_stage)
      ACCESS_IDLE: begin
        if (accesses_issued != accesses_started) begin
          accesses_started++;
          reg_req = 1'b1;
          reg_we = access_write;
          reg_addr = access_address;
          reg_wdata = access_data;
          access_wait = 0;
          access_stage = ACCESS_WAIT;
        end else if (release_pending) begin
          reg_req = 1'b0;
          reg_we = 1'b0;
        end
        release_pending = 1'b0;
      end
      ACCESS_WAIT: begin
        if (reg_ack) begin
          access_result = reg_rdata;
          last_ack_time = $realtime;
          last_ack_edge = register_edges;
          if (access_late) begin
            access_stage = ACCESS_HELD;
          end else begin
            release_pending = 1'b1;
            access_stage = ACCESS_IDLE;
            accesses_done++;
          end
        end else if (access_wait > REGISTER_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of %h", reg_we ? "write" : "read", reg_addr));
          finish_bench();
        end else begin
          access_wait++;
        end
      end
      ACCESS_HELD:
        access_stage = ACCESS_AGAIN;
      default: begin
        if (!reg_ack)
          fail($sformatf("late host: no second reg_ack for the access to %h held one cycle too long", reg_addr));
        reg_req = 1'b0;
        reg_we = 1'b0;
        access_stage = ACCESS_IDLE;
        accesses_done++;
      end
    endcase
  end

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    accesses_issued++;
    wait (accesses_done == accesses_issued);
    read_data = access_result;
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_register_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what, output logic [31:0] status);
    int polls;
    polls = 0;
    register_read(ADDRESS_STATUS, status);
    while ((status & mask) != value) begin
      polls++;
      if (polls * 4 > limit) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        finish_bench();
      end
      wait_register_cycles(2);
      register_read(ADDRESS_STATUS, status);
    end
  endtask

  // STATUS read back to back with reg_req held high, until a bit of stop_mask is set or for count reads
  logic [31:0] status_trace [$];

  task automatic poll_status(logic [31:0] stop_mask, int count, string what);
    logic [31:0] status;
    realtime previous;
    int low_edges;
    status_trace.delete();
    for (int index = 0; index < count; index++) begin
      register_read(ADDRESS_STATUS, status);
      if (index == 0)
        low_edges = request_low_edges;
      else if (register_cycles(last_ack_time, previous) != 2)
        fail($sformatf("%s: STATUS reads %0.1f ns apart, not back to back", what, last_ack_time - previous));
      previous = last_ack_time;
      status_trace.push_back(status);
      if (status & stop_mask)
        break;
    end
    if (request_low_edges != low_edges)
      fail({what, ": reg_req fell between back-to-back STATUS reads"});
    if (stop_mask != 32'h0 && (status & stop_mask) == 0) begin
      fail($sformatf("%s: STATUS stays %h for %0d reads", what, status, count));
      finish_bench();
    end
  endtask

  // a host that lowers reg_req one cycle late, so the block serves the access a second time
  task automatic register_write_late(logic [15:0] address, logic [31:0] data, output realtime first_ack);
    access_late = 1'b1;
    register_write(address, data);
    access_late = 1'b0;
    first_ack = last_ack_time;
  endtask

  // frames
  function automatic logic [15:0] configuration_address(int index);
    logic [15:0] addresses [9];
    addresses = '{ADDRESS_WIDTH, ADDRESS_HEIGHT, ADDRESS_SOURCE_LOW, ADDRESS_SOURCE_HIGH, ADDRESS_SOURCE_STRIDE,
                  ADDRESS_DESTINATION_LOW, ADDRESS_DESTINATION_HIGH, ADDRESS_DESTINATION_STRIDE, ADDRESS_THRESHOLD};
    if (index < 9)
      return addresses[index];
    return ADDRESS_COEFFICIENT + 16'(4 * (index - 9));
  endfunction

  function automatic logic [31:0] configuration_value(int slot, int index);
    case (index)
      2: return low_word(field(slot, FIELD_SOURCE));
      3: return high_byte(field(slot, FIELD_SOURCE));
      4: return 32'(field(slot, FIELD_SOURCE_STRIDE));
      5: return low_word(field(slot, FIELD_DESTINATION));
      6: return high_byte(field(slot, FIELD_DESTINATION));
      7: return 32'(field(slot, FIELD_DESTINATION_STRIDE));
      8: return 32'(field(slot, FIELD_THRESHOLD));
      default: return index < 2 ? 32'(field(slot, index)) : 32'(field(slot, FIELD_COEFFICIENTS + index - 9));
    endcase
  endfunction

  // geometry and addresses, then threshold and coefficients
  task automatic configure(int slot, logic write_tuning);
    for (int index = 0; index < (write_tuning ? 17 : 8); index++)
      register_write(configuration_address(index), configuration_value(slot, index));
  endtask

  task automatic check_configuration(int slot, string what);
    for (int index = 0; index < 17; index++)
      register_check(configuration_address(index), configuration_value(slot, index), what);
  endtask

  realtime start_ack_time = 0.0;
  int start_ack_edge = 0;

  task automatic start_frame(int slot, logic [31:0] control, output logic accepted);
    logic [31:0] status;
    register_write(ADDRESS_CONTROL, control | CONTROL_START);
    start_ack_time = last_ack_time;
    start_ack_edge = last_ack_edge;
    register_read(ADDRESS_STATUS, status);
    accepted = (status & STATUS_START_IGNORED) == 0;
  endtask

  // START repeated until accepted after a clk reset
  // the first START waits for the START restart limit when that edge is still ahead, so that it
  // tests the limit itself, and a START refused at or after the limit fails
  task automatic start_when_allowed(int slot, logic [31:0] control, string what);
    logic accepted;
    int refused;
    int sampled;
    refused = 0;
    if (register_edges + 2 < core_rise_edge + START_RESTART_LIMIT)
      wait_register_cycles(core_rise_edge + START_RESTART_LIMIT - register_edges - 1);
    start_frame(slot, control, accepted);
    sampled = start_ack_edge - core_rise_edge;
    while (!accepted) begin
      refused++;
      if (sampled >= START_RESTART_LIMIT)
        fail($sformatf("%s: START refused at reg_clk edge %0d after rst_n rose, the START restart limit is edge %0d",
                       what, sampled, START_RESTART_LIMIT));
      if (refused > 40) begin
        fail({what, ": every START is ignored"});
        finish_bench();
      end
      register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
      start_frame(slot, control, accepted);
      sampled = start_ack_edge - core_rise_edge;
    end
    $display("%s: START accepted at reg_clk edge %0d after rst_n rose, %0d refused before", what, sampled, refused);
    if (m_axi_rready !== 1'b1 || start_ack_time < rready_rise_time)
      fail({what, ": START accepted while the core is in reset"});
  endtask

  task automatic start_checked(int slot, logic [31:0] control);
    logic accepted;
    fill_destination(slot);
    start_frame(slot, control, accepted);
    if (!accepted)
      fail({"START ignored for ", slot_name[slot]});
  endtask

  task automatic compare_destination(int slot);
    int mismatches;
    longint stride;
    mismatches = 0;
    stride = field(slot, FIELD_DESTINATION_STRIDE);
    for (int word = 0; word < int'(field(slot, FIELD_REGION_WORDS)); word++) begin
      int index;
      longint offset;
      index = slot * SLOT_WORDS + word;
      if (destination_memory[index] != expected_memory[index]) begin
        mismatches++;
        offset = 16 * longint'(word) - stride;
        if (mismatches <= 6)
          $display("  %s row %0d columns %0d to %0d: %h, expected %h", slot_name[slot],
                   offset < 0 ? -1 : offset / stride, (offset + stride) % stride / 2, (offset + stride) % stride / 2 + 7,
                   destination_memory[index], expected_memory[index]);
      end
    end
    if (mismatches != 0)
      fail($sformatf("%s: %0d destination words differ from the model", slot_name[slot], mismatches));
  endtask

  task automatic finish_frame(int slot, logic [31:0] errors_expected);
    logic [31:0] status;
    wait_status(STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, {"frame ", slot_name[slot]}, status);

    // done and busy cross separately, so BUSY may trail DONE by one read
    if (status & STATUS_BUSY)
      register_read(ADDRESS_STATUS, status);
    if (status & STATUS_BUSY)
      fail({slot_name[slot], ": BUSY still set in the read after DONE"});
    if ((status & (STATUS_READ_ERROR | STATUS_WRITE_ERROR)) != errors_expected)
      fail($sformatf("%s: error bits %h, expected %h", slot_name[slot], status & 32'hC, errors_expected));
    if (slot_responses[slot] != int'(field(slot, FIELD_BURSTS)))
      fail($sformatf("%s: DONE after %0d of %0d write responses", slot_name[slot], slot_responses[slot], field(slot, FIELD_BURSTS)));
    register_write(ADDRESS_STATUS, STATUS_DONE | errors_expected);
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after clearing");
    compare_destination(slot);
    slot_active[slot] = 1'b0;
    $display("frame %s done after %0d cycles, %0d read bursts, %0d write bursts so far", slot_name[slot],
             cycle - slot_start_cycle[slot], read_bursts_accepted, write_bursts_accepted);
  endtask

  task automatic run_frame(int slot, string name, logic write_tuning);
    load_case(slot, name);
    configure(slot, write_tuning);
    start_checked(slot, 32'h0);
    finish_frame(slot, 32'h0);
  endtask

  task automatic expect_no_traffic(int cycles, string what);
    int reads;
    int writes;
    reads = read_bursts_accepted;
    writes = write_bursts_accepted;
    repeat (cycles) @(posedge clk);
    if (read_bursts_accepted != reads || write_bursts_accepted != writes)
      fail({"AXI traffic without an accepted START: ", what});
  endtask

  task automatic wait_responses(int slot, int count);
    int waited;
    waited = 0;
    while (slot_responses[slot] < count) begin
      @(posedge clk);
      waited++;
      if (waited > FRAME_TIMEOUT) begin
        fail($sformatf("%s: only %0d write responses", slot_name[slot], slot_responses[slot]));
        finish_bench();
      end
    end
  endtask

  task automatic wait_irq(logic level, int limit, string what);
    int waited;
    waited = 0;
    while (irq != level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: irq stays %0d", what, irq));
        return;
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_register_cycles(8);
    drive_core_reset(1'b1);
    drive_register_reset(1'b1);
    register_check(ADDRESS_ID, IDENTIFIER, "first access after reset");
  endtask

  // resets
  int captures_since_core_reset = 0;
  int dones_since_core_reset = 0;
  int starts_since_register_reset = 0;

  task automatic note_start();
    captures_since_core_reset++;
    starts_since_register_reset++;
  endtask

  task automatic note_done();
    dones_since_core_reset++;
  endtask

  task automatic hold_core_reset(int slot);
    logic [31:0] status;
    @(posedge reg_clk);
    drive_core_reset(1'b0);

    // rst_n falls before the next reg_clk edge, so the read is sampled after the capture release limit
    wait_register_cycles(CAPTURE_RELEASE_LIMIT);
    fill_destination(slot);
    register_read(ADDRESS_STATUS, status);
    if (status & (STATUS_BUSY | STATUS_DONE))
      fail($sformatf("STATUS %h during the clk reset", status));
    register_check(ADDRESS_WIDTH, 32'(field(slot, FIELD_WIDTH)), "WIDTH during the clk reset");
    register_check(ADDRESS_THRESHOLD, 32'(field(slot, FIELD_THRESHOLD)), "THRESHOLD during the clk reset");
    captures_since_core_reset = 0;
    dones_since_core_reset = 0;
  endtask

  task automatic release_core_reset();
    drive_core_reset(1'b1);
  endtask

  // START in the first cycle after the reset, retried when ignored
  // the core leaves reset only at the 35th clk edge after the pin rises, so a START in the first
  // cycle after the pin is refused, and so is every START until the register side sees the end
  task automatic restart_after_core_reset(int slot);
    logic [31:0] status;
    realtime start_ack;
    release_core_reset();
    clear_slot_counters(slot);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    start_ack = last_ack_time;
    register_write(ADDRESS_THRESHOLD, 32'(field(slot, FIELD_THRESHOLD)));
    if (register_cycles(last_ack_time, start_ack) != 2)
      fail("configuration write held behind a START in the first cycle after rst_n rose, which must be refused");
    register_read(ADDRESS_STATUS, status);
    if (!(status & STATUS_START_IGNORED))
      fail($sformatf("START in the first cycle after rst_n rose was accepted with the core still in reset: STATUS %h", status));
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    start_when_allowed(slot, 32'h0, "first START after a clk reset");
    note_start();
  endtask

  task automatic core_reset_mid_frame(int slot);
    wait_responses(slot, 6);
    $display("clk reset mid-frame after %0d captures since the last clk reset", captures_since_core_reset);
    hold_core_reset(slot);
    restart_after_core_reset(slot);
  endtask

  task automatic complete_frame(int slot);
    start_checked(slot, 32'h0);
    note_start();
    finish_frame(slot, 32'h0);
    note_done();
  endtask

  task automatic core_reset_idle(int slot);
    logic [31:0] status;
    $display("clk reset while idle after %0d frames since the last clk reset", dones_since_core_reset);
    hold_core_reset(slot);
    release_core_reset();
    register_check(ADDRESS_STATUS, 32'h0, "first access after an idle clk reset");
    expect_no_traffic(300, "idle clk reset");
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after an idle clk reset");
  endtask

  task automatic register_reset_pulse(int cycles);
    @(posedge reg_clk);
    drive_register_reset(1'b0);
    wait_register_cycles(cycles);
    drive_register_reset(1'b1);
    starts_since_register_reset = 0;
  endtask

  function automatic logic [31:0] reset_value(int index);
    if (index == 8)
      return 32'd32;
    if (index >= 9 && index % 2 == 1)
      return 32'h40;
    return 32'h0;
  endfunction

  task automatic check_register_reset_values(string what);
    register_check(ADDRESS_CONTROL, 32'h0, what);
    for (int index = 0; index < 17; index++)
      register_check(configuration_address(index), reset_value(index), what);
  endtask

  task automatic register_reset_mid_frame(int slot);
    logic [31:0] data;
    wait_responses(slot, 6);
    $display("reg_clk reset mid-frame after %0d STARTs since the last reg_clk reset", starts_since_register_reset);
    register_reset_pulse(6);
    register_check(ADDRESS_WIDTH, 32'h0, "first access after the reg_clk reset");
    check_register_reset_values("registers after the reg_clk reset");
    finish_frame(slot, 32'h0);
    note_done();
    if (irq)
      fail("irq high after the reg_clk reset");
  endtask

  task automatic register_reset_idle(int slot);
    $display("reg_clk reset while idle after %0d STARTs since the last reg_clk reset", starts_since_register_reset);
    register_reset_pulse(6);
    register_check(ADDRESS_STATUS, 32'h0, "first access after an idle reg_clk reset");
    expect_no_traffic(300, "idle reg_clk reset");
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after an idle reg_clk reset");
    check_register_reset_values("registers after an idle reg_clk reset");
    configure(slot, 1'b1);
  endtask

  // one-cycle reg_rst_n pulse, with a STATUS read first sampled at the one edge in reset
  // the register domain is in reset at the third reg_clk edge after the pin falls and leaves it at
  // the third after the pin rises, so the read is served once, at the fourth edge
  task automatic register_pulse_read(logic [31:0] expected, string what);
    logic [31:0] status;
    register_reset_pulse(1);
    @(posedge reg_clk);
    register_read(ADDRESS_STATUS, status);
    if (last_ack_edge - register_fall_edge != REGISTER_RESET_EDGES + 1)
      fail($sformatf("%s: STATUS read in the reset cycle acknowledged at reg_clk edge %0d after reg_rst_n fell, expected %0d",
                     what, last_ack_edge - register_fall_edge, REGISTER_RESET_EDGES + 1));
    if (status != expected)
      fail($sformatf("%s: STATUS %h in the first access after the pulse, expected %h", what, status, expected));

    // DONE and IRQ_ENABLE clear at the edge in reset, and irq follows one reg_clk edge and at most
    // four clk edges later
    @(posedge reg_clk);
    irq_low_reason = what;
    irq_low_expected = 1'b1;

    poll_status(32'h0, 16, what);
    foreach (status_trace[index])
      if (status_trace[index] != expected)
        fail($sformatf("%s: STATUS read %0d after the pulse shows %h, expected %h", what, index, status_trace[index], expected));
    register_check(ADDRESS_ID, IDENTIFIER, {what, ": ID"});
    check_register_reset_values({what, ": registers"});
  endtask

  // one-cycle reg_rst_n pulse during a frame, with DONE, READ_ERROR, START_IGNORED and irq set
  task automatic register_pulse_mid_frame(int slot);
    logic [31:0] status;
    fill_destination(slot);
    start_checked(slot, CONTROL_IRQ_ENABLE);
    note_start();
    wait_status(STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame before a short reg_clk reset", status);
    note_done();
    compare_destination(slot);
    wait_irq(1'b1, 10, "frame before a short reg_clk reset");

    read_error_beats = '{read_beats_returned + 30};
    start_checked(slot, CONTROL_IRQ_ENABLE);
    note_start();
    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_START);
    wait_status(STATUS_READ_ERROR, STATUS_READ_ERROR, FRAME_TIMEOUT, "read error before a short reg_clk reset", status);
    wait_responses(slot, 6);
    register_check(ADDRESS_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_READ_ERROR | STATUS_START_IGNORED,
                   "STATUS before a short reg_clk reset mid-frame");
    if (!irq)
      fail("short reg_clk reset mid-frame: irq low before the pulse");
    $display("short reg_clk reset mid-frame after %0d STARTs since the last reg_clk reset", starts_since_register_reset);

    register_pulse_read(STATUS_BUSY, "short reg_clk reset mid-frame");

    // the frame ends with the configuration captured at its START, and its DONE raises no irq
    finish_frame(slot, 32'h0);
    note_done();
    irq_low_expected = 1'b0;

    configure(slot, 1'b1);
    complete_frame(slot);
  endtask

  // one-cycle reg_rst_n pulse while idle, with DONE and irq set and the start toggle at 1
  task automatic register_pulse_idle(int slot);
    logic [31:0] status;
    if (starts_since_register_reset % 2 == 1)
      complete_frame(slot);
    fill_destination(slot);
    start_checked(slot, CONTROL_IRQ_ENABLE);
    note_start();
    wait_status(STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame before a short reg_clk reset", status);
    note_done();
    compare_destination(slot);
    wait_irq(1'b1, 10, "frame before a short reg_clk reset");
    $display("short reg_clk reset while idle after %0d STARTs since the last reg_clk reset", starts_since_register_reset);

    register_pulse_read(32'h0, "short reg_clk reset while idle");
    expect_no_traffic(300, "short reg_clk reset while idle");
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after a short reg_clk reset while idle");
    irq_low_expected = 1'b0;

    configure(slot, 1'b1);
    complete_frame(slot);
  endtask

  // tests
  task automatic report_tile_figure(int slot);
    int tiles;
    int full;
    int first;
    int last;
    int interval;
    longint tiles_x;
    tiles = int'(field(slot, FIELD_TILES_X) * field(slot, FIELD_TILES_Y));
    tiles_x = field(slot, FIELD_TILES_X);
    full = 0;
    first = 0;
    last = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      if (tile_bursts(slot, tile) == 64) begin
        if (full == 0)
          first = tile_finish[slot * MAX_TILES + tile];
        last = tile_finish[slot * MAX_TILES + tile];
        full++;
        $display("tile %0d,%0d last response at cycle %0d", tile % tiles_x, tile / tiles_x, tile_finish[slot * MAX_TILES + tile]);
      end
    end
    if (full < 8 || full != int'(field(slot, FIELD_FULL_TILES))) begin
      fail($sformatf("workload has %0d full tiles", full));
      return;
    end
    interval = (last - first + (full - 1) / 2) / (full - 1);
    $display("FIGURE tile_cycles %0d", interval);
    if (interval > TILE_CYCLES)
      fail($sformatf("tiles take %0d cycles, more than the %0d of the window generator", interval, TILE_CYCLES));
  endtask

  task automatic test_workload();
    power_on();
    load_case(0, "workload");
    configure(0, 1'b1);
    start_checked(0, 32'h0);
    finish_frame(0, 32'h0);
    $display("read beats %0d, write beats %0d, read bursts split at 4 KB %0d",
             read_beats_returned, write_beats_accepted, page_splits);
    report_tile_figure(0);
  endtask

  task automatic test_edges();
    power_on();
    run_frame(0, "edges_small", 1'b0);
    run_frame(1, "edges_wide", 1'b1);
    $display("read bursts split at 4 KB %0d", page_splits);
    if (page_splits == 0)
      fail("no read burst was split at a 4 KB boundary");
    run_frame(0, "edges_narrow", 1'b1);
  endtask

  task automatic test_arithmetic();
    power_on();
    load_case(0, "arith_reset");
    configure(0, 1'b0);
    for (int index = 0; index < 8; index++)
      register_write(ADDRESS_COEFFICIENT + 16'(4 * index), 32'(field(0, FIELD_COEFFICIENTS + index)));
    start_checked(0, 32'h0);
    finish_frame(0, 32'h0);
    run_frame(1, "arith_high", 1'b1);
    run_frame(0, "arith_zero", 1'b1);
  endtask

  task automatic test_backpressure();
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545F491 ^ seed;
    power_on();

    ready_percent = 60;
    read_latency_low = 2;
    read_latency_high = 300;
    read_gap_percent = 30;
    response_delay_high = 40;
    read_error_period = 97;
    write_error_period = 23;
    load_case(0, "edges_wide");
    configure(0, 1'b1);
    start_checked(0, 32'h0);
    finish_frame(0, STATUS_READ_ERROR | STATUS_WRITE_ERROR);
    $display("error responses sent: %0d read, %0d write", read_errors_sent, write_errors_sent);
    if (read_errors_sent == 0 || write_errors_sent == 0)
      fail("no error response was sent");

    read_error_period = 0;
    write_error_period = 0;
    run_frame(1, "edges_narrow", 1'b1);

    ready_percent = 85;
    read_latency_low = 1;
    read_latency_high = 3;
    read_gap_percent = 5;
    response_delay_high = 2;
    run_frame(0, "arith_high", 1'b1);
  endtask

  task automatic test_registers();
    logic [15:0] addresses [14];
    logic [31:0] masks [14];
    logic [15:0] unmapped [12];
    logic [31:0] values [14];
    logic [31:0] status;
    logic accepted;
    power_on();

    addresses = '{ADDRESS_WIDTH, ADDRESS_HEIGHT, ADDRESS_SOURCE_LOW, ADDRESS_SOURCE_HIGH, ADDRESS_SOURCE_STRIDE,
                  ADDRESS_DESTINATION_LOW, ADDRESS_DESTINATION_HIGH, ADDRESS_DESTINATION_STRIDE, ADDRESS_THRESHOLD,
                  16'h040, 16'h044, 16'h048, 16'h04C, 16'h05C};
    masks = '{32'h0000FFFF, 32'h0000FFFF, 32'hFFFFFFC0, 32'h000000FF, 32'h00FFFFC0,
              32'hFFFFFFC0, 32'h000000FF, 32'h00FFFFC0, 32'h000000FF,
              32'hFFFFFFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'h0000FFFF, 32'h0000FFFF};
    unmapped = '{16'h00C, 16'h024, 16'h038, 16'h03C, 16'h060, 16'h064, 16'h0FC, 16'h100, 16'h404, 16'h1004, 16'h8008, 16'hFFFC};

    // reset values
    register_check(ADDRESS_STATUS, 32'h0, "STATUS reset");
    check_register_reset_values("reset value");
    for (int index = 0; index < 12; index++)
      register_check(unmapped[index], 32'h0, "unmapped offset");

    // implemented bits
    for (int index = 0; index < 14; index++) begin
      register_write(addresses[index], 32'hFFFFFFFF);
      register_check(addresses[index], masks[index], "all ones");
      register_write(addresses[index], 32'h0);
      register_check(addresses[index], 32'h0, "all zeros");
    end
    register_write(ADDRESS_CONTROL, 32'hFFFFFFFE);
    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE, "CONTROL without START");
    register_write(ADDRESS_CONTROL, 32'h0);
    register_check(ADDRESS_CONTROL, 32'h0, "CONTROL cleared");
    register_write(ADDRESS_ID, 32'h0);
    register_check(ADDRESS_ID, IDENTIFIER, "ID after a write");
    register_write(ADDRESS_STATUS, 32'hFFFFFFFF);
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after a write of ones");

    // distinct values against aliasing
    for (int index = 0; index < 14; index++) begin
      values[index] = (32'h9E3779B9 * (index + 1) ^ 32'h5A5A0F0F) & masks[index];
      register_write(addresses[index], values[index]);
    end
    for (int index = 0; index < 12; index++)
      register_write(unmapped[index], 32'hFFFFFFFF);
    for (int index = 0; index < 14; index++)
      register_check(addresses[index], values[index], "distinct value");
    for (int index = 0; index < 12; index++)
      register_check(unmapped[index], 32'h0, "unmapped offset after a write");
    register_write(ADDRESS_WIDTH | 16'h2, 32'h1234);
    register_check(ADDRESS_WIDTH | 16'h3, 32'h1234, "low address bits ignored");

    // configuration written during a frame applies to the next START
    load_case(0, "registers_a");
    load_case(1, "registers_b");
    configure(0, 1'b1);
    check_configuration(0, "configuration A");

    // a START in the access right after an accepted one finds BUSY set
    fill_destination(0);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    register_read(ADDRESS_STATUS, status);
    if ((status & STATUS_START_IGNORED) == 0)
      fail($sformatf("START right after an accepted START: STATUS %h", status));
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    configure(1, 1'b1);
    start_frame(0, 32'h0, accepted);
    register_read(ADDRESS_STATUS, status);
    if (accepted || (status & (STATUS_BUSY | STATUS_START_IGNORED)) != (STATUS_BUSY | STATUS_START_IGNORED))
      fail($sformatf("START while busy: STATUS %h", status));
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    register_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_START_IGNORED | STATUS_DONE)) != STATUS_BUSY)
      fail($sformatf("STATUS %h after clearing START_IGNORED", status));
    finish_frame(0, 32'h0);
    expect_no_traffic(300, "START while busy");
    check_configuration(1, "configuration B written during frame A");

    start_checked(1, 32'h0);
    finish_frame(1, 32'h0);

    // configuration written in the cycles around START
    fill_destination(0);
    configure(0, 1'b1);
    start_checked(0, 32'h0);
    register_write(ADDRESS_THRESHOLD, 32'(field(1, FIELD_THRESHOLD)));
    register_write(ADDRESS_COEFFICIENT, 32'(field(1, FIELD_COEFFICIENTS)));
    finish_frame(0, 32'h0);
    register_check(ADDRESS_THRESHOLD, 32'(field(1, FIELD_THRESHOLD)), "THRESHOLD written after START");
    register_check(ADDRESS_COEFFICIENT, 32'(field(1, FIELD_COEFFICIENTS)), "COEF written after START");

    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE, "IRQ_ENABLE");
    register_write(ADDRESS_CONTROL, 32'h0);

    load_case(0, "interrupt");
    configure(0, 1'b1);
    busy_after_start(0);
    held_request(0);
    late_request(0);
    four_phase_requests();
  endtask

  // START, STATUS, START and STATUS with reg_req held high, then STATUS back to back until DONE
  task automatic busy_after_start(int slot);
    logic [31:0] results [4];
    realtime acks [4];
    int low_edges;
    fill_destination(slot);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    acks[0] = last_ack_time;
    low_edges = request_low_edges;
    register_read(ADDRESS_STATUS, results[1]);
    acks[1] = last_ack_time;
    register_write(ADDRESS_CONTROL, CONTROL_START);
    acks[2] = last_ack_time;
    register_read(ADDRESS_STATUS, results[3]);
    acks[3] = last_ack_time;
    if (request_low_edges != low_edges || register_cycles(acks[3], acks[0]) != 6)
      fail("BUSY after START: the four accesses were not back to back");
    if ((results[1] & (STATUS_BUSY | STATUS_START_IGNORED | STATUS_DONE)) != STATUS_BUSY)
      fail($sformatf("BUSY after START: STATUS %h in the access after an accepted START, expected BUSY alone", results[1]));
    if ((results[3] & (STATUS_BUSY | STATUS_START_IGNORED | STATUS_DONE)) != (STATUS_BUSY | STATUS_START_IGNORED))
      fail($sformatf("BUSY after START: STATUS %h after a second START, expected BUSY and START_IGNORED", results[3]));

    poll_status(STATUS_DONE, FRAME_TIMEOUT, "BUSY after START");
    foreach (status_trace[index])
      if (!(status_trace[index] & (STATUS_BUSY | STATUS_DONE)))
        fail($sformatf("BUSY after START: STATUS read %0d of %0d shows %h, BUSY fell before DONE",
                       index, status_trace.size(), status_trace[index]));
    $display("BUSY after START: BUSY held through %0d back-to-back STATUS reads until DONE", status_trace.size());
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    finish_frame(slot, 32'h0);
    expect_no_traffic(300, "second START in the access after an accepted one");
  endtask

  // writes and reads to different registers with reg_req held high, each acknowledged once two
  // cycles after the one before; the START among them would set START_IGNORED if served twice
  task automatic held_request(int slot);
    logic write [18];
    logic [15:0] addresses [18];
    logic [31:0] values [18];
    logic [31:0] data;
    realtime previous;
    int acks;
    int low_edges;
    logic [31:0] width;
    logic [31:0] height;
    logic [31:0] threshold;
    logic [31:0] coefficient;
    width = 32'(field(slot, FIELD_WIDTH));
    height = 32'(field(slot, FIELD_HEIGHT));
    threshold = 32'(field(slot, FIELD_THRESHOLD));
    coefficient = 32'(field(slot, FIELD_COEFFICIENTS + 6));
    register_write(ADDRESS_WIDTH, 32'h0);
    register_write(ADDRESS_HEIGHT, 32'h0);
    register_write(ADDRESS_COEFFICIENT + 16'h18, 32'h0);
    fill_destination(slot);

    // reads carry their expected value
    write = '{1, 1, 0, 1, 0, 0, 1, 0, 0, 1, 0, 1, 0, 0, 1, 0, 1, 0};
    addresses = '{ADDRESS_THRESHOLD, ADDRESS_WIDTH, ADDRESS_THRESHOLD, ADDRESS_HEIGHT, ADDRESS_WIDTH, ADDRESS_HEIGHT,
                  ADDRESS_THRESHOLD, ADDRESS_ID, ADDRESS_THRESHOLD, ADDRESS_COEFFICIENT + 16'h18, ADDRESS_COEFFICIENT + 16'h18,
                  ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_CONTROL, ADDRESS_CONTROL, ADDRESS_CONTROL, ADDRESS_CONTROL, ADDRESS_STATUS};
    values = '{32'h5A, width, 32'h5A, height, width, height, threshold, IDENTIFIER, threshold, coefficient, coefficient,
               CONTROL_START, STATUS_BUSY, 32'h0, CONTROL_IRQ_ENABLE, CONTROL_IRQ_ENABLE, 32'h0, STATUS_BUSY};

    @(negedge reg_clk);
    acks = register_acks;
    for (int index = 0; index < 18; index++) begin
      register_access(write[index], addresses[index], write[index] ? values[index] : 32'h0, data);
      if (index == 0)
        low_edges = request_low_edges;
      else if (register_cycles(last_ack_time, previous) != 2)
        fail($sformatf("held request: access %0d acknowledged %0.1f ns after the one before, expected two cycles",
                       index, last_ack_time - previous));
      previous = last_ack_time;
      if (addresses[index] == ADDRESS_STATUS)
        data &= STATUS_BUSY | STATUS_START_IGNORED;
      if (!write[index] && data != values[index])
        fail($sformatf("held request: access %0d reads %h from %h, expected %h", index, data, addresses[index], values[index]));
    end
    if (request_low_edges != low_edges)
      fail("held request: reg_req fell between the accesses");
    wait_register_cycles(3);
    if (register_acks - acks != 18)
      fail($sformatf("held request: %0d acknowledges for 18 accesses", register_acks - acks));
    finish_frame(slot, 32'h0);
    expect_no_traffic(300, "START among back-to-back accesses");
  endtask

  // a W1C of DONE held one cycle too long is served twice; the frame's done event is swept
  // around the two copies, and irq places it: DONE is set at the edge two before irq is first
  // seen high, so DONE stays set only when that edge is the second copy's or later
  task automatic late_request(int slot);
    logic [31:0] status;
    realtime first_ack;
    int bursts;
    int rises;
    int offset;
    int outcomes [3];
    bursts = int'(field(slot, FIELD_BURSTS));
    outcomes = '{0, 0, 0};
    for (int trial = 0; trial < 14; trial++) begin
      fill_destination(slot);
      response_gate = 1'b0;
      start_checked(slot, CONTROL_IRQ_ENABLE);
      while (slot_bursts[slot] < bursts)
        @(posedge clk);
      repeat (20) @(posedge clk);
      rises = irq_rises;
      @(negedge clk);
      response_gate = 1'b1;
      repeat (2 * trial) @(negedge clk);
      register_write_late(ADDRESS_STATUS, STATUS_DONE, first_ack);
      wait_register_cycles(40);
      register_read(ADDRESS_STATUS, status);

      // edges from the first copy to the edge that set DONE
      offset = register_cycles(irq_seen_time, first_ack - 0.5 * REGISTER_PERIOD) - 2;
      $display("late host trial %0d: done event at edge %0d from the first copy, STATUS %h", trial, offset, status);
      if (irq_rises != rises + 1)
        fail($sformatf("late host trial %0d: irq rose %0d times for one done event", trial, irq_rises - rises));
      else if (((status & STATUS_DONE) != 0) != (offset >= 2))
        fail($sformatf("late host trial %0d: DONE reads %0d with the done event at edge %0d from the first copy and the second copy at edge 2",
                       trial, (status & STATUS_DONE) != 0, offset));
      if (status & STATUS_BUSY)
        fail($sformatf("late host trial %0d: BUSY after the frame", trial));
      outcomes[offset < 1 ? 0 : offset == 1 ? 1 : 2]++;
      compare_destination(slot);
      if (status & STATUS_DONE)
        register_write(ADDRESS_STATUS, STATUS_DONE);
      wait_irq(1'b0, 6, "DONE cleared after a late host trial");
    end
    $display("late host: done event before or at the first copy %0d, between the copies %0d, at or after the second %0d",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[1] == 0 || outcomes[2] == 0)
      fail("late host: the sweep never placed the done event between the copies or after them");
    register_write(ADDRESS_CONTROL, 32'h0);
  endtask

  // a host that lowers reg_req after each acknowledge and raises it again after a cycle with
  // reg_ack low
  task automatic four_phase_requests();
    logic write [8];
    logic [15:0] addresses [8];
    logic [31:0] values [8];
    logic [31:0] data;
    int acks;
    int low_edges;
    write = '{1, 0, 1, 0, 0, 1, 0, 0};
    addresses = '{ADDRESS_WIDTH, ADDRESS_WIDTH, ADDRESS_HEIGHT, ADDRESS_HEIGHT, ADDRESS_WIDTH, ADDRESS_SOURCE_STRIDE,
                  ADDRESS_SOURCE_STRIDE, ADDRESS_ID};
    values = '{32'h1234, 32'h1234, 32'h0ABC, 32'h0ABC, 32'h1234, 32'h00FFFFC0, 32'h00FFFFC0, IDENTIFIER};
    @(negedge reg_clk);
    acks = register_acks;
    low_edges = request_low_edges;
    for (int index = 0; index < 8; index++) begin
      register_access(write[index], addresses[index], write[index] ? values[index] : 32'h0, data);
      if (index != 0 && request_low_edges == low_edges)
        fail($sformatf("four-phase host: reg_req did not fall before access %0d", index));
      low_edges = request_low_edges;
      repeat (2) @(negedge reg_clk);
      if (!write[index] && data != values[index])
        fail($sformatf("four-phase host: access %0d reads %h from %h, expected %h", index, data, addresses[index], values[index]));
    end
    wait_register_cycles(2);
    if (register_acks - acks != 8)
      fail($sformatf("four-phase host: %0d acknowledges for 8 accesses", register_acks - acks));
  endtask

  // reset run steps
  localparam int STEP_START = 0;
  localparam int STEP_FINISH = 1;
  localparam int STEP_FRAME = 2;
  localparam int STEP_CONFIGURE = 3;
  localparam int STEP_CORE_MID_FRAME = 4;
  localparam int STEP_CORE_IDLE = 5;
  localparam int STEP_CORE_AT_START = 6;
  localparam int STEP_START_IN_CORE_RESET = 7;
  localparam int STEP_REGISTER_MID_FRAME = 8;
  localparam int STEP_REGISTER_IDLE = 9;
  localparam int STEP_CORE_PULSE_AT_START = 10;
  localparam int STEP_CORE_PULSE_IDLE = 11;
  localparam int STEP_REGISTER_PULSE_MID_FRAME = 12;
  localparam int STEP_REGISTER_PULSE_IDLE = 13;

  // a negative delay asserts the reset before the START, which the register side then still accepts
  task automatic core_reset_at_start(int slot, int delay);
    logic [31:0] status;
    fill_destination(slot);
    if (delay < 0)
      drive_core_reset(1'b0);
    register_write(ADDRESS_CONTROL, CONTROL_START);
    if (delay >= 0) begin
      repeat (delay) @(posedge clk);
      drive_core_reset(1'b0);
    end
    register_write(ADDRESS_WIDTH, 32'(field(slot, FIELD_WIDTH)));
    wait_register_cycles(CAPTURE_RELEASE_LIMIT);
    fill_destination(slot);
    register_read(ADDRESS_STATUS, status);
    $display("clk reset %0d cycles after START: STATUS %h", delay, status);
    if (status & (STATUS_BUSY | STATUS_DONE))
      fail($sformatf("STATUS %h during the clk reset", status));
    release_core_reset();
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    expect_no_traffic(300, "clk reset racing START");
    captures_since_core_reset = 0;
    dones_since_core_reset = 0;
  endtask

  task automatic start_in_core_reset(int slot);
    logic [31:0] status;
    logic accepted;
    @(posedge reg_clk);
    drive_core_reset(1'b0);
    wait_register_cycles(CAPTURE_RELEASE_LIMIT);
    start_frame(slot, 32'h0, accepted);
    register_read(ADDRESS_STATUS, status);
    if (accepted || status != STATUS_START_IGNORED)
      fail($sformatf("START during the clk reset: STATUS %h", status));
    register_write(ADDRESS_WIDTH, 32'(field(slot, FIELD_WIDTH)));
    release_core_reset();
    register_check(ADDRESS_STATUS, STATUS_START_IGNORED, "first access after the clk reset");
    expect_no_traffic(300, "START during the clk reset");
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    captures_since_core_reset = 0;
    dones_since_core_reset = 0;
  endtask

  // a core reset seen at one clk edge lasts 32 edges, which RREADY shows
  task automatic check_core_reset_length(string what);
    int waited;
    waited = 0;
    while (m_axi_rready !== 1'b1 || rready_low_run != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail({what, ": RREADY stays low"});
        return;
      end
    end
    $display("%s: RREADY low for %0d clk cycles", what, rready_low_last);
    if (rready_low_last < 32)
      fail($sformatf("%s: RREADY low for %0d clk cycles, expected at least 32", what, rready_low_last));
  endtask

  // one-cycle rst_n pulse from the first falling clk edge after the reg_clk edge that accepts a
  // START, with a configuration write held behind the START
  task automatic core_pulse_at_start(int slot);
    int started;
    int released;
    logic [31:0] status;
    logic [31:0] threshold;
    fill_destination(slot);
    threshold = 32'(field(slot, FIELD_THRESHOLD)) ^ 32'h5;
    rready_low_last = 0;

    started = accesses_started;
    fork
      register_write(ADDRESS_CONTROL, CONTROL_START);
      begin
        wait (accesses_started != started);
        @(posedge reg_clk);
        pulse_core_reset();
      end
    join
    register_write(ADDRESS_THRESHOLD, threshold);
    released = last_ack_edge - core_fall_edge;
    register_read(ADDRESS_STATUS, status);
    $display("short clk reset at START: THRESHOLD write acknowledged at reg_clk edge %0d after rst_n fell, then STATUS %h",
             released, status);

    // the held write is sampled again at the edge after the capture release limit, which raises reg_ack
    if (released > CAPTURE_RELEASE_LIMIT + 1)
      fail($sformatf("short clk reset at START: the held configuration write was acknowledged at reg_clk edge %0d after rst_n fell, later than edge %0d",
                     released, CAPTURE_RELEASE_LIMIT + 1));
    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_START_IGNORED)) != STATUS_START_IGNORED)
      fail($sformatf("short clk reset at START: STATUS %h after the held write, expected START_IGNORED without BUSY", status));

    poll_status(32'h0, 16, "short clk reset at START");
    foreach (status_trace[index])
      if (status_trace[index] & (STATUS_BUSY | STATUS_DONE))
        fail($sformatf("short clk reset at START: STATUS read %0d after the pulse shows %h", index, status_trace[index]));
    check_core_reset_length("short clk reset at START");
    register_check(ADDRESS_THRESHOLD, threshold, "short clk reset at START: held THRESHOLD write");
    expect_no_traffic(300, "START abandoned by a short clk reset");
    captures_since_core_reset = 0;
    dones_since_core_reset = 0;

    register_write(ADDRESS_THRESHOLD, 32'(field(slot, FIELD_THRESHOLD)));
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    clear_slot_counters(slot);
    start_when_allowed(slot, 32'h0, "first START after a short clk reset");
    note_start();
    finish_frame(slot, 32'h0);
    note_done();
  endtask

  // one-cycle rst_n pulses while idle with the done toggle at 1, first with DONE set and then
  // with DONE cleared
  task automatic core_pulse_idle(int slot);
    logic [31:0] status;
    logic accepted;
    int rises;
    int waited;

    if (dones_since_core_reset % 2 == 1)
      complete_frame(slot);
    fill_destination(slot);
    start_checked(slot, CONTROL_IRQ_ENABLE);
    note_start();
    wait_status(STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame before a short clk reset", status);
    note_done();
    compare_destination(slot);
    wait_irq(1'b1, 10, "frame before a short clk reset");
    $display("short clk reset while idle after %0d frames since the last clk reset, DONE set", dones_since_core_reset);

    // DONE and the interrupt kept
    rready_low_last = 0;
    @(posedge reg_clk);
    pulse_core_reset();
    poll_status(32'h0, 16, "short clk reset with DONE set");
    foreach (status_trace[index])
      if (status_trace[index] != STATUS_DONE)
        fail($sformatf("short clk reset with DONE set: STATUS read %0d after the pulse shows %h, expected DONE alone",
                       index, status_trace[index]));
    check_core_reset_length("short clk reset with DONE set");
    wait_irq(1'b1, 10, "irq after a short clk reset with DONE set");
    captures_since_core_reset = 0;
    dones_since_core_reset = 0;

    register_write(ADDRESS_STATUS, STATUS_DONE);
    wait_irq(1'b0, 6, "W1C of DONE before a short clk reset");
    fill_destination(slot);
    start_checked(slot, CONTROL_IRQ_ENABLE);
    note_start();
    wait_status(STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame before a short clk reset", status);
    note_done();
    compare_destination(slot);
    register_write(ADDRESS_STATUS, STATUS_DONE);
    wait_irq(1'b0, 6, "W1C of DONE before a short clk reset");
    $display("short clk reset while idle after %0d frames since the last clk reset, DONE cleared", dones_since_core_reset);

    // no false DONE, and a START refused while the register side sees the reset
    rready_low_last = 0;
    rises = irq_rises;
    @(posedge reg_clk);
    pulse_core_reset();
    waited = 0;
    while (m_axi_rready) begin
      @(posedge clk);
      waited++;
      if (waited > 10) begin
        fail("short clk reset with DONE cleared: RREADY stays high after the pulse");
        break;
      end
    end
    wait_register_cycles(2);
    start_frame(slot, CONTROL_IRQ_ENABLE, accepted);
    if (accepted)
      fail("short clk reset with DONE cleared: a START during the core reset was accepted");
    poll_status(32'h0, 16, "short clk reset with DONE cleared");
    foreach (status_trace[index])
      if (status_trace[index] != STATUS_START_IGNORED)
        fail($sformatf("short clk reset with DONE cleared: STATUS read %0d after the pulse shows %h, expected START_IGNORED alone",
                       index, status_trace[index]));
    check_core_reset_length("short clk reset with DONE cleared");
    expect_no_traffic(300, "START during a short clk reset");
    wait_register_cycles(6);
    if (irq_rises != rises || irq)
      fail("short clk reset with DONE cleared: irq rose");
    register_write(ADDRESS_STATUS, STATUS_START_IGNORED);
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after a short clk reset");
    captures_since_core_reset = 0;
    dones_since_core_reset = 0;

    complete_frame(slot);
  endtask

  task automatic test_resets();
    int steps [];
    int race_delay;
    power_on();
    load_case(0, "resets");
    configure(0, 1'b1);
    race_delay = -1;

    steps = '{
      // clk reset mid-frame after an odd and an even number of captures
      STEP_START, STEP_CORE_MID_FRAME, STEP_FINISH,
      STEP_START, STEP_CORE_MID_FRAME, STEP_FINISH,
      // clk reset while idle after an odd and an even number of frames
      STEP_CORE_IDLE, STEP_FRAME, STEP_FRAME, STEP_CORE_IDLE,
      // clk reset racing the capture, and START while the core is in reset
      STEP_CORE_AT_START, STEP_FRAME, STEP_CORE_AT_START, STEP_FRAME, STEP_CORE_AT_START, STEP_FRAME,
      STEP_START_IN_CORE_RESET, STEP_FRAME,
      // one-cycle rst_n pulses inside the capture wait and while idle with the done toggle at 1
      STEP_CORE_PULSE_AT_START, STEP_CORE_PULSE_IDLE,
      // reg_clk reset mid-frame and while idle after an odd and an even number of STARTs
      STEP_START, STEP_REGISTER_MID_FRAME, STEP_CONFIGURE,
      STEP_START, STEP_REGISTER_MID_FRAME, STEP_CONFIGURE,
      STEP_FRAME, STEP_START, STEP_REGISTER_MID_FRAME, STEP_CONFIGURE,
      STEP_FRAME, STEP_REGISTER_IDLE, STEP_FRAME, STEP_FRAME, STEP_REGISTER_IDLE, STEP_FRAME,
      // one-cycle reg_rst_n pulses mid-frame and while idle with the start toggle at 1
      STEP_REGISTER_PULSE_MID_FRAME, STEP_REGISTER_PULSE_IDLE
    };

    foreach (steps[index]) begin
      case (steps[index])
        STEP_START: begin
          start_checked(0, 32'h0);
          note_start();
        end
        STEP_FINISH: begin
          finish_frame(0, 32'h0);
          note_done();
        end
        STEP_FRAME: complete_frame(0);
        STEP_CONFIGURE: configure(0, 1'b1);
        STEP_CORE_MID_FRAME: core_reset_mid_frame(0);
        STEP_CORE_IDLE: core_reset_idle(0);
        STEP_CORE_AT_START: begin
          core_reset_at_start(0, race_delay);
          race_delay = race_delay < 0 ? 0 : race_delay + 5;
        end
        STEP_START_IN_CORE_RESET: start_in_core_reset(0);
        STEP_REGISTER_MID_FRAME: register_reset_mid_frame(0);
        STEP_REGISTER_IDLE: register_reset_idle(0);
        STEP_CORE_PULSE_AT_START: core_pulse_at_start(0);
        STEP_CORE_PULSE_IDLE: core_pulse_idle(0);
        STEP_REGISTER_PULSE_MID_FRAME: register_pulse_mid_frame(0);
        STEP_REGISTER_PULSE_IDLE: register_pulse_idle(0);
        default: fail("unknown reset step");
      endcase
    end
  endtask

  task automatic test_interrupt();
    logic [31:0] status;
    logic acknowledged_first;
    int release_cycle;
    int acknowledge_cycle;
    int outcomes [2];
    int offsets [10];
    power_on();
    load_case(0, "interrupt");
    configure(0, 1'b1);

    // done raises irq, W1C lowers it
    start_checked(0, CONTROL_IRQ_ENABLE);
    wait_irq(1'b1, 4000, "frame done with IRQ_ENABLE");
    register_check(ADDRESS_STATUS, STATUS_DONE, "STATUS with irq high");
    compare_destination(0);
    register_write(ADDRESS_STATUS, STATUS_DONE);
    wait_irq(1'b0, 6, "W1C of DONE");

    // IRQ_ENABLE gates the level
    fill_destination(0);
    start_checked(0, 32'h0);
    wait_status(STATUS_DONE, STATUS_DONE, FRAME_TIMEOUT, "frame without IRQ_ENABLE", status);
    wait_register_cycles(6);
    if (irq)
      fail("irq high without IRQ_ENABLE");
    compare_destination(0);
    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    wait_irq(1'b1, 6, "IRQ_ENABLE set with DONE");
    register_write(ADDRESS_CONTROL, 32'h0);
    wait_irq(1'b0, 6, "IRQ_ENABLE cleared");
    register_write(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    wait_irq(1'b1, 6, "IRQ_ENABLE set again");

    // W1C of the old DONE racing the next done
    offsets = '{1, -1, -2, -3, -4, -5, -6, -8, -12, -24};
    outcomes = '{0, 0};
    for (int trial = 0; trial < 10; trial++) begin
      fill_destination(0);
      response_gate = 1'b0;
      start_checked(0, CONTROL_IRQ_ENABLE);
      while (slot_bursts[0] < int'(field(0, FIELD_BURSTS)))
        @(posedge reg_clk);
      @(posedge reg_clk);
      release_cycle = 0;
      acknowledge_cycle = 0;
      fork
        begin
          if (offsets[trial] > 0)
            wait_register_cycles(offsets[trial]);
          response_gate = 1'b1;
          release_cycle = cycle;
        end
        begin
          if (offsets[trial] < 0)
            wait_register_cycles(-offsets[trial]);
          register_write(ADDRESS_STATUS, STATUS_DONE);
          acknowledge_cycle = cycle;
        end
      join
      acknowledged_first = acknowledge_cycle < release_cycle;
      wait_register_cycles(40);
      register_read(ADDRESS_STATUS, status);
      wait_register_cycles(6);
      $display("W1C racing done, offset %0d: W1C acknowledged at cycle %0d, responses released at %0d, STATUS %h, irq %0d",
               offsets[trial], acknowledge_cycle, release_cycle, status, irq);
      if (status & STATUS_BUSY)
        fail("BUSY after the race");
      if (acknowledged_first && !(status & STATUS_DONE))
        fail("DONE lost although the W1C came before the frame's last response");
      if (irq != ((status & STATUS_DONE) != 0))
        fail($sformatf("irq %0d disagrees with STATUS %h", irq, status));
      outcomes[(status & STATUS_DONE) != 0]++;
      compare_destination(0);
      if (!(status & STATUS_DONE)) begin
        start_checked(0, CONTROL_IRQ_ENABLE);
        wait_irq(1'b1, 4000, "frame before the next race");
      end
    end
    $display("race outcomes: DONE kept %0d, DONE cleared %0d", outcomes[1], outcomes[0]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the race sweep did not reach both outcomes");

    // reg_clk reset with irq high
    if (!irq)
      fail("irq low before the reg_clk reset");
    register_reset_pulse(6);
    register_check(ADDRESS_STATUS, 32'h0, "first access after the reg_clk reset");
    register_check(ADDRESS_CONTROL, 32'h0, "CONTROL after the reg_clk reset");
    wait_register_cycles(20);
    if (irq)
      fail("irq high after the reg_clk reset");

    // clk reset with irq high keeps the interrupt state
    configure(0, 1'b1);
    fill_destination(0);
    start_checked(0, CONTROL_IRQ_ENABLE);
    wait_irq(1'b1, 4000, "frame before the clk reset");
    compare_destination(0);
    @(posedge reg_clk);
    drive_core_reset(1'b0);
    wait_register_cycles(CAPTURE_RELEASE_LIMIT);
    register_check(ADDRESS_STATUS, STATUS_DONE, "STATUS during the clk reset");
    release_core_reset();
    register_check(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE, "first access after the clk reset");
    wait_irq(1'b1, 10, "irq after the clk reset");
    register_write(ADDRESS_STATUS, STATUS_DONE);
    wait_irq(1'b0, 6, "W1C after the clk reset");
  endtask

  task automatic hold_responses(int slot, int bursts, int cycles, string what);
    logic [31:0] status;
    response_gate = 1'b0;
    while (slot_bursts[slot] < bursts)
      @(posedge clk);
    repeat (cycles) @(posedge clk);
    register_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_DONE)) != STATUS_BUSY)
      fail($sformatf("%s: STATUS %h while write responses are held", what, status));
    $display("%s: %0d write bursts await a response", what, write_bursts_accepted - responses_returned);
    response_gate = 1'b1;
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    int bursts;
    power_on();
    load_case(0, "stalls");
    configure(0, 1'b1);
    bursts = int'(field(0, FIELD_BURSTS));

    // writer held from its first burst until a whole tile waits
    stall_after_beats = write_beats_accepted;
    stall_cycles = 900;
    start_checked(0, 32'h0);
    finish_frame(0, 32'h0);

    // slave raises ready only after valid
    ready_after_valid = 1'b1;
    start_checked(0, 32'h0);
    finish_frame(0, 32'h0);
    ready_after_valid = 1'b0;

    // stall in the middle of a row, then responses held mid-frame and at the end
    stall_after_beats = write_beats_accepted + 8 * 20 + 2;
    stall_cycles = 600;
    start_checked(0, 32'h0);
    wait (slot_bursts[0] >= bursts / 2);
    hold_responses(0, 0, 600, "responses held mid-frame");
    wait (slot_responses[0] >= bursts - 8);
    hold_responses(0, bursts, 400, "responses held at the frame end");
    finish_frame(0, 32'h0);

    // two adjacent error beats, then one far later after a clear
    read_error_beats = '{read_beats_returned + 40, read_beats_returned + 41, read_beats_returned + 400};
    read_error_cycles.delete();
    read_error_numbers.delete();
    start_checked(0, 32'h0);
    wait_status(STATUS_READ_ERROR, STATUS_READ_ERROR, FRAME_TIMEOUT, "first read error", status);
    if (status & STATUS_DONE)
      fail($sformatf("first read error: STATUS %h", status));
    wait_register_cycles(10);
    register_write(ADDRESS_STATUS, STATUS_READ_ERROR);
    register_check(ADDRESS_STATUS, STATUS_BUSY, "STATUS after clearing the first read error");
    wait_status(STATUS_READ_ERROR, STATUS_READ_ERROR, FRAME_TIMEOUT, "second read error", status);
    if (status & STATUS_DONE)
      fail($sformatf("second read error: STATUS %h", status));
    finish_frame(0, STATUS_READ_ERROR);
    if (read_error_cycles.size() != 3)
      fail($sformatf("back-to-back error beats: %0d error beats accepted, expected 3", read_error_cycles.size()));
    else if (read_error_numbers[1] != read_error_numbers[0] + 1 || read_error_cycles[1] != read_error_cycles[0] + 1)
      fail($sformatf("back-to-back error beats: beats %0d and %0d accepted at clk cycles %0d and %0d, not adjacent",
                     read_error_numbers[0], read_error_numbers[1], read_error_cycles[0], read_error_cycles[1]));

    // fetch ending at each cycle around the tile boundary
    load_case(0, "short_tiles");
    configure(0, 1'b1);
    for (int latency = 56; latency <= 72; latency++) begin
      read_latency_low = latency;
      read_latency_high = latency;
      start_checked(0, 32'h0);
      finish_frame(0, 32'h0);
    end

    error_on_last_response(0);
  endtask

  // an error on the frame's last write response, alone and after an error on the response before
  // it, with STATUS read back to back from the START until DONE
  task automatic error_on_last_response(int slot);
    int bursts;
    int first;
    int positions [$];
    bursts = int'(field(slot, FIELD_BURSTS));
    for (int trial = 0; trial < 2; trial++) begin
      first = responses_returned;
      write_error_positions.delete();
      write_error_responses.delete();
      positions.delete();
      if (trial == 1) begin
        write_error_responses.push_back(first + bursts - 2);
        positions.push_back(bursts - 1);
      end
      write_error_responses.push_back(first + bursts - 1);
      positions.push_back(bursts);

      start_checked(slot, 32'h0);
      poll_status(STATUS_DONE, FRAME_TIMEOUT, "error on the last write response");
      if (status_trace[0] & STATUS_DONE)
        fail("error on the last write response: the first STATUS read after START already shows DONE");
      foreach (status_trace[index]) begin
        if ((status_trace[index] & STATUS_DONE) && !(status_trace[index] & STATUS_WRITE_ERROR))
          fail($sformatf("error on the last write response: STATUS read %0d shows %h, DONE without WRITE_ERROR",
                         index, status_trace[index]));
        if ((status_trace[index] & (STATUS_BUSY | STATUS_DONE)) == 0)
          fail($sformatf("error on the last write response: STATUS read %0d shows %h, neither BUSY nor DONE",
                         index, status_trace[index]));
      end
      if (write_error_positions != positions)
        fail($sformatf("error on the last write response: error responses at %0d positions, the last at %0d of %0d",
                       write_error_positions.size(),
                       write_error_positions.size() != 0 ? write_error_positions[write_error_positions.size() - 1] : 0, bursts));
      $display("error on the last write response: %0d error responses, DONE seen with WRITE_ERROR after %0d back-to-back STATUS reads",
               write_error_positions.size(), status_trace.size());

      // no error of the frame arrives after its DONE
      register_write(ADDRESS_STATUS, STATUS_DONE | STATUS_WRITE_ERROR);
      poll_status(32'h0, 12, "error on the last write response");
      foreach (status_trace[index])
        if (status_trace[index] != 32'h0)
          fail($sformatf("error on the last write response: STATUS read %0d after clearing DONE and WRITE_ERROR shows %h",
                         index, status_trace[index]));
      if (slot_responses[slot] != bursts)
        fail($sformatf("error on the last write response: DONE after %0d of %0d write responses", slot_responses[slot], bursts));
      compare_destination(slot);
      slot_active[slot] = 1'b0;
    end
    write_error_responses.delete();
  endtask

  // run selection
  function automatic logic selected(string name);
    string chosen;
    chosen = "workload";
    void'($value$plusargs("test=%s", chosen));
    return chosen == name;
  endfunction

  task automatic end_of_test();
    wait_register_cycles(4);
    finish_bench();
  endtask

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_active[slot] = 1'b0;
      slot_name[slot] = "";
      slot_bursts[slot] = 0;
      slot_responses[slot] = 0;
      slot_start_cycle[slot] = 0;
    end
    for (int index = 0; index < SLOTS * CONFIG_FIELDS; index++)
      case_config[index] = 64'h0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s", test_name);
    if (!(selected("workload") || selected("edges") || selected("arithmetic") || selected("backpressure")
          || selected("registers") || selected("resets") || selected("interrupt") || selected("stalls"))) begin
      fail({"unknown test ", test_name});
      finish_bench();
    end
  end

  initial if (selected("workload")) begin
    test_workload();
    end_of_test();
  end

  initial if (selected("edges")) begin
    test_edges();
    end_of_test();
  end

  initial if (selected("arithmetic")) begin
    test_arithmetic();
    end_of_test();
  end

  initial if (selected("backpressure")) begin
    test_backpressure();
    end_of_test();
  end

  initial if (selected("registers")) begin
    test_registers();
    end_of_test();
  end

  initial if (selected("resets")) begin
    test_resets();
    end_of_test();
  end

  initial if (selected("interrupt")) begin
    test_interrupt();
    end_of_test();
  end

  initial if (selected("stalls")) begin
    test_stalls();
    end_of_test();
  end

endmodule
