// ============================================================================
// tb_verdict.svh  Check counting and the verdict line of a testbench
// ============================================================================

// Included inside a bench module after its cycle count.

  string test_name   = "";
  int    error_count = 0;
  int    check_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    check_count++;
    if (seen != wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    check_count++;
    if (!condition)
      fail(what);
  endfunction

  task automatic finish_bench();
    $display("checks %0d, errors %0d", check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else if (error_count == 0)
      $display("BENCH FAIL %s: no check was made", test_name);
    else
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, error_count, check_count);
    $finish;
  endtask
