package unknown_watch_pkg;

  class unknown_watch;
    string names [$];
    int unknown_cycles [string];

    function void watch(string name, logic [159:0] value);
      if (!unknown_cycles.exists(name)) begin
        names.push_back(name);
        unknown_cycles[name] = 0;
      end
      if ($isunknown(value)) begin
        if (unknown_cycles[name] == 0)
          $display("%0t ps: %s is %h", $time, name, value);
        unknown_cycles[name]++;
      end
    endfunction

    function int report(string what);
      int failed;

      failed = 0;
      foreach (names[index]) begin
        $display("%s %s", names[index], unknown_cycles[names[index]] ? "unknown" : "known");
        if (unknown_cycles[names[index]])
          failed++;
      end
      if (failed) begin
        $error("%0d of %0d unknown after reset", failed, names.size());
        $display("FAIL: %s, %0d of %0d unknown", what, failed, names.size());
      end
      else
        $display("PASS: %s, %0d known", what, names.size());
      return failed;
    endfunction
  endclass

endpackage
