module pfu_fill_queue (
  input  logic         clk,
  input  logic         rst_n,

  // fills from a second-level hit or from a walk, never both in one cycle
  input  logic         hit_valid,
  input  logic [2:0]   hit_slot,
  input  logic [31:0]  hit_entry,
  input  logic         walk_valid,
  input  logic [2:0]   walk_slot,
  input  logic [31:0]  walk_entry,
  input  logic         walk_fault,
  input  logic         walk_install,

  // an invalidation goes behind every fill queued before it
  input  logic         inv_push,
  output logic         inv_done,

  // partition east port
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [2:0]   fill_slot,
  output logic [63:0]  fill_entry,
  output logic         fill_fault,
  output logic         fill_install,
  output logic         inv_valid,
  input  logic         inv_ready
);

  // install, fault, entry bits 31:0 and slot; entry bits 63:32 of a good walk are zero
  logic [36:0] storage [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  stored;
  logic [3:0]  held;
  logic        push;
  logic [36:0] push_data;
  logic        fill_loaded;
  logic        fill_ready_held;
  logic        transfer;
  logic        load;
  logic [3:0]  held_next;
  logic        inv_pending;
  logic        inv_loaded;
  logic        inv_ready_held;
  logic [3:0]  inv_ahead;
  logic [3:0]  ahead_next;

  // fill_ready and inv_ready arrive late over the band and go straight into registers. a fill is
  // offered only while the registered fill_ready is high and never in the cycle after another one,
  // because the partition's fill_ready is then high unless it took a fill in the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_held <= 1'b0;
      inv_ready_held <= 1'b0;
    end else begin
      fill_ready_held <= fill_ready;
      inv_ready_held <= inv_ready;
    end
  end

  assign fill_valid = fill_loaded && fill_ready_held;
  assign transfer = fill_valid;

  assign push = hit_valid || walk_valid;
  assign push_data = hit_valid ? {1'b1, 1'b0, hit_entry, hit_slot} : {walk_install, walk_fault, walk_entry, walk_slot};
  assign held_next = held + 4'(push) - 4'(transfer);
  assign ahead_next = inv_ahead - 4'(transfer);

  // the output register loads only when empty, which keeps a cycle between two fills, and takes
  // only fills that are ahead of a pending invalidation
  assign load = !fill_loaded && stored != 4'd0 && !(inv_pending && inv_ahead == 4'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      held <= 4'd0;
      fill_loaded <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(load);
      stored <= stored + 4'(push) - 4'(load);
      held <= held_next;
      if (load) begin
        fill_loaded <= 1'b1;
      end else if (transfer) begin
        fill_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {fill_install, fill_fault, fill_entry[31:0], fill_slot} <= storage[read_pointer];
    end
  end

  assign fill_entry[63:32] = 32'd0;

  // the registered inv_ready withdraws the invalidation in the cycle after the partition's
  // inv_ready and completes it here a cycle later than the partition
  assign inv_valid = inv_loaded && !inv_ready_held;
  assign inv_done = inv_loaded && inv_ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      inv_loaded <= 1'b0;
      inv_ahead <= 4'd0;
    end else if (inv_push) begin
      inv_pending <= 1'b1;
      inv_loaded <= 1'b0;
      inv_ahead <= held_next;
    end else if (inv_done) begin
      inv_pending <= 1'b0;
      inv_loaded <= 1'b0;
    end else if (inv_pending) begin
      inv_ahead <= ahead_next;
      inv_loaded <= ahead_next == 4'd0;
    end
  end

  // the checks start once a reset has acted, because every register is arbitrary before it
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // a partition has eight slots and one fill for each miss, so eight entries never overflow
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(hit_valid && walk_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !push || stored != 4'd8 || load);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(fill_valid && inv_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !inv_push || !inv_pending);

endmodule
