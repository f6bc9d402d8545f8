  // Added tests of the bench. The bench passes every test name that it does not know to
  // test_added, which runs the test of that name or fails on a name that it does not know.

  task automatic test_added(string name);
    case (name)
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
