module dpd_capture (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // feedback port
  input  logic        fb_valid,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,

  // dac port registers (cycle 44)
  input  logic        out_valid,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic [1:0]  out_rail,
  input  logic        out_flag,

  // control and firmware read from dpd_regs
  input  logic        cap_start,
  input  logic [11:0] cap_fb_delay,
  input  logic        cap_rd_ce,
  input  logic        cap_rd_fb,
  input  logic [10:0] cap_rd_addr,
  output logic        cap_busy,
  output logic        cap_done,
  output logic [38:0] cap_rdata
);

  logic        fb_port_valid;
  logic [31:0] fb_port_word;

  logic [11:0] tx_count;
  logic [11:0] fb_count;
  logic        tx_full;
  logic        fb_full;
  logic        tx_started;
  logic        tx_write;
  logic        tx_first;
  logic        fb_write;
  logic        fb_open;
  logic        fb_reached;
  logic [11:0] fb_wait;
  logic [11:0] slot_offset;

  logic        tx_clk;
  logic        fb_clk;
  logic        tx_ram_ce;
  logic        fb_ram_ce;
  logic [10:0] tx_ram_addr;
  logic [10:0] fb_ram_addr;
  logic [34:0] tx_ram_word;
  logic [31:0] fb_ram_word;

  logic        tx_ce;
  logic        fb_ce;
  logic [10:0] tx_addr;
  logic [10:0] fb_addr;
  logic [38:0] tx_rdata;
  logic [38:0] fb_rdata;
  logic        read_pending;

  // feedback port register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fb_port_valid <= 1'b0;
    end else begin
      fb_port_valid <= fb_valid;
    end
  end

  always_ff @(posedge clk) begin
    fb_port_word <= {fb_q, fb_i};
  end

  // write decisions
  // Both decisions are taken at the same edge on registers loaded at the same
  // edge, the dac port register and the feedback port register. The feedback
  // slot of the first transmit sample is offset 0, so FB_DELAY 0 aligns them.
  // The feedback side opens at the first offset at or past FB_DELAY, so a
  // delay lowered below the offset already counted opens it at once.
  assign tx_full = tx_count[11];
  assign fb_full = fb_count[11];
  assign tx_started = tx_count != 12'd0;
  assign tx_write = cap_busy & out_valid & ~tx_full;
  assign tx_first = tx_write & ~tx_started;
  assign slot_offset = tx_started ? fb_wait : 12'd0;
  assign fb_reached = (tx_first | tx_started) & (slot_offset >= cap_fb_delay);
  assign fb_write = cap_busy & fb_port_valid & ~fb_full & (fb_open | fb_reached);

  // capture control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cap_busy <= 1'b0;
      cap_done <= 1'b0;
      tx_count <= 12'd0;
      fb_count <= 12'd0;
      fb_open <= 1'b0;
      fb_wait <= 12'd0;
    end else if (cap_start & ~cap_busy) begin
      cap_busy <= 1'b1;
      cap_done <= 1'b0;
      tx_count <= 12'd0;
      fb_count <= 12'd0;
      fb_open <= 1'b0;
      fb_wait <= 12'd0;
    end else if (cap_busy) begin
      if (tx_write) begin
        tx_count <= tx_count + 12'd1;
      end
      if (fb_write) begin
        fb_count <= fb_count + 12'd1;
      end
      if (fb_reached) begin
        fb_open <= 1'b1;
      end
      if (tx_first) begin
        fb_wait <= 12'd1;
      end else if (tx_started & ~fb_open) begin
        fb_wait <= fb_wait + 12'd1;
      end
      if (tx_full & fb_full) begin
        cap_busy <= 1'b0;
        cap_done <= 1'b1;
      end
    end
  end

  // memory writes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_ram_ce <= 1'b0;
      fb_ram_ce <= 1'b0;
    end else begin
      tx_ram_ce <= tx_write;
      fb_ram_ce <= fb_write;
    end
  end

  dpd_clock_gate u_gate_tx (
    .clk       (clk),
    .enable    (tx_write),
    .scan_en   (scan_en),
    .gated_clk (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_ram_addr <= tx_count[10:0];
    tx_ram_word <= {out_flag, out_rail, out_q, out_i};
  end

  dpd_clock_gate u_gate_fb (
    .clk       (clk),
    .enable    (fb_write),
    .scan_en   (scan_en),
    .gated_clk (fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    fb_ram_addr <= fb_count[10:0];
    fb_ram_word <= fb_port_word;
  end

  // memories
  // Firmware reads only while no capture runs, so a write owns the port when both ask.
  assign tx_ce = tx_ram_ce | (cap_rd_ce & ~cap_rd_fb);
  assign fb_ce = fb_ram_ce | (cap_rd_ce & cap_rd_fb);
  assign tx_addr = tx_ram_ce ? tx_ram_addr : cap_rd_addr;
  assign fb_addr = fb_ram_ce ? fb_ram_addr : cap_rd_addr;

  dpd_sram_2048x39 u_ram_tx (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tx_ce),
    .we      (tx_ram_ce),
    .addr    (tx_addr),
    .wdata   ({4'd0, tx_ram_word}),
    .rdata   (tx_rdata)
  );

  dpd_sram_2048x39 u_ram_fb (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fb_ce),
    .we      (fb_ram_ce),
    .addr    (fb_addr),
    .wdata   ({7'd0, fb_ram_word}),
    .rdata   (fb_rdata)
  );

  // firmware read return
  // cap_rd_fb is held by dpd_regs until its next capture read, so it still
  // selects the memory two edges after cap_rd_ce.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cap_rd_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      cap_rdata <= cap_rd_fb ? fb_rdata : tx_rdata;
    end
  end

endmodule
