// Starts every reset synchronizer of the RTL in the state that a long-held reset leaves.
`timescale 1ns/1ps
module reset_sync_start;

  // The kit stages are cleared and set by the pin at power-up, and the plain stages are taken
  // as already asserted. Otherwise the reset is X for the first edges, and `if (reset)` then
  // loads D into a register that has no reset, which hides the missing reset.
  initial begin
    force upt_reset_sync.u_first.QN    = 1'b1;
    force upt_reset_sync.u_second.QN   = 1'b0;
    force upt_reset_sync.released_meta = 1'b0;
    force upt_reset_sync.released      = 1'b0;
    force upt_reset_sync.hold_count    = upt_reset_sync.HOLD_CYCLES;
    force upt_reset_sync.hold_reset    = 1'b1;

    // Released before the first clock edge, so that the stages run on from these values.
    #0.2;
    release upt_reset_sync.u_first.QN;
    release upt_reset_sync.u_second.QN;
    release upt_reset_sync.released_meta;
    release upt_reset_sync.released;
    release upt_reset_sync.hold_count;
    release upt_reset_sync.hold_reset;
  end

endmodule

bind upt_reset_sync reset_sync_start u_start ();
