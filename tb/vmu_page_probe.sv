// Vicosa-VMU page check latency probe

`timescale 1ns/1ps

module vmu_page_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       enter,
  input logic [4:0] enter_iid,
  input logic       advance_front,
  input logic       advance_back,
  input logic       tlb_hold,
  input logic [1:0] lookup,
  input logic [1:0] found,
  input logic       entry_fresh,
  input logic       flush_valid,
  input logic [4:0] flush_iid,
  input logic [4:0] flush_end,
  input logic       commit_take,
  input logic [4:0] commit_iid
);
  import vmu_agents_pkg::*;

  localparam int LIMIT = 7;

  typedef struct {
    int     iid;
    int     stage;
    longint entered;
    int     waited;
    int     refill_waited;
    bit     looked_up;
    bit     hit;
  } step_t;

  step_t  steps [$];
  longint edges = 0;
  bit     lost = 0;

  function automatic bit in_flush(int iid);
    return 5'(iid - flush_iid) < 5'(flush_end - flush_iid);
  endfunction

  initial begin
    page_check_probed = 1;
    page_check_longest = 0;
    page_check_hits = 0;
    page_check_refill_waits = 0;
    page_check_longest_with_refill = 0;
  end

  always @(posedge clk) begin
    int latency;
    int position;
    step_t step;
    edges++;
    if (!rst_n) begin
      steps.delete();
    end else if (!lost) begin
      // Drop the steps that a flush squashes
      if (flush_valid)
        for (int k = steps.size() - 1; k >= 0; k--)
          if (in_flush(steps[k].iid))
            steps.delete(k);

      // Classify the step at P4 in its first cycle there
      position = -1;
      foreach (steps[k])
        if (steps[k].stage == 4 && position < 0)
          position = k;
      if (position >= 0 && !steps[position].looked_up) begin
        steps[position].looked_up = 1;
        steps[position].hit = lookup != 2'b00 && (lookup & ~found) == 2'b00;
      end

      // Charge waits outside the step's own check: P7 held by the data paths, P1 to P3 held
      // behind an older step's lookup, and a hit at P4 reading again after another page's
      // refill wrote the entry macros
      foreach (steps[k])
        if (!advance_back || (tlb_hold && steps[k].stage < 4))
          steps[k].waited++;
        else if (tlb_hold && steps[k].stage == 4 && steps[k].hit && !entry_fresh)
          steps[k].refill_waited++;

      // Take the commit status
      if (commit_take) begin
        if (steps.size() == 0 || steps[0].stage != 7 || steps[0].iid != int'(commit_iid)) begin
          fail($sformatf("page check probe lost its steps: commit takes instruction %0d, probe expects %s",
                         commit_iid, steps.size() == 0 ? "nothing" :
                         $sformatf("instruction %0d at P%0d", steps[0].iid, steps[0].stage)));
          lost = 1;
        end else begin
          step = steps.pop_front();
          latency = int'(edges - step.entered) - step.waited - step.refill_waited;
          if (step.hit) begin
            page_check_hits++;
            if (latency > page_check_longest)
              page_check_longest = latency;
            if (step.refill_waited != 0) begin
              page_check_refill_waits++;
              if (latency + step.refill_waited > page_check_longest_with_refill)
                page_check_longest_with_refill = latency + step.refill_waited;
            end
            if (latency > LIMIT)
              fail($sformatf("page check on a micro-TLB hit took %0d cycles (instruction %0d, address in %0d cycles ago, %0d of them waiting outside the check), at most %0d allowed",
                             latency, step.iid, edges - step.entered, step.waited + step.refill_waited, LIMIT));
          end
        end
      end

      // Move the steps as the pipeline does
      foreach (steps[k]) begin
        if (steps[k].stage <= 4 && advance_front)
          steps[k].stage++;
        else if ((steps[k].stage == 5 || steps[k].stage == 6) && advance_back)
          steps[k].stage++;
      end

      // Take a new address into P1
      if (enter && advance_front) begin
        step.iid = int'(enter_iid);
        step.stage = 1;
        step.entered = edges;
        step.waited = 0;
        step.refill_waited = 0;
        step.looked_up = 0;
        step.hit = 0;
        steps.push_back(step);
      end
    end
  end
endmodule

// Probe the page check pipeline of every design instance
bind vmu vmu_page_probe u_page_probe (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .enter         (u_agu.emit),
  .enter_iid     (u_agu.step_gen.iid),
  .advance_front (u_agu.advance_front),
  .advance_back  (u_agu.advance_back),
  .tlb_hold      (tlb_hold),
  .lookup        (p4_need),
  .found         (u_utlb.hit4_q | u_utlb.fault4_q),
  .entry_fresh   (u_utlb.fresh_q),
  .flush_valid   (flush_valid),
  .flush_iid     (flush_iid),
  .flush_end     (flush_end),
  .commit_take   (p7_fire),
  .commit_iid    (p7_iid)
);
