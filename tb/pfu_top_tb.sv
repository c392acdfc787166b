module pfu_top_tb;

  // header fields
  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_POSTED = 2'b01;
  localparam logic [1:0] KIND_ATOMIC = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  // destinations
  localparam logic [3:0] DEST_UPSTREAM = 4'b0000;
  localparam logic [3:0] DEST_FAULT = 4'b1000;
  localparam logic [3:0] DEST_PERMISSION = 4'b1001;
  localparam logic [3:0] DEST_UNSUPPORTED = 4'b1010;

  // actions
  localparam logic [1:0] ACTION_BLOCK = 2'b00;
  localparam logic [1:0] ACTION_UPSTREAM = 2'b01;
  localparam logic [1:0] ACTION_PEER = 2'b10;
  localparam logic [1:0] ACTION_RESERVED = 2'b11;

  // invalidation kinds
  localparam logic [1:0] INV_PASID = 2'b00;
  localparam logic [1:0] INV_FUNCTION = 2'b01;
  localparam logic [1:0] INV_GLOBAL = 2'b10;
  localparam logic [1:0] INV_NONE = 2'b11;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FAULTS = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h5046_5501;
  localparam int PARTITION_STATUS_WORD = 8'h20;

  // memory layout of the walk tables
  localparam logic [47:0] DIRECTORY_REGION = 48'h0001_0000_0000;
  localparam logic [47:0] TABLE_REGION = 48'h0002_0000_0000;

  // a walk result: bit 64 fault, bits 63:0 the policy entry
  localparam logic [64:0] FAULT_RESULT = {1'b1, 64'd0};

  // clocks and resets
  real         core_half_ns = 0.5;
  logic        core_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;

  // root ports
  logic         in_valid [4];
  logic         in_ready [4];
  logic [175:0] in_hdr [4];
  logic         out_valid [4];
  logic         out_ready [4];
  logic [179:0] out_hdr [4];

  // walks
  logic        axi_arvalid;
  logic        axi_arready;
  logic [47:0] axi_araddr;
  logic [2:0]  axi_arid;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [2:0]  axi_rid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  // invalidations
  logic        inv_valid;
  logic        inv_ready;
  logic [63:0] inv_data;

  // register port
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // scan, held off
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  pfu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .rp0_in_valid  (in_valid[0]),
    .rp0_in_ready  (in_ready[0]),
    .rp0_in_hdr    (in_hdr[0]),
    .rp0_out_valid (out_valid[0]),
    .rp0_out_ready (out_ready[0]),
    .rp0_out_hdr   (out_hdr[0]),
    .rp1_in_valid  (in_valid[1]),
    .rp1_in_ready  (in_ready[1]),
    .rp1_in_hdr    (in_hdr[1]),
    .rp1_out_valid (out_valid[1]),
    .rp1_out_ready (out_ready[1]),
    .rp1_out_hdr   (out_hdr[1]),
    .rp2_in_valid  (in_valid[2]),
    .rp2_in_ready  (in_ready[2]),
    .rp2_in_hdr    (in_hdr[2]),
    .rp2_out_valid (out_valid[2]),
    .rp2_out_ready (out_ready[2]),
    .rp2_out_hdr   (out_hdr[2]),
    .rp3_in_valid  (in_valid[3]),
    .rp3_in_ready  (in_ready[3]),
    .rp3_in_hdr    (in_hdr[3]),
    .rp3_out_valid (out_valid[3]),
    .rp3_out_ready (out_ready[3]),
    .rp3_out_hdr   (out_hdr[3]),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pfu_walk_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // run control; loops in tasks and functions are kept rolled, because Verilator inlines every call
  // and the unrolled copies made the generated C++ too large to compile in reasonable time
  string       test_name;
  int unsigned seed;
  longint      cycle = 0;
  longint      watchdog_cycles = 100000;
  bit          started = 0;
  bit          verbose;

  // outputs are judged only once the first reset has acted
  bit          core_started = 0;
  bit          mgmt_started = 0;
  bit          finished = 0;
  bit          report_pending = 0;
  string       report_text;

  // a failure that lists the headers still outstanding, printed by the core clock's monitor
  function automatic void fail_pending(string text);
    report_pending = 1;
    report_text = text;
  endfunction

  function automatic void fail(string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, text, cycle);
      $finish;
    end
  endfunction

  task automatic phase(string name);
    $display("PHASE %s (cycle %0d)", name, cycle);
  endtask

  always #(core_half_ns) core_clk = ~core_clk;
  always #2 mgmt_clk = ~mgmt_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish in time");
    end
  end

  // what software wrote, as the walks and the policy stage must see it
  logic [63:0] pointer_shadow [128];
  bit          pointer_written [128] = '{default: 0};
  logic [51:0] window_base [4][8];
  logic [51:0] window_limit [4][8];

  // every result a header of a key may leave with: the memory's content at the last covering
  // invalidation, and every content written since
  typedef struct {
    int          count;
    logic [64:0] result [8];
  } result_set_t;
  result_set_t allowed [logic [29:0]];

  typedef struct {
    int unsigned  serial;
    int           port;
    int           group;
    logic [175:0] hdr;
    longint       accept_cycle;
    bit           unsupported;
    logic [29:0]  key;
  } record_t;
  record_t pending [int unsigned];

  // a header taken before core_rst_n fell may still leave at the first four edges after it, until the
  // tree's reset reaches the partitions' flops
  localparam int TREE_RESET_EDGES = 4;
  longint        core_reset_fall_cycle = 0;
  int unsigned   edges_since_fall = TREE_RESET_EDGES;
  bit            drop_pending = 0;

  // order and progress
  int unsigned posted_order [4][32][$];
  bit          strict_order [4][32] = '{default: '{default: 0}};
  int unsigned last_departed [4][32] = '{default: '{default: 0}};
  int unsigned group_pending [int];
  int unsigned group_departed [int];
  int unsigned group_accepted [int];
  int unsigned fifo_group [int];
  longint      last_accept_cycle [4] = '{default: 0};
  longint      group_min_latency [int];
  longint      group_max_latency [int];
  int unsigned departed_count [4] = '{default: 0};
  bit          count_window = 0;
  int unsigned window_departures = 0;
  bit          count_stalls = 0;
  int unsigned stall_cycles [4] = '{default: 0};
  longint      accept_window_open = 0;
  longint      accept_window_close = 0;
  int unsigned window_accepts [4] = '{default: 0};
  longint      window_longest_stall [4] = '{default: 0};
  longint      group_last_departure [int];

  function automatic int pointer_index(logic [29:0] key);
    return int'({key[29:28], key[24:20]});
  endfunction

  function automatic logic [29:0] key_of(int port, logic [7:0] function_number, logic [19:0] pasid);
    return {2'(port), function_number, pasid};
  endfunction

  function automatic logic [47:0] directory_base(int port, int function_number);
    return DIRECTORY_REGION + (48'(port * 32 + function_number) << 13);
  endfunction

  function automatic logic [47:0] table_base(int port, int function_number, logic [9:0] upper);
    return TABLE_REGION + (48'((port * 32 + function_number) * 1024 + int'(upper)) << 13);
  endfunction

  function automatic logic [47:0] directory_address(logic [29:0] key);
    return directory_base(int'(key[29:28]), int'(key[24:20])) + 48'({key[19:10], 3'b000});
  endfunction

  function automatic logic [47:0] table_address(logic [29:0] key);
    return table_base(int'(key[29:28]), int'(key[24:20]), key[19:10]) + 48'({key[9:0], 3'b000});
  endfunction

  function automatic logic [63:0] memory_word(logic [47:0] address);
    if (u_memory.words.exists(address)) begin
      return u_memory.words[address];
    end
    return 64'd0;
  endfunction

  function automatic bit memory_error(logic [47:0] address);
    if (u_memory.error_resp.exists(address)) begin
      return u_memory.error_resp[address] != 2'b00;
    end
    return 0;
  endfunction

  // the walk as the interface defines it, from the shadow and the memory model
  function automatic logic [64:0] walk_result(logic [29:0] key);
    logic [63:0] pointer;
    logic [47:0] address;
    logic [63:0] directory;
    logic [63:0] entry;
    if (!pointer_written[pointer_index(key)]) begin
      return FAULT_RESULT;
    end
    pointer = pointer_shadow[pointer_index(key)];
    if (!pointer[0]) begin
      return FAULT_RESULT;
    end
    address = {pointer[47:13], key[19:10], 3'b000};
    if (memory_error(address)) begin
      return FAULT_RESULT;
    end
    directory = memory_word(address);
    if (!directory[0] || directory[12:1] != 12'd0 || directory[63:48] != 16'd0) begin
      return FAULT_RESULT;
    end
    address = {directory[47:13], key[9:0], 3'b000};
    if (memory_error(address)) begin
      return FAULT_RESULT;
    end
    entry = memory_word(address);
    if (!entry[0] || entry[63:32] != 32'd0 || entry[2:1] == ACTION_RESERVED) begin
      return FAULT_RESULT;
    end
    return {1'b0, entry};
  endfunction

  function automatic void add_result(logic [29:0] key, logic [64:0] result);
    result_set_t set;
    set = allowed[key];
    /* verilator unroll_disable */
    for (int k = 0; k < set.count; k++) begin
      if (set.result[k] === result) begin
        return;
      end
    end
    if (set.count == 8) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 7; k++) begin
        set.result[k] = set.result[k + 1];
      end
      set.count = 7;
    end
    set.result[set.count] = result;
    set.count++;
    allowed[key] = set;
  endfunction

  function automatic void restart_key(logic [29:0] key);
    result_set_t set;
    set.count = 1;
    set.result[0] = walk_result(key);
    allowed[key] = set;
  endfunction

  // after every change of memory or of the pointer table; the core clock's monitor adds the new results
  // before it judges the next header
  int unsigned changes_made = 0;
  int unsigned changes_seen = 0;

  function automatic void note_change();
    changes_made++;
  endfunction

  function automatic void refresh_results();
    /* verilator unroll_disable */
    foreach (allowed[key]) begin
      add_result(key, walk_result(key));
    end
  endfunction

  function automatic bit covers(logic [63:0] word, logic [29:0] key);
    case (word[1:0])
      INV_PASID: return key[29:28] == word[3:2] && key[27:20] == word[11:4] && key[19:0] == word[31:12];
      INV_FUNCTION: return key[29:28] == word[3:2] && key[27:20] == word[11:4];
      INV_GLOBAL: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic void invalidation_done(logic [63:0] word);
    /* verilator unroll_disable */
    foreach (allowed[key]) begin
      if (covers(word, key)) begin
        restart_key(key);
      end
    end
  endfunction

  // a core reset drops only the headers taken before core_rst_n fell, because the root ports take
  // nothing from the fall until the core domain has left reset
  function automatic void core_reset_drop();
    int unsigned dropped [$];
    int unsigned kept [$];
    /* verilator unroll_disable */
    foreach (pending[serial]) begin
      if (pending[serial].accept_cycle < core_reset_fall_cycle) begin
        dropped.push_back(serial);
      end
    end
    /* verilator unroll_disable */
    foreach (dropped[k]) begin
      group_pending[pending[dropped[k]].group]--;
      pending.delete(dropped[k]);
    end
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int function_number = 0; function_number < 32; function_number++) begin
        kept.delete();
        /* verilator unroll_disable */
        foreach (posted_order[port][function_number][k]) begin
          if (pending.exists(posted_order[port][function_number][k])) begin
            kept.push_back(posted_order[port][function_number][k]);
          end
        end
        posted_order[port][function_number] = kept;
        last_departed[port][function_number] = 0;
      end
    end
  endfunction

  // both caches empty and the windows at their reset values
  function automatic void core_reset_done();
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int window = 0; window < 8; window++) begin
        window_base[port][window] = '1;
        window_limit[port][window] = '0;
      end
    end
    /* verilator unroll_disable */
    foreach (allowed[key]) begin
      restart_key(key);
    end
  endfunction

  function automatic bit in_window(int port, logic [2:0] window, logic [51:0] page);
    return window_base[port][window] <= page && page <= window_limit[port][window];
  endfunction

  // the lookup outcome rows, first that applies
  function automatic logic [179:0] expected_header(record_t record, logic [64:0] result, bit zero_pasid);
    logic [175:0] hdr;
    logic [1:0]   kind;
    logic [63:0]  entry;
    logic [3:0]   need;
    hdr = record.hdr;
    kind = hdr[1:0];
    if (record.unsupported) begin
      return {DEST_UNSUPPORTED, hdr};
    end
    if (zero_pasid) begin
      hdr[30:11] = 20'd0;
    end
    if (result[64]) begin
      return {DEST_FAULT, hdr};
    end
    entry = result[63:0];
    if (entry[2:1] == ACTION_BLOCK) begin
      return {DEST_PERMISSION, hdr};
    end
    need = 4'b0000;
    if (kind == KIND_READ || kind == KIND_ATOMIC) begin
      need[0] = 1'b1;
    end
    if (kind == KIND_POSTED || kind == KIND_ATOMIC) begin
      need[1] = 1'b1;
    end
    need[2] = hdr[32];
    need[3] = hdr[31];
    if ((need & ~entry[28:25]) != 4'b0000) begin
      return {DEST_PERMISSION, hdr};
    end
    if (entry[2:1] == ACTION_PEER && in_window(record.port, entry[31:29], hdr[96:45])) begin
      return {2'b01, entry[4:3], hdr};
    end
    hdr = record.hdr;
    hdr[30:11] = entry[24:5];
    return {DEST_UPSTREAM, hdr};
  endfunction

  function automatic string describe(logic [179:0] value);
    return $sformatf("dest %b kind %0d function %0d pasid_valid %0d pasid %h priv %0d exec %0d address %h serial %0d",
                     value[179:176], value[1:0], value[9:2], value[10], value[30:11], value[31], value[32],
                     value[96:33], value[131:100]);
  endfunction

  function automatic void accept(int port, logic [175:0] hdr, int group);
    record_t record;
    logic [7:0] function_number;
    record.serial = hdr[131:100];
    record.port = port;
    record.group = group;
    record.hdr = hdr;
    record.accept_cycle = cycle;
    function_number = hdr[9:2];
    record.unsupported = function_number > 8'd31 || hdr[1:0] == KIND_RESERVED;
    record.key = key_of(port, function_number, hdr[10] ? hdr[30:11] : 20'd0);
    if (pending.exists(record.serial)) begin
      fail($sformatf("bench reused serial %0d", record.serial));
    end
    pending[record.serial] = record;
    if (cycle >= accept_window_open && cycle < accept_window_close) begin
      window_accepts[port]++;
      if (cycle - last_accept_cycle[port] - 1 > window_longest_stall[port]) begin
        window_longest_stall[port] = cycle - last_accept_cycle[port] - 1;
      end
    end
    last_accept_cycle[port] = cycle;
    if (group_accepted.exists(group)) begin
      group_accepted[group]++;
    end else begin
      group_accepted[group] = 1;
    end
    if (group_pending.exists(group)) begin
      group_pending[group]++;
    end else begin
      group_pending[group] = 1;
    end
    if (!record.unsupported) begin
      if (!allowed.exists(record.key)) begin
        restart_key(record.key);
      end
      if (hdr[1:0] == KIND_POSTED) begin
        posted_order[port][function_number[4:0]].push_back(record.serial);
      end
    end
  endfunction

  function automatic void depart(int port, logic [179:0] got);
    int unsigned  serial;
    record_t      record;
    logic [4:0]   function_number;
    logic [179:0] expected;
    result_set_t  set;
    bit           matched;
    longint       latency;
    serial = got[131:100];
    if (!pending.exists(serial)) begin
      fail($sformatf("port %0d sent a header that was never accepted or was already sent: %s", port, describe(got)));
      return;
    end
    record = pending[serial];
    if (record.port != port) begin
      fail($sformatf("header accepted on port %0d left on port %0d: %s", record.port, port, describe(got)));
    end
    function_number = record.hdr[6:2];

    // order rules
    if (!record.unsupported) begin
      if (posted_order[port][function_number].size() != 0) begin
        if (posted_order[port][function_number][0] != serial) begin
          if (posted_order[port][function_number][0] < serial) begin
            fail($sformatf("port %0d: serial %0d of function %0d passed the earlier posted write %0d",
                           port, serial, function_number, posted_order[port][function_number][0]));
          end
        end else begin
          void'(posted_order[port][function_number].pop_front());
        end
      end
      if (strict_order[port][function_number] && serial < last_departed[port][function_number]) begin
        fail($sformatf("port %0d: serial %0d of function %0d left after the later %0d, though both parked",
                       port, serial, function_number, last_departed[port][function_number]));
      end
      if (serial > last_departed[port][function_number]) begin
        last_departed[port][function_number] = serial;
      end
    end

    // content
    matched = 0;
    if (record.unsupported) begin
      expected = expected_header(record, FAULT_RESULT, 0);
      matched = got === expected;
    end else begin
      set = allowed[record.key];
      expected = expected_header(record, set.result[0], 0);
      /* verilator unroll_disable */
      for (int k = 0; k < set.count; k++) begin
        if (got === expected_header(record, set.result[k], 0)) begin
          matched = 1;
        end
        if (!record.hdr[10] && got[179:176] != DEST_UPSTREAM && got === expected_header(record, set.result[k], 1)) begin
          matched = 1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("port %0d: wrong header\n  expected %s\n  got      %s\n  key port %0d function %0d pasid %h, %0d allowed results, first %h",
                     port, describe(expected), describe(got), record.key[29:28], record.key[27:20], record.key[19:0],
                     set.count, set.result[0]));
    end

    latency = cycle - record.accept_cycle;
    if (verbose) begin
      $display("port %0d out: %s, latency %0d (cycle %0d)", port, describe(got), latency, cycle);
    end
    if (!group_min_latency.exists(record.group) || latency < group_min_latency[record.group]) begin
      group_min_latency[record.group] = latency;
    end
    if (!group_max_latency.exists(record.group) || latency > group_max_latency[record.group]) begin
      group_max_latency[record.group] = latency;
    end
    if (fifo_group.exists(record.group)) begin
      if (serial < fifo_group[record.group]) begin
        fail($sformatf("port %0d: serial %0d left after the later %0d, though both parked for one function", port, serial,
                       fifo_group[record.group]));
      end
      fifo_group[record.group] = serial;
    end
    group_pending[record.group]--;
    if (group_departed.exists(record.group)) begin
      group_departed[record.group]++;
    end else begin
      group_departed[record.group] = 1;
    end
    departed_count[port]++;
    group_last_departure[record.group] = cycle;
    if (count_window) begin
      window_departures++;
    end
    pending.delete(serial);
  endfunction

  function automatic int unsigned pending_in(int group);
    if (group_pending.exists(group)) begin
      return group_pending[group];
    end
    return 0;
  endfunction

  function automatic int unsigned accepted_in(int group);
    if (group_accepted.exists(group)) begin
      return group_accepted[group];
    end
    return 0;
  endfunction

  function automatic int unsigned departed_in(int group);
    if (group_departed.exists(group)) begin
      return group_departed[group];
    end
    return 0;
  endfunction

  function automatic string pending_list();
    string text;
    int    shown;
    text = "";
    shown = 0;
    /* verilator unroll_disable */
    foreach (pending[serial]) begin
      if (shown < 4) begin
        text = {text, $sformatf("\n  serial %0d port %0d group %0d accepted at %0d: %s", serial, pending[serial].port,
                                pending[serial].group, pending[serial].accept_cycle, describe({4'd0, pending[serial].hdr}))};
      end
      shown++;
    end
    return text;
  endfunction

  // root ports: a queue of headers for each, and north ready by percentage
  logic [175:0] send_queue [4][$];
  int           send_group [4][$];
  bit           offering [4] = '{default: 0};
  int           offer_group [4];
  int unsigned  ready_pct [4];
  int unsigned  gap_pct [4];
  int unsigned  next_serial = 1;
  int unsigned  group_sent [int];
  bit           out_was_stalled [4] = '{default: 0};
  logic [179:0] out_last [4];
  longint       core_reset_cycles = 0;

  // invalidations
  bit           inv_request = 0;
  logic [63:0]  inv_request_word;
  int unsigned  inv_started = 0;
  int unsigned  inv_completed = 0;
  longint       inv_offer_cycle = 0;
  longint       inv_done_cycle = 0;

  function automatic logic [175:0] make_header(logic [1:0] kind, logic [7:0] function_number, bit pasid_valid,
                                               logic [19:0] pasid, bit privileged, bit execute, logic [63:0] address);
    logic [175:0] hdr;
    hdr[175:132] = {12'($urandom), $urandom};
    hdr[131:100] = next_serial;
    next_serial++;
    hdr[99:97] = 3'($urandom);
    hdr[96:33] = address;
    hdr[32] = execute;
    hdr[31] = privileged;
    hdr[30:11] = pasid;
    hdr[10] = pasid_valid;
    hdr[9:2] = function_number;
    hdr[1:0] = kind;
    return hdr;
  endfunction

  function automatic void send(int port, logic [175:0] hdr, int group);
    send_queue[port].push_back(hdr);
    send_group[port].push_back(group);
    if (group_sent.exists(group)) begin
      group_sent[group]++;
    end else begin
      group_sent[group] = 1;
    end
  endfunction

  // a header of a key, with a random address, kind as given
  function automatic void send_key(logic [29:0] key, logic [1:0] kind, int group);
    send(int'(key[29:28]), make_header(kind, key[27:20], 1'b1, key[19:0], 1'b0, 1'b0, {$urandom, $urandom}), group);
  endfunction

  function automatic bit ports_idle();
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      if (send_queue[port].size() != 0 || offering[port]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void clear_queues();
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      send_queue[port].delete();
      send_group[port].delete();
    end
  endfunction

  // core domain: north and south ports, invalidations, reset behaviour
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (edges_since_fall < TREE_RESET_EDGES) begin
      edges_since_fall++;
    end else if (drop_pending) begin
      drop_pending = 0;
      core_reset_drop();
    end

    if (report_pending) begin
      fail({report_text, pending_list()});
    end
    if (changes_seen != changes_made) begin
      refresh_results();
      changes_seen = changes_made;
    end

    for (int port = 0; port < 4; port++) begin
      if (core_rst_n && out_was_stalled[port] && (!out_valid[port] || out_hdr[port] !== out_last[port])) begin
        fail($sformatf("port %0d dropped out_valid or changed out_hdr before out_ready", port));
      end
      if (core_started && out_valid[port] && out_ready[port]) begin
        depart(port, out_hdr[port]);
      end
      out_was_stalled[port] <= core_rst_n && out_valid[port] && !out_ready[port];
      out_last[port] <= out_hdr[port];
      out_ready[port] <= $urandom_range(99) < ready_pct[port];

      if (count_stalls && in_valid[port] && !in_ready[port]) begin
        stall_cycles[port]++;
      end
      if (core_started && in_valid[port] && in_ready[port]) begin
        accept(port, in_hdr[port], offer_group[port]);
        offering[port] = 0;
      end
      if (!offering[port] && send_queue[port].size() != 0 && $urandom_range(99) >= gap_pct[port]) begin
        in_hdr[port] <= send_queue[port].pop_front();
        offer_group[port] = send_group[port].pop_front();
        offering[port] = 1;
      end
      in_valid[port] <= offering[port];
    end

    // invalidation completes after every header decided in the same cycle
    if (inv_valid && inv_ready) begin
      if (verbose) begin
        $display("invalidation %h completed (cycle %0d)", inv_data, cycle);
      end
      invalidation_done(inv_data);
      inv_completed++;
      inv_done_cycle = cycle;
      inv_valid <= 1'b0;
      inv_data <= {$urandom, $urandom};
    end else if (!inv_valid && inv_request) begin
      inv_valid <= 1'b1;
      inv_data <= inv_request_word;
      inv_request = 0;
      inv_offer_cycle = cycle;
    end

    // nothing is accepted or offered while the core domain is in reset
    if (core_reset_cycles > 12) begin
      for (int port = 0; port < 4; port++) begin
        if (in_ready[port] || out_valid[port]) begin
          fail($sformatf("port %0d in_ready or out_valid high in core reset", port));
        end
      end
      if (axi_arvalid || axi_rready || inv_ready) begin
        fail("axi_arvalid, axi_rready or inv_ready high in core reset");
      end
    end
  end

  // the memory side shares core_rst_n, so the read port stays closed from the fall of core_rst_n until
  // the walker's reset has acted, at the fifth edge after the rise (two synchroniser flops and three tree
  // stages); the fall is caught between edges, so that a pulse shorter than a cycle counts too. The whole
  // core domain leaves reset at that edge, and the root ports and the invalidation port are closed over
  // the same span
  localparam int WALKER_RESET_EDGES = 5;
  int unsigned   edges_since_release = WALKER_RESET_EDGES;
  int unsigned   offers_at_fall = 0;

  always @(negedge core_rst_n) begin
    edges_since_release = 0;
    core_reset_fall_cycle = cycle;
    edges_since_fall = 0;
    drop_pending = 1;
    offers_at_fall = 0;
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      if (in_valid[port]) begin
        offers_at_fall++;
      end
    end
  end

  function automatic string reset_edge();
    return core_rst_n ? $sformatf("%0d after core_rst_n rose", edges_since_release + 1) : "with core_rst_n low";
  endfunction

  always @(posedge core_clk) begin
    if (core_started && edges_since_release < WALKER_RESET_EDGES && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) begin
      fail($sformatf("axi_arvalid %b axi_rready %b at a core_clk edge %s, before the walker has left reset",
                     axi_arvalid, axi_rready, reset_edge()));
    end

    // no transfer on the root ports or the invalidation port
    if (core_started && edges_since_release < WALKER_RESET_EDGES) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        if (in_valid[port] === 1'b1 && in_ready[port] !== 1'b0) begin
          fail($sformatf("root port %0d took serial %0d at a core_clk edge %s, before the core domain has left reset",
                         port, in_hdr[port][131:100], reset_edge()));
        end
      end
      if (inv_valid === 1'b1 && inv_ready !== 1'b0) begin
        fail($sformatf("invalidation %h taken at a core_clk edge %s, before the core domain has left reset", inv_data,
                       reset_edge()));
      end
    end
    if (!core_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < WALKER_RESET_EDGES) begin
      edges_since_release++;

      // the expected results restart once the core domain has left reset, not at the rise, because
      // after a pulse shorter than the tree the partitions still send headers for a few edges after it
      if (edges_since_release == WALKER_RESET_EDGES) begin
        core_reset_done();
      end
    end
  end

  always @(posedge core_rst_n) begin
    core_started = 1;
  end

  always @(posedge mgmt_rst_n) begin
    mgmt_started = 1;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained(int limit, string what);
    /* verilator unroll_disable */
    for (int k = 0; !(pending.size() == 0 && ports_idle()); k++) begin
      if (k > limit) begin
        fail_pending($sformatf("%s: %0d headers did not leave within %0d cycles", what, pending.size(), limit));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_group(int group, int limit, string what);
    /* verilator unroll_disable */
    for (int k = 0; departed_in(group) < group_sent[group]; k++) begin
      if (k > limit) begin
        fail_pending($sformatf("%s: %0d of %0d headers left within %0d cycles", what, departed_in(group), group_sent[group],
                               limit));
      end
      @(posedge core_clk);
    end
  endtask

  function automatic logic [63:0] inv_word(logic [1:0] kind, int port, int function_number, logic [19:0] pasid);
    return {$urandom, pasid, 8'(function_number), 2'(port), kind};
  endfunction

  task automatic invalidate_start(logic [1:0] kind, int port, int function_number, logic [19:0] pasid);
    while (inv_request || inv_valid || inv_started != inv_completed) begin
      @(posedge core_clk);
    end
    inv_request_word = inv_word(kind, port, function_number, pasid);
    inv_request = 1;
    inv_started++;
  endtask

  task automatic invalidate_wait(int limit, string what);
    /* verilator unroll_disable */
    for (int k = 0; inv_completed != inv_started; k++) begin
      if (k > limit) begin
        fail($sformatf("%s: invalidation did not complete within %0d cycles", what, limit));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic invalidate(logic [1:0] kind, int port, int function_number, logic [19:0] pasid, int limit, string what);
    invalidate_start(kind, port, function_number, pasid);
    invalidate_wait(limit, what);
  endtask

  // register port on mgmt_clk, four-phase
  bit           reg_request = 0;
  bit           reg_request_write;
  logic [15:0]  reg_request_address;
  logic [31:0]  reg_request_wdata;
  int           reg_state = 0;
  int unsigned  reg_done = 0;
  logic [31:0]  reg_result;
  int unsigned  reg_wait;
  bit           reg_lock = 0;
  bit           reg_hold = 0;
  bit           reg_ack_last = 0;
  logic [31:0]  reg_rdata_last;
  int unsigned  ack_rises = 0;
  longint       mgmt_reset_cycles = 0;

  logic [31:0] pointer_low [128];
  bit          pointer_low_written [128] = '{default: 0};
  logic [31:0] pointer_high [128];
  bit          pointer_high_written [128] = '{default: 0};

  // software's view: a pointer entry as soon as it is written, a window once acknowledged
  function automatic void pointer_written_now(logic [15:0] address, logic [31:0] data);
    int index;
    if (address >= 16'h0800 && address < 16'h0c00) begin
      index = int'(address[9:3]);
      if (address[2]) begin
        pointer_high[index] = data;
        pointer_high_written[index] = 1;
      end else begin
        pointer_low[index] = data;
        pointer_low_written[index] = 1;
      end
      pointer_written[index] = pointer_low_written[index] && pointer_high_written[index];
      pointer_shadow[index] = {pointer_high[index], pointer_low[index]};
      note_change();
    end
  endfunction

  function automatic void register_written(logic [15:0] address, logic [31:0] data);
    int port;
    int word;
    int window;
    if (address[15:12] == 4'h1 && address[9:2] < 8'h20) begin
      port = int'(address[11:10]);
      word = int'(address[9:2]);
      window = word / 4;
      case (word % 4)
        0: window_base[port][window][31:0] = data;
        1: window_base[port][window][51:32] = data[19:0];
        2: window_limit[port][window][31:0] = data;
        default: window_limit[port][window][51:32] = data[19:0];
      endcase
    end
  endfunction

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_reset_cycles++;
    end else begin
      mgmt_reset_cycles = 0;
    end
    if (mgmt_reset_cycles > 4 && reg_ack) begin
      fail("reg_ack high in management reset");
    end
    if (mgmt_started && mgmt_rst_n && reg_ack && !reg_ack_last) begin
      ack_rises++;
      if (!reg_req) begin
        fail("reg_ack rose with no request");
      end
    end
    if (mgmt_started && mgmt_rst_n && reg_ack && reg_ack_last && reg_rdata !== reg_rdata_last) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_last <= reg_ack;
    reg_rdata_last <= reg_rdata;

    if (!mgmt_rst_n) begin
      reg_req <= 1'b0;
      if (reg_state != 0) begin
        if (reg_request_write) begin
          register_written(reg_request_address, reg_request_wdata);
        end
        reg_state = 0;
        reg_done++;
      end
    end else begin
      case (reg_state)
        0: begin
          if (reg_request) begin
            if (reg_request_write) begin
              pointer_written_now(reg_request_address, reg_request_wdata);
            end
            reg_req <= 1'b1;
            reg_write <= reg_request_write;
            reg_addr <= reg_request_address;
            reg_wdata <= reg_request_wdata;
            reg_request = 0;
            reg_wait = 0;
            reg_state = 1;
          end
        end
        1: begin
          reg_wait++;
          if (reg_ack && !reg_hold) begin
            reg_result = reg_rdata;
            reg_req <= 1'b0;
            reg_write <= 1'($urandom);
            reg_addr <= 16'($urandom);
            reg_wdata <= $urandom;
            reg_state = 2;
          end else if (reg_wait > 5000) begin
            fail($sformatf("no reg_ack for the access to %h", reg_addr));
          end
        end
        default: begin
          reg_wait++;
          if (!reg_ack) begin
            if (reg_request_write) begin
              register_written(reg_request_address, reg_request_wdata);
            end
            reg_state = 0;
            reg_done++;
          end else if (reg_wait > 5000) begin
            fail("reg_ack did not fall after reg_req fell");
          end
        end
      endcase
    end
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int unsigned target;
    while (reg_lock) begin
      @(posedge mgmt_clk);
    end
    reg_lock = 1;
    while (reg_state != 0 || reg_request) begin
      @(posedge mgmt_clk);
    end
    target = reg_done + 1;
    reg_request_write = write;
    reg_request_address = address;
    reg_request_wdata = wdata;
    reg_request = 1;
    while (reg_done < target) begin
      @(posedge mgmt_clk);
    end
    rdata = reg_result;
    reg_lock = 0;
  endtask

  function automatic logic [15:0] partition_address(int port, int word);
    return 16'h1000 + 16'(port * 16'h400) + 16'(word * 4);
  endfunction


  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'd0, value);
  endtask

  // software setup of tables and windows
  logic [19:0] domain_next;

  function automatic logic [19:0] new_domain();
    domain_next = domain_next + 20'h3_9a5b;
    return domain_next;
  endfunction

  function automatic logic [63:0] make_entry(logic [1:0] action, logic [1:0] peer, logic [19:0] domain,
                                             logic [3:0] permissions, logic [2:0] window);
    return {32'd0, window, permissions, domain, peer, action, 1'b1};
  endfunction

  // mostly permissive entries, as traffic would see them
  function automatic logic [63:0] random_entry();
    int          pick;
    logic [1:0]  action;
    logic [3:0]  permissions;
    pick = $urandom_range(99);
    action = pick < 55 ? ACTION_PEER : pick < 95 ? ACTION_UPSTREAM : ACTION_BLOCK;
    permissions = $urandom_range(99) < 80 ? 4'b1111 : 4'($urandom);
    return make_entry(action, 2'($urandom), new_domain(), permissions, 3'($urandom));
  endfunction

  function automatic void write_word(logic [47:0] address, logic [63:0] value);
    u_memory.words[address] = value;
  endfunction

  function automatic void define_key(logic [29:0] key, logic [63:0] entry);
    logic [47:0] table_start;
    table_start = table_base(int'(key[29:28]), int'(key[24:20]), key[19:10]);
    write_word(directory_address(key), {16'd0, table_start[47:13], 12'd0, 1'b1});
    write_word(table_address(key), entry);
    note_change();
  endfunction

  function automatic void set_entry(logic [29:0] key, logic [63:0] entry);
    write_word(table_address(key), entry);
    note_change();
  endfunction

  function automatic logic [63:0] entry_of(logic [29:0] key);
    return memory_word(table_address(key));
  endfunction

  // a new entry with the same rights and a new domain
  function automatic void renew_entry(logic [29:0] key);
    logic [63:0] entry;
    entry = entry_of(key);
    entry[24:5] = new_domain();
    set_entry(key, entry);
  endfunction

  function automatic int unsigned walks_of(logic [29:0] key);
    logic [47:0] address;
    address = table_address(key);
    if (u_memory.reads_by_address.exists(address)) begin
      return u_memory.reads_by_address[address];
    end
    return 0;
  endfunction

  task automatic setup_function(int port, int function_number);
    logic [47:0] base;
    logic [63:0] pointer;
    int          index;
    base = directory_base(port, function_number);
    pointer = {16'($urandom), base[47:13], 12'($urandom), 1'b1};
    index = port * 32 + function_number;
    register_write(16'h0800 + 16'(index * 8), pointer[31:0]);
    register_write(16'h0804 + 16'(index * 8), pointer[63:32]);
  endtask

  logic [51:0] traffic_base [4][8];
  logic [51:0] traffic_limit [4][8];

  task automatic set_window(int port, int window, logic [51:0] base, logic [51:0] limit);
    traffic_base[port][window] = base;
    traffic_limit[port][window] = limit;
    register_write(partition_address(port, 4 * window), base[31:0]);
    register_write(partition_address(port, 4 * window + 1), {12'($urandom), base[51:32]});
    register_write(partition_address(port, 4 * window + 2), limit[31:0]);
    register_write(partition_address(port, 4 * window + 3), {12'($urandom), limit[51:32]});
  endtask

  // an address inside a window as software last set it, which a core reset does not forget,
  // or a random one where the window is empty
  function automatic logic [63:0] address_in(int port, int window);
    logic [51:0] span;
    logic [51:0] page;
    if (traffic_base[port][window] > traffic_limit[port][window]) begin
      return {$urandom, $urandom};
    end
    span = traffic_limit[port][window] - traffic_base[port][window];
    page = traffic_base[port][window] + 52'($urandom_range(int'(span[15:0])));
    return {page, 12'($urandom)};
  endfunction

  function automatic logic [63:0] traffic_address(int port);
    if ($urandom_range(99) < 40) begin
      return address_in(port, $urandom_range(7));
    end
    return {$urandom, $urandom};
  endfunction

  function automatic logic [1:0] traffic_kind();
    int pick;
    pick = $urandom_range(99);
    return pick < 50 ? KIND_READ : pick < 90 ? KIND_POSTED : KIND_ATOMIC;
  endfunction

  // one realistic header of a key
  function automatic void send_traffic(logic [29:0] key, int group);
    int port;
    port = int'(key[29:28]);
    send(port, make_header(traffic_kind(), key[27:20], 1'b1, key[19:0], $urandom_range(99) < 5,
                           $urandom_range(99) < 5, traffic_address(port)), group);
  endfunction

  // helpers for the runs
  task automatic wait_walks(logic [29:0] key, int unsigned count, int limit, string what);
    /* verilator unroll_disable */
    for (int k = 0; walks_of(key) < count; k++) begin
      if (k > limit) begin
        fail($sformatf("%s: walk %0d of key %h never read its table entry", what, count, key));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic expect_walks(logic [29:0] key, int unsigned count, string what);
    if (walks_of(key) != count) begin
      fail($sformatf("%s: key port %0d function %0d pasid %h was walked %0d times, expected %0d", what,
                     key[29:28], key[27:20], key[19:0], walks_of(key), count));
    end
  endtask

  task automatic expect_partition_status(int port, int parked, int busy, string what);
    logic [31:0] value;
    register_read(partition_address(port, PARTITION_STATUS_WORD), value);
    // busy slots are taken as a count or as a map of the eight slots
    if (int'(value[5:0]) != parked || !(int'(value[15:8]) == busy || $countones(value[15:8]) == busy)
        || value[31:16] != 16'd0 || value[7:6] != 2'd0) begin
      fail($sformatf("%s: partition %0d status %h, expected %0d parked and %0d busy slots", what, port, value,
                     parked, busy));
    end
  endtask

  // a key that no header has carried yet, so that neither cache can hold it; the draw repeats only
  // when the PASID comes up again, so the random sequence stays that of a plain draw otherwise
  function automatic logic [29:0] new_key(int port, int function_number);
    logic [29:0] key;
    /* verilator unroll_disable */
    do begin
      key = key_of(port, 8'(function_number), 20'($urandom));
    end while (allowed.exists(key));
    return key;
  endfunction

  // the set hashes of the second-level cache and of the context cache, copied from the RTL, which keeps
  // them inside its modules; they only aim keys at one set, and the phases that use them fail when the
  // aim misses
  function automatic logic [7:0] second_level_set(logic [29:0] key);
    return key[7:0] ^ key[15:8] ^ {key[19:16], 4'b0000} ^ {1'b0, key[24:20], key[29:28]};
  endfunction

  function automatic logic [5:0] context_set(logic [29:0] key);
    return key[5:0] ^ key[11:6] ^ key[17:12] ^ {4'b0000, key[19:18]}
           ^ {key[20], key[21], key[22], key[23], key[24], 1'b0};
  endfunction

  // a new key in a chosen second-level set, and in a chosen context set unless that is negative
  function automatic logic [29:0] key_in_set(int port, int function_number, logic [7:0] set, int context_index);
    logic [29:0] key;
    /* verilator unroll_disable */
    for (int k = 0; k < 10000; k++) begin
      key = key_of(port, 8'(function_number), 20'($urandom));
      key[7:0] = 8'd0;
      key[7:0] = set ^ second_level_set(key);
      if ((context_index < 0 || int'(context_set(key)) == context_index) && !allowed.exists(key)) begin
        return key;
      end
    end
    fail("bench: no new key for the chosen sets");
    return key;
  endfunction

  // a header of each key, and wait for all to leave
  task automatic warm(logic [29:0] keys [$], int group);
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      send_key(keys[k], KIND_READ, group);
    end
    wait_group(group, 20000, "warming");
  endtask

  task automatic hit_latency(logic [29:0] key, int group, output longint latency);
    send_key(key, KIND_READ, group);
    wait_group(group, 2000, "hit latency");
    latency = group_max_latency[group];
  endtask

  function automatic void all_ready(int unsigned pct);
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      ready_pct[port] = pct;
    end
  endfunction

  // workload: warm contexts, then back-to-back hits on all four ports
  task automatic test_workload();
    logic [29:0] keys [4][$];
    logic [29:0] all_keys [$];
    int          functions [4] = '{1, 6, 19, 30};
    longint      start;
    longint      minimum;
    longint      maximum;
    int unsigned rate;
    realtime     window_start_ns;
    realtime     window_end_ns;
    watchdog_cycles = 80000;
    phase("workload: setup");
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      foreach (functions[f]) begin
        setup_function(port, functions[f]);
      end
      set_window(port, 0, {20'(port + 1), 32'h0001_0000}, {20'(port + 1), 32'h0001_03ff});
      set_window(port, 5, {20'(port + 9), 32'h0420_0000}, {20'(port + 9), 32'h0420_00ff});
      /* verilator unroll_disable */
      foreach (functions[f]) begin
        /* verilator unroll_disable */
        for (int n = 0; n < 2; n++) begin
          logic [29:0] key;
          logic [63:0] entry;
          key = new_key(port, functions[f]);
          entry = random_entry();
          entry[31:29] = ($urandom_range(1) != 0) ? 3'd0 : 3'd5;
          define_key(key, entry);
          keys[port].push_back(key);
          all_keys.push_back(key);
        end
      end
    end
    all_ready(100);

    phase("workload: warm contexts");
    warm(all_keys, 1);

    phase("workload: measured, back-to-back headers on all four ports, north ready");
    start = cycle;
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 2500; n++) begin
        logic [29:0] key;
        key = keys[port][$urandom_range(keys[port].size() - 1)];
        send(port, make_header(traffic_kind(), key[27:20], 1'b1, key[19:0], $urandom_range(99) < 5,
                               $urandom_range(99) < 5,
                               $urandom_range(99) < 40 ? address_in(port, ($urandom_range(1) != 0) ? 0 : 5)
                                                       : {$urandom, $urandom}), 2);
      end
    end
    while (cycle < start + 100) begin
      @(posedge core_clk);
    end
    window_departures = 0;
    count_window = 1;
    window_start_ns = $realtime;
    wait_cycles(2000);
    count_window = 0;
    window_end_ns = $realtime;
    wait_group(2, 10000, "workload");
    rate = window_departures / 2;
    minimum = group_min_latency[2];
    maximum = group_max_latency[2];
    $display("FIGURE headers_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", maximum);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
    if (maximum != minimum) begin
      fail($sformatf("hits without contention took from %0d to %0d cycles", minimum, maximum));
    end
    if (maximum > 8) begin
      fail($sformatf("hit latency %0d cycles exceeds 8", maximum));
    end
    if (rate < 3990) begin
      fail($sformatf("%0d headers per 1,000 cycles, fewer than 3,990", rate));
    end
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      foreach (keys[port][k]) begin
        expect_walks(keys[port][k], 1, "workload");
      end
    end

    // a key that was filled and then hit, with nothing else on its port in between, must still hit
    phase("workload: many keys on every port, each filled and then hit twice at the hit latency");
    u_memory.latency_min = 4;
    u_memory.latency_max = 10;
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      keys[port].delete();
      /* verilator unroll_disable */
      for (int n = 0; n < 160; n++) begin
        keys[port].push_back(new_key(port, functions[n % 4]));
        define_key(keys[port][n], random_entry());
      end
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 160; n++) begin
      /* verilator unroll_disable */
      for (int round = 0; round < 3; round++) begin
        /* verilator unroll_disable */
        for (int port = 0; port < 4; port++) begin
          send_key(keys[port][n], ($urandom_range(1) != 0) ? KIND_READ : KIND_POSTED, 3 + round);
        end
        wait_group(3 + round, 2000, "every set");
      end
    end
    if (group_min_latency[5] != minimum || group_max_latency[5] != minimum) begin
      fail($sformatf("every set: a key hit just before took from %0d to %0d cycles, expected %0d", group_min_latency[5],
                     group_max_latency[5], minimum));
    end
  endtask

  // eight reads of eight new keys, each the only entry of its function, take every slot of port 0 in
  // order, so that key n holds slot n; their walks wait at the table read until released
  task automatic fill_slots(output logic [29:0] crowd [8], input int group, input string what);
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      crowd[n] = new_key(0, 20 + n);
      define_key(crowd[n], random_entry());
      u_memory.hold('1, table_address(crowd[n]));
      send_key(crowd[n], KIND_READ, group);
      wait_walks(crowd[n], 1, 2000, what);
    end
  endtask

  // a slot frees while a head waits for one, and a new key's read is offered a chosen number of cycles
  // after the release: the freed slot is reserved for the head, so the new key is walked after it. the
  // trial is aimed when the new read is accepted in the four cycles before the read that frees the slot
  // leaves, so that it reaches the park decision while the slot is free and reserved
  task automatic reservation_trial(int slot, int offset, int group, string what, output bit aimed);
    logic [29:0] crowd [8];
    logic [29:0] head;
    logic [29:0] late;
    longint      left;
    longint      taken;
    int unsigned accepted;
    fill_slots(crowd, group, what);
    head = new_key(0, 28);
    late = new_key(0, 29);
    define_key(head, random_entry());
    define_key(late, random_entry());
    send_key(head, KIND_READ, group + 1);
    wait_cycles(30);
    u_memory.release_match(table_address(crowd[slot]));
    accepted = accepted_in(group + 1);
    left = -1;
    taken = -1;
    /* verilator unroll_disable */
    for (int k = 0; left < 0 || taken < 0; k++) begin
      if (k == offset) begin
        send_key(late, KIND_READ, group + 1);
      end
      if (k > 2000) begin
        fail_pending($sformatf("%s: slot %0d, offset %0d: the released read or the new read did not pass", what, slot,
                               offset));
      end
      @(posedge core_clk);
      if (left < 0 && pending_in(group) == 7) begin
        left = cycle;
      end
      if (taken < 0 && accepted_in(group + 1) > accepted) begin
        taken = cycle;
      end
    end
    aimed = taken < left && taken + 4 >= left;
    wait_walks(head, 1, 2000, what);
    if (walks_of(late) != 0) begin
      fail($sformatf("%s: slot %0d, offset %0d: a new miss took the slot reserved for the waiting head", what, slot,
                     offset));
    end
    wait_group(group + 1, 3000, what);
    if (pending_in(group) != 7) begin
      fail($sformatf("%s: slot %0d, offset %0d: %0d of the seven reads with held walks left", what, slot, offset,
                     7 - pending_in(group)));
    end
    u_memory.release_all();
    wait_group(group, 3000, what);
    expect_walks(head, 1, what);
    expect_walks(late, 1, what);
  endtask

  // misses and replays: R1, and slotless misses beside hits
  task automatic test_misses();
    logic [29:0] keys [$];
    logic [29:0] slow [$];
    logic [29:0] other [$];
    logic [29:0] same [$];
    logic [29:0] crowd [$];
    logic [29:0] key [2];
    longint      reference;
    watchdog_cycles = 150000;

    phase("misses: R1, one function, nine PASIDs from cold, reads and posted writes, every port");
    u_memory.latency_min = 10;
    u_memory.latency_max = 150;
    all_ready(70);
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      setup_function(port, 5 + port);
      /* verilator unroll_disable */
      for (int n = 0; n < 9; n++) begin
        keys.push_back(new_key(port, 5 + port));
        define_key(keys[keys.size() - 1], random_entry());
      end
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 60; n++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        send_key(keys[port * 9 + $urandom_range(8)], ($urandom_range(1) != 0) ? KIND_POSTED : KIND_READ, 10);
      end
    end
    wait_group(10, 40000, "R1");
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      expect_walks(keys[k], 1, "R1");
    end

    phase("misses: R1, posted writes only, nine PASIDs from cold, strict order");
    keys.delete();
    setup_function(1, 12);
    /* verilator unroll_disable */
    for (int n = 0; n < 9; n++) begin
      keys.push_back(new_key(1, 12));
      define_key(keys[n], random_entry());
    end
    strict_order[1][12] = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < 50; n++) begin
      send_key(keys[$urandom_range(8)], KIND_POSTED, 11);
    end
    wait_group(11, 40000, "R1 posted");
    strict_order[1][12] = 0;
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      expect_walks(keys[k], 1, "R1 posted");
    end

    phase("misses: R1, a miss never joins its key's slot behind a slotless entry of its function");
    all_ready(100);
    u_memory.latency_min = 4;
    u_memory.latency_max = 20;
    setup_function(2, 26);
    setup_function(2, 27);
    /* verilator unroll_disable */
    for (int n = 0; n < 7; n++) begin
      crowd.push_back(new_key(2, 27));
      define_key(crowd[n], random_entry());
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      key[n] = new_key(2, 26);
      define_key(key[n], random_entry());
    end
    u_memory.hold(48'hffff_ffff_e000, directory_base(2, 27));
    u_memory.hold('1, table_address(key[0]));
    /* verilator unroll_disable */
    foreach (crowd[k]) begin
      send_key(crowd[k], KIND_READ, 16);
    end
    wait_cycles(100);
    expect_partition_status(2, 7, 7, "R1 join, seven slots busy");
    strict_order[2][26] = 1;
    send_key(key[0], KIND_READ, 17);
    send_key(key[1], KIND_READ, 17);
    send_key(key[0], KIND_READ, 17);
    wait_walks(key[0], 1, 2000, "R1 join");
    wait_cycles(50);
    expect_partition_status(2, 10, 8, "R1 join, three parked behind one slot");
    // only the first key's walk returns; the second read of that key must not have joined its slot,
    // or the slot never frees while the other seven stay busy
    u_memory.release_match(table_address(key[0]));
    wait_group(17, 2000, "R1 join, with seven slots still busy");
    strict_order[2][26] = 0;
    expect_walks(key[0], 1, "R1 join");
    expect_walks(key[1], 1, "R1 join");
    u_memory.release_all();
    wait_group(16, 3000, "R1 join, other function");

    phase("misses: S3, slotless heads of other functions wait while every slot is busy and other PASIDs hit at full rate");
    setup_function(0, 20);
    setup_function(0, 21);
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      other.push_back(new_key(0, 21));
      define_key(other[n], random_entry());
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      same.push_back(new_key(0, 20));
      define_key(same[n], random_entry());
    end
    warm(other, 12);
    warm(same, 12);
    hit_latency(other[0], 13, reference);
    // eight misses take every slot, and the last four head functions of their own, so they are
    // eligible only for a reserved slot and must not replay while every slot is busy
    /* verilator unroll_disable */
    for (int n = 0; n < 12; n++) begin
      if (n >= 8) begin
        setup_function(0, 14 + n);
      end
      slow.push_back(new_key(0, (n < 8) ? 20 : 14 + n));
      define_key(slow[n], random_entry());
    end
    u_memory.hold(48'hffff_ffff_e000, directory_base(0, 20));
    fifo_group[14] = 0;
    /* verilator unroll_disable */
    foreach (slow[k]) begin
      send_key(slow[k], KIND_READ, (k < 8) ? 14 : 18);
    end
    wait_cycles(400);
    if (u_memory.outstanding != 8) begin
      fail($sformatf("slotless misses: %0d walks outstanding, expected all eight", u_memory.outstanding));
    end
    register_check(REG_STATUS, 32'h0000_0800, 32'h0000_0f01, "slotless misses: eight walks under way");
    expect_partition_status(0, 12, 8, "slotless misses");
    count_stalls = 1;
    stall_cycles[0] = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 400; n++) begin
      if ($urandom_range(3) == 0) begin
        send_key(same[$urandom_range(1)], KIND_READ, 15);
      end else begin
        send_traffic(other[$urandom_range(3)], 15);
      end
    end
    wait_group(15, 3000, "slotless misses, hits");
    count_stalls = 0;
    if (pending_in(14) + pending_in(18) != 12) begin
      fail($sformatf("slotless misses: %0d of the twelve parked reads left while their walks were held",
                     12 - pending_in(14) - pending_in(18)));
    end
    if (stall_cycles[0] != 0 || group_max_latency[15] != reference || group_min_latency[15] != reference) begin
      fail($sformatf("slotless misses: hits stalled %0d cycles at the south port and took %0d to %0d cycles, expected %0d",
                     stall_cycles[0], group_min_latency[15], group_max_latency[15], reference));
    end
    expect_partition_status(0, 12, 8, "slotless misses, after the hits");
    u_memory.release_all();
    wait_group(14, 20000, "slotless misses, release");
    wait_group(18, 20000, "slotless misses, release of the heads");
    /* verilator unroll_disable */
    foreach (slow[k]) begin
      expect_walks(slow[k], 1, "slotless misses");
    end
    register_check(REG_STATUS, 32'h0, 32'h0000_0f01, "slotless misses: idle");
    expect_partition_status(0, 0, 0, "slotless misses, idle");

    phase("misses: S3, a read parked for order misses again on its replay while every slot is busy and the freed slot is reserved for an older head");
    setup_function(0, 2);
    setup_function(0, 3);
    setup_function(0, 4);
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      key[n] = new_key(0, 2);
      define_key(key[n], random_entry());
    end
    keys.delete();
    keys.push_back(key[1]);
    warm(keys, 40);
    crowd.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      crowd.push_back(new_key(0, n < 7 ? 3 : 4));
      define_key(crowd[n], random_entry());
    end
    u_memory.hold('1, table_address(key[0]));
    u_memory.hold(48'hffff_ffff_e000, directory_base(0, 3));
    strict_order[0][2] = 1;
    send_key(key[0], KIND_POSTED, 41);
    wait_walks(key[0], 1, 2000, "parked read misses again");
    /* verilator unroll_disable */
    for (int n = 0; n < 7; n++) begin
      send_key(crowd[n], KIND_READ, 42);
    end
    wait_cycles(100);
    // the read hits and parks behind the posted write; the last key's read misses with every slot busy
    // and heads its function, so it waits for a slot
    send_key(key[1], KIND_READ, 41);
    wait_cycles(20);
    send_key(crowd[7], KIND_READ, 43);
    wait_cycles(100);
    expect_partition_status(0, 10, 8, "parked read misses again");
    renew_entry(key[1]);
    invalidate(INV_PASID, 0, 2, key[1][19:0], 3000, "parked read misses again");
    // the write's slot frees and is reserved for the waiting head; the read then heads its function,
    // misses on its replay, finds no slot and waits for the next one
    u_memory.release_match(table_address(key[0]));
    wait_walks(crowd[7], 1, 2000, "parked read misses again, the waiting head");
    if (walks_of(key[1]) != 1) begin
      fail("parked read misses again: the freed slot went to the read, not to the older waiting head");
    end
    wait_group(43, 3000, "parked read misses again, the waiting head");
    wait_group(41, 3000, "parked read misses again");
    strict_order[0][2] = 0;
    expect_walks(key[1], 2, "parked read misses again");
    if (pending_in(42) != 7) begin
      fail($sformatf("parked read misses again: %0d of the seven reads with held walks left", 7 - pending_in(42)));
    end
    u_memory.release_all();
    wait_group(42, 3000, "parked read misses again, release");
    expect_partition_status(0, 0, 0, "parked read misses again, idle");

    phase("misses: S3, a freed slot is reserved for the waiting head before a new miss that arrives meanwhile, every slot and offset");
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    u_memory.arready_pct = 100;
    /* verilator unroll_disable */
    for (int n = 20; n < 30; n++) begin
      setup_function(0, n);
    end
    /* verilator unroll_disable */
    for (int slot = 0; slot < 8; slot++) begin
      bit aimed;
      bit any_aimed;
      any_aimed = 0;
      /* verilator unroll_disable */
      for (int offset = 0; offset < 24; offset += 2) begin
        reservation_trial(slot, offset, 44, "reserved slot", aimed);
        any_aimed = any_aimed || aimed;
      end
      if (!any_aimed) begin
        fail($sformatf("reserved slot: no offset brought the new read to slot %0d while it was free and reserved", slot));
      end
    end

    expect_partition_status(0, 0, 0, "reserved slots, idle");
  endtask

  // posted order: R4 with an invalidation and with an eviction, and posted writes among misses
  task automatic test_order();
    logic [29:0] key [3];
    longint      reference;
    logic [29:0] crowd [$];
    logic [29:0] keys [$];
    logic [29:0] write_key [2];
    logic [29:0] read_key [2];
    logic [29:0] hot;
    logic [29:0] cold;
    watchdog_cycles = 150000;
    all_ready(100);
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;

    phase("order: R4, W0 misses, W1 and W2 park for order, W1's key invalidated between the replays");
    setup_function(2, 9);
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      key[n] = new_key(2, 9);
      define_key(key[n], random_entry());
    end
    keys.delete();
    keys.push_back(key[1]);
    keys.push_back(key[2]);
    warm(keys, 20);
    u_memory.hold('1, table_address(key[0]));
    send_key(key[0], KIND_POSTED, 21);
    wait_walks(key[0], 1, 2000, "R4");
    send_key(key[1], KIND_POSTED, 21);
    send_key(key[2], KIND_POSTED, 21);
    send_key(key[2], KIND_READ, 21);
    send_key(key[1], KIND_ATOMIC, 21);
    wait_cycles(100);
    if (pending_in(21) != 5) begin
      fail("R4: a header passed the parked posted write W0");
    end
    renew_entry(key[1]);
    invalidate(INV_PASID, 2, 9, key[1][19:0], 3000, "R4: invalidation with W0 parked");
    wait_cycles(50);
    if (pending_in(21) != 5) begin
      fail("R4: a header passed the parked posted write W0 after the invalidation");
    end
    u_memory.release_all();
    wait_group(21, 5000, "R4");
    expect_walks(key[0], 1, "R4");
    expect_walks(key[1], 2, "R4");
    expect_walks(key[2], 1, "R4");

    phase("order: R4, W1's key evicted by other traffic between the replays");
    setup_function(2, 10);
    setup_function(2, 11);
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      key[n] = new_key(2, 10);
      define_key(key[n], random_entry());
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 300; n++) begin
      crowd.push_back(new_key(2, 11));
      define_key(crowd[n], random_entry());
    end
    warm(crowd, 22);
    keys.delete();
    keys.push_back(key[1]);
    keys.push_back(key[2]);
    warm(keys, 23);
    u_memory.hold('1, table_address(key[0]));
    send_key(key[0], KIND_POSTED, 24);
    wait_walks(key[0], 1, 2000, "R4 eviction");
    send_key(key[1], KIND_POSTED, 24);
    send_key(key[2], KIND_POSTED, 24);
    send_key(key[2], KIND_READ, 24);
    /* verilator unroll_disable */
    foreach (crowd[k]) begin
      send_traffic(crowd[k], 25);
    end
    wait_group(25, 20000, "R4 eviction traffic");
    if (pending_in(24) != 4) begin
      fail("R4 eviction: a header passed the parked posted write W0");
    end
    u_memory.release_all();
    wait_group(24, 5000, "R4 eviction");
    expect_walks(key[0], 1, "R4 eviction");

    phase("order: R4 repeated, parked hits of one function with some of their keys invalidated before the replays");
    setup_function(3, 12);
    keys.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      keys.push_back(new_key(3, 12));
      define_key(keys[n], random_entry());
    end
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      logic [29:0] first;
      first = new_key(3, 12);
      define_key(first, random_entry());
      warm(keys, 27);
      u_memory.hold('1, table_address(first));
      send_key(first, KIND_POSTED, 28);
      wait_walks(first, 1, 2000, "R4 repeated");
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        send_key(keys[$urandom_range(5)], ($urandom_range(3) == 0) ? traffic_kind() : KIND_POSTED, 28);
      end
      wait_cycles(20);
      /* verilator unroll_disable */
      for (int n = 0; n < 6; n++) begin
        if ($urandom_range(1) != 0) begin
          renew_entry(keys[n]);
          invalidate(INV_PASID, 3, 12, keys[n][19:0], 3000, "R4 repeated");
        end
      end
      if ($urandom_range(1) != 0) begin
        wait_cycles($urandom_range(30));
      end
      u_memory.release_all();
      wait_group(28, 5000, "R4 repeated");
    end

    phase("order: R4, a replayed posted write of a cold key skips its own count");
    setup_function(0, 13);
    key[0] = new_key(0, 13);
    define_key(key[0], random_entry());
    strict_order[0][13] = 1;
    send_key(key[0], KIND_POSTED, 37);
    wait_group(37, 500, "R4 own count");
    send_key(key[0], KIND_POSTED, 37);
    send_key(key[0], KIND_READ, 37);
    wait_group(37, 500, "R4 own count, warm");
    strict_order[0][13] = 0;
    expect_walks(key[0], 1, "R4 own count");

    phase("order: a read parked behind a write that waits for its walk is not replayed, so hits pass at full rate once another function's parked entries have left");
    setup_function(0, 16);
    setup_function(0, 17);
    setup_function(0, 18);
    hot = new_key(0, 18);
    cold = new_key(0, 18);
    define_key(hot, random_entry());
    define_key(cold, random_entry());
    keys.delete();
    keys.push_back(hot);
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      write_key[n] = new_key(0, 16 + n);
      read_key[n] = new_key(0, 16 + n);
      define_key(write_key[n], random_entry());
      define_key(read_key[n], random_entry());
      u_memory.hold('1, table_address(write_key[n]));
      keys.push_back(read_key[n]);
      strict_order[0][16 + n] = 1;
    end
    u_memory.hold('1, table_address(cold));
    warm(keys, 115);
    hit_latency(hot, 116, reference);
    expect_partition_status(0, 0, 0, "parked read, before");
    // the queue takes its lowest free entry, so the cold read takes entry 0 and function 16's write
    // entry 1. Once the cold read has left, function 16's read takes entry 0 behind the write
    send_key(cold, KIND_READ, 117);
    wait_walks(cold, 1, 2000, "parked read");
    send_key(write_key[0], KIND_POSTED, 118);
    wait_walks(write_key[0], 1, 2000, "parked read");
    u_memory.release_match(table_address(cold));
    wait_group(117, 2000, "parked read, cold read");
    expect_partition_status(0, 1, 1, "parked read, one write waiting");
    send_key(read_key[0], KIND_READ, 118);
    // function 17's write and two reads take entries 2 to 4, so one replay has entry 4 next
    send_key(write_key[1], KIND_POSTED, 119);
    send_key(read_key[1], KIND_READ, 119);
    send_key(read_key[1], KIND_READ, 119);
    wait_walks(write_key[1], 1, 2000, "parked read");
    wait_cycles(50);
    expect_partition_status(0, 5, 2, "parked read, both writes waiting");
    u_memory.release_match(table_address(write_key[1]));
    wait_group(119, 2000, "parked read, function 17");
    // function 16's read is not its head and its write's slot holds no fill, so nothing may replay
    count_stalls = 1;
    stall_cycles[0] = 0;
    /* verilator unroll_disable */
    for (int m = 0; m < 64; m++) begin
      send_key(hot, KIND_READ, 120);
    end
    wait_group(120, 2000, "parked read, hits");
    count_stalls = 0;
    if (pending_in(118) != 2) begin
      fail($sformatf("parked read: %0d of 2 headers left while their write waited for its walk", 2 - pending_in(118)));
    end
    if (stall_cycles[0] != 0 || group_max_latency[120] != reference || group_min_latency[120] != reference) begin
      fail($sformatf("parked read: hits stalled %0d cycles at the south port and took %0d to %0d cycles, expected %0d",
                     stall_cycles[0], group_min_latency[120], group_max_latency[120], reference));
    end
    u_memory.release_match(table_address(write_key[0]));
    wait_group(118, 2000, "parked read, function 16");
    strict_order[0][16] = 0;
    strict_order[0][17] = 0;
    expect_walks(cold, 1, "parked read");
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      expect_walks(write_key[n], 1, "parked read");
      expect_walks(read_key[n], 1, "parked read");
    end
    expect_partition_status(0, 0, 0, "parked read, idle");

    phase("order: R4, a replay that follows an older entry of its function parks again when that entry misses again");
    setup_function(3, 14);
    setup_function(3, 15);
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      key[n] = new_key(3, 14);
      define_key(key[n], random_entry());
    end
    keys.delete();
    keys.push_back(key[0]);
    warm(keys, 101);
    crowd.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      crowd.push_back(new_key(3, 15));
      define_key(crowd[n], random_entry());
      u_memory.hold('1, table_address(crowd[n]));
    end
    u_memory.hold('1, table_address(key[1]));
    /* verilator unroll_disable */
    foreach (crowd[k]) begin
      send_key(crowd[k], KIND_READ, 102);
    end
    wait_cycles(100);
    // the write misses with every slot busy, and the read hits but parks behind it for order
    strict_order[3][14] = 1;
    send_key(key[1], KIND_POSTED, 103);
    send_key(key[0], KIND_READ, 103);
    wait_cycles(50);
    expect_partition_status(3, 10, 8, "R4 follow");
    // one slot frees and is reserved for the write, whose replay misses again with the read right behind it
    u_memory.release_match(table_address(crowd[0]));
    wait_walks(key[1], 1, 2000, "R4 follow");
    wait_cycles(20);
    if (pending_in(103) != 2) begin
      fail("R4 follow: a header left while the posted write waited for its walk");
    end
    u_memory.release_match(table_address(key[1]));
    wait_group(103, 2000, "R4 follow");
    strict_order[3][14] = 0;
    expect_walks(key[0], 1, "R4 follow");
    expect_walks(key[1], 1, "R4 follow");
    u_memory.release_all();
    wait_group(102, 3000, "R4 follow, other function");

    phase("order: S3, a freed slot goes to a head that misses again, not to a slotless read behind older ones");
    setup_function(1, 20);
    setup_function(1, 21);
    for (int n = 0; n < 2; n++) begin
      key[n] = new_key(1, 20);
      define_key(key[n], random_entry());
    end
    crowd.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      crowd.push_back(new_key(1, 21));
      define_key(crowd[n], random_entry());
    end
    keys.delete();
    keys.push_back(key[1]);
    warm(keys, 34);
    u_memory.hold('1, table_address(key[0]));
    u_memory.hold(48'hffff_ffff_e000, directory_base(1, 21));
    send_key(key[0], KIND_POSTED, 35);
    wait_walks(key[0], 1, 2000, "busy slots");
    /* verilator unroll_disable */
    foreach (crowd[k]) begin
      send_key(crowd[k], KIND_READ, 36);
    end
    send_key(key[1], KIND_POSTED, 35);
    send_key(key[1], KIND_READ, 35);
    wait_cycles(200);
    expect_partition_status(1, 11, 8, "busy slots");
    renew_entry(key[1]);
    invalidate(INV_PASID, 1, 20, key[1][19:0], 3000, "busy slots");
    u_memory.release_match(table_address(key[0]));
    wait_cycles(300);
    // W0's freed slot goes to W1, which heads its function and misses again; the slotless read
    // of the second function is no head while seven older reads of it wait, so it has no claim
    if (pending_in(35) != 0 || pending_in(36) != 8 || walks_of(key[1]) != 2) begin
      fail($sformatf("busy slots: %0d of 3 headers of the first function and %0d of 8 of the second left, key 1 walked %0d times; expected 3, 0 and 2",
                     3 - pending_in(35), 8 - pending_in(36), walks_of(key[1])));
    end
    u_memory.release_all();
    wait_drained(5000, "busy slots");
    expect_walks(key[1], 2, "busy slots");

    phase("order: posted writes parked on every function of every port");
    all_ready(100);
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;
    keys.delete();
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int function_number = 0; function_number < 32; function_number++) begin
        setup_function(port, function_number);
        keys.push_back(new_key(port, function_number));
        define_key(keys[keys.size() - 1], random_entry());
      end
    end
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 3; n++) begin
        send_key(keys[k], KIND_POSTED, 110);
      end
    end
    // the second wave reaches each function while some of its first writes have left and some wait
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      send_key(keys[k], KIND_POSTED, 110);
      send_key(keys[k], KIND_READ, 110);
      send_key(keys[k], KIND_POSTED, 110);
    end
    wait_group(110, 30000, "every function");
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      send_key(keys[k], KIND_POSTED, 111);
      send_key(keys[k], KIND_READ, 111);
    end
    wait_group(111, 5000, "every function, after");
    // every write has left, so a count left over from two or three parked writes would make a hit park
    phase("order: after the parked posted writes, reads of every function on every port at the hit latency");
    hit_latency(keys[0], 112, reference);
    /* verilator unroll_disable */
    for (int function_number = 0; function_number < 32; function_number++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        send_key(keys[port * 32 + function_number], KIND_READ, 113);
      end
      wait_group(113, 2000, "every function, warm");
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        send_key(keys[port * 32 + function_number], KIND_READ, 114);
      end
      wait_group(114, 2000, "every function, hits");
    end
    if (group_min_latency[114] != reference || group_max_latency[114] != reference) begin
      fail($sformatf("every function: hits after the posted writes took from %0d to %0d cycles, expected %0d",
                     group_min_latency[114], group_max_latency[114], reference));
    end

    phase("order: posted writes, reads and atomics among misses, random north backpressure");
    all_ready(60);
    u_memory.latency_min = 4;
    u_memory.latency_max = 100;
    keys.delete();
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      setup_function(port, 24);
      setup_function(port, 25);
      /* verilator unroll_disable */
      for (int n = 0; n < 12; n++) begin
        keys.push_back(new_key(port, 24 + n % 2));
        define_key(keys[keys.size() - 1], random_entry());
      end
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 250; n++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        send_traffic(keys[port * 12 + $urandom_range(11)], 26);
      end
    end
    wait_group(26, 30000, "posted order");
  endtask

  // full queue and busy slots with north backpressure
  task automatic test_queue();
    logic [29:0] cold [$];
    logic [29:0] hot [$];
    logic [29:0] other [$];
    logic [29:0] background [$];
    int unsigned parked;
    logic [31:0] value;
    watchdog_cycles = 150000;
    all_ready(100);
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;

    phase("queue: S2, full queue, every parked header a posted write of a function with a parked write");
    setup_function(1, 14);
    setup_function(1, 15);
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      hot.push_back(new_key(1, 14));
      define_key(hot[n], random_entry());
      other.push_back(new_key(1, 15));
      define_key(other[n], random_entry());
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 10; n++) begin
      cold.push_back(new_key(1, 14));
      define_key(cold[n], random_entry());
    end
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      if (port != 1) begin
        setup_function(port, 16);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
          background.push_back(new_key(port, 16));
          define_key(background[background.size() - 1], random_entry());
        end
      end
    end
    warm(hot, 29);
    warm(other, 29);
    warm(background, 29);
    u_memory.hold(48'hffff_ffff_e000, directory_base(1, 14));
    all_ready(50);
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      send_key(cold[n], KIND_POSTED, 30);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 10; n++) begin
      send_traffic(other[$urandom_range(3)], 31);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++) begin
      if ($urandom_range(3) == 0) begin
        send_key(cold[$urandom_range(9)], KIND_POSTED, 30);
      end else begin
        send_key(hot[$urandom_range(3)], KIND_POSTED, 30);
      end
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 200; n++) begin
      send_traffic(background[$urandom_range(background.size() - 1)], 32);
    end
    /* verilator unroll_disable */
    for (int k = 0; !(offering[1] && cycle - last_accept_cycle[1] > 300); k++) begin
      if (k > 10000) begin
        fail("full queue: the south port of partition 1 never stopped accepting");
      end
      @(posedge core_clk);
    end
    wait_group(31, 3000, "full queue, other function");
    parked = accepted_in(30);
    if (departed_in(30) != 0) begin
      fail("full queue: a posted write left while the first write of its function was parked");
    end
    if (parked > 32 || parked < 28) begin
      fail($sformatf("full queue: the south port stopped after %0d parked writes", parked));
    end
    expect_partition_status(1, parked, 8, "full queue");
    register_check(REG_STATUS, 32'h0000_0800, 32'h0000_0f01, "full queue: eight walks under way");
    u_memory.release_all();
    wait_drained(30000, "full queue, drain");
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      expect_walks(cold[n], 1, "full queue");
    end
    expect_partition_status(1, 0, 0, "full queue, idle");

    phase("queue: S2, one cold key at full rate until in_ready falls, every accepted header parks");
    all_ready(100);
    setup_function(2, 18);
    cold.delete();
    cold.push_back(new_key(2, 18));
    define_key(cold[0], random_entry());
    u_memory.hold('1, table_address(cold[0]));
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++) begin
      send_key(cold[0], (n % 3 == 1) ? KIND_POSTED : KIND_READ, 104);
    end
    /* verilator unroll_disable */
    for (int k = 0; !(accepted_in(104) != 0 && offering[2] && cycle - last_accept_cycle[2] > 100); k++) begin
      if (k > 3000) begin
        fail("one cold key: the south port of partition 2 never stopped accepting");
      end
      @(posedge core_clk);
    end
    parked = accepted_in(104);
    if (departed_in(104) != 0 || parked > 32 || parked < 27) begin
      fail($sformatf("one cold key: %0d headers accepted and %0d left before the walk returned", parked, departed_in(104)));
    end
    expect_partition_status(2, parked, 1, "one cold key");
    u_memory.release_all();
    wait_group(104, 3000, "one cold key");
    expect_walks(cold[0], 1, "one cold key");
    expect_partition_status(2, 0, 0, "one cold key, idle");

    phase("queue: busy slots with north backpressure, reads and posted writes of slow walks");
    u_memory.latency_min = 100;
    u_memory.latency_max = 400;
    cold.delete();
    setup_function(1, 17);
    /* verilator unroll_disable */
    for (int n = 0; n < 12; n++) begin
      cold.push_back(new_key(1, 17));
      define_key(cold[n], random_entry());
    end
    ready_pct[1] = 30;
    /* verilator unroll_disable */
    for (int n = 0; n < 80; n++) begin
      send_key(cold[$urandom_range(11)], ($urandom_range(2) == 0) ? KIND_READ : KIND_POSTED, 33);
      if (n % 4 == 0) begin
        send_traffic(other[$urandom_range(3)], 33);
      end
      send_traffic(background[$urandom_range(background.size() - 1)], 33);
    end
    wait_drained(40000, "busy slots");
    /* verilator unroll_disable */
    foreach (cold[k]) begin
      expect_walks(cold[k], 1, "busy slots");
    end
  endtask

  // fills and invalidations on one key
  // 1,024 keys, 256 on each port with PASIDs that run through every value of their low byte, fill the
  // second-level cache. A context cache keeps at most half of its port's keys, so most headers after
  // the first pass are filled from the second level.
  task automatic second_level_sweep(bit by_reset, int group, string what);
    logic [29:0] keys [$];
    logic [19:0] pasid;
    int unsigned reads_before;
    int          index;
    int unsigned latency_min;
    int unsigned latency_max;
    latency_min = u_memory.latency_min;
    latency_max = u_memory.latency_max;
    u_memory.latency_min = 2;
    u_memory.latency_max = 8;
    phase($sformatf("%s: second level, 1,024 keys walked once from empty", what));
    invalidate(INV_GLOBAL, 0, 0, 20'd0, 5000, "second level, empty");
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      setup_function(port, 24 + port);
      pasid[19:8] = 12'($urandom);
      /* verilator unroll_disable */
      for (int n = 0; n < 256; n++) begin
        pasid[7:0] = 8'(n);
        keys.push_back(key_of(port, 8'(24 + port), pasid));
        define_key(keys[keys.size() - 1], random_entry());
      end
    end
    reads_before = u_memory.table_reads;
    /* verilator unroll_disable */
    for (int n = 0; n < 256; n++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        send_key(keys[port * 256 + n], KIND_READ, group);
      end
    end
    wait_group(group, 30000, "second level, first pass");
    if (u_memory.table_reads - reads_before != 1024) begin
      fail($sformatf("second level: %0d walks for 1,024 new keys", u_memory.table_reads - reads_before));
    end

    phase($sformatf("%s: second level, every key again twice, filled with no walk", what));
    reads_before = u_memory.table_reads;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 256; n++) begin
        /* verilator unroll_disable */
        for (int port = 0; port < 4; port++) begin
          index = port * 256 + ((round == 0) ? n : 255 - n);
          send_key(keys[index], (round == 0) ? KIND_READ : KIND_POSTED, group + 1);
        end
      end
    end
    wait_group(group + 1, 30000, "second level, second pass");
    if (u_memory.table_reads - reads_before != 0) begin
      fail($sformatf("second level: %0d walks for keys that the second-level cache holds",
                     u_memory.table_reads - reads_before));
    end

    phase($sformatf("%s: second level, every key walks again with its new entry", what));
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      renew_entry(keys[k]);
    end
    if (by_reset) begin
      #(core_half_ns / 2);
      core_rst_n = 1'b0;
      wait_cycles(30);
      #(core_half_ns / 3);
      core_rst_n = 1'b1;
    end else begin
      invalidate(INV_GLOBAL, 2, 24, 20'd0, 5000, "second level, global invalidation");
    end
    reads_before = u_memory.table_reads;
    /* verilator unroll_disable */
    for (int n = 0; n < 256; n++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        send_key(keys[port * 256 + n], KIND_READ, group + 2);
      end
    end
    wait_group(group + 2, 30000, "second level, third pass");
    if (u_memory.table_reads - reads_before != 1024) begin
      fail($sformatf("second level: %0d walks for 1,024 keys after %s, expected one each",
                     u_memory.table_reads - reads_before, by_reset ? "a core reset" : "a global invalidation"));
    end
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
  endtask

  // after a core reset, four keys of port 1 fill ways 0 to 3 of a second-level set, and two more keys of
  // their context set push them out of the partition's context cache. Four new keys of port 2 then evict
  // the ways in turn, each with a header of the evicted key timed so that its lookup follows the install
  // by one cycle. The evicted key's walk faults, so a lookup that missed installs nothing, and one that
  // took the new entry fails the content check.
  localparam int VICTIM_PORT = 1;
  localparam int VICTIM_FUNCTION = 22;
  localparam int INSTALL_PORT = 2;
  localparam int INSTALL_FUNCTION = 23;

  task automatic fill_set_after_reset(logic [7:0] set, int group, output logic [29:0] victims [4]);
    logic [29:0] keys [$];
    logic [29:0] key;
    int          context_index;
    wait_drained(5000, "second-level victims, before the reset");
    #(core_half_ns / 2);
    core_rst_n = 1'b0;
    wait_cycles(20);
    #(core_half_ns / 3);
    core_rst_n = 1'b1;
    wait_cycles(10);
    // the two hashes share bits, so the context set is taken from the first key, and the two keys that push
    // the set's keys out of it go to a second-level set that differs in two bits of one parity group
    context_index = -1;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      // a key drawn twice is drawn again, since key_in_set skips only keys that a header has carried, and a
      // repeat would leave a way of the set free or keep one of its keys in the context cache
      /* verilator unroll_disable */
      do begin
        key = key_in_set(VICTIM_PORT, VICTIM_FUNCTION, (n < 4) ? set : set ^ 8'h50, context_index);
      end while (key inside {keys});
      keys.push_back(key);
      context_index = int'(context_set(keys[0]));
      define_key(keys[n], make_entry(ACTION_UPSTREAM, 2'd0, new_domain(), 4'b1111, 3'd0));
      if (n < 4) begin
        victims[n] = keys[n];
      end
    end
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      send_key(keys[k], KIND_READ, group);
      wait_group(group, 2000, "second-level victims, filling the set");
      wait_cycles(8);
    end
  endtask

  // the victim's header goes offset cycles after the release of the installing walk's table read,
  // or before it for a negative offset
  task automatic victim_trial(logic [29:0] victim, logic [7:0] set, int offset, int group, output bit walked);
    logic [29:0] installed;
    int unsigned walks_before;
    walks_before = walks_of(victim);
    installed = key_in_set(INSTALL_PORT, INSTALL_FUNCTION, set, -1);
    define_key(installed, make_entry(ACTION_UPSTREAM, 2'd0, new_domain(), 4'b1111, 3'd0));
    u_memory.error_resp[table_address(victim)] = 2'b10;
    note_change();
    u_memory.hold('1, table_address(installed));
    send_key(installed, KIND_READ, group);
    wait_walks(installed, 1, 2000, "second-level victims, installing walk");
    wait_cycles(10);
    #(core_half_ns / 2);
    if (offset < 0) begin
      send_key(victim, KIND_READ, group);
      wait_cycles(-offset);
      #(core_half_ns / 2);
    end
    u_memory.release_all();
    if (offset >= 0) begin
      wait_cycles(offset);
      #(core_half_ns / 2);
      send_key(victim, KIND_READ, group);
    end
    wait_group(group, 2000, "second-level victims");
    walked = walks_of(victim) != walks_before;
  endtask

  task automatic second_level_victims(int group, string what);
    logic [29:0] victims [4];
    logic [7:0]  sets [$];
    int          offset;
    bit          walked;
    bit          found;
    int unsigned latency_min;
    int unsigned latency_max;
    int unsigned arready_pct;
    latency_min = u_memory.latency_min;
    latency_max = u_memory.latency_max;
    arready_pct = u_memory.arready_pct;
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    u_memory.arready_pct = 100;
    setup_function(VICTIM_PORT, VICTIM_FUNCTION);
    setup_function(INSTALL_PORT, INSTALL_FUNCTION);

    // the first offset at which the evicted key is walked is the one whose lookup is taken in the cycle
    // after the install, because a lookup that waits behind the install is taken then too
    phase($sformatf("%s: second level, the offset at which an evicted key's lookup follows the install", what));
    offset = -12;
    found = 0;
    /* verilator unroll_disable */
    while (!found) begin
      fill_set_after_reset(8'($urandom), group, victims);
      /* verilator unroll_disable */
      for (int way = 0; way < 4 && !found; way++) begin
        victim_trial(victims[way], second_level_set(victims[way]), offset, group, walked);
        if (walked && offset == -12) begin
          fail("second-level victims: the evicted key was walked at the first offset, so none came before the install");
        end
        if (walked) begin
          found = 1;
        end else if (offset == 10) begin
          fail("second-level victims: no offset made the evicted key walk; the bench's set hash no longer aims at one set");
        end else begin
          offset++;
        end
      end
    end
    $display("second-level victims: the evicted key's header goes %0d cycles after the release", offset);

    phase($sformatf("%s: second level, each way of chosen sets evicted with its key's lookup one cycle behind", what));
    sets = '{8'h60, 8'hce};
    /* verilator unroll_disable */
    for (int n = 0; n < 14; n++) begin
      sets.push_back(8'($urandom));
    end
    /* verilator unroll_disable */
    foreach (sets[k]) begin
      fill_set_after_reset(sets[k], group + 1, victims);
      /* verilator unroll_disable */
      for (int way = 0; way < 4; way++) begin
        victim_trial(victims[way], sets[k], offset, group + 1, walked);
        if (!walked) begin
          fail($sformatf("second-level victims: set %h way %0d, the evicted key hit", sets[k], way));
        end
      end
    end
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
    u_memory.arready_pct = arready_pct;
  endtask

  // throughput with fills inside a measured window: hits of one function stream back to back on every
  // port while reads and atomics of three other functions miss, each on a new key whose walk fills it
  // inside the window. The hit keys sit alone in their context sets and the missed keys stay out of
  // those sets, so no fill can evict a hit key.
  localparam int FILL_WINDOW_CYCLES = 1000;
  localparam int FILL_HIT_FUNCTION = 18;
  localparam int FILL_MISS_FUNCTION = 19;

  function automatic logic [29:0] key_outside_sets(int port, int function_number, logic [63:0] sets);
    logic [29:0] key;
    /* verilator unroll_disable */
    do begin
      key = new_key(port, function_number);
    end while (sets[context_set(key)]);
    return key;
  endfunction

  function automatic void send_hit(logic [29:0] keys [$], int group);
    logic [29:0] key;
    int          port;
    key = keys[$urandom_range(keys.size() - 1)];
    port = int'(key[29:28]);
    send(port, make_header(traffic_kind(), key[27:20], 1'b1, key[19:0], $urandom_range(99) < 5,
                           $urandom_range(99) < 5, traffic_address(port)), group);
  endfunction

  function automatic void send_miss(logic [29:0] key, int group);
    define_key(key, random_entry());
    send_key(key, ($urandom_range(3) == 0) ? KIND_ATOMIC : KIND_READ, group);
  endfunction

  // bunched: eight misses of one port at a time, whose table reads are held until all eight wait, so
  // that their fills reach the partition at the fill queue's rate; otherwise a miss now and then on
  // every port, at most eight waiting on a port so that none parks without a slot
  task automatic fills_in_window(logic [29:0] hits [4][$], logic [63:0] hit_sets [4], bit bunched, int hit_group,
                                 int miss_group, string what);
    logic [29:0] misses [$];
    int unsigned sent [4];
    int unsigned expected [4];
    int          round_port;
    bit          gathering;
    longint      round_start;
    longint      last_miss;
    logic [29:0] key;

    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      sent[port] = 0;
      window_accepts[port] = 0;
      window_longest_stall[port] = 0;
    end
    round_port = 0;
    gathering = 0;
    round_start = 0;
    accept_window_open = cycle + 40;
    accept_window_close = accept_window_open + FILL_WINDOW_CYCLES;
    // the last misses are sent early enough for their fills and replays to fall inside the window
    last_miss = accept_window_close - (bunched ? 150 : 300);

    /* verilator unroll_disable */
    while (cycle < accept_window_close) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        /* verilator unroll_disable */
        while (send_queue[port].size() < 4) begin
          send_hit(hits[port], hit_group);
        end
      end

      if (bunched) begin
        if (gathering && u_memory.held_count() == 8) begin
          u_memory.release_all();
          gathering = 0;
          round_port = (round_port + 1) % 4;
        end else if (gathering && cycle > round_start + 2000) begin
          fail($sformatf("%s: the eight walks of port %0d did not all reach their table reads", what, round_port));
        end else if (!gathering && cycle >= accept_window_open && cycle < last_miss
                     && departed_in(miss_group + round_port) == sent[round_port]) begin
          /* verilator unroll_disable */
          for (int n = 0; n < 8; n++) begin
            key = key_outside_sets(round_port, FILL_MISS_FUNCTION + n % 3, hit_sets[round_port]);
            u_memory.hold('1, table_address(key));
            send_miss(key, miss_group + round_port);
            misses.push_back(key);
            sent[round_port]++;
          end
          gathering = 1;
          round_start = cycle;
        end
      end else if (cycle >= accept_window_open && cycle < last_miss) begin
        /* verilator unroll_disable */
        for (int port = 0; port < 4; port++) begin
          if (sent[port] - departed_in(miss_group + port) < 8 && $urandom_range(31) == 0) begin
            key = key_outside_sets(port, FILL_MISS_FUNCTION + $urandom_range(2), hit_sets[port]);
            send_miss(key, miss_group + port);
            misses.push_back(key);
            sent[port]++;
          end
        end
      end
      @(posedge core_clk);
    end
    u_memory.release_all();

    wait_group(hit_group, 3000, what);
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      if (sent[port] != 0) begin
        wait_group(miss_group + port, 3000, what);
        if (group_last_departure[miss_group + port] >= accept_window_close) begin
          fail($sformatf("%s: a missed header of port %0d left in cycle %0d, after the window closed in cycle %0d",
                         what, port, group_last_departure[miss_group + port], accept_window_close));
        end
      end
    end

    // each fill takes its own slot and the empty one behind it, and the replay of the header waiting
    // for it one more. P0 may hold one header across either end of the window, so one is allowed each way
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      expected[port] = FILL_WINDOW_CYCLES - 3 * sent[port];
      $display("%s: port %0d headers_per_kcycle %0d fills %0d replays %0d expected %0d longest_stall %0d", what, port,
               window_accepts[port] * 1000 / FILL_WINDOW_CYCLES, sent[port], sent[port],
               expected[port] * 1000 / FILL_WINDOW_CYCLES, window_longest_stall[port]);
    end
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      if (window_accepts[port] + 1 < expected[port]) begin
        fail($sformatf("%s: port %0d accepted %0d headers in %0d cycles with %0d fills and %0d replays, fewer than the %0d that two slots a fill and one a replay leave",
                       what, port, window_accepts[port], FILL_WINDOW_CYCLES, sent[port], sent[port], expected[port] - 1));
      end
      if (window_accepts[port] > expected[port] + 1) begin
        fail($sformatf("%s: port %0d accepted %0d headers in %0d cycles with %0d fills and %0d replays, more than the %0d that two slots a fill and one a replay leave, so a fill or a replay took fewer slots",
                       what, port, window_accepts[port], FILL_WINDOW_CYCLES, sent[port], sent[port], expected[port] + 1));
      end
    end
    /* verilator unroll_disable */
    foreach (misses[k]) begin
      expect_walks(misses[k], 1, what);
    end
  endtask

  task automatic fills_throughput();
    logic [29:0] key;
    logic [29:0] hits [4][$];
    logic [29:0] hit_keys [$];
    logic [63:0] hit_sets [4];

    phase("fills: R3, throughput with fills in the window, eight walks of one port released together, port by port");
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      hit_sets[port] = '0;
      /* verilator unroll_disable */
      for (int function_number = FILL_HIT_FUNCTION; function_number < FILL_MISS_FUNCTION + 3; function_number++) begin
        setup_function(port, function_number);
      end
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        key = key_outside_sets(port, FILL_HIT_FUNCTION, hit_sets[port]);
        hit_sets[port][context_set(key)] = 1'b1;
        define_key(key, random_entry());
        hits[port].push_back(key);
        hit_keys.push_back(key);
      end
    end
    warm(hit_keys, 150);
    u_memory.latency_min = 2;
    u_memory.latency_max = 2;
    u_memory.arready_pct = 100;
    fills_in_window(hits, hit_sets, 1'b1, 151, 160, "R3 bunched fills");

    phase("fills: R3, throughput with fills in the window, a lighter mix of misses with random walk times");
    u_memory.latency_min = 4;
    u_memory.latency_max = 20;
    u_memory.arready_pct = 80;
    fills_in_window(hits, hit_sets, 1'b0, 152, 164, "R3 light fills");
    /* verilator unroll_disable */
    foreach (hit_keys[k]) begin
      expect_walks(hit_keys[k], 1, "R3 fills in the window, hit keys");
    end
  endtask

  // invalidations of the keys in each context set of port 0
  task automatic context_sets_invalidated(int group);
    logic [29:0] keys [64][$];
    logic [29:0] key;
    int          set;
    longint      hit_cycles;
    longint      latency;
    longint      slowest;

    phase("fills: every context set of port 0 filled with five keys in turn, which are then invalidated and must be walked again");
    setup_function(0, 9);
    /* verilator unroll_disable */
    for (int n = 0; n < 64 * 5;) begin
      key = new_key(0, 9);
      set = int'(context_set(key));
      if (keys[set].size() < 5 && !(key inside {keys[set]})) begin
        keys[set].push_back(key);
        define_key(key, make_entry(ACTION_UPSTREAM, 2'd0, new_domain(), 4'b1111, 3'd0));
        n++;
      end
    end

    /* verilator unroll_disable */
    for (set = 0; set < 64; set++) begin
      /* verilator unroll_disable */
      foreach (keys[set][k]) begin
        send_key(keys[set][k], KIND_READ, group);
        wait_group(group, 2000, "context sets, filling");
      end

      // five keys cannot all be held by a set of at most four ways, so a read of one of the first four
      // must take longer than the hit latency; if none does, the bench's copy of the set hash is wrong
      hit_latency(keys[set][4], group + 8 * set + 1, hit_cycles);
      slowest = 0;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        hit_latency(keys[set][k], group + 8 * set + 2 + k, latency);
        if (latency > slowest) begin
          slowest = latency;
        end
      end
      if (slowest <= hit_cycles) begin
        fail($sformatf("context sets: five keys of set %0d all hit at %0d cycles, so they do not share a set", set,
                       hit_cycles));
      end

      // one PASID invalidation a key in even sets, one global invalidation in odd ones
      /* verilator unroll_disable */
      foreach (keys[set][k]) begin
        renew_entry(keys[set][k]);
        if (set % 2 == 0) begin
          invalidate(INV_PASID, 0, 9, keys[set][k][19:0], 3000, "context sets, PASID invalidation");
        end
      end
      if (set % 2 == 1) begin
        invalidate(INV_GLOBAL, 0, 0, 20'd0, 3000, "context sets, global invalidation");
      end

      /* verilator unroll_disable */
      foreach (keys[set][k]) begin
        send_key(keys[set][k], KIND_READ, group + 6);
      end
      wait_group(group + 6, 3000, "context sets, after the invalidations");
      /* verilator unroll_disable */
      foreach (keys[set][k]) begin
        expect_walks(keys[set][k], 2, $sformatf("context set %0d, after the invalidations", set));
      end
    end
  endtask

  task automatic test_fills();
    logic [29:0] held;
    logic [29:0] key;
    logic [29:0] keys [$];
    logic [29:0] crowd [$];
    logic [29:0] bystander [$];
    int unsigned walks_before;
    int unsigned count [$];
    watchdog_cycles = 200000;
    all_ready(100);
    u_memory.latency_min = 4;
    u_memory.latency_max = 20;

    phase("fills: R2, invalidation of a key whose fill is held in its slot");
    setup_function(0, 3);
    held = new_key(0, 3);
    key = new_key(0, 3);
    define_key(held, random_entry());
    define_key(key, random_entry());
    u_memory.hold('1, table_address(held));
    send_key(held, KIND_POSTED, 40);
    wait_walks(held, 1, 2000, "R2 held fill");
    send_key(key, KIND_POSTED, 40);
    wait_walks(key, 1, 2000, "R2 held fill");
    while (u_memory.outstanding > 1) begin
      @(posedge core_clk);
    end
    wait_cycles(50);
    if (pending_in(40) != 2) begin
      fail("R2 held fill: a posted write passed the parked one");
    end
    renew_entry(key);
    invalidate(INV_PASID, 0, 3, key[19:0], 3000, "R2 held fill");
    u_memory.release_all();
    wait_group(40, 5000, "R2 held fill");
    expect_walks(key, 2, "R2 held fill");

    phase("fills: R2, invalidation of a key with its walk in flight");
    setup_function(0, 4);
    held = new_key(0, 4);
    key = new_key(0, 4);
    define_key(held, random_entry());
    define_key(key, random_entry());
    u_memory.hold('1, table_address(held));
    u_memory.hold('1, table_address(key));
    send_key(held, KIND_POSTED, 41);
    send_key(key, KIND_POSTED, 41);
    wait_walks(held, 1, 2000, "R2 walk in flight");
    wait_walks(key, 1, 2000, "R2 walk in flight");
    renew_entry(key);
    invalidate(INV_PASID, 0, 4, key[19:0], 3000, "R2 walk in flight");
    u_memory.release_match(table_address(key));
    wait_walks(key, 2, 3000, "R2 walk in flight, walk again");
    wait_cycles(100);
    u_memory.release_all();
    wait_group(41, 5000, "R2 walk in flight");
    expect_walks(key, 2, "R2 walk in flight");

    phase("fills: R2, invalidation of a key with hits held behind out_ready low");
    setup_function(3, 7);
    key = new_key(3, 7);
    held = new_key(3, 7);
    define_key(key, random_entry());
    define_key(held, random_entry());
    keys.delete();
    keys.push_back(key);
    keys.push_back(held);
    warm(keys, 42);
    ready_pct[3] = 0;
    wait_cycles(4);
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      send_key(key, KIND_READ, 43);
      send_key(held, KIND_READ, 43);
    end
    wait_cycles(50);
    renew_entry(key);
    invalidate_start(INV_PASID, 3, 7, key[19:0]);
    wait_cycles(300);
    if (inv_completed == inv_started) begin
      fail("R2 out_ready low: the invalidation completed while headers looked up before it were still held");
    end
    register_check(REG_STATUS, 32'h1, 32'h1, "R2 out_ready low: invalidation under way");
    ready_pct[3] = 100;
    invalidate_wait(3000, "R2 out_ready low");
    wait_group(43, 3000, "R2 out_ready low");
    send_key(key, KIND_READ, 44);
    wait_group(44, 3000, "R2 out_ready low");
    expect_walks(key, 2, "R2 out_ready low");
    expect_walks(held, 1, "R2 out_ready low");

    phase("fills: R2, an invalidation waits for a replayed header held at the north port");
    setup_function(2, 12);
    key = new_key(2, 12);
    define_key(key, random_entry());
    u_memory.hold('1, table_address(key));
    send_key(key, KIND_READ, 105);
    wait_walks(key, 1, 2000, "R2 replay held north");
    ready_pct[2] = 0;
    wait_cycles(4);
    u_memory.release_all();
    wait_cycles(60);
    renew_entry(key);
    invalidate_start(INV_PASID, 2, 12, key[19:0]);
    wait_cycles(50);
    if (inv_completed == inv_started || pending_in(105) != 1) begin
      fail("R2 replay held north: the invalidation completed while the replayed read waited at the north port");
    end
    ready_pct[2] = 100;
    invalidate_wait(3000, "R2 replay held north");
    wait_group(105, 3000, "R2 replay held north");
    send_key(key, KIND_READ, 106);
    wait_group(106, 3000, "R2 replay held north, after");
    expect_walks(key, 2, "R2 replay held north");

    phase("fills: R2, a fill with the old entry and the invalidation of its key back to back, with a read parked on the key");
    setup_function(0, 15);
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    /* verilator unroll_disable */
    for (int offset = 0; offset <= 8; offset++) begin
      key = new_key(0, 15);
      define_key(key, random_entry());
      u_memory.hold('1, table_address(key));
      send_key(key, KIND_READ, 107);
      wait_walks(key, 1, 2000, "R2 fill then invalidation");
      renew_entry(key);
      // north ready stays low, so a read that took the old fill behind the invalidation would
      // still be waiting when the invalidation completes
      ready_pct[0] = 0;
      u_memory.release_all();
      wait_cycles(offset);
      invalidate_start(INV_PASID, 0, 15, key[19:0]);
      wait_cycles(40);
      ready_pct[0] = 100;
      invalidate_wait(3000, "R2 fill then invalidation");
      wait_group(107, 3000, "R2 fill then invalidation");
    end
    u_memory.latency_min = 4;
    u_memory.latency_max = 20;

    phase("fills: R3, fills followed back to back by headers of the same set, the fill's key and the victim's");
    setup_function(0, 2);
    u_memory.latency_max = 12;
    /* verilator unroll_disable */
    for (int n = 0; n < 300; n++) begin
      crowd.push_back(new_key(0, 2));
      define_key(crowd[n], random_entry());
    end
    warm(crowd, 45);
    walks_before = u_memory.table_reads;
    /* verilator unroll_disable */
    for (int n = 0; n < 2400;) begin
      logic [29:0] pick;
      int          repeats;
      pick = crowd[$urandom_range(299)];
      repeats = ($urandom_range(3) == 0) ? $urandom_range(4, 2) : 1;
      /* verilator unroll_disable */
      for (int r = 0; r < repeats; r++) begin
        send_traffic(pick, 46);
        n++;
      end
    end
    wait_group(46, 40000, "R3");
    $display("R3: %0d walks during the stream of second-level hits", u_memory.table_reads - walks_before);
    if (u_memory.table_reads - walks_before > 30) begin
      fail($sformatf("R3: %0d walks for keys that the second-level cache holds", u_memory.table_reads - walks_before));
    end

    phase("fills: S1, misses of a function while the second-level cache sweeps it");
    /* verilator unroll_disable */
    foreach (crowd[k]) begin
      renew_entry(crowd[k]);
    end
    invalidate_start(INV_FUNCTION, 0, 2, 20'd0);
    /* verilator unroll_disable */
    for (int n = 0; n < 80; n++) begin
      send_key(crowd[$urandom_range(299)], KIND_READ, 108);
    end
    invalidate_wait(5000, "S1 sweep");
    wait_group(108, 5000, "S1 sweep");
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++) begin
      send_key(crowd[$urandom_range(299)], KIND_READ, 109);
    end
    wait_group(109, 5000, "S1 sweep, after");

    phase("fills: R5, fill and invalidation of one key back to back, then a header that must miss");
    setup_function(1, 8);
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    /* verilator unroll_disable */
    for (int offset = -4; offset <= 14; offset++) begin
      logic [1:0] kind;
      kind = (offset % 3 == 2) ? INV_FUNCTION : INV_PASID;
      key = new_key(1, 8);
      define_key(key, random_entry());
      u_memory.hold('1, table_address(key));
      send_key(key, KIND_READ, 47);
      wait_walks(key, 1, 2000, "R5");
      renew_entry(key);
      if (offset < 0) begin
        invalidate_start(kind, 1, 8, key[19:0]);
        wait_cycles(-offset);
        u_memory.release_all();
      end else begin
        u_memory.release_all();
        wait_cycles(offset);
        invalidate_start(kind, 1, 8, key[19:0]);
      end
      invalidate_wait(3000, "R5");
      send_key(key, KIND_READ, 48);
      send_key(key, KIND_POSTED, 48);
      wait_drained(3000, "R5");
    end
    phase("fills: R5 with a backlog, an invalidation right behind eight queued fills");
    keys.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      keys.push_back(new_key(1, 8));
      define_key(keys[n], random_entry());
    end
    warm(keys, 55);
    /* verilator unroll_disable */
    for (int round = 0; round < 16; round++) begin
      crowd.delete();
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        crowd.push_back(new_key(1, 8));
        define_key(crowd[n], random_entry());
        u_memory.hold('1, table_address(crowd[n]));
        send_key(crowd[n], KIND_READ, 56);
      end
      /* verilator unroll_disable */
      foreach (crowd[k]) begin
        wait_walks(crowd[k], 1, 3000, "R5 backlog");
      end
      /* verilator unroll_disable */
      foreach (crowd[k]) begin
        renew_entry(crowd[k]);
      end
      /* verilator unroll_disable */
      for (int n = 0; n < 40; n++) begin
        send_traffic(keys[$urandom_range(3)], 57);
      end
      u_memory.release_all();
      wait_cycles(round);
      if (round % 2 == 0) begin
        invalidate(INV_GLOBAL, 0, 0, 20'd0, 3000, "R5 backlog");
      end else begin
        invalidate(INV_PASID, 1, 8, crowd[7 - round / 2][19:0], 3000, "R5 backlog");
      end
      wait_drained(3000, "R5 backlog");
      /* verilator unroll_disable */
      foreach (crowd[k]) begin
        send_key(crowd[k], KIND_READ, 58);
      end
      wait_drained(3000, "R5 backlog, after the invalidation");
    end
    u_memory.latency_min = 4;
    u_memory.latency_max = 20;

    phase("fills: S4, invalidations while a read is parked waiting for its fill");
    setup_function(2, 10);
    key = new_key(2, 10);
    define_key(key, random_entry());
    u_memory.hold('1, table_address(key));
    send_key(key, KIND_READ, 49);
    wait_walks(key, 1, 2000, "parked read");
    invalidate(INV_PASID, 2, 10, key[19:0], 3000, "parked read, PASID invalidation");
    invalidate(INV_FUNCTION, 2, 10, 20'd0, 5000, "parked read, function invalidation");
    invalidate(INV_GLOBAL, 0, 0, 20'd0, 5000, "parked read, global invalidation");
    if (pending_in(49) != 1) begin
      fail("parked read: it left before its walk returned");
    end
    u_memory.release_all();
    wait_group(49, 3000, "parked read");
    expect_walks(key, 2, "parked read");

    phase("fills: S1, function invalidation while a walk of that function holds the old entry");
    setup_function(3, 11);
    setup_function(3, 12);
    setup_function(2, 11);
    keys.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      keys.push_back(new_key(3, 11));
      define_key(keys[n], random_entry());
    end
    bystander.push_back(new_key(3, 12));
    bystander.push_back(new_key(2, 11));
    /* verilator unroll_disable */
    foreach (bystander[k]) begin
      define_key(bystander[k], random_entry());
    end
    warm(keys, 50);
    warm(bystander, 50);
    held = new_key(3, 11);
    define_key(held, random_entry());
    u_memory.hold('1, table_address(held));
    send_key(held, KIND_READ, 51);
    wait_walks(held, 1, 2000, "function invalidation");
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      renew_entry(keys[k]);
    end
    renew_entry(held);
    invalidate(INV_FUNCTION, 3, 11, 20'd0, 5000, "function invalidation");
    u_memory.release_all();
    wait_group(51, 3000, "function invalidation");
    keys.push_back(held);
    warm(keys, 52);
    warm(bystander, 52);
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      expect_walks(keys[k], 2, "function invalidation");
    end
    /* verilator unroll_disable */
    foreach (bystander[k]) begin
      expect_walks(bystander[k], 1, "function invalidation, other function and port");
    end

    phase("fills: an invalidation of kind none, and a global invalidation");
    renew_entry(bystander[0]);
    invalidate(INV_NONE, 3, 12, bystander[0][19:0], 3000, "kind none");
    warm(bystander, 53);
    expect_walks(bystander[0], 1, "kind none");
    /* verilator unroll_disable */
    foreach (bystander[k]) begin
      renew_entry(bystander[k]);
    end
    invalidate(INV_GLOBAL, 1, 3, 20'd5, 5000, "global");
    warm(bystander, 54);
    warm(keys, 54);
    /* verilator unroll_disable */
    foreach (bystander[k]) begin
      expect_walks(bystander[k], 2, "global");
    end
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      expect_walks(keys[k], 3, "global");
    end

    second_level_sweep(1'b0, 120, "fills");
    second_level_victims(140, "fills");
    fills_throughput();
    context_sets_invalidated(1000);
  endtask

  // walk faults, error responses, functions above 31, reserved kinds, permissions and windows
  task automatic test_faults();
    logic [29:0] faulty [$];
    logic [29:0] key;
    logic [29:0] held;
    logic [29:0] keys [$];
    logic [47:0] address;
    logic [63:0] word;
    logic [31:0] value;
    int unsigned reads_before;
    int unsigned expected_faults;
    watchdog_cycles = 150000;
    all_ready(100);
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;

    phase("faults: every walk fault, one header at a time");
    setup_function(0, 1);
    /* verilator unroll_disable */
    for (int n = 0; n < 10; n++) begin
      key = key_of(0, 8'd1, {10'(n + 1), 10'($urandom)});
      define_key(key, random_entry());
      faulty.push_back(key);
    end
    // directory entry not present, reserved bits 12:1, reserved bits 63:48
    address = directory_address(faulty[0]);
    write_word(address, memory_word(address) & ~64'd1);
    address = directory_address(faulty[1]);
    write_word(address, memory_word(address) | 64'h80);
    address = directory_address(faulty[2]);
    write_word(address, memory_word(address) | 64'h0080_0000_0000_0000);
    // policy entry not present, reserved bits 63:32, reserved action
    set_entry(faulty[3], entry_of(faulty[3]) & ~64'd1);
    set_entry(faulty[4], entry_of(faulty[4]) | 64'h0000_0100_0000_0000);
    set_entry(faulty[5], entry_of(faulty[5]) | 64'h6);
    // error responses on either read
    u_memory.error_resp[directory_address(faulty[6])] = 2'b10;
    u_memory.error_resp[directory_address(faulty[7])] = 2'b01;
    u_memory.error_resp[table_address(faulty[8])] = 2'b11;
    u_memory.error_resp[table_address(faulty[9])] = 2'b10;
    // directory pointer not present
    register_write(16'h0800 + 16'(13 * 8), {$urandom & ~32'd1});
    register_write(16'h0804 + 16'(13 * 8), $urandom);
    faulty.push_back(key_of(0, 8'd13, 20'($urandom)));
    note_change();
    expected_faults = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      foreach (faulty[k]) begin
        send_key(faulty[k], (round == 0) ? KIND_READ : KIND_POSTED, 60);
        wait_group(60, 3000, "walk faults");
        expected_faults++;
        if (walk_result(faulty[k]) !== FAULT_RESULT) begin
          fail("bench: a fault key does not fault");
        end
      end
    end
    register_check(REG_FAULTS, 32'(expected_faults), 32'h0000_ffff, "faulted walk count");
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      send_key(faulty[6], traffic_kind(), 61);
    end
    wait_group(61, 3000, "walk faults, joined");
    register_read(REG_FAULTS, value);
    if (value[15:0] <= 16'(expected_faults) || value[15:0] > 16'(expected_faults + 4)) begin
      fail($sformatf("faulted walk count %0d after four headers of one key, was %0d", value[15:0], expected_faults));
    end
    register_write(REG_FAULTS, 32'h7fff_ffff);
    register_check(REG_FAULTS, value, 32'hffff_ffff, "fault count after a write without bit 31");
    register_write(REG_FAULTS, 32'h8000_0000);
    register_check(REG_FAULTS, 32'd0, 32'hffff_ffff, "fault count after clearing");

    phase("faults: functions above 31 and reserved kinds pass a parked posted write");
    setup_function(1, 3);
    held = new_key(1, 3);
    key = new_key(1, 3);
    define_key(held, random_entry());
    define_key(key, random_entry());
    keys.delete();
    keys.push_back(key);
    warm(keys, 62);
    u_memory.hold('1, table_address(held));
    send_key(held, KIND_POSTED, 63);
    wait_walks(held, 1, 2000, "unsupported");
    reads_before = u_memory.directory_reads + u_memory.table_reads;
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++) begin
      logic [7:0] function_number;
      int         pick;
      pick = $urandom_range(3);
      function_number = pick == 0 ? 8'd35 : pick == 1 ? 8'd32 : pick == 2 ? 8'($urandom_range(255, 33)) : 8'd255;
      send(1, make_header(2'($urandom), function_number, 1'($urandom), key[19:0], 1'($urandom), 1'($urandom),
                          {$urandom, $urandom}), 64);
      send(1, make_header(KIND_RESERVED, 8'd3, 1'b1, ($urandom_range(1) != 0) ? key[19:0] : 20'($urandom),
                          1'($urandom), 1'($urandom), {$urandom, $urandom}), 64);
      send(n % 4, make_header(KIND_RESERVED, 8'($urandom), 1'($urandom), 20'($urandom), 1'($urandom), 1'($urandom),
                              {$urandom, $urandom}), 64);
    end
    wait_group(64, 3000, "unsupported headers beside a parked write");
    if (u_memory.directory_reads + u_memory.table_reads != reads_before) begin
      fail("unsupported headers started walks");
    end
    send_key(key, KIND_READ, 63);
    wait_cycles(100);
    if (pending_in(63) != 2) begin
      fail("a read passed a parked posted write of its function");
    end
    u_memory.release_all();
    wait_group(63, 3000, "unsupported");

    phase("faults: permissions, blocked policy and the eight peer windows");
    setup_function(2, 6);
    /* verilator unroll_disable */
    for (int window = 0; window < 7; window++) begin
      set_window(2, window, {20'(window), 32'h0010_0000}, {20'(window), 32'h0010_00ff});
    end
    set_window(2, 7, {20'h7, 32'h0020_0000}, {20'h7, 32'h001f_ffff});
    keys.delete();
    /* verilator unroll_disable */
    for (int window = 0; window < 8; window++) begin
      keys.push_back(new_key(2, 6));
      define_key(keys[keys.size() - 1], make_entry(ACTION_PEER, 2'($urandom), new_domain(), 4'b1111, 3'(window)));
      keys.push_back(new_key(2, 6));
      define_key(keys[keys.size() - 1], make_entry(ACTION_UPSTREAM, 2'($urandom), new_domain(), 4'b1111, 3'(window)));
    end
    /* verilator unroll_disable */
    for (int permissions = 0; permissions < 16; permissions++) begin
      keys.push_back(new_key(2, 6));
      define_key(keys[keys.size() - 1], make_entry(ACTION_PEER, 2'($urandom), new_domain(), 4'(permissions),
                                                   3'($urandom_range(6))));
    end
    keys.push_back(new_key(2, 6));
    define_key(keys[keys.size() - 1], make_entry(ACTION_BLOCK, 2'($urandom), new_domain(), 4'b1111, 3'd0));
    keys.push_back(key_of(2, 8'd6, 20'd0));
    define_key(keys[keys.size() - 1], make_entry(ACTION_PEER, 2'($urandom), new_domain(), 4'b1111, 3'd1));
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      logic [2:0]  window;
      logic [51:0] page;
      window = entry_of(keys[k])[31:29];
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        /* verilator unroll_disable */
        for (int flags = 0; flags < 4; flags++) begin
          /* verilator unroll_disable */
          for (int place = 0; place < 5; place++) begin
            case (place)
              0: page = window_base[2][window];
              1: page = window_limit[2][window];
              2: page = window_base[2][window] - 52'd1;
              3: page = window_limit[2][window] + 52'd1;
              default: page = {20'(window), 32'h0010_0000} + 52'($urandom_range(300));
            endcase
            if (place < 2 || flags == 0) begin
              send(2, make_header(2'(kind), 8'd6, keys[k][19:0] != 20'd0 || ($urandom_range(1) != 0),
                                  keys[k][19:0] == 20'd0 && ($urandom_range(1) != 0) ? 20'($urandom) : keys[k][19:0],
                                  flags[1], flags[0], {page, 12'($urandom)}), 65);
            end
          end
        end
      end
    end
    wait_group(65, 20000, "permissions and windows");
  endtask

  // the register port: every register kind, unmapped addresses, partition registers
  task automatic test_registers();
    logic [15:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] written [32];
    logic [29:0] key;
    logic [29:0] keys [$];
    watchdog_cycles = 150000;
    all_ready(100);

    phase("registers: core registers");
    register_check(REG_ID, ID_VALUE, '1, "identification");
    register_check(16'h0003, ID_VALUE, '1, "identification, byte address bits 1:0 ignored");
    register_check(REG_STATUS, 32'd0, 32'h0000_0f01, "status after reset");
    register_check(REG_FAULTS, 32'd0, 32'h0000_ffff, "fault count after reset");
    register_write(REG_ID, $urandom);
    register_check(REG_ID, ID_VALUE, '1, "identification after a write");
    register_write(REG_STATUS, $urandom);
    register_check(REG_STATUS, 32'd0, 32'h0000_0f01, "status after a write");

    phase("registers: directory-pointer table");
    /* verilator unroll_disable */
    for (int n = 0; n < 12; n++) begin
      register_write(16'h0800 + 16'((116 + n) * 8), $urandom);
      register_write(16'h0804 + 16'((116 + n) * 8), $urandom);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 12; n++) begin
      register_check(16'h0800 + 16'((116 + n) * 8), pointer_low[116 + n], '1, "directory pointer, bits 31:0");
      register_check(16'h0806 + 16'((116 + n) * 8), pointer_high[116 + n], '1, "directory pointer, bits 63:32");
    end
    register_write(16'h0800, $urandom);
    register_write(16'h0804, $urandom);
    register_write(16'h0bf8, $urandom);
    register_write(16'h0bfc, $urandom);
    register_check(16'h0801, pointer_low[0], '1, "directory pointer 0");
    register_check(16'h0804, pointer_high[0], '1, "directory pointer 0");
    register_check(16'h0bf8, pointer_low[127], '1, "directory pointer 127");
    register_check(16'h0bfd, pointer_high[127], '1, "directory pointer 127");

    phase("registers: unmapped addresses read 0 and ignore writes");
    unmapped = '{16'h000c, 16'h0010, 16'h0100, 16'h07fc, 16'h0c00, 16'h0ffc, 16'h2000, 16'h4000, 16'h8000, 16'hfffc,
                 16'h1084, 16'h1088, 16'h10fc, 16'h1100, 16'h1200, 16'h13fc, 16'h17fc, 16'h1bfc, 16'h1ffc, 16'h1884};
    /* verilator unroll_disable */
    foreach (unmapped[k]) begin
      register_check(unmapped[k], 32'd0, '1, "unmapped, before a write");
      register_write(unmapped[k], $urandom | 32'h8000_0001);
      register_check(unmapped[k], 32'd0, '1, "unmapped, after a write");
    end
    register_check(REG_ID, ID_VALUE, '1, "identification after unmapped writes");
    register_check(16'h0800, pointer_low[0], '1, "directory pointer 0 after unmapped writes");

    phase("registers: partition registers through the top");
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int word = 0; word < 32; word++) begin
        logic [31:0] reset_value;
        case (word % 4)
          0: reset_value = 32'hffff_ffff;
          1: reset_value = 32'h000f_ffff;
          default: reset_value = 32'h0;
        endcase
        register_check(partition_address(port, word), reset_value, '1, $sformatf("partition %0d word %0d after reset", port, word));
      end
      register_check(partition_address(port, PARTITION_STATUS_WORD), 32'd0, '1, "partition status after reset");
      /* verilator unroll_disable */
      for (int word = 0; word < 32; word++) begin
        written[word] = $urandom;
        register_write(partition_address(port, word), written[word]);
      end
      register_write(partition_address(port, PARTITION_STATUS_WORD), $urandom);
      /* verilator unroll_disable */
      for (int word = 0; word < 32; word++) begin
        register_check(partition_address(port, word), (word % 2 == 1) ? {12'd0, written[word][19:0]} : written[word], '1,
                       $sformatf("partition %0d word %0d", port, word));
      end
      register_check(partition_address(port, PARTITION_STATUS_WORD), 32'd0, '1, "partition status after a write");
    end

    phase("registers: windows written through the top steer traffic");
    all_ready(100);
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      setup_function(port, 9);
      /* verilator unroll_disable */
      for (int window = 0; window < 8; window++) begin
        set_window(port, window, {20'(port), 32'h0300_0000 + 32'(window * 32'h1000)},
                   {20'(port), 32'h0300_0000 + 32'(window * 32'h1000 + 32'h7ff)});
      end
      /* verilator unroll_disable */
      for (int window = 0; window < 8; window++) begin
        keys.push_back(new_key(port, 9));
        define_key(keys[keys.size() - 1], make_entry(ACTION_PEER, 2'($urandom), new_domain(), 4'b1111, 3'(window)));
      end
    end
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) begin
        send(int'(keys[k][29:28]), make_header(traffic_kind(), keys[k][27:20], 1'b1, keys[k][19:0], 1'b0, 1'b0,
                                                n < 3 ? address_in(int'(keys[k][29:28]), $urandom_range(7))
                                                      : {$urandom, $urandom}), 70);
      end
    end
    wait_group(70, 5000, "windows");

    phase("registers: wide windows, pages on both sides of each 13-bit piece of base and limit");
    /* verilator unroll_disable */
    for (int piece = 0; piece < 4; piece++) begin
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        /* verilator unroll_disable */
        for (int window = 0; window < 8; window++) begin
          logic [51:0] base;
          logic [51:0] limit;
          logic [51:0] page;
          logic [12:0] low;
          logic [12:0] high;
          logic [63:0] above;
          logic [63:0] below;
          // base and limit share every piece above this one and differ in this one
          base = {$urandom, $urandom};
          limit = {$urandom, $urandom};
          low = 13'($urandom_range(8000, 2));
          high = low + 13'($urandom_range(100, 2));
          above = ~((64'd1 << (13 * (piece + 1))) - 64'd1);
          below = (64'd1 << (13 * piece)) - 64'd1;
          limit = (limit & ~above[51:0]) | (base & above[51:0]);
          base[13 * piece +: 13] = low;
          limit[13 * piece +: 13] = high;
          set_window(port, window, base, limit);
          /* verilator unroll_disable */
          for (int place = 0; place < 10; place++) begin
            page = base;
            case (place)
              0: page = base;
              1: page = limit;
              2: page = base - 52'd1;
              3: page = limit + 52'd1;
              4: page[13 * piece +: 13] = low + 13'd1;
              5: page[13 * piece +: 13] = high - 13'd1;
              6: page[13 * piece +: 13] = low - 13'd1;
              7: page[13 * piece +: 13] = high + 13'd1;
              8: page = limit - 52'($urandom_range(3));
              default: page = base + 52'($urandom_range(3));
            endcase
            if (place >= 4 && place < 8) begin
              page = (page & ~below[51:0]) | (52'({$urandom, $urandom}) & below[51:0]);
            end
            send(port, make_header(KIND_READ, 8'd9, 1'b1, keys[port * 8 + window][19:0], 1'b0, 1'b0,
                                   {page, 12'($urandom)}), 112);
          end
        end
      end
      wait_group(112, 5000, "wide windows");
    end

    phase("registers: status while walks are held and while an invalidation waits");
    keys.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      keys.push_back(new_key(0, 9));
      define_key(keys[n], random_entry());
    end
    u_memory.hold(48'hffff_ffff_e000, directory_base(0, 9));
    /* verilator unroll_disable */
    foreach (keys[k]) begin
      send_key(keys[k], KIND_READ, 71);
    end
    wait_cycles(200);
    register_check(REG_STATUS, 32'h0000_0300, 32'h0000_0f01, "three walks under way");
    expect_partition_status(0, 3, 3, "three parked reads");
    u_memory.release_all();
    wait_group(71, 3000, "held walks");
    register_check(REG_STATUS, 32'd0, 32'h0000_0f01, "status idle");
    expect_partition_status(0, 0, 0, "partition idle");
    ready_pct[2] = 0;
    wait_cycles(4);
    key = keys[0];
    key[29:28] = 2'd2;
    define_key(key, random_entry());
    send_key(key, KIND_READ, 72);
    wait_walks(key, 1, 2000, "status, invalidation");
    wait_cycles(100);
    invalidate_start(INV_PASID, 2, 9, key[19:0]);
    wait_cycles(100);
    register_check(REG_STATUS, 32'h1, 32'h0000_0f01, "invalidation under way");
    ready_pct[2] = 100;
    invalidate_wait(3000, "status, invalidation");
    wait_group(72, 3000, "status, invalidation");
    register_check(REG_STATUS, 32'd0, 32'h0000_0f01, "status idle");
  endtask

  // core reset alone and management reset alone, each in mid-traffic, and an access right after
  logic [31:0] background_result;
  bit          background_done = 0;

  task automatic background_access(bit write, logic [15:0] address, logic [31:0] data);
    background_done = 0;
    fork
      begin
        logic [31:0] value;
        register_access(write, address, data, value);
        background_result = value;
        background_done = 1;
      end
    join_none
  endtask

  task automatic wait_request();
    while (!reg_req) begin
      @(posedge mgmt_clk);
    end
  endtask

  // a core reset in mid-traffic; every entry in memory changes while it is held, so that a policy cached
  // before the reset can never pass after it
  task automatic core_reset_in_traffic(int held_cycles);
    #(core_half_ns / 2);
    core_rst_n = 1'b0;
    clear_queues();
    wait_cycles(14);
    foreach (allowed[key]) begin
      renew_entry(key);
    end
    wait_cycles(held_cycles);
    #(core_half_ns / 3);
    core_rst_n = 1'b1;
  endtask

  // a management reset during a register read, then a read of another register in the first cycle after it
  task automatic management_reset_in_read(int after_request, int held_cycles);
    background_access(1'b0, REG_ID, 32'd0);
    wait_request();
    repeat (after_request) @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b0;
    repeat (held_cycles) @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b1;
    /* verilator unroll_disable */
    for (int index = 0; index < 128; index++) begin
      if (pointer_low_written[index]) begin
        register_check(16'h0800 + 16'(index * 8), pointer_low[index], '1, "read in the first cycle after management reset");
        break;
      end
    end
  endtask

  // a core_rst_n pulse of a length in core cycles, asserted and released between edges; the offset is
  // the fraction of a cycle from the caller's edge to the fall
  task automatic core_reset_pulse(real cycles, real offset = 0.3);
    #(2.0 * offset * core_half_ns);
    core_rst_n = 1'b0;
    #(2.0 * cycles * core_half_ns);
    core_rst_n = 1'b1;
  endtask

  // the walk number of a key's directory read, once its beat has been taken
  task automatic wait_directory_beat(logic [29:0] key, output logic [2:0] id);
    bit issued;
    issued = 0;
    /* verilator unroll_disable */
    for (int k = 0; !(issued && axi_rvalid && axi_rready && axi_rid == id); k++) begin
      if (k > 1000) begin
        fail($sformatf("the directory read of key %h was not answered", key));
      end
      if (!issued && axi_arvalid && axi_arready && axi_araddr == directory_address(key)) begin
        issued = 1;
        id = axi_arid;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_resets();
    logic [29:0] warm_keys [$];
    logic [29:0] cold_keys [$];
    logic [29:0] held [$];
    logic [29:0] key;
    logic [31:0] value;
    int unsigned rises;
    int unsigned taken;
    logic [63:0] entry;
    logic [29:0] fresh [$];
    logic [2:0]  id;
    real         widths [3] = '{0.4, 1.3, 2.6};
    int unsigned reads_before;
    real         offsets [4] = '{0.05, 0.3, 0.58, 0.85};
    real         pulses [6] = '{0.2, 0.6, 1.4, 2.7, 4.4, 12.0};
    int          completion_edges [6] = '{0, 1, 2, 3, 4, 7};
    longint      latency;
    longint      fall_edge;
    watchdog_cycles = 150000;
    all_ready(70);
    u_memory.latency_min = 20;
    u_memory.latency_max = 200;

    phase("resets: R6, core reset alone in mid-traffic with walks outstanding");
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      setup_function(port, 4);
      setup_function(port, 18);
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) begin
        warm_keys.push_back(new_key(port, 4));
        entry = random_entry();
        entry[31:29] = ($urandom_range(1) != 0) ? 3'd1 : 3'd6;
        define_key(warm_keys[warm_keys.size() - 1], entry);
      end
      /* verilator unroll_disable */
      for (int n = 0; n < 6; n++) begin
        cold_keys.push_back(new_key(port, 18));
        define_key(cold_keys[cold_keys.size() - 1], random_entry());
      end
    end
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      set_window(port, 1, {20'(port), 32'h0050_0000}, {20'(port), 32'h0050_0fff});
      set_window(port, 6, {20'(port + 4), 32'h0000_0000}, {20'(port + 4), 32'h0000_00ff});
    end
    warm(warm_keys, 80);
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      held.push_back(cold_keys[n * 6]);
      u_memory.hold('1, table_address(held[n]));
    end
    /* verilator unroll_disable */
    foreach (held[k]) begin
      send_key(held[k], KIND_READ, 81);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 1200; n++) begin
      send_traffic(($urandom_range(2) == 0) ? cold_keys[$urandom_range(23)] : warm_keys[$urandom_range(15)], 81);
    end
    /* verilator unroll_disable */
    for (int k = 0; !(u_memory.held_count() == 4 && u_memory.outstanding >= 5); k++) begin
      if (k > 5000 || pending.size() + send_queue[0].size() < 100) begin
        fail($sformatf("R6: only %0d reads outstanding while traffic lasted", u_memory.outstanding));
      end
      @(posedge core_clk);
    end
    #(core_half_ns / 2);
    core_rst_n = 1'b0;
    clear_queues();
    wait_cycles(14);
    // stale beats, and any entry cached before the reset, would now carry a wrong policy
    /* verilator unroll_disable */
    foreach (allowed[entry_key]) begin
      renew_entry(entry_key);
    end
    u_memory.release_all();
    invalidate_start(INV_PASID, 1, 18, cold_keys[7][19:0]);
    send_key(held[0], KIND_READ, 82);
    send_key(held[1], KIND_POSTED, 82);
    send_key(held[2], KIND_READ, 82);
    send_key(held[3], KIND_ATOMIC, 82);
    wait_cycles(20);
    #(core_half_ns / 3);
    core_rst_n = 1'b1;
    invalidate_wait(3000, "R6, invalidation offered in reset");
    wait_drained(5000, "R6, access in the first cycle after reset");
    /* verilator unroll_disable */
    foreach (held[k]) begin
      expect_walks(held[k], 2, "R6");
    end
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      foreach (warm_keys[k]) begin
        send(int'(warm_keys[k][29:28]), make_header(traffic_kind(), warm_keys[k][27:20], 1'b1, warm_keys[k][19:0], 1'b0,
                                                     1'b0, address_in(int'(warm_keys[k][29:28]), ($urandom_range(1) != 0) ? 1 : 6)), 82);
      end
    end
    wait_drained(5000, "R6, windows and cached entries after reset");
    register_check(REG_FAULTS, 32'd0, 32'h0000_ffff, "fault count after core reset");
    register_check(partition_address(1, 0), 32'hffff_ffff, '1, "window base after core reset");
    register_check(partition_address(1, 2), 32'h0, '1, "window limit after core reset");
    register_check(16'h0800 + 16'((32 + 4) * 8), pointer_low[32 + 4], '1, "directory pointer kept through core reset");
    register_check(16'h0804 + 16'((96 + 18) * 8), pointer_high[96 + 18], '1, "directory pointer kept through core reset");

    phase("resets: read data with no walk waiting is taken and dropped");
    /* verilator unroll_disable */
    for (int id = 0; id < 8; id++) begin
      taken = u_memory.stray_taken;
      u_memory.inject_stray(3'(id), {16'd0, TABLE_REGION[47:32], 16'($urandom), 16'h0001});
      /* verilator unroll_disable */
      for (int k = 0; u_memory.stray_taken == taken; k++) begin
        if (k > 200) begin
          fail($sformatf("a read beat with ID %0d and no walk was not taken", id));
        end
        @(posedge core_clk);
      end
    end
    /* verilator unroll_disable */
    for (int n = 4; n < 6; n++) begin
      send_key(cold_keys[6 + n], KIND_READ, 83);
      send_key(cold_keys[12 + n], KIND_POSTED, 83);
    end
    wait_drained(5000, "after read data with no walk");

    phase("resets: S5, core reset alone during a register read");
    /* verilator unroll_disable */
    for (int delay = 1; delay <= 9; delay += 4) begin
      rises = ack_rises;
      background_access(1'b0, 16'h0800 + 16'((64 + 18) * 8), 32'd0);
      wait_request();
      wait_cycles(delay);
      #(core_half_ns / 2);
      core_rst_n = 1'b0;
      wait_cycles(30);
      #(core_half_ns / 3);
      core_rst_n = 1'b1;
      while (!background_done) begin
        @(posedge core_clk);
      end
      if (background_result !== pointer_low[64 + 18] || ack_rises != rises + 1) begin
        fail($sformatf("register read across a core reset gave %h with %0d acknowledges, expected %h once",
                       background_result, ack_rises - rises, pointer_low[64 + 18]));
      end
    end

    phase("resets: S5, management reset alone during a register write to a peer window");
    all_ready(80);
    /* verilator unroll_disable */
    for (int n = 0; n < 300; n++) begin
      key = warm_keys[$urandom_range(15)];
      if (key[29:28] != 2'd2) begin
        send_traffic(key, 84);
      end
    end
    value = $urandom;
    rises = ack_rises;
    background_access(1'b1, partition_address(2, 12), value);
    wait_request();
    repeat (3) @(posedge mgmt_clk);
    if (reg_ack) begin
      $display("note: the write was acknowledged before the management reset");
    end
    #1;
    mgmt_rst_n = 1'b0;
    repeat (6) @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b1;
    window_base[2][3][31:0] = value;
    register_check(partition_address(2, 12), value, '1, "read in the first cycle after management reset");

    phase("resets: S5, management reset alone while reg_ack is high, then a read of another register");
    reg_hold = 1;
    background_access(1'b0, REG_ID, 32'd0);
    while (!reg_ack) begin
      @(posedge mgmt_clk);
    end
    repeat (2) @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b0;
    repeat (6) @(posedge mgmt_clk);
    reg_hold = 0;
    #1;
    mgmt_rst_n = 1'b1;
    register_check(16'h0800 + 16'((32 + 18) * 8), pointer_low[32 + 18], '1, "read after a management reset with reg_ack high");

    phase("resets: S5, management reset alone during a read, then a read of another register");
    background_access(1'b0, REG_ID, 32'd0);
    wait_request();
    repeat (2) @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b1;
    register_check(16'h0800 + 16'((64 + 18) * 8), pointer_low[64 + 18], '1, "read after a management reset during a read");
    register_check(REG_ID, ID_VALUE, '1, "identification after a management reset");
    wait_drained(5000, "traffic through management resets");

    // walks for functions whose pointer is not present end at the pointer table, so a stream of them
    // keeps the table's port busy and a register read of the table waits its turn
    phase("resets: S5, management reset around a directory-pointer read behind walks that fault at the pointer");
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      register_write(16'h0800 + 16'((port * 32 + 30) * 8), 32'd0);
      register_write(16'h0804 + 16'((port * 32 + 30) * 8), 32'd0);
    end
    all_ready(100);
    /* verilator unroll_disable */
    for (int delay = 0; delay < 12; delay++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 60; n++) begin
        /* verilator unroll_disable */
        for (int port = 0; port < 4; port++) begin
          send_key(new_key(port, 30), KIND_READ, 85);
        end
      end
      wait_cycles(40);
      background_access(1'b0, 16'h0800 + 16'((32 + 18) * 8), 32'd0);
      wait_request();
      wait_cycles(delay);
      #1;
      mgmt_rst_n = 1'b0;
      @(posedge mgmt_clk);
      #1;
      mgmt_rst_n = 1'b1;
      if ($urandom_range(1) != 0) begin
        register_check(REG_ID, ID_VALUE, '1, "identification after a management reset during a pointer read");
      end else begin
        register_check(16'h0800 + 16'((96 + 18) * 8), pointer_low[96 + 18], '1,
                       "pointer read after a management reset during a pointer read");
      end
    end
    wait_group(85, 20000, "walks that fault at the pointer");

    // eight new keys on each port take every slot at once, so 32 walks that fault at the pointer start on
    // consecutive cycles and keep the table's port from a register read for about as long; the read falls
    // inside that run and the management reset in its first cycles, so the next request arrives while the
    // core side still waits for the table
    phase("resets: S5, management reset during a directory-pointer read that 32 walks starting back to back hold up");
    /* verilator unroll_disable */
    for (int lead = 0; lead < 16; lead++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        /* verilator unroll_disable */
        for (int port = 0; port < 4; port++) begin
          send_key(new_key(port, 30), KIND_READ, 86);
        end
      end
      wait_cycles(lead);
      background_access(1'b0, 16'h0800 + 16'((32 + 18) * 8), 32'd0);
      wait_request();
      @(posedge mgmt_clk);
      #1;
      mgmt_rst_n = 1'b0;
      @(posedge mgmt_clk);
      #1;
      mgmt_rst_n = 1'b1;
      if (lead % 2 == 0) begin
        register_check(REG_ID, ID_VALUE, '1, "identification after a management reset during a held pointer read");
      end else begin
        register_check(16'h0804 + 16'((96 + 18) * 8), pointer_high[96 + 18], '1,
                       "pointer read after a management reset during a held pointer read");
      end
      wait_group(86, 5000, "walks that fault at the pointer, back to back");
    end

    second_level_sweep(1'b1, 130, "resets");

    // a table read that the walker issued after the memory side was reset would be answered ahead of the
    // new walk of its number and taken as that walk's directory entry, which faults
    phase("resets: R6, core reset pulses shorter than the reset tree just after a directory read returns or with a read address waiting on arready, then new walks on every read ID");
    u_memory.latency_min = 4;
    u_memory.latency_max = 12;
    u_memory.arready_pct = 100;
    u_memory.ready_from_reset = 1;
    u_memory.queue_by_id = 1;
    all_ready(100);

    // nine keys a trial, the first walked across the reset; the low PASID byte keeps them apart
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      setup_function(port, 11);
    end
    fresh.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < 18 * 9; n++) begin
      fresh.push_back(key_of(n % 4, 8'd11, {12'($urandom), 8'(n)}));
      define_key(fresh[n], make_entry(ACTION_UPSTREAM, 2'd0, new_domain(), 4'b1111, 3'd0));
    end

    /* verilator unroll_disable */
    for (int trial = 0; trial < 18; trial++) begin
      key = fresh[trial * 9];
      u_memory.hold('1, table_address(key));
      if (trial < 15) begin
        send_key(key, KIND_READ, 140);
        wait_directory_beat(key, id);
        wait_cycles(trial / 3);
        core_reset_pulse(widths[trial % 3]);
      end else begin
        u_memory.arready_pct = 0;
        u_memory.ready_from_reset = 0;
        send_key(key, KIND_READ, 140);
        /* verilator unroll_disable */
        for (int k = 0; !(axi_arvalid && !axi_arready && axi_araddr == directory_address(key)); k++) begin
          if (k > 1000) begin
            fail("R6: the directory read was never offered");
          end
          @(posedge core_clk);
        end
        core_reset_pulse(widths[trial % 3]);
        u_memory.arready_pct = 100;
        u_memory.ready_from_reset = 1;
      end

      // the root ports take nothing until the core domain has left reset, so the new keys go in after that
      wait_cycles(WALKER_RESET_EDGES + 1);
      reads_before = u_memory.directory_reads;
      /* verilator unroll_disable */
      for (int n = 1; n < 9; n++) begin
        send_key(fresh[trial * 9 + n], KIND_READ, 141);
      end

      // any read left from before the reset is answered only once every new walk has read its directory
      /* verilator unroll_disable */
      for (int k = 0; u_memory.directory_reads < reads_before + 8; k++) begin
        if (k > 1000) begin
          fail($sformatf("R6: %0d of 8 new walks read their directory entry", u_memory.directory_reads - reads_before));
        end
        @(posedge core_clk);
      end
      u_memory.release_all();
      wait_drained(3000, "R6, new walks after a short core reset");
      if (u_memory.reused_ids != 0 || u_memory.unnamed_reads != 0) begin
        fail($sformatf("R6: %0d reads reused a walk number still outstanding and %0d table reads followed no directory read, after a short core reset",
                       u_memory.reused_ids, u_memory.unnamed_reads));
      end
      /* verilator unroll_disable */
      for (int n = 1; n < 9; n++) begin
        expect_walks(fresh[trial * 9 + n], 1, "R6, new walk after a short core reset");
      end
    end
    u_memory.ready_from_reset = 0;
    u_memory.queue_by_id = 0;

    phase("resets: R6, core reset pulses at four phases of core_clk and six widths while every root port streams hits");
    all_ready(100);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 24; trial++) begin
      warm(warm_keys, 150);
      /* verilator unroll_disable */
      for (int n = 0; n < 48; n++) begin
        /* verilator unroll_disable */
        for (int port = 0; port < 4; port++) begin
          send_traffic(warm_keys[port * 4 + $urandom_range(3)], 151);
        end
      end
      wait_cycles($urandom_range(20, 8));
      core_reset_pulse(pulses[trial % 6], offsets[trial / 6]);
      if (offers_at_fall != 4) begin
        fail($sformatf("R6: only %0d root ports offered a header as core_rst_n fell", offers_at_fall));
      end

      // the header each port offered at the fall waits through the reset and must leave
      wait_drained(3000, "R6, headers offered through a core reset");
    end

    // each trial times the completion from a quiet global invalidation just before it, in edges after the
    // fall; until the tree's reset acts, the unit can still finish at any of the first four
    phase("resets: R6, core reset pulses at four phases of core_clk and widths of 0.2 to 12 cycles as a global invalidation completes");
    /* verilator unroll_disable */
    for (int trial = 0; trial < 24; trial++) begin
      // the first invalidation after a reset takes a few cycles longer, so the calibration waits
      wait_cycles(40);
      invalidate(INV_GLOBAL, trial % 4, trial, 20'd0, 2000, "R6, global invalidation before a core reset");
      latency = inv_done_cycle - inv_offer_cycle;
      invalidate_start(INV_GLOBAL, trial % 4, trial, 20'd0);
      while (!inv_valid) begin
        @(posedge core_clk);
      end
      fall_edge = inv_offer_cycle + latency - longint'(completion_edges[trial % 6]);
      if (fall_edge < cycle) begin
        fail($sformatf("R6: a global invalidation takes only %0d cycles, too few to place a core reset ahead of it", latency));
      end
      while (cycle < fall_edge) begin
        @(posedge core_clk);
      end
      core_reset_pulse(pulses[(trial + trial / 6) % 6], offsets[trial / 6]);
      invalidate_wait(3000, "R6, global invalidation offered through a core reset");
      if (completion_edges[trial % 6] == 0 && inv_done_cycle != fall_edge) begin
        fail($sformatf("R6: the global invalidation completed at cycle %0d, its calibration gave %0d", inv_done_cycle,
                       fall_edge));
      end
    end
    warm(warm_keys, 152);
  endtask

  // outside the specified clocks: after the resets run, the core clock at an eighth of its rate, half
  // the management clock's
  task automatic test_slow_core();
    test_resets();

    // with the core clock at half the management clock's rate, the request that a short management reset
    // drops can still be on its way into the core side when the management side leaves reset and reads busy
    phase("slow_core: S5, management reset during a directory-pointer read, core clock at 125 MHz");
    core_half_ns = 8.0 * core_half_ns;
    wait_cycles(2);
    /* verilator unroll_disable */
    for (int delay = 0; delay < 40; delay++) begin
      background_access(1'b0, 16'h0800 + 16'((32 + 18) * 8), 32'd0);
      wait_request();
      repeat (delay) @(posedge mgmt_clk);
      #1;
      mgmt_rst_n = 1'b0;
      @(posedge mgmt_clk);
      #1;
      mgmt_rst_n = 1'b1;
      if (delay % 2 == 0) begin
        register_check(REG_ID, ID_VALUE, '1, "identification after a management reset during a pointer read at 125 MHz");
      end else begin
        register_check(16'h0804 + 16'((96 + 18) * 8), pointer_high[96 + 18], '1,
                       "pointer read after a management reset during a pointer read at 125 MHz");
      end
    end
    core_half_ns = core_half_ns / 8.0;
    wait_cycles(2);
  endtask

  // random mixed traffic, invalidations, memory changes, faults and backpressure
  task automatic test_random();
    logic [29:0] keys [4][$];
    logic [29:0] key;
    int          functions [4][4];
    int unsigned outstanding_holds;
    logic [31:0] value;
    watchdog_cycles = 200000;
    phase($sformatf("random: seed %0d", seed));
    u_memory.latency_min = 2;
    u_memory.latency_max = 120;
    u_memory.arready_pct = 70;
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int f = 0; f < 4; f++) begin
        functions[port][f] = f * 8 + $urandom_range(7);
        setup_function(port, functions[port][f]);
        /* verilator unroll_disable */
        for (int n = 0; n < 10; n++) begin
          key = new_key(port, functions[port][f]);
          if ($urandom_range(9) == 0) begin
            key[19:0] = 20'd0;
          end
          define_key(key, random_entry());
          keys[port].push_back(key);
        end
      end
      /* verilator unroll_disable */
      for (int window = 0; window < 8; window++) begin
        if ($urandom_range(1) != 0) begin
          logic [51:0] base;
          base = {20'($urandom_range(3)), $urandom};
          set_window(port, window, base, base + 52'($urandom_range(4096)));
        end
      end
    end
    /* verilator unroll_disable */
    for (int step = 0; step < 150; step++) begin
      int pick;
      /* verilator unroll_disable */
      for (int port = 0; port < 4; port++) begin
        pick = $urandom_range(9);
        ready_pct[port] = pick < 5 ? 100 : pick < 8 ? 60 : 15;
        gap_pct[port] = $urandom_range(3) == 0 ? 30 : 0;
        if (send_queue[port].size() < 48) begin
          /* verilator unroll_disable */
          for (int n = 0; n < 40; n++) begin
            key = keys[port][$urandom_range(keys[port].size() - 1)];
            pick = $urandom_range(99);
            if (pick < 4) begin
              send(port, make_header(2'($urandom), 8'($urandom_range(255, 32)), 1'($urandom), 20'($urandom),
                                     1'($urandom), 1'($urandom), {$urandom, $urandom}), 90);
            end else if (pick < 7) begin
              send(port, make_header(KIND_RESERVED, key[27:20], 1'b1, key[19:0], 1'b0, 1'b0, {$urandom, $urandom}), 90);
            end else if (pick < 12) begin
              send(port, make_header(traffic_kind(), key[27:20], 1'b0, ($urandom_range(1) != 0) ? 20'd0 : 20'($urandom),
                                     1'($urandom), 1'($urandom), traffic_address(port)), 90);
            end else begin
              send_traffic(key, 90);
            end
          end
        end
      end
      pick = $urandom_range(99);
      key = keys[$urandom_range(3)][$urandom_range(39)];
      if (pick < 10) begin
        renew_entry(key);
        case ($urandom_range(4))
          0: invalidate(INV_FUNCTION, int'(key[29:28]), int'(key[27:20]), 20'($urandom), 20000, "random function");
          1: invalidate(INV_GLOBAL, $urandom_range(3), $urandom_range(255), 20'($urandom), 20000, "random global");
          2: invalidate(INV_NONE, int'(key[29:28]), int'(key[27:20]), key[19:0], 20000, "random none");
          default: invalidate(INV_PASID, int'(key[29:28]), int'(key[27:20]), key[19:0], 20000, "random PASID");
        endcase
      end else if (pick < 14) begin
        set_entry(key, random_entry());
      end else if (pick < 16) begin
        set_entry(key, entry_of(key) | 64'h6);
      end else if (pick < 18) begin
        u_memory.error_resp[table_address(key)] = 2'($urandom_range(3, 1));
        note_change();
      end else if (pick < 21) begin
        u_memory.hold('1, table_address(key));
        outstanding_holds++;
      end else if (pick < 24 && outstanding_holds != 0) begin
        u_memory.release_all();
        outstanding_holds = 0;
      end else if (pick < 27) begin
        register_read(REG_STATUS, value);
        if (value[11:8] > 4'd8 || value[31:12] != 20'd0 || value[7:1] != 7'd0) begin
          fail($sformatf("status %h: more than eight walks or reserved bits set", value));
        end
        register_read(partition_address($urandom_range(3), PARTITION_STATUS_WORD), value);
        if (value[5:0] > 6'd32 || value[31:16] != 16'd0) begin
          fail($sformatf("partition status %h: more than 32 parked entries", value));
        end
      end
      if (step == 70) begin
        phase("random: core reset alone in mid-traffic");
        core_reset_in_traffic($urandom_range(40, 5));
      end
      if (step == 110) begin
        phase("random: management reset alone during a read");
        management_reset_in_read($urandom_range(3), $urandom_range(6, 1));
      end
      wait_cycles($urandom_range(150, 50));
    end
    u_memory.release_all();
    all_ready(100);
    wait_drained(60000, "random");
  endtask

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_half_ns = period_ns / 2.0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    domain_next = 20'($urandom);
    watchdog_cycles = 100000;
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = 1'b0;
      in_hdr[port] = '0;
      out_ready[port] = 1'b0;
      ready_pct[port] = 100;
      gap_pct[port] = 0;
      for (int window = 0; window < 8; window++) begin
        window_base[port][window] = '1;
        window_limit[port][window] = '0;
        traffic_base[port][window] = '1;
        traffic_limit[port][window] = '0;
      end
    end
    inv_valid = 1'b0;
    inv_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("PHASE reset: %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    #(20.0 * period_ns + 0.3);
    mgmt_rst_n = 1'b1;
    #(5.0 * period_ns);
    core_rst_n = 1'b1;
    wait_cycles(20);
    if (!(test_name inside {"workload", "misses", "order", "queue", "fills", "faults", "registers", "resets", "random",
                            "slow_core"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    started = 1;
  end

  task automatic finish_run();
    wait_drained(20000, "end of run");
    wait_cycles(20);
    if (!finished) begin
      finished = 1;
      $display("run %s finished at cycle %0d, headers out of ports 0 to 3: %0d %0d %0d %0d", test_name, cycle,
               departed_count[0], departed_count[1], departed_count[2], departed_count[3]);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // one process a run, so that each compiles on its own
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "misses") begin
      test_misses();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      test_order();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "queue") begin
      test_queue();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fills") begin
      test_fills();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "faults") begin
      test_faults();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slow_core") begin
      test_slow_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
