// Busy reaction and resync checks, included in tb_top

  // +busy_reaction=N, +busy_gate, +resync_checks, +no_cut
  int     busy_reaction = -1;
  bit     busy_gate = 0;
  bit     resync_checks = 0;
  bit     no_cut = 0;

  // Accepts of ttc.txt and the loss that ends the busy phase
  longint accept_plan [$];
  longint loss_bc = -1;
  longint resume_ecr_bc = -1;
  int     accepts_before_loss = 0;
  bit     resync_ready = 0;

  // Busy phase
  longint busy_rise_bc = -1;
  int     accepts_before_busy = 0;
  int     accepts_after_busy = 0;
  int     accepts_removed = 0;
  int     next_planned = 0;

  // Resume
  longint hold_gaps = 0;
  int     busy_after_resume = 0;
  int     late_fragments = 0;
  int     seen_at_ecr = -1;
  int     fragments_held = 0;
  bit     waiting_seen = 0;
  logic [31:0] cuts_at_start, drops_at_start;

  initial begin
    wait (bc_end > 0);
    if (!$value$plusargs("busy_reaction=%d", busy_reaction)) busy_reaction = -1;
    busy_gate = $test$plusargs("busy_gate");
    resync_checks = $test$plusargs("resync_checks");
    no_cut = $test$plusargs("no_cut");

    // Find the loss and the ECR that resumes after it
    foreach (u_ttc.accept_bc[i]) accept_plan.push_back(u_ttc.accept_bc[i]);
    if (resets.size() > 0) loss_bc = resets[0].bc;
    else if (tb_pkg::stop_bc.size() > 0) loss_bc = tb_pkg::stop_bc[0];
    foreach (u_ttc.entries[i])
      if (loss_bc >= 0 && resume_ecr_bc < 0 && u_ttc.entries[i].flags[1] && u_ttc.entries[i].bc > loss_bc)
        resume_ecr_bc = u_ttc.entries[i].bc;
    foreach (accept_plan[i])
      if (loss_bc < 0 || accept_plan[i] < loss_bc) accepts_before_loss++;

    // A clock stop discards decided events, so the selector counters no longer follow outcomes.txt
    if (resync_checks && resets.size() == 0) counters_kept = 0;

    if ((busy_gate || resync_checks) && (loss_bc < 0 || resume_ecr_bc < 0))
      fail("+busy_gate and +resync_checks need a reset or clock stop in the case and an ECR after it");
    if (busy_gate && busy_reaction < 0) fail("+busy_gate needs +busy_reaction");

    // Let every fragment of the busy phase be lost to the loss
    if (busy_gate) begin
      u_output.risk_first.push_back(0);
      u_output.risk_count.push_back(accepts_before_loss);
    end
    if (resync_checks)
      $display("resync: %0d accepts before the loss at BC %0d, resume ECR at BC %0d", accepts_before_loss, loss_bc,
               resume_ecr_bc);
    if (busy_reaction >= 0)
      $display("busy phase: %0d accepts allowed after BUSY rises%s", busy_reaction,
               busy_gate ? ", later ones removed" : "");
    resync_ready = 1;
  end

  // Take out the accepts and strobes after the last one allowed. Strobes pair with
  // accepts in order, so the strobes beyond the number of accepts kept go as well.
  function automatic void remove_accepts_after(longint last_bc, longint phase_end);
    int kept = 0, strobes = 0;

    foreach (accept_plan[i])
      if (accept_plan[i] <= last_bc) kept++;
    foreach (u_ttc.entries[i]) begin
      logic [7:0] flags = u_ttc.entries[i].flags;

      if (u_ttc.entries[i].bc >= phase_end) break;
      if (flags[3]) begin
        strobes++;
        if (strobes > kept) flags[3] = 1'b0;
      end
      if (flags[0] && u_ttc.entries[i].bc > last_bc) begin
        flags[0] = 1'b0;
        accepts_removed++;
      end
      u_ttc.entries[i].flags = flags;
    end
    $display("[%0t] BC %0d: %0d accepts after BUSY sent, %0d later accepts of the busy phase removed", $time,
             tb_pkg::bc(), accepts_after_busy, accepts_removed);
  endfunction

  // Count the accepts sent before and after BUSY rose
  always @(posedge fe_clk) begin
    longint bc, phase_end;

    bc = tb_pkg::bc();
    if (resync_ready && busy_reaction >= 0 && bc >= 0) begin
      phase_end = loss_bc >= 0 ? loss_bc : bc_end;
      if (bc < phase_end) begin
        if (busy_rise_bc < 0 && busy === 1'b1) begin
          busy_rise_bc = bc;
          $display("[%0t] BC %0d: BUSY rose after %0d accepts", $time, bc, accepts_before_busy);
        end
        while (next_planned < accept_plan.size() && accept_plan[next_planned] < bc) next_planned++;
        if (next_planned < accept_plan.size() && accept_plan[next_planned] == bc &&
            !(busy_gate && accepts_after_busy >= busy_reaction)) begin
          if (busy_rise_bc >= 0) begin
            accepts_after_busy++;
            if (busy_gate && accepts_after_busy == busy_reaction) remove_accepts_after(bc, phase_end);
          end else begin
            accepts_before_busy++;
          end
        end
      end
    end
  end

  // Check BUSY from the loss to the resuming ECR and at every accept after it
  always @(posedge fe_clk) begin
    longint bc;

    bc = tb_pkg::bc();
    if (resync_ready && resync_checks && bc >= 0) begin
      if (bc > loss_bc + 40 && bc < resume_ecr_bc && busy !== 1'b1) begin
        hold_gaps++;
        if (hold_gaps <= 3) $display("[%0t] BC %0d: BUSY low between the loss and the resuming ECR", $time, bc);
      end
      if (bc > resume_ecr_bc) begin
        foreach (accept_plan[i])
          if (accept_plan[i] == bc && busy !== 1'b0) begin
            busy_after_resume++;
            $display("[%0t] BC %0d: BUSY %b at an accept after the resuming ECR", $time, bc, busy);
          end
      end
    end
  end

  // Flag a fragment of an accept before the loss that arrives after the resuming ECR
  int fragments_watched = 0;

  always @(posedge fe_clk)
    if (resync_ready && resync_checks) begin
      while (fragments_watched < tb_pkg::fragments_seen) begin
        if (tb_pkg::bc() > resume_ecr_bc && fragments_watched < accepts_before_loss &&
            !tb_pkg::fragment_lost.exists(fragments_watched)) begin
          late_fragments++;
          $display("[%0t] BC %0d: fragment %0d of an accept before the loss arrived after the resuming ECR", $time,
                   tb_pkg::bc(), fragments_watched);
        end
        fragments_watched++;
      end
    end

  // Follow the board through the loss and the resuming ECR
  initial begin
    logic [31:0] value, resyncs_before, resyncs_after;
    longint      back_bc;

    wait (resync_ready);
    if (no_cut) begin
      wait (run_started);
      read_counter(COUNT_CUT_CLASSIFIED, cuts_at_start);
      read_counter(COUNT_FRAME_DROPPED, drops_at_start);
    end
    if (resync_checks && loss_bc >= 0 && resume_ecr_bc >= 0) begin
      back_bc = tb_pkg::return_bc.size() > 0 ? tb_pkg::return_bc[0] : loss_bc;

      // Read the resync count ahead of a clock stop, which has no reset sequence of its own
      if (resets.size() == 0) begin
        wait_bc(loss_bc - 1200);
        read_counter(COUNT_RESYNC, resyncs_before);
      end

      // Note the fragments that the loss can cost
      wait_bc(loss_bc - 100);
      fragments_held = u_ttc.accepts_sent - tb_pkg::fragments_seen;
      $display("[%0t] BC %0d: %0d accepts sent, %0d fragments seen ahead of the loss", $time, tb_pkg::bc(),
               u_ttc.accepts_sent, tb_pkg::fragments_seen);

      // Wait for the board to report that it waits for the ECR
      wait_bc(back_bc + 1500);
      while (!waiting_seen && tb_pkg::bc() < resume_ecr_bc - 500) begin
        u_spi.read(ADDR_STATUS, value);
        waiting_seen = value[6];
      end
      check(waiting_seen, $sformatf("resync: STATUS bit 6 set before the resuming ECR at BC %0d (STATUS %08h)",
                                    resume_ecr_bc, value));

      // Count the fragments of accepts before the loss still missing at the ECR as lost
      wait_bc(resume_ecr_bc);
      seen_at_ecr = tb_pkg::fragments_seen;
      if (!u_output.open && u_output.fragment < accepts_before_loss && u_output.risk_end(u_output.fragment) >= 0)
        u_output.lose_until(u_output.risk_end(u_output.fragment));

      // Drop the engine records of discarded events, which would shadow the Level-1 IDs after the ECR
`ifndef TB_NETLIST
      for (int region = 0; region < 8; region++) begin
        probe_l1id[region].delete();
        probe_cycles[region].delete();
      end
`endif
      $display("[%0t] BC %0d: resuming ECR, %0d of %0d fragments of accepts before the loss seen", $time,
               tb_pkg::bc(), seen_at_ecr, accepts_before_loss);

      wait_bc(resume_ecr_bc + 600);
      u_spi.read(ADDR_STATUS, value);
      check(!value[6], $sformatf("resync: running again after the resuming ECR (STATUS %08h)", value));
      if (resets.size() == 0) begin
        read_counter(COUNT_RESYNC, resyncs_after);
        check(resyncs_after - resyncs_before == 1,
              $sformatf("resync: resyncs grew by %0d over the clock stop, expected 1", resyncs_after - resyncs_before));
      end
    end
  end

  // Closing checks
  task automatic resync_close();
    logic [31:0] cuts, drops;
    int          damaged [$];

    if (busy_reaction >= 0) begin
      check(busy_rise_bc >= 0, $sformatf("BUSY rose before BC %0d", loss_bc >= 0 ? loss_bc : bc_end));
      check(accepts_after_busy == busy_reaction,
            $sformatf("busy phase: %0d accepts before BUSY, %0d after it, expected %0d after it",
                      accepts_before_busy, accepts_after_busy, busy_reaction));
    end
    if (resync_checks) begin
      check(hold_gaps == 0, $sformatf("resync: BUSY held from the loss to the resuming ECR (%0d crossings low)",
                                      hold_gaps));
      check(busy_after_resume == 0,
            $sformatf("resync: BUSY low at every accept after the resuming ECR (%0d high)", busy_after_resume));
      check(late_fragments == 0,
            $sformatf("resync: %0d fragments of accepts before the loss after the resuming ECR", late_fragments));
      check(seen_at_ecr >= 0, "resync: the resuming ECR was reached");
      $display("resync: %0d fragments of %0d accepts before the loss seen by the ECR, %0d lost",
               seen_at_ecr, accepts_before_loss, u_output.fragments_lost);
    end
    if (no_cut) begin
      foreach (outcome_a[event_index])
        for (int link = 0; link < 16; link++)
          if (outcome_a[event_index][link] != 3'd0 || outcome_b[event_index][link] != 3'd0) begin
            damaged.push_back(event_index);
            break;
          end
      foreach (damaged[i]) begin
        string text = "";
        for (int link = 0; link < 16; link++)
          text = {text, $sformatf(" %0d%0d", outcome_a[damaged[i]][link], outcome_b[damaged[i]][link])};
        $display("no cut: event %0d (L1ID %08h) copy outcomes%s", damaged[i], cycles_l1id[damaged[i]], text);
      end
      check(damaged.size() == 0, $sformatf("no cut: %0d events with a copy that is not good in outcomes.txt",
                                           damaged.size()));
      read_counter(COUNT_CUT_CLASSIFIED, cuts);
      read_counter(COUNT_FRAME_DROPPED, drops);
      check(cuts == cuts_at_start && drops == drops_at_start,
            $sformatf("no cut: cut records counted %0d, frames dropped %0d over the run", cuts - cuts_at_start,
                      drops - drops_at_start));
    end
  endtask
