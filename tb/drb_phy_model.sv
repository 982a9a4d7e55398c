// DFI read-data model of one subchannel's PHY
`timescale 1ns/1ps
package drb_phy_model_pkg;
  import drb_ref_model_pkg::*;

  class drb_phy_model;
    int subchannel;
    drb_random random;
    drb_ref_model model;
    drb_read queue[$];
    drb_read current;
    int current_phase;
    bit in_reset;
    int idle_phases;
    int gap_percent;
    int gap_max;
    drb_read sampled_first[$];
    drb_read sampled_last[$];
    bit last_cycle_valid;
    int bursts;
    int start_phase_count[4];
    longint pause_until;
    int stop_edges;
    int junk_edges;
    int inner_gap_percent;
    int inner_gaps;
    bit trace;

    function new(int index, drb_random source, drb_ref_model reference_model);
      subchannel = index;
      random = source;
      model = reference_model;
      gap_percent = 0;
      gap_max = 0;
    endfunction

    // Issued read, returned in issue order once due
    function void push(drb_read r);
      if (in_reset)
        return;
      queue.push_back(r);
    endfunction

    // Line with no issue behind it, or one that the block cannot capture
    function void push_orphan(longint due, logic [639:0] line, bit uncaptured = 0);
      drb_read r = new();
      r.subchannel = subchannel;
      r.orphan = 1;
      r.uncaptured = uncaptured;
      r.due_cycle = due;
      r.line = line;
      r.kind = ISSUE_ERROR;
      queue.push_back(r);
    endfunction

    function bit busy();
      return current != null || queue.size() != 0 || sampled_last.size() != 0;
    endfunction

    // Phases of a burst: beat 2k in bits 39:0 and beat 2k+1 in bits 79:40, each as check byte over data word
    function logic [79:0] phase_bits(logic [639:0] line, int phase);
      logic [79:0] value;
      for (int half = 0; half < 2; half++) begin
        int beat = 2 * phase + half;
        value[40*half +: 32] = line[32*beat +: 32];
        value[40*half + 32 +: 8] = line[512 + 8*beat +: 8];
      end
      return value;
    endfunction

    // Read-clock edge: record what the edge sampled, then drive the next four phases
    function void step(longint cycle, output logic [319:0] data, output logic [3:0] valid);
      drb_read burst;
      bit bursting;
      int phase;
      logic [95:0] noise;
      foreach (sampled_first[i])
        sampled_first[i].first_cycle = cycle;
      foreach (sampled_last[i]) begin
        sampled_last[i].last_cycle = cycle;
        model.line_delivered(sampled_last[i]);
        if (trace)
          $display("[%0d] subchannel %0d: read %0d delivered, first word at %0d", cycle, subchannel, sampled_last[i].id,
                   sampled_last[i].first_cycle);
      end
      sampled_first.delete();
      sampled_last.delete();
      if (in_reset && current != null) begin
        if (stop_edges == 0)
          drop_current(cycle);
        else
          stop_edges--;
      end
      // Track the burst with a flag: Verilator 5.046 evaluated a null test of the handle wrongly in this loop
      burst = current;
      phase = current_phase;
      bursting = current != null;
      for (int p = 0; p < 4; p++) begin
        if (!bursting && !in_reset && queue.size() != 0 && queue[0].due_cycle <= cycle && cycle >= pause_until) begin
          if (!last_cycle_valid && gap_percent > 0 && idle_phases == 0 && random.chance(gap_percent))
            idle_phases = random.range(1, gap_max);
          if (idle_phases > 0) begin
            idle_phases--;
          end else if (queue[0].start_phase < 0 || queue[0].start_phase == p) begin
            burst = queue.pop_front();
            bursting = 1;
            phase = 0;
            bursts++;
            start_phase_count[p]++;
          end
        end
        if (bursting && phase > 0 && inner_gap_percent > 0 && random.chance(inner_gap_percent)) begin
          noise = {random.next(), random.next(), random.next()};
          data[80*p +: 80] = noise[79:0];
          valid[p] = 0;
          inner_gaps++;
        end else if (bursting) begin
          data[80*p +: 80] = phase_bits(burst.line, phase);
          valid[p] = 1;
          if (phase == 3)
            sampled_first.push_back(burst);
          if (phase == 7) begin
            sampled_last.push_back(burst);
            bursting = 0;
          end else begin
            phase++;
          end
        end else begin
          noise = {random.next(), random.next(), random.next()};
          data[80*p +: 80] = noise[79:0];
          valid[p] = junk_edges > 0 && current == null && in_reset && stop_edges == 0 && random.chance(60);
        end
        last_cycle_valid = valid[p];
      end
      current = bursting ? burst : null;
      current_phase = phase;
      if (in_reset && junk_edges > 0)
        junk_edges--;
    endfunction

    // PHY reset: nothing issued before or during it comes back, but the burst on the wires may run on for up to
    // two read-clock edges while the PHY's own reset synchronizer catches up
    function void reset_assert(longint cycle, ref drb_read on_wires[$]);
      in_reset = 1;
      queue.delete();
      idle_phases = 0;
      on_wires.delete();
      foreach (sampled_last[i])
        on_wires.push_back(sampled_last[i]);
      if (current != null)
        on_wires.push_back(current);
      stop_edges = (current != null) ? random.range(0, 2) : 0;
      if (stop_edges == 0)
        drop_current(cycle);
    endfunction

    function void drop_current(longint cycle);
      if (current != null && current.state == READ_WAITING) begin
        current.state = READ_LOST;
        current.lost_cycle = cycle;
      end
      current = null;
    endfunction

    function void reset_release();
      in_reset = 0;
    endfunction
  endclass

endpackage
