// ============================================================================
// tdu_tb_lite.sv  AXI4-Lite master on the gated configuration clock
// ============================================================================

`timescale 1ns / 1ps

module tdu_tb_lite (
  input  logic        clk,
  input  logic        cfg_clk_en,
  input  logic        cfg_rst_n,

  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [11:0] s_axil_awaddr,
  output logic [2:0]  s_axil_awprot,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [11:0] s_axil_araddr,
  output logic [2:0]  s_axil_arprot,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  import tdu_tb_pkg::*;

  localparam int TIMEOUT = 400;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } command_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
  } result_t;

  // Write data with the address lagging by this many lite cycles, when positive
  int       address_lag = 0;
  int       transfers   = 0;
  command_t commands [$];
  result_t  results [int];
  int       next_ticket = 0;
  int       served      = 0;

  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awprot  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arprot  = '0;
    s_axil_rready  = 1'b0;
  end

  // Lite edges are the core edges that end a cycle with cfg_clk_en high
  task automatic lite_edge();
    do
      @(posedge clk);
    while (!cfg_clk_en);
  endtask

  task automatic idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // done is low when a reset ended the transfer
  task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done    = 1'b0;
    done         = 1'b0;
    response     = 2'bxx;
    lite_edge();
    #(skew);
    s_axil_awaddr  = address;
    s_axil_awprot  = 3'(($urandom_range(7)));
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_wvalid  = 1'b1;
    s_axil_awvalid = address_lag == 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      lite_edge();
      if (!cfg_rst_n) begin
        #(skew);
        idle();
        return;
      end
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite write of %03h not taken", address));
        #(skew);
        idle();
        return;
      end
      #(skew);
      if (address_done)
        s_axil_awvalid = 1'b0;
      else if (waited >= address_lag)
        s_axil_awvalid = 1'b1;
      if (data_done)
        s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      lite_edge();
      if (!cfg_rst_n) begin
        #(skew);
        idle();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite write of %03h got no response", address));
        #(skew);
        idle();
        return;
      end
    end while (!s_axil_bvalid);
    response = s_axil_bresp;
    done     = 1'b1;
    transfers++;
    #(skew);
    s_axil_bready = 1'b0;
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int waited;
    done     = 1'b0;
    data     = 'x;
    response = 2'bxx;
    lite_edge();
    #(skew);
    s_axil_araddr  = address;
    s_axil_arprot  = 3'(($urandom_range(7)));
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      lite_edge();
      if (!cfg_rst_n) begin
        #(skew);
        idle();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %03h not taken", address));
        #(skew);
        idle();
        return;
      end
    end while (!s_axil_arready);
    #(skew);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    waited = 0;
    do begin
      lite_edge();
      if (!cfg_rst_n) begin
        #(skew);
        idle();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %03h got no data", address));
        #(skew);
        idle();
        return;
      end
    end while (!s_axil_rvalid);
    data     = s_axil_rdata;
    response = s_axil_rresp;
    done     = 1'b1;
    transfers++;
    #(skew);
    s_axil_rready = 1'b0;
  endtask

  // One process serves every caller, so the transfer code exists once
  initial begin
    command_t command;
    result_t  result;
    forever begin
      while (commands.size() == 0)
        @(posedge clk);
      command = commands.pop_front();
      result.data = '0;
      if (command.write)
        do_write(command.address, command.data, command.strobe, result.response, result.done);
      else
        do_read(command.address, result.data, result.response, result.done);
      results[served] = result;
      served++;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        output logic [31:0] read_data, output logic [1:0] response, output bit done);
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    commands.push_back('{write: write, address: address, data: data, strobe: strobe});
    while (served <= ticket)
      @(posedge clk);
    read_data = results[ticket].data;
    response  = results[ticket].response;
    done      = results[ticket].done;
    results.delete(ticket);
  endtask

  // Offer every request channel while a reset is low, to show that none is taken
  task automatic offer_all();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = 12'h000;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = 32'h0000_0001;
    s_axil_wstrb   = 4'hf;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = 12'h00c;
    s_axil_rready  = 1'b1;
  endtask

endmodule
