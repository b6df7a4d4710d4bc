`timescale 1ns/1ps

module dpd_tb_axi (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        tick,
  input  longint      cycle,
  output logic [17:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [17:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);
  import dpd_model_pkg::*;

  localparam int TIMEOUT = 4000;

  int       errors = 0;
  longint   transfers = 0;
  int       generation = 0;
  int       ready_delay_max = 2;
  dpd_random rng;

  // monitor state
  bit          write_open = 0;
  bit          read_open = 0;
  bit          rst_seen = 1;
  bit          axi_rst_seen = 1;
  bit          awready_before = 0;
  bit          arready_before = 0;
  bit          bvalid_held = 0;
  logic [1:0]  bresp_held;
  bit          rvalid_held = 0;
  logic [1:0]  rresp_held;
  logic [31:0] rdata_held;
  longint      write_accepts = 0;
  longint      read_accepts = 0;
  longint      write_responses = 0;
  longint      read_responses = 0;
  longint      last_write_accept = -1;
  longint      last_read_accept = -1;

  initial begin
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  end

  function void seed(longint unsigned value);
    rng = new(value);
  endfunction

  function void error(string text);
    errors++;
    $display("ERROR cycle %0d axi: %s", cycle, text);
  endfunction

  // the tick after the negedge before an axi_clk rising edge, and the one after it
  task automatic wait_before_edge();
    do @(tick); while (axi_clk !== 1'b0);
  endtask

  task automatic wait_after_edge();
    do @(tick); while (axi_clk !== 1'b1);
  endtask

  // drop every request at once, as a master does at its own reset
  function void abort_all();
    generation++;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endfunction

  // protocol checks, once per axi_clk cycle, on the values its next edge samples
  always @(tick) begin
    if (axi_clk === 1'b0) begin
      if (s_axi_awready !== s_axi_wready)
        error($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (!rst_seen && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        error("port open while the core reset is sampled");
      if (!axi_rst_seen && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
                            s_axi_rvalid !== 1'b0))
        error("ready or response during the axi reset");
      if (axi_rst_seen && axi_rst_n === 1'b1) begin
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
          error("awready without a write request");
        if (s_axi_arready === 1'b1 && !s_axi_arvalid)
          error("arready without a read request");
        if (s_axi_awready === 1'b1 && awready_before)
          error("awready high for two cycles");
        if (s_axi_arready === 1'b1 && arready_before)
          error("arready high for two cycles");
        if (s_axi_awready === 1'b1 && s_axi_arready === 1'b1)
          error("read and write accepted together");
        if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1) && (write_open || read_open))
          error("transfer accepted before the previous response");
        if (s_axi_bvalid === 1'b1 && !write_open)
          error("write response without a write");
        if (s_axi_rvalid === 1'b1 && !read_open)
          error("read response without a read");
        if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1)
          error("bvalid unknown");
        if (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1)
          error("rvalid unknown");
        if (bvalid_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_held))
          error("write response changed before its handshake");
        if (rvalid_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_held || s_axi_rdata !== rdata_held))
          error("read response changed before its handshake");
      end

      // handshakes at the coming edge
      bvalid_held = 0;
      rvalid_held = 0;
      if (axi_rst_n === 1'b0) begin
        write_open = 0;
        read_open = 0;
      end else begin
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_open = 0;
          write_responses++;
        end else if (s_axi_bvalid === 1'b1) begin
          bvalid_held = 1;
          bresp_held = s_axi_bresp;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_open = 0;
          read_responses++;
        end else if (s_axi_rvalid === 1'b1) begin
          rvalid_held = 1;
          rresp_held = s_axi_rresp;
          rdata_held = s_axi_rdata;
        end
        if (s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid) begin
          write_open = 1;
          write_accepts++;
          transfers++;
          last_write_accept = cycle;
        end
        if (s_axi_arready === 1'b1 && s_axi_arvalid) begin
          read_open = 1;
          read_accepts++;
          transfers++;
          last_read_accept = cycle;
        end
      end
      awready_before = (s_axi_awready === 1'b1);
      arready_before = (s_axi_arready === 1'b1);
      rst_seen = (rst_n === 1'b1);
      axi_rst_seen = (axi_rst_n === 1'b1);
    end
  end

  task automatic write(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output axi_result_t result);
    int mine;
    int delay;
    int seen;
    int waited;

    result.answered = 0;
    result.resp = 'x;
    result.data = 'x;
    wait_after_edge();
    mine = generation;
    delay = rng.range(0, ready_delay_max);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    result.issue = cycle;

    waited = 0;
    forever begin
      wait_before_edge();
      if (generation != mine)
        return;
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
      if (++waited > TIMEOUT) begin
        error($sformatf("write to %h never accepted", addr));
        return;
      end
    end
    result.accept = cycle;

    wait_after_edge();
    if (generation != mine)
      return;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    if (delay == 0)
      s_axi_bready = 1;

    seen = 0;
    waited = 0;
    forever begin
      wait_before_edge();
      if (generation != mine)
        return;
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      if (s_axi_bvalid === 1'b1)
        seen++;
      if (++waited > TIMEOUT) begin
        error($sformatf("write to %h never answered", addr));
        return;
      end
      wait_after_edge();
      if (generation != mine)
        return;
      if (seen >= delay)
        s_axi_bready = 1;
    end
    result.answered = 1;
    result.resp = s_axi_bresp;
    result.done = cycle;

    wait_after_edge();
    if (generation == mine)
      s_axi_bready = 0;
  endtask

  task automatic read(input logic [17:0] addr, output axi_result_t result);
    int mine;
    int delay;
    int seen;
    int waited;

    result.answered = 0;
    result.resp = 'x;
    result.data = 'x;
    wait_after_edge();
    mine = generation;
    delay = rng.range(0, ready_delay_max);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    result.issue = cycle;

    waited = 0;
    forever begin
      wait_before_edge();
      if (generation != mine)
        return;
      if (s_axi_arready === 1'b1)
        break;
      if (++waited > TIMEOUT) begin
        error($sformatf("read of %h never accepted", addr));
        return;
      end
    end
    result.accept = cycle;

    wait_after_edge();
    if (generation != mine)
      return;
    s_axi_arvalid = 0;
    s_axi_araddr = 'x;
    if (delay == 0)
      s_axi_rready = 1;

    seen = 0;
    waited = 0;
    forever begin
      wait_before_edge();
      if (generation != mine)
        return;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      if (s_axi_rvalid === 1'b1)
        seen++;
      if (++waited > TIMEOUT) begin
        error($sformatf("read of %h never answered", addr));
        return;
      end
      wait_after_edge();
      if (generation != mine)
        return;
      if (seen >= delay)
        s_axi_rready = 1;
    end
    result.answered = 1;
    result.resp = s_axi_rresp;
    result.data = s_axi_rdata;
    result.done = cycle;

    wait_after_edge();
    if (generation == mine)
      s_axi_rready = 0;
  endtask

endmodule
