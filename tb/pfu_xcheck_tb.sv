`timescale 1ns/1ps

// a control net that is X or Z in any checked cycle is listed once, with the time it was first seen
`define XCHECK(net) note_unknown(`"net`", $isunknown(net));
`define XCHECK_WHEN(valid, net) if (valid === 1'b1) note_unknown(`"net`", $isunknown(net));

module pfu_xcheck_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 400;
  localparam int ACK_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h5046_5501;

  // clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #2.0 mgmt_clk = !mgmt_clk;

  // every input other than the register port is held idle
  logic [175:0] in_hdr = '0;
  logic [63:0]  axi_rdata = '0;
  logic [63:0]  inv_data = '0;
  logic [35:0]  scan_in = '0;

  // outputs
  logic [3:0]   in_ready;
  logic [3:0]   out_valid;
  logic [179:0] out_hdr [4];
  logic         axi_arvalid;
  logic [47:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         inv_ready;
  logic [35:0]  scan_out;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  pfu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .rp0_in_valid  (1'b0),
    .rp0_in_ready  (in_ready[0]),
    .rp0_in_hdr    (in_hdr),
    .rp0_out_valid (out_valid[0]),
    .rp0_out_ready (1'b1),
    .rp0_out_hdr   (out_hdr[0]),
    .rp1_in_valid  (1'b0),
    .rp1_in_ready  (in_ready[1]),
    .rp1_in_hdr    (in_hdr),
    .rp1_out_valid (out_valid[1]),
    .rp1_out_ready (1'b1),
    .rp1_out_hdr   (out_hdr[1]),
    .rp2_in_valid  (1'b0),
    .rp2_in_ready  (in_ready[2]),
    .rp2_in_hdr    (in_hdr),
    .rp2_out_valid (out_valid[2]),
    .rp2_out_ready (1'b1),
    .rp2_out_hdr   (out_hdr[2]),
    .rp3_in_valid  (1'b0),
    .rp3_in_ready  (in_ready[3]),
    .rp3_in_hdr    (in_hdr),
    .rp3_out_valid (out_valid[3]),
    .rp3_out_ready (1'b1),
    .rp3_out_hdr   (out_hdr[3]),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (3'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .inv_valid     (1'b0),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // findings
  string unknown_names [$];
  realtime unknown_first [$];
  int unknown_cycles [$];
  bit checking = 1'b0;
  string phase = "reset";
  int errors = 0;

  function automatic void note_unknown(string name, bit unknown);
    if (unknown) begin
      for (int i = 0; i < unknown_names.size(); i++) begin
        if (unknown_names[i] == name) begin
          unknown_cycles[i]++;
          return;
        end
      end
      unknown_names.push_back(name);
      unknown_first.push_back($realtime);
      unknown_cycles.push_back(1);
      $display("X %s at %0.1f ns (%s)", name, $realtime, phase);
    end
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("error: %s at %0.1f ns (%s)", text, $realtime, phase);
  endfunction

  // ports of pfu_top, sampled away from both clock edges
  always @(negedge core_clk) begin
    if (checking) begin
      `XCHECK(in_ready)
      `XCHECK(out_valid)
      `XCHECK(axi_arvalid)
      `XCHECK(axi_rready)
      `XCHECK(axi_arlen)
      `XCHECK(axi_arsize)
      `XCHECK(axi_arburst)
      `XCHECK(inv_ready)
      `XCHECK(reg_ack)
      `XCHECK(scan_out)
      `XCHECK_WHEN(axi_arvalid, axi_araddr)
      `XCHECK_WHEN(axi_arvalid, axi_arid)
      `XCHECK_WHEN(out_valid[0], out_hdr[0])
      `XCHECK_WHEN(out_valid[1], out_hdr[1])
      `XCHECK_WHEN(out_valid[2], out_hdr[2])
      `XCHECK_WHEN(out_valid[3], out_hdr[3])
      `XCHECK_WHEN(reg_ack, reg_rdata)
    end
  end

  // partition outputs, as the top sees them
  `define XCHECK_PORT(instance) \
    `XCHECK(dut.instance.in_ready) \
    `XCHECK(dut.instance.out_valid) \
    `XCHECK(dut.instance.miss_valid) \
    `XCHECK(dut.instance.fill_ready) \
    `XCHECK(dut.instance.inv_ready) \
    `XCHECK(dut.instance.cfg_ack) \
    `XCHECK(dut.instance.scan_out) \
    `XCHECK_WHEN(dut.instance.miss_valid, dut.instance.miss_slot) \
    `XCHECK_WHEN(dut.instance.miss_valid, dut.instance.miss_function) \
    `XCHECK_WHEN(dut.instance.miss_valid, dut.instance.miss_pasid) \
    `XCHECK_WHEN(dut.instance.cfg_ack, dut.instance.cfg_rdata)

  always @(negedge core_clk) begin
    if (checking) begin
      `XCHECK_PORT(u_port0)
      `XCHECK_PORT(u_port1)
      `XCHECK_PORT(u_port2)
      `XCHECK_PORT(u_port3)
    end
  end

  // control between the top's own units
  always @(negedge core_clk) begin
    if (checking) begin
      `XCHECK(dut.port_rst_n)
      `XCHECK(dut.rst_n)
      `XCHECK(dut.mgmt_logic_rst_n)
      `XCHECK(dut.miss_ready)
      `XCHECK(dut.fill_valid)
      `XCHECK(dut.port_inv_valid)
      `XCHECK(dut.cfg_req)
      `XCHECK(dut.lookup_valid)
      `XCHECK(dut.lookup_ready)
      `XCHECK(dut.lookup_hold)
      `XCHECK(dut.result_valid)
      `XCHECK(dut.free_walks)
      `XCHECK(dut.busy_walks)
      `XCHECK(dut.next_hit_fill_valid)
      `XCHECK(dut.hit_fill_valid)
      `XCHECK(dut.emit_valid)
      `XCHECK(dut.install_valid)
      `XCHECK(dut.install_ready)
      `XCHECK(dut.install_done)
      `XCHECK(dut.mark_valid)
      `XCHECK(dut.cache_idle)
      `XCHECK(dut.clear_start)
      `XCHECK(dut.clear_done)
      `XCHECK(dut.inv_push)
      `XCHECK(dut.inv_done)
      `XCHECK(dut.inv_busy)
      `XCHECK(dut.request)
      `XCHECK(dut.core_ack)
      `XCHECK(dut.core_busy)
      `XCHECK(dut.table_read)
      `XCHECK(dut.table_write)
      `XCHECK(dut.table_read_done)
      `XCHECK(dut.faults)
      `XCHECK_WHEN(dut.fill_valid[0], dut.fill_slot[0])
      `XCHECK_WHEN(dut.fill_valid[1], dut.fill_slot[1])
      `XCHECK_WHEN(dut.fill_valid[2], dut.fill_slot[2])
      `XCHECK_WHEN(dut.fill_valid[3], dut.fill_slot[3])
      `XCHECK_WHEN(dut.core_ack, dut.core_rdata)
    end
  end

  // one register access on the four-phase handshake; the read data counts once the acknowledge is seen
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge mgmt_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    rdata = reg_rdata;
    if (!write && $isunknown(reg_rdata)) begin
      note_unknown($sformatf("reg_rdata of address %h", address), 1'b1);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge for address %h stays high", address));
    end
  endtask

  // every register with a value after reset, plus one unmapped word at each level
  task automatic read_registers();
    logic [31:0] rdata;
    access(1'b0, 16'h0000, '0, rdata);
    if (rdata !== ID_VALUE) begin
      fail($sformatf("identification reads %h", rdata));
    end
    access(1'b0, 16'h0004, '0, rdata);
    access(1'b0, 16'h0008, '0, rdata);
    access(1'b0, 16'h000c, '0, rdata);
    for (int port = 0; port < 4; port++) begin
      for (int word = 0; word <= 16'h21; word++) begin
        access(1'b0, 16'h1000 + 16'(port) * 16'h400 + 16'(word) * 16'd4, '0, rdata);
      end
    end
  endtask

  // the directory-pointer table is not reset, so its entry is written before it is read
  task automatic table_entry();
    logic [31:0] rdata;
    access(1'b1, 16'h0800, 32'h0000_2001, rdata);
    access(1'b1, 16'h0804, 32'h0000_0001, rdata);
    access(1'b0, 16'h0800, '0, rdata);
    if (rdata !== 32'h0000_2001) begin
      fail($sformatf("directory-pointer entry 0 reads %h", rdata));
    end
    access(1'b0, 16'h0804, '0, rdata);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    // both resets from the start; checks begin once the reset tree has acted
    core_cycles(RESET_CYCLES / 2);
    checking = 1'b1;
    core_cycles(RESET_CYCLES / 2);
    fork
      core_rst_n = 1'b1;
      begin
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join
    phase = "after both resets";
    fork
      core_cycles(CHECK_CYCLES);
      begin
        read_registers();
        table_entry();
      end
    join

    // core reset alone, then an access in the first cycle after it ends
    phase = "core reset";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    phase = "after core reset";
    fork
      core_cycles(CHECK_CYCLES);
      read_registers();
    join

    // management reset alone, then an access in its first cycle after it ends
    phase = "management reset";
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (RESET_CYCLES / 4) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    phase = "after management reset";
    fork
      core_cycles(CHECK_CYCLES);
      read_registers();
    join

    checking = 1'b0;
    foreach (unknown_names[i]) begin
      $display("unknown %s: first at %0.1f ns, %0d checked cycles", unknown_names[i], unknown_first[i], unknown_cycles[i]);
    end
    if (errors == 0 && unknown_names.size() == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown nets, %0d errors", unknown_names.size(), errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
