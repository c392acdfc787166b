module pfu_l2_cache
  import pfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // lookups from the miss arbiter
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [1:0]   lookup_port,
  input  logic [2:0]   lookup_slot,
  input  logic [7:0]   lookup_function,
  input  logic [19:0]  lookup_pasid,
  input  logic         lookup_hold,
  input  logic [3:0]   free_walks,

  // lookup outcome at the compare stage
  output logic         result_valid,
  output logic         result_hit,
  output logic [29:0]  result_key,
  output logic [2:0]   result_slot,

  // fills from hits, and the port that the next one goes to
  output logic         next_fill_valid,
  output logic [1:0]   next_fill_port,
  output logic         fill_valid,
  output logic [1:0]   fill_port,
  output logic [2:0]   fill_slot,
  output logic [31:0]  fill_entry,

  // installs from the walker
  input  logic         install_valid,
  input  logic [2:0]   install_walk,
  input  logic [29:0]  install_key,
  input  logic [31:0]  install_entry,
  output logic         install_ready,
  output logic         install_done,
  output logic [2:0]   install_done_walk,

  // clears for an invalidation, fields held until clear_done
  input  logic         clear_start,
  input  logic [1:0]   clear_kind,
  input  logic [29:0]  clear_key,
  output logic         clear_done,
  output logic         idle
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // key = port 2, function 8, pasid 20; a tag word adds valid at bit 30 and a spare at 31
  function automatic logic [7:0] set_index(input logic [29:0] key);
    return key[7:0] ^ key[15:8] ^ {key[19:16], 4'b0000} ^ {1'b0, key[24:20], key[29:28]};
  endfunction

  // tag port, issue stage
  logic         issue_valid;
  logic [1:0]   issue_op;
  logic [7:0]   issue_set;
  logic [29:0]  issue_key;
  logic [2:0]   issue_slot;
  logic [2:0]   issue_walk;
  logic [31:0]  issue_entry;
  logic [1:0]   issue_way;
  logic         issue_install;
  logic [127:0] issue_row;

  // tag port, compare stage
  logic         compare_valid;
  logic [1:0]   compare_op;
  logic [7:0]   compare_set;
  logic [29:0]  compare_key;
  logic [2:0]   compare_slot;
  logic [2:0]   compare_walk;
  logic [31:0]  compare_entry;

  // entry read of the hit way, then the fill
  logic         entry_valid;
  logic [7:0]   entry_set;
  logic [1:0]   entry_way;
  logic [1:0]   entry_port;
  logic [2:0]   entry_slot;
  logic         fill_stage_valid;
  logic [1:0]   fill_stage_way;
  logic [1:0]   fill_stage_port;
  logic [2:0]   fill_stage_slot;

  // valid flops, four a set. A vector, because Yosys reads an array here as a memory with
  // 3,072 write ports, and sorting out their priority took most of the top's synthesis time
  logic [1023:0] valid_bits;
  logic [3:0]   compare_valid_bits;

  // replacement
  logic [1:0]   victim_way;

  // invalidation clears
  logic         clear_busy;
  logic         clear_sweep;
  logic         clear_reads_done;
  logic [7:0]   clear_set;
  logic         global_clear;

  // macros
  logic [127:0] tag_row;
  logic [63:0]  entry_read_data [4];

  // scheduler
  logic         compare_rmw;
  logic         issue_rmw;
  logic         clear_wanted;
  logic         clear_take;
  logic [7:0]   install_set;
  logic         install_take;
  logic [1:0]   lookups_in_flight;
  logic         lookup_take;
  logic [29:0]  lookup_key;

  // compare stage results
  logic [29:0]  tag_key [4];
  logic [3:0]   tag_live;
  logic [3:0]   key_match;
  logic         compare_hit;
  logic [1:0]   hit_way;
  logic [1:0]   free_way;
  logic         any_free;
  logic [1:0]   install_way;
  logic [127:0] install_row;
  logic [3:0]   clear_match;
  logic [127:0] clear_row;
  logic [3:0]   drop_ways;
  logic [3:0]   install_ways;

  assign compare_rmw = compare_valid && (compare_op == OP_INSTALL || compare_op == OP_CLEAR);
  assign issue_rmw = issue_valid && (issue_op == OP_INSTALL || issue_op == OP_CLEAR);

  // a read for a read-modify-write may not follow one of the same set, whose write is still to come
  assign clear_wanted = clear_busy && !clear_reads_done;
  assign clear_take = !compare_rmw && clear_wanted && !(issue_rmw && issue_set == clear_set);
  assign install_set = set_index(install_key);
  assign install_take = !compare_rmw && !clear_take && install_valid && !(issue_rmw && issue_set == install_set);
  assign install_ready = install_take;

  // each lookup in flight may still start a walk, so one free walk is kept for each
  assign lookups_in_flight = 2'(issue_valid && issue_op == OP_LOOKUP) + 2'(compare_valid && compare_op == OP_LOOKUP);
  assign lookup_ready = !compare_rmw && !clear_take && !install_take && !lookup_hold && (free_walks > 4'(lookups_in_flight));
  assign lookup_take = lookup_ready && lookup_valid;
  assign lookup_key = {lookup_port, lookup_function, lookup_pasid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_op <= OP_LOOKUP;
      issue_install <= 1'b0;
    end else begin
      issue_valid <= compare_rmw || clear_take || install_take || lookup_take;
      if (compare_rmw) begin
        issue_op <= OP_WRITE;
        issue_install <= compare_op == OP_INSTALL;
      end else if (clear_take) begin
        issue_op <= OP_CLEAR;
        issue_install <= 1'b0;
      end else if (install_take) begin
        issue_op <= OP_INSTALL;
        issue_install <= 1'b0;
      end else begin
        issue_op <= OP_LOOKUP;
        issue_install <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_rmw) begin
      issue_set <= compare_set;
      issue_walk <= compare_walk;
      issue_entry <= compare_entry;
      issue_way <= install_way;
      issue_row <= (compare_op == OP_INSTALL) ? install_row : clear_row;
    end else if (clear_take) begin
      issue_set <= clear_set;
      issue_key <= clear_key;
    end else if (install_take) begin
      issue_set <= install_set;
      issue_key <= install_key;
      issue_walk <= install_walk;
      issue_entry <= install_entry;
    end else if (lookup_take) begin
      issue_set <= set_index(lookup_key);
      issue_key <= lookup_key;
      issue_slot <= lookup_slot;
    end
  end

  // tags: 32 bits a way
  pfu_ram_256x128 u_tags (
    .clk        (clk),
    .enable     (issue_valid),
    .write      (issue_valid && issue_op == OP_WRITE),
    .address    (issue_set),
    .write_data (issue_row),
    .read_data  (tag_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_valid && issue_op != OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    compare_op <= issue_op;
    compare_set <= issue_set;
    compare_key <= issue_key;
    compare_slot <= issue_slot;
    compare_walk <= issue_walk;
    compare_entry <= issue_entry;
  end

  // compare. The compare stage's four valid bits are a register of their own, loaded with the value that
  // the issue stage's set will hold after this edge: the valid flops' own update rule below, applied to
  // issue_set. compare_valid_bits therefore always equals valid_bits[4 * compare_set +: 4] (asserted
  // below), one cycle as before, without the 256-way select behind compare_set on the compare path,
  // where the top's sign-off report put its worst setup paths
  logic [3:0] issue_valid_bits;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (global_clear) begin
        issue_valid_bits[way] = 1'b0;
      end else if (install_ways[way]) begin
        issue_valid_bits[way] = 1'b1;
      end else if (drop_ways[way] && compare_set == issue_set) begin
        issue_valid_bits[way] = 1'b0;
      end else begin
        issue_valid_bits[way] = valid_bits[4 * issue_set + way];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_bits <= 4'd0;
    end else begin
      compare_valid_bits <= issue_valid_bits;
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_key[way] = tag_row[32 * way +: 30];
      tag_live[way] = tag_row[32 * way + 30] && compare_valid_bits[way];
      key_match[way] = tag_live[way] && tag_key[way] == compare_key;
    end
  end

  assign compare_hit = |key_match;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (key_match[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // install way: the key's own way, else a free one, else the victim
  always_comb begin
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!tag_live[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign any_free = tag_live != 4'b1111;

  always_comb begin
    if (compare_hit) begin
      install_way = hit_way;
    end else if (any_free) begin
      install_way = free_way;
    end else begin
      install_way = victim_way;
    end
  end

  // a compare per way rather than a variable part-select on the left side, for the same
  // reading in every tool
  always_comb begin
    install_row = tag_row;
    for (int way = 0; way < 4; way++) begin
      if (install_way == 2'(way)) begin
        install_row[32 * way +: 32] = {2'b01, compare_key};
      end
    end
  end

  // clear matches look at the tag alone, so a way already dropped from the flops is cleared too
  always_comb begin
    clear_row = tag_row;
    for (int way = 0; way < 4; way++) begin
      if (clear_kind == INV_PASID) begin
        clear_match[way] = tag_key[way] == compare_key;
      end else begin
        clear_match[way] = tag_key[way][29:20] == compare_key[29:20];
      end
      if (clear_match[way]) begin
        clear_row[32 * way + 30] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_way <= 2'd0;
    end else if (compare_valid && compare_op == OP_INSTALL && !compare_hit && !any_free) begin
      victim_way <= victim_way + 2'd1;
    end
  end

  // a way being replaced or cleared leaves the flops at the compare stage, so that a lookup
  // that read the tag row before the write never hits on it; an install sets it with its write
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      drop_ways[way] = compare_valid && ((compare_op == OP_INSTALL && install_way == 2'(way)) || (compare_op == OP_CLEAR && clear_match[way]));
      install_ways[way] = issue_valid && issue_op == OP_WRITE && issue_install && issue_way == 2'(way);
    end
  end

  assign global_clear = clear_start && clear_kind == INV_GLOBAL;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        if (!rst_n || global_clear) begin
          valid_bits[4 * set + way] <= 1'b0;
        end else if (install_ways[way] && issue_set == 8'(set)) begin
          valid_bits[4 * set + way] <= 1'b1;
        end else if (drop_ways[way] && compare_set == 8'(set)) begin
          valid_bits[4 * set + way] <= 1'b0;
        end
      end
    end
  end

  // lookup outcome
  assign result_valid = compare_valid && compare_op == OP_LOOKUP;
  assign result_hit = compare_hit;
  assign result_key = compare_key;
  assign result_slot = compare_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      fill_stage_valid <= 1'b0;
    end else begin
      entry_valid <= result_valid && compare_hit;
      fill_stage_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_set <= compare_set;
    entry_way <= hit_way;
    entry_port <= compare_key[29:28];
    entry_slot <= compare_slot;
    fill_stage_way <= entry_way;
    fill_stage_port <= entry_port;
    fill_stage_slot <= entry_slot;
  end

  // the checks start once a reset has acted, because every register is arbitrary before it
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // entries: only the hit way's macro is enabled for a read; an install writes its way
  for (genvar way = 0; way < 4; way++) begin : g_entry
    logic entry_read;
    logic entry_write;

    assign entry_read = entry_valid && entry_way == 2'(way);
    assign entry_write = install_ways[way];

    pfu_ram_256x64 u_entries (
      .clk        (clk),
      .enable     (entry_read || entry_write),
      .write      (entry_write),
      .address    (entry_write ? issue_set : entry_set),
      .write_data ({32'd0, issue_entry}),
      .read_data  (entry_read_data[way])
    );

    // reads come two cycles after a lookup's tag read and writes two after an install's,
    // so the one tag port keeps them apart
    assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(entry_read && entry_write));
  end

  assign next_fill_valid = entry_valid;
  assign next_fill_port = entry_port;
  assign fill_valid = fill_stage_valid;
  assign fill_port = fill_stage_port;
  assign fill_slot = fill_stage_slot;
  assign fill_entry = entry_read_data[fill_stage_way][31:0];

  assign install_done = issue_valid && issue_op == OP_WRITE && issue_install;
  assign install_done_walk = issue_walk;

  // invalidation clears: one set for a pasid, a sweep of every set for a function, the flops alone for global
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_sweep <= 1'b0;
      clear_reads_done <= 1'b0;
      clear_set <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= clear_kind != INV_RESERVED;
      clear_sweep <= clear_kind == INV_FUNCTION;
      clear_reads_done <= clear_kind == INV_GLOBAL;
      clear_set <= (clear_kind == INV_PASID) ? set_index(clear_key) : 8'd0;
    end else if (clear_done) begin
      clear_busy <= 1'b0;
    end else if (clear_take) begin
      clear_set <= clear_set + 8'd1;
      clear_reads_done <= !clear_sweep || clear_set == 8'd255;
    end
  end

  assign clear_done = clear_busy && clear_reads_done && !issue_rmw && !compare_rmw;

  assign idle = !issue_valid && !compare_valid && !entry_valid && !fill_stage_valid;

  // the compare stage's valid bits are those of its set in the flops whenever the stage holds an
  // operation; without one, compare_set may be unknown in a four-state simulation after reset
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !compare_valid || compare_valid_bits == valid_bits[4 * compare_set +: 4]);

  // a clear starts only once the lookups ahead of it have left
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !clear_start || (idle && !clear_busy));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !lookup_take || !clear_busy);

endmodule
