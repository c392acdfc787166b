module xcheck_inv_ready_unknown;

  // inv_ready loses its value once both resets have ended, as a flop without reset would
  initial begin
    wait (pfu_xcheck_tb.phase == "after both resets");
    #100;
    pfu_xcheck_tb.dut.u_inv_unit.inv_ready = 1'bx;
  end

endmodule
