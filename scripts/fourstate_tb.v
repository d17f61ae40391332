`timescale 1ns/1ps

module lamu_fourstate_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [15:0] reg_addr = 16'h0;
  reg [31:0] reg_wdata = 32'h0;

  wire irq;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [3:0] m_axi_arid;
  wire m_axi_arlock;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  wire [3:0] m_axi_arqos;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire [3:0] m_axi_awid;
  wire m_axi_awlock;
  wire [3:0] m_axi_awcache;
  wire [2:0] m_axi_awprot;
  wire [3:0] m_axi_awqos;
  wire m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  wire m_axi_bready;

  lamu_isp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .irq           (irq),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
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
    .m_axi_arready (1'b1),
    .m_axi_rdata   (128'h0),
    .m_axi_rid     (4'h0),
    .m_axi_rresp   (2'h0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     (4'h0),
    .m_axi_bresp   (2'h0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready)
  );

  always #0.4715 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  wire [7:0] control = {m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                        reg_ack, irq};

  integer unknown_cycles = 0;
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (checking && ^control === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 4)
        $display("unknown control output at %0.1f ns: arvalid %b rready %b awvalid %b wvalid %b wlast %b bready %b reg_ack %b irq %b",
                 $realtime, m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                 reg_ack, irq);
    end
  end

  // reset both domains unless told not to, then read ID
  integer waited = 0;
  reg [31:0] identifier = 32'hx;
  reg [31:0] expected_identifier = 32'h4C4D0100;

  initial begin
    if ($value$plusargs("identifier=%h", expected_identifier))
      $display("expected ID %h", expected_identifier);
    if (!$test$plusargs("no_reset"))
      repeat (8) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (4) @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 16'h000;
    while (reg_ack !== 1'b1 && waited < 20) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    identifier = reg_rdata;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    repeat (20) @(posedge reg_clk);

    if (unknown_cycles == 0 && identifier === expected_identifier)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d clk cycles with an unknown control output, ID read %h", unknown_cycles, identifier);
    $finish;
  end

endmodule
