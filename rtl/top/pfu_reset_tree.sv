module pfu_reset_tree (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       mgmt_clk,
  input  logic       mgmt_rst_n,
  output logic [3:0] port_rst_n,
  output logic       core_logic_rst_n,
  output logic       core_port_open,
  output logic       mgmt_logic_rst_n
);

  logic core_sync_rst_n;
  logic trunk_rst_n;
  logic top_rst_n;

  pfu_reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_sync_rst_n)
  );

  pfu_reset_sync u_mgmt_sync (
    .clk         (mgmt_clk),
    .async_rst_n (mgmt_rst_n),
    .rst_n       (mgmt_logic_rst_n)
  );

  // three stages to every leaf: the trunk in the band, one flop per partition and one for the top,
  // then the leaf stage, which each partition holds inside itself
  always_ff @(posedge core_clk) begin
    trunk_rst_n <= core_sync_rst_n;
    port_rst_n <= {4{trunk_rst_n}};
    top_rst_n <= trunk_rst_n;
    core_logic_rst_n <= top_rst_n;
  end

  // a port whose far side core_rst_n resets directly closes as the reset is asserted and opens only
  // once the reset has passed every stage, since a pulse shorter than the tree would otherwise reset
  // the far side while the logic behind the port still runs
  assign core_port_open = core_sync_rst_n && trunk_rst_n && top_rst_n && core_logic_rst_n;

endmodule
