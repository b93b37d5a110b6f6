// Lane symbol decoder testbench

module tb_lane_decoder;

  int passed, failed, valid_seen, misses;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("tb_lane_decoder: FAIL %s", what);
    end
  endfunction

  logic [9:0] code;
  logic       disparity, error, control, comma, frame_start, frame_end, disparity_after;
  logic [7:0] value;

  lane_symbol_decoder dut (.code, .disparity, .error, .control, .comma, .frame_start, .frame_end,
                           .value, .disparity_after);

  // Compare every code word at both disparities with the model's decoding. Values are
  // compared for data characters, and the frame delimiters K27.7 and K29.7 by their flags.
  initial begin
    string path, line;
    int file, fields, symbol, rd, want_error, want_control, want_comma, want_value, want_after;

    if (!$value$plusargs("vectors=%s", path)) begin
      check(1'b0, "no +vectors=FILE given");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file != 0) begin
      void'($fgets(line, file));
      forever begin
        fields = $fscanf(file, "%h %d %d %d %d %h %d", symbol, rd, want_error, want_control,
                         want_comma, want_value, want_after);
        if (fields != 7) break;
        code = 10'(symbol);
        disparity = 1'(rd);
        #1;
        misses = failed;
        check(error == 1'(want_error), $sformatf("%03x at disparity %0d: error %0d, expected %0d",
                                                 symbol, rd, error, want_error));
        if (!want_error) begin
          valid_seen++;
          check(control == 1'(want_control) && comma == 1'(want_comma),
                $sformatf("%03x at disparity %0d: control %0d comma %0d, expected %0d %0d", symbol,
                          rd, control, comma, want_control, want_comma));
          check(disparity_after == 1'(want_after),
                $sformatf("%03x at disparity %0d: disparity after %0d, expected %0d", symbol, rd,
                          disparity_after, want_after));
          check(frame_start == (want_control && want_value == 'hFB) &&
                frame_end == (want_control && want_value == 'hFD),
                $sformatf("%03x at disparity %0d: frame start %0d end %0d", symbol, rd, frame_start,
                          frame_end));
          if (!want_control)
            check(value == 8'(want_value), $sformatf("%03x at disparity %0d: value %02x, expected %02x",
                                                     symbol, rd, value, want_value));
        end
      end
      $fclose(file);
      check(valid_seen == 536, $sformatf("%0d valid code words in the vectors, 536 expected", valid_seen));
      $display("tb_lane_decoder: 2048 code words checked, %0d valid", valid_seen);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
