// Memory scheduler model of one subchannel
`timescale 1ns/1ps
package drb_scheduler_pkg;
  import drb_ref_model_pkg::*;

  typedef struct {
    int slot;
    longint earliest;
    int latency;
    int start_phase;
    bit expect_error;
    bit expect_any;
    int retries;
    int retry_delay;
    drb_read after;
    int after_edges;
  } issue_plan_t;

  class drb_scheduler;
    int subchannel;
    drb_random random;
    drb_ref_model model;
    real dfi_line_cycles;

    // Accept settings
    int accept_budget;
    int accept_percent;
    bit backlog_rule;
    real backlog_bound;
    real backlog_reference;
    int accepts_made;
    int burst_base;
    int retry_reads[$];
    int held_read;
    int held_cycles;
    int accept_spacing;
    longint last_accept_cycle;
    longint accept_start;

    // Issue settings
    bit auto_issue;
    int issue_delay_min;
    int issue_delay_max;
    bit random_order;
    int retry_percent;
    int latency_min;
    int latency_max;
    int start_phase_percent;
    issue_plan_t plans[$];
    int choice;
    int dropped_plans;
    int retries_made;

    // Backlog rule over issues, a leaky bucket in core cycles
    bit issue_rule;
    real issue_backlog;
    real issue_backlog_max;
    longint last_issue_cycle;

    // Values driven for the next edge
    bit accept_valid;
    logic [15:0] accept_tag;
    bit issue_valid;
    logic [7:0] issue_slot;

    function new(int index, drb_random source, drb_ref_model reference_model, real line_cycles);
      subchannel = index;
      random = source;
      model = reference_model;
      dfi_line_cycles = line_cycles;
      accept_percent = 100;
      backlog_rule = 1;
      backlog_bound = BACKLOG_BOUND;
      auto_issue = 1;
      issue_delay_min = 1;
      issue_delay_max = 1;
      latency_min = 40;
      latency_max = 40;
      accept_tag = 16'(random.next());
      reset();
    endfunction

    // Core reset clears the scheduler's view of the ring
    function void reset();
      plans.delete();
      accepts_made = 0;
      backlog_reference = 1.0e9;
      issue_backlog = 0.0;
      issue_backlog_max = 0.0;
      last_issue_cycle = -1000000;
      held_read = -1;
      accept_valid = 0;
      issue_valid = 0;
      last_accept_cycle = -100;
    endfunction

    function void plan_issue(int slot, longint earliest, int latency, int start_phase = -1,
                             bit expect_error = 0, int retries = 0, int retry_delay = 0);
      issue_plan_t plan;
      plan.slot = slot;
      plan.earliest = earliest;
      plan.latency = latency;
      plan.start_phase = start_phase;
      plan.expect_error = expect_error;
      plan.expect_any = 0;
      plan.retries = retries;
      plan.retry_delay = retry_delay;
      plan.after = null;
      plan.after_edges = 0;
      plans.push_back(plan);
    endfunction

    // Plan an issue a number of port edges after e, the last core edge at or before the read-clock edge that
    // registers the last DFI phase of an earlier read's line
    function void plan_after_line(int slot, drb_read line_read, int edges, int latency, bit expect_error,
                                  bit expect_any = 0);
      plan_issue(slot, 0, latency, -1, expect_error);
      plans[plans.size() - 1].after = line_read;
      plans[plans.size() - 1].after_edges = edges;
      plans[plans.size() - 1].expect_any = expect_any;
    endfunction

    function int pick_start_phase();
      if (start_phase_percent > 0 && random.chance(start_phase_percent))
        return random.range(0, 3);
      return -1;
    endfunction

    function bit idle();
      return accept_budget <= 0 && plans.size() == 0;
    endfunction

    // A refresh pause of the DFI counts in the backlog as the lines it could have served
    function void refresh(int length);
      backlog_reference -= length;
      issue_backlog += length;
    endfunction

    // Accept handshake seen at this edge
    function void accepted(longint cycle);
      int slot;
      real lateness;
      slot = accepts_made % SLOTS;
      lateness = dfi_line_cycles * accepts_made - cycle;
      if (lateness < backlog_reference)
        backlog_reference = lateness;
      accepts_made++;
      accept_budget--;
      last_accept_cycle = cycle;
      accept_tag = 16'(random.next());
      if (auto_issue) begin
        int retries;
        int retry_delay;
        longint earliest;
        retries = random.chance(retry_percent) ? random.range(1, 2) : 0;
        retry_delay = 0;
        earliest = cycle + random.range(issue_delay_min, issue_delay_max);
        foreach (retry_reads[i])
          if (retry_reads[i] == accepts_made - 1 - burst_base) begin
            retries = 1;
            retry_delay = 2;
          end
        if (held_read == accepts_made - 1 - burst_base)
          earliest = cycle + held_cycles;
        plan_issue(slot, earliest, random.range(latency_min, latency_max), pick_start_phase(), 0, retries,
                   retry_delay);
      end
    endfunction

    // Issue handshake seen at this edge
    function issue_plan_t issued(longint cycle);
      issue_plan_t plan;
      plan = plans[choice];
      plans.delete(choice);
      issue_backlog = issue_backlog + dfi_line_cycles - (cycle - last_issue_cycle);
      if (issue_backlog < 0.0)
        issue_backlog = 0.0;
      if (issue_backlog > issue_backlog_max)
        issue_backlog_max = issue_backlog;
      last_issue_cycle = cycle;
      if (plan.retries > 0) begin
        issue_plan_t again;
        again = plan;
        again.retries--;
        if (plan.retry_delay > 0)
          again.earliest = cycle + plan.retry_delay;
        else
          again.earliest = cycle + (random.chance(50) ? random.range(2, 12) : plan.latency + random.range(30, 60));
        again.latency = random.range(latency_min, latency_max);
        plans.push_back(again);
        retries_made++;
      end
      return plan;
    endfunction

    // Choose what to drive for the next edge
    function void decide(longint cycle, bit hold);
      longint next;
      int candidates[$];
      next = cycle + 1;
      accept_valid = 0;
      issue_valid = 0;
      if (hold)
        return;
      if (accept_budget > 0 && next - last_accept_cycle >= accept_spacing && next >= accept_start
          && random.chance(accept_percent)) begin
        accept_valid = 1;
        if (backlog_rule && dfi_line_cycles * accepts_made - next - backlog_reference > backlog_bound)
          accept_valid = 0;
      end
      if (issue_rule && issue_backlog + dfi_line_cycles - (next - last_issue_cycle) > backlog_bound)
        return;
      for (int i = 0; i < plans.size(); i++) begin
        issue_kind_t kind;
        if (plans[i].earliest > next)
          continue;
        if (plans[i].after != null
            && (plans[i].after.last_cycle == NEVER || next < plans[i].after.last_cycle + plans[i].after_edges))
          continue;
        kind = model.classify(subchannel, plans[i].slot, next);
        if (plans[i].expect_any || (plans[i].expect_error ? kind == ISSUE_ERROR : kind == ISSUE_NORMAL)) begin
          candidates.push_back(i);
          if (!random_order)
            break;
        end else if (!plans[i].expect_error && kind == ISSUE_ERROR) begin
          plans.delete(i);
          dropped_plans++;
          i--;
        end
      end
      if (candidates.size() != 0) begin
        choice = random_order ? candidates[random.range(0, candidates.size() - 1)] : candidates[0];
        issue_valid = 1;
        issue_slot = 8'(plans[choice].slot);
      end
    endfunction
  endclass

endpackage
