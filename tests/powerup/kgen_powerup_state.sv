`timescale 1ns/1ps

// Zeroizer state deposited at power-up, for the ECO testbench's power-up test
module kgen_powerup_state;

  // A sweep that owes far more support writes than the minimum reset lasts,
  // with the count's flags to match and the column stream on word 11 with
  // word_done low. The registers are forced at time zero and released before
  // the first clock edge, so they hold these values until the design writes
  // them.
  localparam int OWED = 2000;

  initial begin
    force kgen_tb.dut.u_zeroizer.state = kgen_tb.dut.u_zeroizer.SWEEP;
    force kgen_tb.dut.u_zeroizer.word_done = 1'b0;
    force kgen_tb.dut.u_zeroizer.sweep_word = 4'd11;
    force kgen_tb.dut.u_zeroizer.u_support_interval.count = 12'(OWED);
    force kgen_tb.dut.u_zeroizer.u_support_interval.count_owed = 1'b1;
    force kgen_tb.dut.u_zeroizer.u_support_interval.count_last = 1'b0;
    #0.1;
    release kgen_tb.dut.u_zeroizer.state;
    release kgen_tb.dut.u_zeroizer.word_done;
    release kgen_tb.dut.u_zeroizer.sweep_word;
    release kgen_tb.dut.u_zeroizer.u_support_interval.count;
    release kgen_tb.dut.u_zeroizer.u_support_interval.count_owed;
    release kgen_tb.dut.u_zeroizer.u_support_interval.count_last;
    $display("power-up state: zeroizer in SWEEP on word 11 with word_done 0, %0d support writes owed", OWED);
  end

endmodule
