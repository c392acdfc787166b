module pfu_walk_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arvalid,
  output logic        arready,
  input  logic [47:0] araddr,
  input  logic [2:0]  arid,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,

  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [2:0]  rid,
  output logic [1:0]  rresp,
  output logic        rlast
);

  // contents and injected faults, written directly by the test
  logic [63:0] words [logic [47:0]];
  logic [1:0]  error_resp [logic [47:0]];

  // read timing, set by the test
  int unsigned latency_min = 4;
  int unsigned latency_max = 40;
  int unsigned arready_pct = 80;

  // arready from the first edge after reset, and reads of one walk number queued and answered in order,
  // with a reused walk number or a table read that no directory answer named counted instead of failing
  bit          ready_from_reset = 0;
  bit          queue_by_id = 0;

  // held reads: a read whose address matches (address & mask) == match waits until released
  logic [47:0] hold_mask [$];
  logic [47:0] hold_match [$];

  // counters the test reads
  int unsigned directory_reads = 0;
  int unsigned table_reads = 0;
  int unsigned reads_by_address [logic [47:0]];
  int unsigned outstanding = 0;
  int unsigned stray_taken = 0;
  int unsigned reused_ids = 0;
  int unsigned unnamed_reads = 0;

  // one outstanding read a walk number
  bit          busy [8] = '{default: 0};
  logic [47:0] read_address [8];
  logic [63:0] read_data [8];
  logic [1:0]  read_resp [8];
  longint      ready_cycle [8];

  // reads queued behind the outstanding one of their walk number
  logic [47:0] queued_address [8][$];
  logic [63:0] queued_data [8][$];
  logic [1:0]  queued_resp [8][$];

  // last directory answer a walk number, for the table read that follows it
  bit          directory_answered [8] = '{default: 0};
  logic [63:0] directory_data [8];

  longint      cycle = 0;
  bit          verbose;
  bit          stray_pending = 0;
  bit          bus_is_stray = 0;
  logic [2:0]  stray_id;
  logic [63:0] stray_data;
  bit          ar_was_stalled = 0;
  logic [47:0] ar_last_addr;
  logic [2:0]  ar_last_id;
  logic        address_ready;

  // core_rst_n resets this side too, so nothing is ready while it is low
  assign arready = address_ready && rst_n;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  function automatic bit is_held(logic [47:0] address);
    for (int k = 0; k < hold_mask.size(); k++) begin
      if ((address & hold_mask[k]) == hold_match[k]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL axi: %s (cycle %0d)", text, cycle);
    $finish;
  endfunction

  task automatic hold(logic [47:0] mask, logic [47:0] match);
    hold_mask.push_back(mask);
    hold_match.push_back(match);
  endtask

  task automatic release_all();
    hold_mask.delete();
    hold_match.delete();
  endtask

  task automatic release_match(logic [47:0] match);
    for (int k = hold_match.size() - 1; k >= 0; k--) begin
      if (hold_match[k] == match) begin
        hold_mask.delete(k);
        hold_match.delete(k);
      end
    end
  endtask

  task automatic inject_stray(logic [2:0] id, logic [63:0] data);
    stray_pending = 1;
    stray_id = id;
    stray_data = data;
  endtask

  function automatic int unsigned held_count();
    int unsigned count;
    count = 0;
    for (int k = 0; k < 8; k++) begin
      if (busy[k] && is_held(read_address[k])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [63:0] word_at(logic [47:0] address);
    if (words.exists(address)) begin
      return words[address];
    end
    return 64'd0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the address channel goes first, so that a walk number is never reused in the cycle its beat is taken;
  // data is captured at the handshake, so that a later change of memory is not seen. The reset is
  // asserted asynchronously, so a pulse between two edges still drops every read held.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_ready <= ready_from_reset;
      ar_was_stalled <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        busy[k] = 0;
        directory_answered[k] = 0;
        queued_address[k].delete();
        queued_data[k].delete();
        queued_resp[k].delete();
      end
      outstanding = 0;
    end else begin
      if (ar_was_stalled) begin
        if (!arvalid || araddr != ar_last_addr || arid != ar_last_id) begin
          fail("read address changed or withdrawn before arready");
        end
      end
      if (arvalid) begin
        if (arlen != 8'd0 || arsize != 3'd3 || arburst != 2'b01) begin
          fail($sformatf("arlen %0d arsize %0d arburst %0d", arlen, arsize, arburst));
        end
        if (araddr[2:0] != 3'd0) begin
          fail($sformatf("unaligned araddr %h", araddr));
        end
      end
      if (arvalid && arready) begin
        if (verbose) begin
          $display("axi ar id %0d addr %h data %h (cycle %0d)", arid, araddr, word_at(araddr), cycle);
        end
        if (busy[arid] && queue_by_id) begin
          reused_ids++;
        end else if (busy[arid]) begin
          fail($sformatf("arid %0d reused while its read is outstanding", arid));
        end
        if (directory_answered[arid] && araddr[47:13] == directory_data[arid][47:13]) begin
          table_reads++;
        end else if (araddr[47:32] == 16'h0001) begin
          directory_reads++;
        end else if (queue_by_id) begin
          unnamed_reads++;
        end else begin
          fail($sformatf("araddr %h is neither a directory entry nor the table named by walk %0d", araddr, arid));
        end
        directory_answered[arid] = 0;
        if (reads_by_address.exists(araddr)) begin
          reads_by_address[araddr]++;
        end else begin
          reads_by_address[araddr] = 1;
        end
        outstanding++;
        if (busy[arid]) begin
          queued_address[arid].push_back(araddr);
          queued_data[arid].push_back(word_at(araddr));
          queued_resp[arid].push_back(error_resp.exists(araddr) ? error_resp[araddr] : 2'b00);
        end else begin
          busy[arid] = 1;
          read_address[arid] = araddr;
          read_data[arid] = word_at(araddr);
          read_resp[arid] = error_resp.exists(araddr) ? error_resp[araddr] : 2'b00;
          ready_cycle[arid] = cycle + longint'(latency_min + $urandom_range(latency_max - latency_min));
        end
      end
      ar_was_stalled <= arvalid && !arready;
      ar_last_addr <= araddr;
      ar_last_id <= arid;
      address_ready <= ($urandom_range(99) < arready_pct);
    end

    // data channel: any ready read, in any order, held until taken
    if (!rst_n) begin
      rvalid <= 1'b0;
      stray_pending = 0;
    end else if (!(rvalid && !rready)) begin
      int choices [$];
      choices.delete();
      if (rvalid && rready) begin
        if (verbose) begin
          $display("axi r id %0d data %h resp %0d (cycle %0d)", rid, rdata, rresp, cycle);
        end
        if (bus_is_stray) begin
          stray_taken++;
        end else begin
          outstanding--;
          if (read_address[rid][47:32] == 16'h0001) begin
            directory_answered[rid] = 1;
            directory_data[rid] = rdata;
          end
          if (queued_address[rid].size() != 0) begin
            read_address[rid] = queued_address[rid].pop_front();
            read_data[rid] = queued_data[rid].pop_front();
            read_resp[rid] = queued_resp[rid].pop_front();
            ready_cycle[rid] = cycle + longint'(latency_min + $urandom_range(latency_max - latency_min));
          end else begin
            busy[rid] = 0;
          end
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (busy[k] && is_held(read_address[k])) begin
          ready_cycle[k] = cycle + longint'(latency_min);
        end else if (busy[k] && ready_cycle[k] <= cycle) begin
          choices.push_back(k);
        end
      end
      if (stray_pending) begin
        rvalid <= 1'b1;
        rid <= stray_id;
        rdata <= stray_data;
        rresp <= 2'b00;
        rlast <= 1'($urandom_range(1));
        bus_is_stray = 1;
        stray_pending = 0;
      end else if (choices.size() != 0) begin
        int pick;
        pick = choices[$urandom_range(choices.size() - 1)];
        rvalid <= 1'b1;
        rid <= 3'(pick);
        rresp <= read_resp[pick];
        rdata <= (read_resp[pick] == 2'b00) ? read_data[pick] : {$urandom, $urandom};
        rlast <= 1'($urandom_range(1));
        ready_cycle[pick] = 64'h7fff_ffff_ffff_ffff;
        bus_is_stray = 0;
      end else begin
        rvalid <= 1'b0;
      end
    end
  end

endmodule
