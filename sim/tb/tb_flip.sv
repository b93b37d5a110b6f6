// Upset sweep of the triplicated cells

module tb_flip;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real    LINK_PERIOD_NS = 13.861;
  localparam real    BC_PERIOD_NS = 24.948;
  localparam int     TAKE_LIMIT_NS = 2000;
  localparam longint STOP_BCS = 200;
  localparam string  DUT = "tb_top.u_dut.";

  int requested = 0;
  int applied = 0;
  int hits [tmr_pkg::MAX_CELLS];

  // Request one upset and wait for its cell to take it at its next clock edge
  task automatic flip_one(input int index, input int copy, input int bit_index, output bit taken,
                          output realtime taken_at);
    int done_before = tmr_pkg::flips_done;

    requested++;
    taken = 0;
    taken_at = 0;
    if (!tmr_pkg::request_flip(index, copy, bit_index)) return;

    // Poll every nanosecond, which is well inside the shortest clock period
    for (int waited = 0; waited < TAKE_LIMIT_NS && tmr_pkg::flip_pending(); waited++) #(1ns);
    // Withdraw a request that no edge took, because the registry holds only one
    if (tmr_pkg::flip_pending()) begin
      tmr_pkg::flip_id = -1;
      tb_pkg::fail($sformatf("flip of %s copy %0d bit %0d not taken within %0d ns",
                             tmr_pkg::name_of(index), copy, bit_index, TAKE_LIMIT_NS));
      return;
    end
    taken = tmr_pkg::flips_done == done_before + 1;
    taken_at = $realtime;
    if (taken) begin
      applied++;
      hits[index]++;
    end
  endtask

  // Instance group below the top level, without generate indices
  function automatic string group_of(string name);
    string rest;
    int    length = 0;

    if (name.len() <= DUT.len() || name.substr(0, DUT.len() - 1) != DUT) return name;
    rest = name.substr(DUT.len(), name.len() - 1);
    while (length < rest.len() && rest.getc(length) != "." && rest.getc(length) != "[") length++;
    return rest.substr(0, length - 1);
  endfunction

`ifdef TB_NETLIST
  // A netlist has no registry of triplicated cells, so its runs take no upsets
  initial
    if ($test$plusargs("flip_sweep") || $test$plusargs("flip_double"))
      tb_pkg::fail("upsets need the RTL's cell registry and are left out of netlist runs");
`endif

  // Sweep one cell after another through the run
  initial begin
    int     spacing, flips_planned, stride, index, copy, bit_index;
    int     synchronizers [$], others [$], order [$];
    int     single_copy = 0, distinct = 0, synchronizers_hit = 0;
    int     group_cells [string], group_hits [string];
    longint bc_end;
    bit     taken;
    realtime taken_at;

    if ($value$plusargs("flip_sweep=%d", spacing)) begin
      wait (tb_pkg::run_started);
      bc_end = tb_pkg::meta("bc_end");
      if (spacing < 1) spacing = 1;

      // Split the triplicated cells from the rest
      for (index = 0; index < tmr_pkg::cells(); index++) begin
        if (tmr_pkg::copies_of(index) != 3) begin
          single_copy++;
          continue;
        end
        if (tmr_pkg::kind_of(index) == "reset_sync") synchronizers.push_back(index);
        else others.push_back(index);
        group_cells[group_of(tmr_pkg::name_of(index))]++;
      end

      // Spread the flips evenly over the sorted names, synchronizers first
      flips_planned = int'((bc_end - STOP_BCS) * BC_PERIOD_NS / (spacing * LINK_PERIOD_NS));
      stride = flips_planned > synchronizers.size() ?
               (others.size() + flips_planned - synchronizers.size() - 1) / (flips_planned - synchronizers.size()) : 1;
      if (stride < 1) stride = 1;
      order = synchronizers;
      for (int offset = 0; offset < stride; offset++)
        for (int k = offset; k < others.size(); k += stride) order.push_back(others[k]);
      $display("[%0t] flip sweep: %0d cells registered, %0d triplicated (%0d reset synchronizers), %0d single",
               $time, tmr_pkg::cells(), order.size(), synchronizers.size(), single_copy);
      $display("[%0t] flip sweep: one flip every %0d link cycles, about %0d flips, stride %0d", $time,
               spacing, flips_planned, stride);

      // Flip one copy of one bit, then wait out the spacing
      while (tb_pkg::bc() < bc_end - STOP_BCS && order.size() > 0) begin
        index = order[requested % order.size()];
        copy = requested % 3;
        bit_index = (requested * 7 + requested / order.size()) % tmr_pkg::width_of(index);
        flip_one(index, copy, bit_index, taken, taken_at);
        if (requested % 100 == 0)
          $display("[%0t] BC %0d: %0d flips requested, %0d applied, last %s copy %0d bit %0d", $time,
                   tb_pkg::bc(), requested, applied, tmr_pkg::name_of(index), copy, bit_index);
        #(spacing * LINK_PERIOD_NS * 1ns);
      end

      // Tally the cells hit
      for (index = 0; index < tmr_pkg::cells(); index++)
        if (hits[index] > 0) begin
          distinct++;
          group_hits[group_of(tmr_pkg::name_of(index))]++;
        end
      foreach (synchronizers[i])
        if (hits[synchronizers[i]] > 0) synchronizers_hit++;
      foreach (group_cells[group])
        $display("flip sweep: %s, %0d of %0d cells hit", group,
                 group_hits.exists(group) ? group_hits[group] : 0, group_cells[group]);
      $display("flip sweep: %0d flips requested, %0d applied, %0d distinct cells hit, %0d cells registered",
               requested, applied, distinct, tmr_pkg::cells());
      $display("flip sweep: %0d of %0d reset synchronizers hit", synchronizers_hit, synchronizers.size());
      tb_pkg::check(requested > 0 && applied == requested,
                    $sformatf("flip sweep: %0d of %0d flips applied", applied, requested));
      tb_pkg::check(synchronizers.size() > 0 && synchronizers_hit == synchronizers.size(),
                    $sformatf("flip sweep: %0d of %0d reset synchronizers hit", synchronizers_hit,
                              synchronizers.size()));
    end
  end

  // Upset two synchronizer chains so that both release a reset pulse in the same cycle.
  // The chains are not voted stage by stage, so stage 0 of copy A flipped at one edge
  // and stage 1 of copy B at the next leave both copies of stage 1 upset together.
  initial begin
    string   name;
    int      index;
    bit      taken_first, taken_second;
    realtime first_at, second_at;

    if ($test$plusargs("flip_double")) begin
      if (!$value$plusargs("flip_double=%s", name)) name = {DUT, "u_link_reset"};
      wait (tb_pkg::run_started);
      index = tmr_pkg::index_of(name);
      if (index < 0 || tmr_pkg::kind_of(index) != "reset_sync" || tmr_pkg::width_of(index) < 2) begin
        tb_pkg::fail($sformatf("flip double: %s is not a registered reset synchronizer", name));
      end else begin
        wait (tb_pkg::bc() >= 2000);
        flip_one(index, 0, 0, taken_first, first_at);
        flip_one(index, 1, 1, taken_second, second_at);
        $display("[%0t] flip double: %s copy 0 stage 0 taken at %0.3f ns, copy 1 stage 1 at %0.3f ns",
                 $time, name, first_at, second_at);
        tb_pkg::check(taken_first && taken_second, "flip double: both upsets taken");
      end
    end
  end

endmodule
