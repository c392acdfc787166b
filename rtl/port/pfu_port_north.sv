module pfu_port_north #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // p4 register
  input  logic         s4_valid,
  input  logic         s4_token,
  input  logic [179:0] s4_hdr,

  // north port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [179:0] out_hdr,

  // completion
  output logic         pop_done,
  output logic         inv_ready
);

  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0][179:0] buffer;
  logic [DEPTH-1:0]        buffer_clock;
  logic [DEPTH-1:0]        buffer_write;
  logic [INDEX-1:0]        head;
  logic [INDEX-1:0]        tail;
  logic [INDEX:0]          count;
  logic                    load;
  logic                    from_buffer;
  logic                    push;
  logic [179:0]            next_hdr;
  logic [INDEX-1:0]        hold_tail;
  logic [INDEX:0]          hold_count;

  // the two next states are kept apart in synthesis, whose resource sharing would otherwise move the
  // out_ready select back in front of the adders and pointer increments
  (* keep *) logic             load_valid;
  (* keep *) logic             load_push;
  (* keep *) logic [INDEX-1:0] load_head;
  (* keep *) logic [INDEX-1:0] load_tail;
  (* keep *) logic [INDEX:0]   load_count;
  (* keep *) logic [DEPTH-1:0] load_write;
  (* keep *) logic             stall_valid;
  (* keep *) logic             stall_push;
  (* keep *) logic [INDEX-1:0] stall_head;
  (* keep *) logic [INDEX-1:0] stall_tail;
  (* keep *) logic [INDEX:0]   stall_count;
  (* keep *) logic [DEPTH-1:0] stall_write;

  logic [INDEX+1:0]        ahead;
  logic                    draining;
  logic [INDEX+1:0]        remaining;

  function automatic logic [INDEX-1:0] advance(input logic [INDEX-1:0] index);
    advance = (index == INDEX'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // the output register takes the oldest header, buffered first, else the one from p4, and credits
  // at p1 keep the buffer from overflowing. out_ready arrives late from the mesh stop, so the next
  // state for each of its values is prepared from registers and out_ready only selects at the flops
  assign from_buffer = count != '0;
  assign next_hdr = from_buffer ? buffer[head] : s4_hdr;

  // next state when the output register loads
  assign load_valid = from_buffer || s4_valid;
  assign load_push = s4_valid && from_buffer;
  assign load_head = from_buffer ? advance(head) : head;
  assign load_tail = load_push ? advance(tail) : tail;
  assign load_count = count + (INDEX+1)'(load_push) - (INDEX+1)'(from_buffer);

  // next state when it keeps its header and the one from p4 goes into the buffer
  assign hold_tail = s4_valid ? advance(tail) : tail;
  assign hold_count = count + (INDEX+1)'(s4_valid);

  // with out_ready low the output register loads only when empty
  assign stall_valid = out_valid || load_valid;
  assign stall_push = out_valid ? s4_valid : load_push;
  assign stall_head = out_valid ? head : load_head;
  assign stall_tail = out_valid ? hold_tail : load_tail;
  assign stall_count = out_valid ? hold_count : load_count;

  assign load = !out_valid || out_ready;
  assign push = out_ready ? load_push : stall_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      out_valid <= out_ready ? load_valid : stall_valid;
      head <= out_ready ? load_head : stall_head;
      tail <= out_ready ? load_tail : stall_tail;
      count <= out_ready ? load_count : stall_count;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_hdr <= next_hdr;
    end
  end

  // buffer entries are written only while the port stalls
  for (genvar k = 0; k < DEPTH; k++) begin : g_buffer
    assign load_write[k] = load_push && tail == INDEX'(k);
    assign stall_write[k] = stall_push && tail == INDEX'(k);
    assign buffer_write[k] = out_ready ? load_write[k] : stall_write[k];

    pfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write[k]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[k])
    );

    logic [179:0] held;

    always_ff @(posedge buffer_clock[k]) begin
      held <= s4_hdr;
    end

    assign buffer[k] = held;
  end

  // an invalidation completes once every header ahead of it has left the port
  assign ahead = (INDEX+2)'(count) + (INDEX+2)'(out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_done <= 1'b0;
      draining <= 1'b0;
      remaining <= '0;
      inv_ready <= 1'b0;
    end else begin
      pop_done <= out_valid && out_ready;
      inv_ready <= 1'b0;
      if (s4_token) begin
        draining <= 1'b1;
        remaining <= ahead;
      end else if (draining) begin
        remaining <= remaining - (INDEX+2)'(pop_done);
        if (remaining == (INDEX+2)'(pop_done)) begin
          draining <= 1'b0;
          inv_ready <= 1'b1;
        end
      end
    end
  end

  // the checks start once a reset has acted, because every register is arbitrary before it
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !push || count < (INDEX+1)'(DEPTH) || (load && from_buffer));
  a_one_token: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(s4_token && draining));

endmodule
