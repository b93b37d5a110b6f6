// Hand-placed cell testbench

module tb_lane_cells;

  int passed, failed;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("tb_lane_cells: FAIL %s", what);
    end
  endfunction

  logic [9:0]  gray, target, next, decoded;
  logic [29:0] copies;
  logic        hold;

  lane_gray_step dut (.gray, .target, .hold, .next);
  lane_gray_vote voter (.copies, .position(decoded));

  logic [9:0] pointer, base, pointer_next;
  logic       load, step;

  lane_pointer_next stepper (.pointer, .base, .load, .step, .next(pointer_next));

  function automatic logic [9:0] from_gray(logic [9:0] code);
    logic [9:0] count;
    for (int position = 0; position < 10; position++) count[position] = ^(code >> position);
    return count;
  endfunction

  function automatic logic [9:0] to_gray(logic [9:0] count);
    return count ^ (count >> 1);
  endfunction

  // Step every count toward every target, held and free
  initial begin
    logic [9:0] want;
    int misses;

    $display("tb_lane_cells: stepping 1,024 counts toward 1,024 targets");
    misses = 0;
    for (int code = 0; code < 1024; code++) begin
      for (int goal = 0; goal < 1024; goal++) begin
        for (int held = 0; held < 2; held++) begin
          gray = 10'(code);
          target = 10'(goal);
          hold = held[0];
          #1;
          if (held == 1 || gray == to_gray(target)) want = gray;
          else want = to_gray(from_gray(gray) + 10'd1);
          if (next != want) begin
            misses++;
            if (misses <= 20)
              $display("tb_lane_cells: FAIL count %03x target %0d hold %0d gives %03x, expected %03x",
                       code, goal, held, next, want);
          end
        end
      end
      if (code % 256 == 255) $display("tb_lane_cells: %0d counts done", code + 1);
    end
    check(misses == 0, $sformatf("%0d of 2,097,152 steps wrong", misses));

    // Check that the count visits every code and wraps
    begin
      logic [9:0] walk;
      int visits;
      walk = '0;
      visits = 0;
      do begin
        gray = walk;
        target = 10'd1023;
        hold = 1'b0;
        if (walk == to_gray(10'd1023)) target = 10'd0;
        #1;
        check($countones(next ^ walk) == 1, $sformatf("step from %03x changes %0d bits", walk,
                                                      $countones(next ^ walk)));
        walk = next;
        visits++;
      end while (walk != '0 && visits < 2000);
      check(visits == 1024, $sformatf("the count wrapped after %0d steps, expected 1,024", visits));
    end

    // Vote and decode every count with each copy bit flipped in turn
    $display("tb_lane_cells: voting 1,024 counts, clean and with each of 30 copy bits flipped");
    misses = 0;
    for (int count = 0; count < 1024; count++) begin
      for (int flipped = -1; flipped < 30; flipped++) begin
        logic [9:0] code;
        code = to_gray(10'(count));
        copies = {code, code, code};
        if (flipped >= 0) copies[flipped] = !copies[flipped];
        #1;
        if (decoded != 10'(count)) begin
          misses++;
          if (misses <= 20)
            $display("tb_lane_cells: FAIL count %0d with copy bit %0d flipped reads %0d", count, flipped,
                     decoded);
        end
      end
    end
    check(misses == 0, $sformatf("%0d of 31,744 votes wrong", misses));

    // Step and load the write pointer from every pointer and base
    $display("tb_lane_cells: stepping and loading 1,024 pointers from 1,024 bases");
    misses = 0;
    for (int from = 0; from < 1024; from++)
      for (int to = 0; to < 1024; to++)
        for (int control = 0; control < 4; control++) begin
          pointer = 10'(from);
          base = 10'(to);
          {load, step} = 2'(control);
          #1;
          want = load ? base : pointer + 10'(step);
          if (pointer_next != want) begin
            misses++;
            if (misses <= 20)
              $display("tb_lane_cells: FAIL pointer %0d base %0d load %0d step %0d gives %0d, expected %0d",
                       from, to, load, step, pointer_next, want);
          end
        end
    check(misses == 0, $sformatf("%0d of 4,194,304 pointer steps wrong", misses));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
