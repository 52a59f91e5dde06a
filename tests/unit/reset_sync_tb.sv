`timescale 1ns/1ps

module reset_sync_tb;

  localparam realtime PERIOD = 2.56;
  localparam realtime SETTLE = 0.01;

  logic clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic rst_out;

  reset_sync dut (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_out(rst_out)
  );

  int errors = 0;
  int checks = 0;

  // reference: the input level sampled at two rising edges, unknown until the
  // synchronizer has seen two edges
  logic sampled_once = 1'bx;
  logic sampled_twice = 1'bx;

  function automatic logic expected_reset();
    if (test_mode)
      return !rst_n_in;
    return !sampled_twice;
  endfunction

  task automatic check(string step);
    #(SETTLE);
    checks++;
    if (rst_out !== expected_reset()) begin
      errors++;
      if (errors <= 20)
        $display("error at %0.3f ns, %s: rst_out %b, expected %b (rst_n_in %b, test_mode %b, input at the last two edges %b %b)",
                 $realtime, step, rst_out, expected_reset(), rst_n_in, test_mode, sampled_once, sampled_twice);
    end
  endtask

  task automatic set_input(logic value, string step);
    rst_n_in = value;
    check(step);
  endtask

  task automatic set_test_mode(logic value, string step);
    test_mode = value;
    check(step);
  endtask

  // one clock period starting low, checked after the rising edge and again before the next one
  task automatic clock_period(string step);
    #(PERIOD / 2 - SETTLE);
    sampled_twice = sampled_once;
    sampled_once = rst_n_in;
    clk = 1'b1;
    check(step);
    #(PERIOD / 2 - 3 * SETTLE);
    clk = 1'b0;
    check(step);
  endtask

  task automatic clock_periods(int count, string step);
    repeat (count)
      clock_period(step);
  endtask

  initial begin
    // a pulse with the clock stopped, from an unknown state, is never seen
    #(0.1);
    set_input(1'b0, "assertion with the clock stopped");
    set_input(1'b1, "release with the clock stopped");
    clock_period("first edge after the pulse");
    clock_period("second edge after the pulse");
    clock_periods(4, "released");

    // assertion between edges, then a release cut short
    #(0.3);
    set_input(1'b0, "assertion between edges");
    clock_period("first edge after assertion");
    clock_period("second edge after assertion");
    clock_period("held in reset");
    set_input(1'b1, "release");
    clock_period("one edge after release");
    set_input(1'b0, "assertion before the second edge");
    set_input(1'b1, "second release");
    clock_period("one edge after the second release");
    clock_period("two edges after the second release");

    // test mode selects the raw reset both ways, with the clock stopped
    set_test_mode(1'b1, "test mode on, released");
    set_input(1'b0, "raw assertion in test mode");
    set_input(1'b1, "raw release in test mode");
    set_test_mode(1'b0, "test mode off, pulse not seen by the synchronizer");
    set_test_mode(1'b1, "test mode on again");
    set_test_mode(1'b0, "test mode off again");
    clock_period("one edge, synchronizer released");
    set_test_mode(1'b1, "test mode on between two edges");
    set_test_mode(1'b0, "test mode off between two edges");
    clock_period("second edge, synchronizer released");
    set_test_mode(1'b1, "test mode on, both released");
    set_input(1'b0, "raw assertion in test mode, synchronizer released");
    clock_periods(2, "test mode, synchronizer asserting");
    set_test_mode(1'b0, "test mode off in reset");
    set_test_mode(1'b1, "test mode on in reset");
    set_input(1'b1, "raw release in test mode after edges");
    clock_period("test mode, one edge after release");
    set_test_mode(1'b0, "test mode off, one edge after release");
    clock_period("second edge after release");

    // test mode while the synchronizer has not yet passed an assertion
    set_input(1'b0, "assertion, test mode off");
    clock_period("one edge after assertion, synchronizer released");
    set_test_mode(1'b1, "test mode on before the second edge");
    set_test_mode(1'b0, "test mode off before the second edge");
    clock_period("second edge after assertion");
    set_input(1'b1, "release, test mode off");
    clock_periods(2, "released");

    // random stimulus, changed away from the clock edges
    for (int cycle = 0; cycle < 4000; cycle++) begin
      if ($urandom_range(0, 99) < 3)
        set_test_mode(!test_mode, "random test mode change");
      if ($urandom_range(0, 99) < 10)
        set_input(!rst_n_in, "random input change");
      if ($urandom_range(0, 99) < 5) begin
        #(0.2);
        set_input(!rst_n_in, "second input change in one period");
      end
      clock_period("random stimulus");
    end

    if (errors == 0 && checks > 0)
      $display("UNIT reset_sync PASS (%0d checks)", checks);
    else
      $display("UNIT reset_sync FAIL (%0d errors in %0d checks)", errors, checks);
    if (errors != 0)
      $fatal(1, "reset_sync bench failed");
    $finish;
  end

endmodule
