package power_activity;

  int file = 0;

  function automatic longint unsigned now();
    return longint'($realtime * 1000.0);
  endfunction

  // one line a cell output; flushed at once, because final blocks run in no fixed order
  function automatic void record(string scope, string pin, longint unsigned toggles, longint unsigned high);
    string name;
    if (file == 0) begin
      if (!$value$plusargs("activity=%s", name)) begin
        return;
      end
      file = $fopen(name, "w");
    end
    $fwrite(file, "%s %s %0d %0d\n", scope, pin, toggles, high);
    $fflush(file);
  endfunction

endpackage
