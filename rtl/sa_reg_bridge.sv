// Configuration-clock side of the register port.
// Requests are taken from the pin registers. DESC_LOW is kept and acknowledged here, every other
// access is forwarded to the compute clock with one four-phase handshake on cross_req and cross_ack.
// A DESC_HIGH write carries the staged DESC_LOW with it, so a descriptor crosses once.

module sa_reg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the compute clock
  output logic        cross_req,
  output logic        cross_we,
  output logic [7:0]  cross_addr,
  output logic [34:0] cross_data,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  localparam logic [7:0] ADDR_DESC_LOW = 8'h08;
  localparam logic [7:0] ADDR_DESC_HIGH = 8'h09;

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic [24:0] desc_low_q;
  logic        start_local;
  logic        start_cross;
  logic        finish_cross;

  // Pin registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  sa_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // Handshake state is {cross_req, reg_ack}: idle, crossing, or waiting for reg_req to fall.
  // A crossing starts only while the synchronized acknowledge is low, which after cfg_rst_n
  // also holds off a new request until the compute side has finished an interrupted one.
  assign start_local = req_q && !cross_req && !reg_ack && addr_q == ADDR_DESC_LOW;
  assign start_cross = req_q && !cross_req && !reg_ack && addr_q != ADDR_DESC_LOW && !ack_sync;
  assign finish_cross = cross_req && ack_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cross_req <= 1'b0;
    end else if (start_cross) begin
      cross_req <= 1'b1;
    end else if (finish_cross) begin
      cross_req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (start_local || finish_cross) begin
      reg_ack <= 1'b1;
    end else if (!req_q) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else if (start_local) begin
      reg_rdata <= {7'd0, desc_low_q};
    end else if (finish_cross) begin
      reg_rdata <= cross_rdata;
    end
  end

  // Descriptor staging
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      desc_low_q <= '0;
    end else if (start_local && we_q) begin
      desc_low_q <= wdata_q[24:0];
    end
  end

  // The held request has no reset, so that cfg_rst_n in mid-access cannot change what the
  // compute side copies.
  always_ff @(posedge cfg_clk) begin
    if (start_cross) begin
      cross_we <= we_q;
      cross_addr <= addr_q;
      if (addr_q == ADDR_DESC_HIGH) begin
        cross_data <= {desc_low_q, wdata_q[9:0]};
      end else begin
        cross_data <= {3'd0, wdata_q};
      end
    end
  end

  // Handshake states
  crossing_or_acknowledged: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_n) !(cross_req && reg_ack)
  );

endmodule
