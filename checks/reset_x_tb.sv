`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_HALF = 444;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic         cfr_valid = 1'b0;
  logic [15:0]  cfr_i = '0;
  logic [15:0]  cfr_q = '0;
  logic [255:0] thru_in = '0;
  logic         fb_valid = 1'b0;
  logic [15:0]  fb_i = '0;
  logic [15:0]  fb_q = '0;

  logic [17:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [17:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [255:0] thru_out;
  logic         dac_valid;
  logic [15:0]  dac_i;
  logic [15:0]  dac_q;
  logic [1:0]   rail_cmd;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [15:0]  scan_out;

  dpd dut (.*);

  // axi_clk rises with every other rising edge of clk, in the same step
  initial begin
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  // control outputs
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"dac_valid", "rail_cmd", "s_axi_awready", "s_axi_wready", "s_axi_bresp",
                             "s_axi_bvalid", "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid",
                             "scan_out"};
  logic unknown [OUTPUTS];
  bit   reported [OUTPUTS];
  int   failures = 0;
  int   checked = 0;
  bit   checking = 1'b0;

  always_comb begin
    unknown[0] = $isunknown(dac_valid);
    unknown[1] = $isunknown(rail_cmd);
    unknown[2] = $isunknown(s_axi_awready);
    unknown[3] = $isunknown(s_axi_wready);
    unknown[4] = $isunknown(s_axi_bresp);
    unknown[5] = $isunknown(s_axi_bvalid);
    unknown[6] = $isunknown(s_axi_arready);
    unknown[7] = $isunknown(s_axi_rdata);
    unknown[8] = $isunknown(s_axi_rresp);
    unknown[9] = $isunknown(s_axi_rvalid);
    unknown[10] = $isunknown(scan_out);
  end

  // outputs are sampled midway between clk edges, once every flop has settled
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] && !reported[index]) begin
          reported[index] = 1'b1;
          failures++;
          $display("reset_x: FAIL %s is X in cycle %0d after the resets", names[index], checked);
        end
      end
    end
  end

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge axi_clk); while (!s_axi_bvalid);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address);
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    s_axi_rready <= 1'b0;
  endtask

  // samples in most slots, with a few empty ones
  initial begin
    wait (checking);
    for (int slot = 0; slot < RUN_CYCLES; slot++) begin
      @(posedge clk);
      cfr_valid <= (slot % 7) != 3;
      cfr_i <= 16'(slot * 977);
      cfr_q <= 16'(-slot * 631);
      fb_valid <= slot[0];
      fb_i <= 16'(slot * 13);
      fb_q <= 16'(slot * 29);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge axi_clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    checking = 1'b1;

    axi_read(18'h00000);
    axi_write(18'h00004, 32'h0000_100c);
    axi_read(18'h00004);
    axi_write(18'h00018, 32'h0000_0001);
    axi_read(18'h00018);
    axi_read(18'h3ffff);

    while (checked < RUN_CYCLES) @(posedge clk);
    $display("reset_x: %0d outputs checked in %0d cycles after the resets, %0d unknown", OUTPUTS, checked, failures);
    if (failures > 0) $error("reset_x: control outputs are X after reset");
    $finish;
  end

  initial begin
    #(2 * CLK_HALF * (RESET_CYCLES + 4 * RUN_CYCLES));
    $error("reset_x: watchdog expired");
    $finish;
  end

endmodule
