`timescale 1ns/1ps

module hisq_register_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);
  import hisq_tb_pkg::*;

  localparam int ACK_TIMEOUT = 64;
  localparam int TICKETS = 64;

  // accesses waiting to start, in order
  bit queue_write [$];
  logic [11:0] queue_address [$];
  logic [31:0] queue_data [$];
  bit queue_back_to_back [$];
  int queue_ticket [$];

  int next_ticket = 0;
  bit result_done [0:TICKETS-1];
  bit result_completed [0:TICKETS-1];
  logic [31:0] result_data [0:TICKETS-1];
  realtime result_time [0:TICKETS-1];

  // the access on the port
  bit active = 0;
  int current_ticket = 0;
  bit current_write = 0;
  logic [11:0] current_address = '0;
  int waited = 0;
  longint edges = 0;
  longint start_edge = 0;

  int config_reset_edges = 0;
  int core_reset_edges = 0;
  bit armed = 0;
  longint last_ack_edge = -10;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic int submit(bit write, logic [11:0] address, logic [31:0] data, bit back_to_back);
    int ticket;
    ticket = next_ticket;
    next_ticket = (next_ticket + 1) % TICKETS;
    result_done[ticket] = 0;
    queue_write.push_back(write);
    queue_address.push_back(address);
    queue_data.push_back(data);
    queue_back_to_back.push_back(back_to_back);
    queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  task automatic collect(int ticket, output logic [31:0] read_data, output bit completed);
    while (!result_done[ticket])
      @(posedge cfg_clk);
    read_data = result_data[ticket];
    completed = result_completed[ticket];
  endtask

  // completed = 0 when a configuration reset ended the access
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    collect(submit(write, address, data, 0), read_data, completed);
  endtask

  function automatic void finish(bit completed, logic [31:0] data);
    result_data[current_ticket] = data;
    result_completed[current_ticket] = completed;
    result_done[current_ticket] = 1;
    result_time[current_ticket] = $realtime;
    active = 0;
  endfunction

  always @(posedge cfg_clk) begin
    bit finished;
    logic [31:0] data;

    // acknowledge rules
    if (armed) begin
      if ($isunknown(reg_ack))
        report_error("reg_ack: unknown");
      if (reg_ack && config_reset_edges >= 3)
        report_error("reg_ack: high while cfg_rst_n is low");
      if (reg_ack && core_reset_edges >= 3)
        report_error("reg_ack: high while rst_n is low");
      if (reg_ack && last_ack_edge == edges - 1)
        report_error("reg_ack: high for two cycles in a row");
      if (reg_ack && !reg_req && config_reset_edges == 0)
        report_error("reg_ack: high with no request");
    end
    if (reg_ack)
      last_ack_edge = edges;
    config_reset_edges = cfg_rst_n ? 0 : config_reset_edges + 1;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (config_reset_edges >= 3)
      armed = 1;
    edges++;
    finished = 0;

    // the host is reset with the port, so a configuration reset ends its access
    if (active) begin
      if (!cfg_rst_n) begin
        finish(0, '0);
        reg_req <= 1'b0;
      end else if (reg_ack) begin
        finish(1, reg_rdata);
        finished = 1;
        reg_req <= 1'b0;
      end else begin
        waited = rst_n ? waited + 1 : 0;
        if (waited > ACK_TIMEOUT) begin
          report_error($sformatf("reg_ack: no acknowledge within %0d cfg_clk cycles of a %s at 0x%03h",
                                 ACK_TIMEOUT, current_write ? "write" : "read", current_address));
          finish(0, '0);
          reg_req <= 1'b0;
        end
      end
    end

    // in the cycle after reg_ack the next request may follow at once
    if (!active && cfg_rst_n && queue_ticket.size() > 0 && (!finished || queue_back_to_back[0])) begin
      current_ticket = queue_ticket.pop_front();
      current_write = queue_write.pop_front();
      current_address = queue_address.pop_front();
      data = queue_data.pop_front();
      void'(queue_back_to_back.pop_front());
      reg_req <= 1'b1;
      reg_write <= current_write;
      reg_addr <= current_address;
      reg_wdata <= current_write ? data : random_next(RANDOM_HOST);
      active = 1;
      waited = 0;
      start_edge = edges;
    end
  end

endmodule
