// Four-state check of sa_top's control outputs after reset, for Icarus
`timescale 1ns/1ps
module sa_top_xprop_tb;

  localparam real CLK_NS = 7.2;
  localparam real CFG_NS = 20.0;
  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_STATUS     = 8'h02;
  localparam logic [7:0]  REG_IRQ_ENABLE = 8'h04;
  localparam logic [31:0] ID_VALUE       = 32'h5341_0100;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [127:0] s_axis_tdata;
  logic [10:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic         s_axis_tlast;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire          m_axis_tlast;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  sa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  errors = 0;
  bit  checking = 1'b0;
  bit  read_pending = 1'b0;
  int  clk_cycles = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR t=%0.1f ns: %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #2.9;
    forever #(CFG_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // Idle inputs
  // The bad-input builds leave one input unknown, and the check must then fail.
  initial begin
    s_axis_tdata = '0;
    s_axis_tuser = '0;
`ifdef XPROP_X_TVALID
    s_axis_tvalid = 1'bx;
`else
    s_axis_tvalid = 1'b0;
`endif
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Resets
  // Both fall shortly after time 0 so that the asynchronous resets see an edge, and
  // stay low for eight cycles of the slower clock, twice the longer minimum.
  initial begin
    rst_n = 1'b1;
`ifdef XPROP_NO_CFG_RESET
    cfg_rst_n = 1'bz;
`else
    cfg_rst_n = 1'b1;
`endif
    #0.5;
    rst_n = 1'b0;
`ifndef XPROP_NO_CFG_RESET
    cfg_rst_n = 1'b0;
`endif
    repeat (8) @(posedge cfg_clk);
    #3.1;
`ifndef XPROP_NO_CFG_RESET
    cfg_rst_n = 1'b1;
`endif
    @(posedge clk);
    #2.2;
    rst_n = 1'b1;
  end

  // Control outputs on every edge of both clocks
  // scan_out is left out: its value comes from the chains that the flow stitches.
  function automatic void check_outputs(string edge_name);
    if ($isunknown(s_axis_tready))
      fail($sformatf("s_axis_tready is %b at a %s edge", s_axis_tready, edge_name));
    if ($isunknown(m_axis_tvalid))
      fail($sformatf("m_axis_tvalid is %b at a %s edge", m_axis_tvalid, edge_name));
    if ($isunknown(m_axis_tlast))
      fail($sformatf("m_axis_tlast is %b at a %s edge", m_axis_tlast, edge_name));
    if ($isunknown(irq))
      fail($sformatf("irq is %b at a %s edge", irq, edge_name));
    if ($isunknown(reg_ack))
      fail($sformatf("reg_ack is %b at a %s edge", reg_ack, edge_name));
    if (read_pending && reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail($sformatf("reg_rdata is %h while reg_ack is high after a read", reg_rdata));
  endfunction

  always @(posedge clk) begin
    if (checking)
      check_outputs("clk");
  end

  always @(posedge cfg_clk) begin
    if (checking)
      check_outputs("cfg_clk");
  end

  // Four-phase access on cfg_clk, with a bound on each wait
  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    read_pending = !we;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for register 0x%02h", addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after register 0x%02h", addr));
    read_pending = 1'b0;
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    reg_access(1'b0, addr, '0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%02h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  // Sequence
  initial begin
    logic [31:0] unused;
    int start;
    wait (rst_n === 1'b1);
    repeat (4) @(posedge cfg_clk);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    start = clk_cycles;

    reg_access(1'b1, REG_IRQ_ENABLE, 32'h55, unused);
    expect_read(REG_IRQ_ENABLE, 32'h7F, 32'h55);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(REG_STATUS, 32'h77, 32'h40);

    while (clk_cycles < start + 400)
      @(posedge clk);
    checking = 1'b0;
    $display("XPROP checked %0d clk cycles after reset", clk_cycles - start);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
