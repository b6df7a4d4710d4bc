module dpd #(
  parameter int unsigned NUM_TAPS = 5
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         cfr_valid,
  input  logic [15:0]  cfr_i,
  input  logic [15:0]  cfr_q,

  input  logic [255:0] thru_in,
  output logic [255:0] thru_out,

  output logic         dac_valid,
  output logic [15:0]  dac_i,
  output logic [15:0]  dac_q,
  output logic [1:0]   rail_cmd,

  input  logic         fb_valid,
  input  logic [15:0]  fb_i,
  input  logic [15:0]  fb_q,

  input  logic [17:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [17:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                   core_reset;

  logic                   in_valid;
  logic [15:0]            in_i;
  logic [15:0]            in_q;
  logic [7:0]             env_bin;
  logic                   slot_bank;
  logic                   slot_tables_on;

  logic                   la_valid;
  logic [15:0]            la_i;
  logic [15:0]            la_q;
  logic [7:0]             la_bin;
  logic                   la_bank;
  logic                   la_tables_on;
  logic [1:0]             la_rail;
  logic                   la_rail_valid;

  logic                   ps_valid;
  logic [35:0]            ps_i;
  logic [35:0]            ps_q;
  logic                   ps_bank;
  logic                   ps_tables_on;

  logic                   out_valid;
  logic [15:0]            out_i;
  logic [15:0]            out_q;
  logic [1:0]             out_rail;
  logic                   out_flag;

  logic [3:0]             cfg_lead;
  logic [7:0]             cfg_min_dwell;
  logic [23:0]            cfg_up;
  logic [23:0]            cfg_down;

  logic                   tbl_ce;
  logic                   tbl_we;
  logic [7:0]             tbl_addr;
  logic [63:0]            tbl_wdata;
  logic [NUM_TAPS-1:0]    tbl_tap_sel;
  logic                   tbl_transient_sel;
  logic                   tbl_msb;
  logic                   tbl_bank;
  logic [NUM_TAPS*64-1:0] tap_fw_rdata;
  logic [63:0]            transient_fw_rdata;


  logic                   cap_start;
  logic [11:0]            cap_fb_delay;
  logic                   cap_rd_ce;
  logic                   cap_rd_fb;
  logic [10:0]            cap_rd_addr;
  logic                   cap_busy;
  logic                   cap_done;
  logic [38:0]            cap_rdata;

  logic                   req_toggle;
  logic                   req_write;
  logic                   req_register;
  logic                   req_transient;
  logic [NUM_TAPS-1:0]    req_tap;
  logic                   req_capture;
  logic [2:0]             req_index;
  logic [10:0]            req_entry;
  logic                   req_half;
  logic                   req_msb;
  logic                   req_feedback;
  logic [31:0]            req_wdata;
  logic [3:0]             req_wstrb;
  logic                   req_seen;
  logic                   rsp_toggle;
  logic [31:0]            rsp_rdata;
  logic [1:0]             rsp_resp;
  logic                   port_reset_late;
  logic                   axi_reset_active;

  assign scan_out = '0;

  // sample path
  dpd_envelope u_envelope (
    .clk        (clk),
    .core_reset (core_reset),
    .cfr_valid  (cfr_valid),
    .cfr_i      (cfr_i),
    .cfr_q      (cfr_q),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .env_bin    (env_bin)
  );

  dpd_lookahead u_lookahead (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .env_bin        (env_bin),
    .slot_bank      (slot_bank),
    .slot_tables_on (slot_tables_on),
    .cfg_lead       (cfg_lead),
    .cfg_min_dwell  (cfg_min_dwell),
    .cfg_up         (cfg_up),
    .cfg_down       (cfg_down),
    .la_valid       (la_valid),
    .la_i           (la_i),
    .la_q           (la_q),
    .la_bin         (la_bin),
    .la_bank        (la_bank),
    .la_tables_on   (la_tables_on),
    .la_rail        (la_rail),
    .la_rail_valid  (la_rail_valid),
    .rail_cmd       (rail_cmd)
  );

  dpd_predistorter #(
    .NUM_TAPS (NUM_TAPS)
  ) u_predistorter (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .la_valid     (la_valid),
    .la_i         (la_i),
    .la_q         (la_q),
    .la_bin       (la_bin),
    .la_bank      (la_bank),
    .la_tables_on (la_tables_on),
    .la_rail      (la_rail),
    .tbl_ce       (tbl_ce),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_tap_sel  (tbl_tap_sel),
    .tbl_msb      (tbl_msb),
    .tbl_bank     (tbl_bank),
    .tap_fw_rdata (tap_fw_rdata),
    .ps_valid     (ps_valid),
    .ps_i         (ps_i),
    .ps_q         (ps_q),
    .ps_bank      (ps_bank),
    .ps_tables_on (ps_tables_on)
  );

  dpd_transient u_transient (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .la_rail            (la_rail),
    .la_rail_valid      (la_rail_valid),
    .ps_valid           (ps_valid),
    .ps_i               (ps_i),
    .ps_q               (ps_q),
    .ps_bank            (ps_bank),
    .ps_tables_on       (ps_tables_on),
    .tbl_ce             (tbl_ce),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_transient_sel  (tbl_transient_sel),
    .tbl_bank           (tbl_bank),
    .transient_fw_rdata (transient_fw_rdata),
    .dac_valid          (dac_valid),
    .dac_i              (dac_i),
    .dac_q              (dac_q),
    .out_valid          (out_valid),
    .out_i              (out_i),
    .out_q              (out_q),
    .out_rail           (out_rail),
    .out_flag           (out_flag)
  );

  dpd_capture u_capture (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .fb_valid     (fb_valid),
    .fb_i         (fb_i),
    .fb_q         (fb_q),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_rail     (out_rail),
    .out_flag     (out_flag),
    .cap_start    (cap_start),
    .cap_fb_delay (cap_fb_delay),
    .cap_rd_ce    (cap_rd_ce),
    .cap_rd_fb    (cap_rd_fb),
    .cap_rd_addr  (cap_rd_addr),
    .cap_busy     (cap_busy),
    .cap_done     (cap_done),
    .cap_rdata    (cap_rdata)
  );

  // firmware access
  dpd_axi #(
    .NUM_TAPS (NUM_TAPS)
  ) u_axi (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .rst_n            (rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_register     (req_register),
    .req_transient    (req_transient),
    .req_tap          (req_tap),
    .req_capture      (req_capture),
    .req_index        (req_index),
    .req_entry        (req_entry),
    .req_half         (req_half),
    .req_msb          (req_msb),
    .req_feedback     (req_feedback),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .req_seen         (req_seen),
    .rsp_toggle       (rsp_toggle),
    .rsp_rdata        (rsp_rdata),
    .rsp_resp         (rsp_resp),
    .port_reset_late  (port_reset_late),
    .axi_reset_active (axi_reset_active)
  );

  dpd_regs #(
    .NUM_TAPS (NUM_TAPS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_register       (req_register),
    .req_transient      (req_transient),
    .req_tap            (req_tap),
    .req_capture        (req_capture),
    .req_index          (req_index),
    .req_entry          (req_entry),
    .req_half           (req_half),
    .req_msb            (req_msb),
    .req_feedback       (req_feedback),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .req_seen           (req_seen),
    .rsp_toggle         (rsp_toggle),
    .rsp_rdata          (rsp_rdata),
    .rsp_resp           (rsp_resp),
    .port_reset_late    (port_reset_late),
    .axi_reset_active   (axi_reset_active),
    .core_reset         (core_reset),
    .in_valid           (in_valid),
    .slot_bank          (slot_bank),
    .slot_tables_on     (slot_tables_on),
    .cfg_lead           (cfg_lead),
    .cfg_min_dwell      (cfg_min_dwell),
    .cfg_up             (cfg_up),
    .cfg_down           (cfg_down),
    .tbl_ce             (tbl_ce),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_tap_sel        (tbl_tap_sel),
    .tbl_transient_sel  (tbl_transient_sel),
    .tbl_msb            (tbl_msb),
    .tbl_bank           (tbl_bank),
    .tap_fw_rdata       (tap_fw_rdata),
    .transient_fw_rdata (transient_fw_rdata),
    .cap_start          (cap_start),
    .cap_fb_delay       (cap_fb_delay),
    .cap_rd_ce          (cap_rd_ce),
    .cap_rd_fb          (cap_rd_fb),
    .cap_rd_addr        (cap_rd_addr),
    .cap_busy           (cap_busy),
    .cap_done           (cap_done),
    .cap_rdata          (cap_rdata)
  );

  // pass-through bus
  dpd_passthru u_passthru (
    .clk      (clk),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

endmodule
