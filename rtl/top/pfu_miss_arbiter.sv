module pfu_miss_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // partition miss channels, partition i in bits of index i
  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [11:0]  miss_slot,
  input  logic [31:0]  miss_function,
  input  logic [79:0]  miss_pasid,

  // one lookup a cycle into the second-level cache
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [1:0]   lookup_port,
  output logic [2:0]   lookup_slot,
  output logic [7:0]   lookup_function,
  output logic [19:0]  lookup_pasid
);

  // one registered entry per partition, so that miss_ready is a flop
  logic [3:0]  held;
  logic [2:0]  held_slot [4];
  logic [7:0]  held_function [4];
  logic [19:0] held_pasid [4];
  logic [1:0]  last_grant;
  logic [1:0]  grant;
  logic        grant_found;
  logic [3:0]  granted;

  // round robin, starting after the last grant
  always_comb begin
    grant = 2'd0;
    grant_found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!grant_found && held[2'(last_grant + 2'(offset))]) begin
        grant = 2'(last_grant + 2'(offset));
        grant_found = 1'b1;
      end
    end
  end

  assign lookup_valid = grant_found;
  assign lookup_port = grant;
  assign lookup_slot = held_slot[grant];
  assign lookup_function = held_function[grant];
  assign lookup_pasid = held_pasid[grant];
  assign granted = (lookup_valid && lookup_ready) ? 4'b0001 << grant : 4'd0;

  // an entry is always empty while its miss_ready is high, so it loads on miss_ready alone, and
  // miss_valid, which comes from the far end of the band, reaches only the two flops of its port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
      miss_ready <= 4'd0;
      last_grant <= 2'd3;
    end else begin
      for (int port = 0; port < 4; port++) begin
        held[port] <= miss_ready[port] ? miss_valid[port] : held[port] && !granted[port];
        miss_ready[port] <= miss_ready[port] ? !miss_valid[port] : !(held[port] && !granted[port]);
      end
      if (lookup_valid && lookup_ready) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (miss_ready[port]) begin
        held_slot[port] <= miss_slot[3 * port +: 3];
        held_function[port] <= miss_function[8 * port +: 8];
        held_pasid[port] <= miss_pasid[20 * port +: 20];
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (miss_ready & held) == 4'd0);

endmodule
