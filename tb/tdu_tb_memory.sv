// ============================================================================
// tdu_tb_memory.sv  AXI4 read slave with latency, reordering and errors
// ============================================================================

`timescale 1ns / 1ps

module tdu_tb_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [39:0]  m_axi_araddr,
  input  logic [2:0]   m_axi_arid,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,

  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [127:0] m_axi_rdata,
  output logic [2:0]   m_axi_rid,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  import tdu_tb_pkg::*;

  typedef struct {
    logic [39:0] address;
    longint      ready_cycle;
    logic [1:0]  response;
  } pending_t;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          latency_min     = 20;
  int          latency_max     = 20;
  int          arready_percent = 100;
  int          error_percent   = 0;
  bit          reorder         = 1'b0;
  logic [1:0]  response_plan [logic [39:0]][$];
  bit          held [logic [39:0]];
  bit          stale_request   = 1'b0;
  logic [2:0]  stale_id        = '0;

  // ==========================================================================
  // State
  // ==========================================================================

  pending_t    pending [8][$];
  int          reads_total     = 0;
  int          beats_total     = 0;
  int          stale_beats     = 0;
  int          max_outstanding = 0;
  longint      last_beat [logic [39:0]];
  bit          rready_up       = 1'b0;
  bit          ar_waiting      = 1'b0;
  longint      ar_offered      = 0;
  bit          beat_valid      = 1'b0;
  bit          beat_stale      = 1'b0;
  logic [2:0]  beat_id         = '0;
  logic [1:0]  beat_response   = '0;
  logic [127:0] beat_data      = '0;

  initial begin
    m_axi_arready = 1'b0;
    m_axi_rvalid  = 1'b0;
    m_axi_rdata   = '0;
    m_axi_rid     = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
  end

  function automatic void plan_responses(logic [39:0] address, logic [1:0] first, logic [1:0] second, int count);
    response_plan[address].delete();
    if (count > 0)
      response_plan[address].push_back(first);
    if (count > 1)
      response_plan[address].push_back(second);
  endfunction

  function automatic void hold(logic [39:0] address);
    held[address] = 1'b1;
  endfunction

  function automatic void release_hold(logic [39:0] address);
    if (held.exists(address))
      held.delete(address);
  endfunction

  function automatic int outstanding_reads();
    int count;
    count = 0;
    for (int id = 0; id < 8; id++)
      count += pending[id].size();
    return count;
  endfunction

  function automatic logic [1:0] response_for(logic [39:0] address);
    logic [1:0] response;
    response = 2'b00;
    if (response_plan.exists(address) && response_plan[address].size() != 0)
      response = response_plan[address].pop_front();
    else if (error_percent != 0 && $urandom_range(99) < error_percent)
      response = $urandom_range(1) ? 2'b10 : 2'b11;
    return response;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk) begin
    automatic int         candidates [$];
    automatic int         choice;
    automatic bit         next_arready;
    automatic logic [1:0] response;

    if (!rst_n) begin
      // The interconnect is reset with the block
      for (int id = 0; id < 8; id++)
        pending[id].delete();
      beat_valid = 1'b0;
      beat_stale = 1'b0;
      rready_up  = 1'b0;
      ar_waiting = 1'b0;
      #(skew);
      m_axi_arready = 1'b0;
      m_axi_rvalid  = 1'b0;
      m_axi_rlast   = 1'b0;
    end else begin

      // Read address, remembering when a refused one was first offered
      if (m_axi_arvalid && !m_axi_arready && !ar_waiting) begin
        ar_waiting = 1'b1;
        ar_offered = cycle;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 ||
            m_axi_arcache != 4'd2 || m_axi_arprot != 3'd0)
          fail($sformatf("read of %h has ARLEN %0d ARSIZE %0d ARBURST %0d ARCACHE %0d ARPROT %0d",
                         m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
        if (m_axi_araddr[3:0] != 4'd0)
          fail($sformatf("read of %h is not 16-byte aligned", m_axi_araddr));
        check_read(m_axi_araddr, m_axi_arid, ar_waiting ? ar_offered : cycle);
        response = response_for(m_axi_araddr);
        pending[m_axi_arid].push_back('{address: m_axi_araddr,
                                         ready_cycle: cycle + longint'($urandom_range(latency_max, latency_min)),
                                         response: response});
        if (pending[m_axi_arid].size() > 16)
          fail($sformatf("ARID %0d has %0d reads outstanding, more than its 16 fill credits",
                         m_axi_arid, pending[m_axi_arid].size()));
        reads_total++;
        ar_waiting = 1'b0;
        if (outstanding_reads() > max_outstanding)
          max_outstanding = outstanding_reads();
      end

      // Read data, offered only once RREADY has risen after reset
      if (m_axi_rready)
        rready_up = 1'b1;
      if (m_axi_rvalid && !m_axi_rready)
        fail("RREADY low with a read response waiting, outside reset");
      if (m_axi_rvalid && m_axi_rready) begin
        beats_total++;
        if (beat_stale) begin
          stale_beats++;
          beat_stale = 1'b0;
        end else begin
          if (m_axi_rresp[1])
            error_log.push_back('{cycle: cycle, address: pending[beat_id][0].address, id: beat_id});
          last_beat[pending[beat_id][0].address] = cycle;
          void'(pending[beat_id].pop_front());
        end
        beat_valid = 1'b0;
      end

      // Next beat: any ID whose oldest read is due, in random order between IDs when reordering
      if (!beat_valid && rready_up) begin
        if (stale_request && pending[stale_id].size() == 0) begin
          stale_request = 1'b0;
          beat_valid    = 1'b1;
          beat_stale    = 1'b1;
          beat_id       = stale_id;
          beat_response = 2'b00;
          beat_data     = {mix(64'(cycle)), mix(~64'(cycle))};
        end else begin
          for (int id = 0; id < 8; id++)
            if (pending[id].size() != 0 && pending[id][0].ready_cycle <= cycle + 1 &&
                !held.exists(pending[id][0].address))
              candidates.push_back(id);
          if (candidates.size() != 0) begin
            choice = candidates[0];
            if (reorder)
              choice = candidates[$urandom_range(candidates.size() - 1)];
            else
              foreach (candidates[i])
                if (pending[candidates[i]][0].ready_cycle < pending[choice][0].ready_cycle)
                  choice = candidates[i];
            beat_valid    = 1'b1;
            beat_id       = 3'(choice);
            beat_response = pending[choice][0].response;
            beat_data     = beat_response[1] ? {mix(64'(cycle)), mix(~64'(cycle))}
                                             : memory_block(pending[choice][0].address);
          end
        end
      end

      next_arready = $urandom_range(99) < arready_percent;
      #(skew);
      m_axi_arready = next_arready;
      m_axi_rvalid  = beat_valid;
      m_axi_rid     = beat_id;
      m_axi_rresp   = beat_response;
      m_axi_rdata   = beat_data;
      m_axi_rlast   = beat_valid;
    end
  end

endmodule
