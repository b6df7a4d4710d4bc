module dpd_axi #(
  parameter int unsigned NUM_TAPS = 4
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,

  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] s_axi_awaddr,
  input  logic [17:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to dpd_regs, payload held from one handshake to the next
  output logic                req_toggle,
  output logic                req_write,
  output logic                req_register,
  output logic                req_transient,
  output logic [NUM_TAPS-1:0] req_tap,
  output logic                req_capture,
  output logic [2:0]          req_index,
  output logic [10:0]         req_entry,
  output logic                req_half,
  output logic                req_msb,
  output logic                req_feedback,
  output logic [31:0]         req_wdata,
  output logic [3:0]          req_wstrb,
  input  logic                req_seen,

  // response from dpd_regs, payload held until the next response
  input  logic        rsp_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic [1:0]  rsp_resp,

  output logic        port_reset_late,
  output logic        axi_reset_active
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [2:0] TAP_LIMIT = 3'(NUM_TAPS);

  logic core_run;
  logic write_ready;
  logic pending;
  logic rsp_seen;
  logic idle;
  logic read_accept;
  logic write_accept;
  logic response_in;
  logic both_reset;

  logic [17:2] address;
  logic [2:0]  tap_index;
  logic        is_register;
  logic        is_transient;
  logic        is_tap;
  logic        is_capture;
  logic [NUM_TAPS-1:0] tap_select;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  assign idle = ~pending & ~s_axi_bvalid & ~s_axi_rvalid & ~s_axi_arready & ~write_ready;
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign write_accept = s_axi_awvalid & s_axi_wvalid & write_ready;
  assign response_in = pending & (rsp_toggle != rsp_seen);
  assign both_reset = ~axi_rst_n & ~core_run;

  // reset copies
  always_ff @(posedge axi_clk) begin
    core_run <= rst_n;
    port_reset_late <= ~core_run;
    axi_reset_active <= ~axi_rst_n;
  end

  // readies, one cycle after the valids
  // The readies are set from the rst_n port itself, so that they are low from the
  // first edge that samples rst_n low and rise at the first edge that samples it high.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      s_axi_arready <= idle & rst_n & s_axi_arvalid;
      write_ready <= idle & rst_n & ~s_axi_arvalid & s_axi_awvalid & s_axi_wvalid;
    end
  end

  // request toggle
  // In reset the toggle copies req_seen, which cancels a request not yet taken.
  // With the core also in reset both sides clear, so that power-up leaves no X.
  always_ff @(posedge axi_clk) begin
    if (both_reset) begin
      req_toggle <= 1'b0;
    end else if (!axi_rst_n) begin
      req_toggle <= req_seen;
    end else if (read_accept | write_accept) begin
      req_toggle <= ~req_toggle;
    end
  end

  // address decode
  // The address is decoded on axi_clk, which has time to spare after the port
  // budget, and the result travels with the payload, so the core acts on a
  // request without a decode of its own.
  assign address = s_axi_arready ? s_axi_araddr[17:2] : s_axi_awaddr[17:2];
  assign tap_index = address[14:12];
  assign is_register = address[17:5] == 13'd0;
  assign is_transient = address[17:11] == 7'b0010000;
  assign is_tap = (address[17:15] == 3'b010) & (tap_index < TAP_LIMIT);
  assign is_capture = address[17] & ~address[15] & ~address[14];

  always_comb begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_select[k] = is_tap & (tap_index == 3'(k));
    end
  end

  // request payload
  always_ff @(posedge axi_clk) begin
    if (read_accept | write_accept) begin
      req_write <= write_accept;
      req_register <= is_register;
      req_transient <= is_transient;
      req_tap <= tap_select;
      req_capture <= is_capture;
      req_index <= address[4:2];
      req_entry <= is_tap ? {3'd0, address[9:2]} : address[13:3];
      req_half <= is_tap ? address[10] : address[2];
      req_msb <= is_tap & address[11];
      req_feedback <= address[16];
    end
    if (write_accept) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // response toggle
  // rsp_seen follows rsp_toggle on every edge, and only a change seen while a
  // transfer is pending is taken as its response. A response raised by the core
  // at the edge where this unit enters reset is therefore dropped.
  always_ff @(posedge axi_clk) begin
    if (both_reset) begin
      rsp_seen <= 1'b0;
    end else begin
      rsp_seen <= rsp_toggle;
    end
  end

  // transfer state and responses
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= 32'd0;
    end else begin
      if (read_accept | write_accept) begin
        pending <= 1'b1;
      end else if (~core_run | response_in) begin
        pending <= 1'b0;
      end

      if (s_axi_bvalid & s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      // the core is going into reset: answer here and drop its response
      if (pending & ~core_run) begin
        if (req_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_SLVERR;
          s_axi_rdata <= 32'd0;
        end
      end else if (response_in) begin
        if (req_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= rsp_resp;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= rsp_resp;
          s_axi_rdata <= rsp_rdata;
        end
      end
    end
  end

endmodule
