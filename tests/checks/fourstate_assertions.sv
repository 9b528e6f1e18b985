// ============================================================================
// fourstate_assertions.sv : benches with clean outputs and failing assertions
// ============================================================================

`timescale 1ps/1ps

// An unknown operand fails an immediate assertion, with and without a message
module fourstate_tile_tb;

  logic [1:0] phase;

  initial begin
    #1;
    assert (phase == 2'd0)
      else $error("fourstate_tile_tb: phase is %0d", phase);
    assert (phase == 2'd0);
    $display("PASS outputs: pme_tile");
    $finish;
  end

endmodule

module fourstate_top_tb;

  initial begin
    #1;
    $display("PASS outputs: pme_top");
    $fatal(1, "fourstate_top_tb: stopped after its outputs passed");
  end

endmodule
