module pfu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // root port 0
  input  logic         rp0_in_valid,
  output logic         rp0_in_ready,
  input  logic [175:0] rp0_in_hdr,
  output logic         rp0_out_valid,
  input  logic         rp0_out_ready,
  output logic [179:0] rp0_out_hdr,

  // root port 1
  input  logic         rp1_in_valid,
  output logic         rp1_in_ready,
  input  logic [175:0] rp1_in_hdr,
  output logic         rp1_out_valid,
  input  logic         rp1_out_ready,
  output logic [179:0] rp1_out_hdr,

  // root port 2
  input  logic         rp2_in_valid,
  output logic         rp2_in_ready,
  input  logic [175:0] rp2_in_hdr,
  output logic         rp2_out_valid,
  input  logic         rp2_out_ready,
  output logic [179:0] rp2_out_hdr,

  // root port 3
  input  logic         rp3_in_valid,
  output logic         rp3_in_ready,
  input  logic [175:0] rp3_in_hdr,
  output logic         rp3_out_valid,
  input  logic         rp3_out_ready,
  output logic [179:0] rp3_out_hdr,

  // walks: axi4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [2:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // walks: axi4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [63:0]  axi_rdata,
  input  logic [2:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // iommu invalidations
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [63:0]  inv_data,

  // register port, mgmt_clk
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // scan: chains 0 to 31 run through the partitions, 32 to 35 through the top
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);


  import pfu_pkg::*;

  // resets
  logic [3:0]   port_rst_n;
  logic         rst_n;
  logic         mgmt_logic_rst_n;
  logic         core_port_open;
  logic         walker_arvalid;
  logic         walker_rready;

  // partition east edges, partition i in bits of index i
  logic [3:0]   miss_valid;
  logic [3:0]   miss_ready;
  logic [11:0]  miss_slot;
  logic [31:0]  miss_function;
  logic [79:0]  miss_pasid;
  logic [3:0]   fill_valid;
  logic [3:0]   fill_ready;
  logic [2:0]   fill_slot [4];
  logic [63:0]  fill_entry [4];
  logic [3:0]   fill_fault;
  logic [3:0]   fill_install;
  logic [3:0]   port_inv_valid;
  logic [3:0]   port_inv_ready;
  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;

  // header ports, partition i in bits of index i
  logic [3:0]   in_valid;
  logic [3:0]   in_ready;
  logic [175:0] in_hdr [4];
  logic [3:0]   out_valid;
  logic [3:0]   out_ready;
  logic [179:0] out_hdr [4];

  // lookups
  logic         lookup_valid;
  logic         lookup_ready;
  logic [1:0]   lookup_port;
  logic [2:0]   lookup_slot;
  logic [7:0]   lookup_function;
  logic [19:0]  lookup_pasid;
  logic         lookup_hold;
  logic         result_valid;
  logic         result_hit;
  logic [29:0]  result_key;
  logic [2:0]   result_slot;
  logic [3:0]   free_walks;
  logic [3:0]   busy_walks;

  // fills from hits and from walks
  logic         next_hit_fill_valid;
  logic [1:0]   next_hit_fill_port;
  logic         hit_fill_valid;
  logic [1:0]   hit_fill_port;
  logic [2:0]   hit_fill_slot;
  logic [31:0]  hit_fill_entry;
  logic [3:0]   fill_blocked;
  logic         emit_valid;
  logic [1:0]   emit_port;
  logic [2:0]   emit_slot;
  logic [31:0]  emit_entry;
  logic         emit_fault;
  logic         emit_install;

  // installs
  logic         install_valid;
  logic [2:0]   install_walk;
  logic [29:0]  install_key;
  logic [31:0]  install_entry;
  logic         install_ready;
  logic         install_done;
  logic [2:0]   install_done_walk;

  // invalidation
  logic [1:0]   inv_kind;
  logic [29:0]  inv_key;
  logic         mark_valid;
  logic         cache_idle;
  logic         clear_start;
  logic         clear_done;
  logic [3:0]   inv_push;
  logic [3:0]   inv_done;
  logic         inv_busy;

  // register port
  logic         request;
  logic         request_write;
  logic [13:0]  request_address;
  logic [31:0]  request_wdata;
  logic         core_ack;
  logic         core_busy;
  logic [31:0]  core_rdata;
  logic         table_read;
  logic         table_write;
  logic [6:0]   table_index;
  logic         table_upper;
  logic [31:0]  table_wdata;
  logic         table_read_done;
  logic [31:0]  table_rdata;
  logic [1:0]   faults;

  pfu_reset_tree u_reset_tree (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_rst_n),
    .port_rst_n       (port_rst_n),
    .core_logic_rst_n (rst_n),
    .core_port_open   (core_port_open),
    .mgmt_logic_rst_n (mgmt_logic_rst_n)
  );

  // root ports
  // a root port takes no header from the assertion of core_rst_n until the core domain has left
  // reset: the partitions' logic is reset three stages after the synchroniser, so a header taken
  // before then would be lost; the partition sees only what its root port sees taken
  assign in_valid = {rp3_in_valid, rp2_in_valid, rp1_in_valid, rp0_in_valid} & {4{core_port_open}};
  assign in_hdr[0] = rp0_in_hdr;
  assign in_hdr[1] = rp1_in_hdr;
  assign in_hdr[2] = rp2_in_hdr;
  assign in_hdr[3] = rp3_in_hdr;
  assign out_ready = {rp3_out_ready, rp2_out_ready, rp1_out_ready, rp0_out_ready};
  assign rp0_in_ready = in_ready[0] && core_port_open;
  assign rp1_in_ready = in_ready[1] && core_port_open;
  assign rp2_in_ready = in_ready[2] && core_port_open;
  assign rp3_in_ready = in_ready[3] && core_port_open;
  assign rp0_out_valid = out_valid[0];
  assign rp1_out_valid = out_valid[1];
  assign rp2_out_valid = out_valid[2];
  assign rp3_out_valid = out_valid[3];
  assign rp0_out_hdr = out_hdr[0];
  assign rp1_out_hdr = out_hdr[1];
  assign rp2_out_hdr = out_hdr[2];
  assign rp3_out_hdr = out_hdr[3];

  // partitions
  pfu_port u_port0 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_hdr        (in_hdr[0]),
    .out_valid     (out_valid[0]),
    .out_ready     (out_ready[0]),
    .out_hdr       (out_hdr[0]),
    .miss_valid    (miss_valid[0]),
    .miss_ready    (miss_ready[0]),
    .miss_slot     (miss_slot[2:0]),
    .miss_function (miss_function[7:0]),
    .miss_pasid    (miss_pasid[19:0]),
    .fill_valid    (fill_valid[0]),
    .fill_ready    (fill_ready[0]),
    .fill_slot     (fill_slot[0]),
    .fill_entry    (fill_entry[0]),
    .fill_fault    (fill_fault[0]),
    .fill_install  (fill_install[0]),
    .inv_valid     (port_inv_valid[0]),
    .inv_ready     (port_inv_ready[0]),
    .inv_kind      (inv_kind),
    .inv_function  (inv_key[27:20]),
    .inv_pasid     (inv_key[19:0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  pfu_port u_port1 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_hdr        (in_hdr[1]),
    .out_valid     (out_valid[1]),
    .out_ready     (out_ready[1]),
    .out_hdr       (out_hdr[1]),
    .miss_valid    (miss_valid[1]),
    .miss_ready    (miss_ready[1]),
    .miss_slot     (miss_slot[5:3]),
    .miss_function (miss_function[15:8]),
    .miss_pasid    (miss_pasid[39:20]),
    .fill_valid    (fill_valid[1]),
    .fill_ready    (fill_ready[1]),
    .fill_slot     (fill_slot[1]),
    .fill_entry    (fill_entry[1]),
    .fill_fault    (fill_fault[1]),
    .fill_install  (fill_install[1]),
    .inv_valid     (port_inv_valid[1]),
    .inv_ready     (port_inv_ready[1]),
    .inv_kind      (inv_kind),
    .inv_function  (inv_key[27:20]),
    .inv_pasid     (inv_key[19:0]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  pfu_port u_port2 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_hdr        (in_hdr[2]),
    .out_valid     (out_valid[2]),
    .out_ready     (out_ready[2]),
    .out_hdr       (out_hdr[2]),
    .miss_valid    (miss_valid[2]),
    .miss_ready    (miss_ready[2]),
    .miss_slot     (miss_slot[8:6]),
    .miss_function (miss_function[23:16]),
    .miss_pasid    (miss_pasid[59:40]),
    .fill_valid    (fill_valid[2]),
    .fill_ready    (fill_ready[2]),
    .fill_slot     (fill_slot[2]),
    .fill_entry    (fill_entry[2]),
    .fill_fault    (fill_fault[2]),
    .fill_install  (fill_install[2]),
    .inv_valid     (port_inv_valid[2]),
    .inv_ready     (port_inv_ready[2]),
    .inv_kind      (inv_kind),
    .inv_function  (inv_key[27:20]),
    .inv_pasid     (inv_key[19:0]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  pfu_port u_port3 (
    .core_clk      (core_clk),
    .rst_n         (port_rst_n[3]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_hdr        (in_hdr[3]),
    .out_valid     (out_valid[3]),
    .out_ready     (out_ready[3]),
    .out_hdr       (out_hdr[3]),
    .miss_valid    (miss_valid[3]),
    .miss_ready    (miss_ready[3]),
    .miss_slot     (miss_slot[11:9]),
    .miss_function (miss_function[31:24]),
    .miss_pasid    (miss_pasid[79:60]),
    .fill_valid    (fill_valid[3]),
    .fill_ready    (fill_ready[3]),
    .fill_slot     (fill_slot[3]),
    .fill_entry    (fill_entry[3]),
    .fill_fault    (fill_fault[3]),
    .fill_install  (fill_install[3]),
    .inv_valid     (port_inv_valid[3]),
    .inv_ready     (port_inv_ready[3]),
    .inv_kind      (inv_kind),
    .inv_function  (inv_key[27:20]),
    .inv_pasid     (inv_key[19:0]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // the top's own chains are inserted by the flow
  assign scan_out[35:32] = 4'd0;

  // miss arbiter
  pfu_miss_arbiter u_miss_arbiter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_slot       (miss_slot),
    .miss_function   (miss_function),
    .miss_pasid      (miss_pasid),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_port     (lookup_port),
    .lookup_slot     (lookup_slot),
    .lookup_function (lookup_function),
    .lookup_pasid    (lookup_pasid)
  );

  // second-level cache
  pfu_l2_cache u_l2_cache (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_port       (lookup_port),
    .lookup_slot       (lookup_slot),
    .lookup_function   (lookup_function),
    .lookup_pasid      (lookup_pasid),
    .lookup_hold       (lookup_hold),
    .free_walks        (free_walks),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_key        (result_key),
    .result_slot       (result_slot),
    .next_fill_valid   (next_hit_fill_valid),
    .next_fill_port    (next_hit_fill_port),
    .fill_valid        (hit_fill_valid),
    .fill_port         (hit_fill_port),
    .fill_slot         (hit_fill_slot),
    .fill_entry        (hit_fill_entry),
    .install_valid     (install_valid),
    .install_walk      (install_walk),
    .install_key       (install_key),
    .install_entry     (install_entry),
    .install_ready     (install_ready),
    .install_done      (install_done),
    .install_done_walk (install_done_walk),
    .clear_start       (clear_start),
    .clear_kind        (inv_kind),
    .clear_key         (inv_key),
    .clear_done        (clear_done),
    .idle              (cache_idle)
  );

  // a walk's fill waits a cycle for a port that takes a hit's fill
  assign fill_blocked = next_hit_fill_valid ? 4'b0001 << next_hit_fill_port : 4'd0;

  // walker
  pfu_walker u_walker (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_key        (result_key),
    .result_slot       (result_slot),
    .free_walks        (free_walks),
    .busy_walks        (busy_walks),
    .install_valid     (install_valid),
    .install_walk      (install_walk),
    .install_key       (install_key),
    .install_entry     (install_entry),
    .install_ready     (install_ready),
    .install_done      (install_done),
    .install_done_walk (install_done_walk),
    .fill_blocked      (fill_blocked),
    .emit_valid        (emit_valid),
    .emit_port         (emit_port),
    .emit_slot         (emit_slot),
    .emit_entry        (emit_entry),
    .emit_fault        (emit_fault),
    .emit_install      (emit_install),
    .mark_valid        (mark_valid),
    .mark_kind         (inv_kind),
    .mark_key          (inv_key),
    .table_read        (table_read),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_upper       (table_upper),
    .table_wdata       (table_wdata),
    .table_read_done   (table_read_done),
    .table_rdata       (table_rdata),
    .faults            (faults),
    .axi_arvalid       (walker_arvalid),
    .axi_arready       (axi_arready && core_port_open),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_rvalid        (axi_rvalid && core_port_open),
    .axi_rready        (walker_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp)
  );

  // the memory side shares core_rst_n, so the read port is closed until the walker's reset has acted
  assign axi_arvalid = walker_arvalid && core_port_open;
  assign axi_rready = walker_rready && core_port_open;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;

  // fill and invalidation queues, one per partition
  for (genvar port = 0; port < 4; port++) begin : g_queue
    pfu_fill_queue u_fill_queue (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .hit_valid    (hit_fill_valid && hit_fill_port == 2'(port)),
      .hit_slot     (hit_fill_slot),
      .hit_entry    (hit_fill_entry),
      .walk_valid   (emit_valid && emit_port == 2'(port)),
      .walk_slot    (emit_slot),
      .walk_entry   (emit_entry),
      .walk_fault   (emit_fault),
      .walk_install (emit_install),
      .inv_push     (inv_push[port]),
      .inv_done     (inv_done[port]),
      .fill_valid   (fill_valid[port]),
      .fill_ready   (fill_ready[port]),
      .fill_slot    (fill_slot[port]),
      .fill_entry   (fill_entry[port]),
      .fill_fault   (fill_fault[port]),
      .fill_install (fill_install[port]),
      .inv_valid    (port_inv_valid[port]),
      .inv_ready    (port_inv_ready[port])
    );
  end

  // invalidations; the port takes none from the assertion of core_rst_n until the core domain has
  // left reset. The unit sees inv_valid ungated, as its handshake assertion wants, and an
  // invalidation that it finishes while the transfer is withheld stays offered and is done again
  // after the reset, which has emptied both caches
  logic unit_inv_ready;

  assign inv_ready = unit_inv_ready && core_port_open;

  pfu_inv_unit u_inv_unit (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .inv_valid   (inv_valid),
    .inv_ready   (unit_inv_ready),
    .inv_data    (inv_data),
    .kind        (inv_kind),
    .key         (inv_key),
    .mark_valid  (mark_valid),
    .lookup_hold (lookup_hold),
    .cache_idle  (cache_idle),
    .clear_start (clear_start),
    .clear_done  (clear_done),
    .push        (inv_push),
    .done        (inv_done),
    .busy        (inv_busy)
  );

  // register port
  pfu_reg_mgmt u_reg_mgmt (
    .clk             (mgmt_clk),
    .rst_n           (mgmt_logic_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_rdata      (core_rdata)
  );

  pfu_reg_core u_reg_core (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .ack             (core_ack),
    .busy            (core_busy),
    .rdata           (core_rdata),
    .faults          (faults),
    .inv_busy        (inv_busy),
    .busy_walks      (busy_walks),
    .table_read      (table_read),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_upper     (table_upper),
    .table_wdata     (table_wdata),
    .table_read_done (table_read_done),
    .table_rdata     (table_rdata),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // the checks start once a reset has acted, because every register is arbitrary before it
  bit reset_done = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // misses waiting for their fill, one bit per partition slot, for the checks below
  logic [31:0] slot_waiting;

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (!rst_n) begin
          slot_waiting[8 * port + slot] <= 1'b0;
        end else if (miss_valid[port] && miss_ready[port] && miss_slot[3 * port +: 3] == 3'(slot)) begin
          slot_waiting[8 * port + slot] <= 1'b1;
        end else if (fill_valid[port] && fill_ready[port] && fill_slot[port] == 3'(slot)) begin
          slot_waiting[8 * port + slot] <= 1'b0;
        end
      end
    end
  end

  // fills offered in the previous cycle, for the checks below
  logic [3:0] fill_offered;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_offered <= 4'd0;
    end else begin
      fill_offered <= fill_valid;
    end
  end

  // one fill for each miss, and never a fill and an invalidation to one partition in one cycle
  for (genvar port = 0; port < 4; port++) begin : g_checks
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_done) !(miss_valid[port] && miss_ready[port]) || !slot_waiting[8 * port + 32'(miss_slot[3 * port +: 3])]);
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_done) !(fill_valid[port] && fill_ready[port]) || slot_waiting[8 * port + 32'(fill_slot[port])]);
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_done) !(fill_valid[port] && port_inv_valid[port]));

    // east-edge rules of the registered ready: a fill only while the partition is ready and never
    // in two cycles running, and a completion only of an offered invalidation
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_done) !fill_valid[port] || fill_ready[port]);
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_done) !(fill_valid[port] && fill_offered[port]));
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_done) !port_inv_ready[port] || port_inv_valid[port]);
  end

endmodule
