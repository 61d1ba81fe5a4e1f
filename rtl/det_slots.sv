// Slot table and its update at the end of a frame
// During pass B every candidate is checked against the bin of each active slot, which marks the
// slot as hit or, when no slot is near, lets the candidate into the rank list. At commit the kept
// slots, the released slots and the assignment of ranked candidates to free slots in ascending
// slot order are all applied in one cycle.
module det_slots #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear_hits,
  input  logic [8:0]            probe_bin,
  input  logic                  mark,
  output logic                  probe_near,
  input  logic                  commit,
  input  logic [3:0]            release_frames,
  input  logic [SLOTS-1:0]      rank_valid,
  input  logic [SLOTS-1:0][8:0] rank_bins,
  output logic                  changed,
  output logic [SLOTS-1:0]      slot_active,
  output logic [SLOTS-1:0][8:0] slot_bin,
  output logic [SLOTS-1:0]      slot_gen
);

  localparam int RANK_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0][3:0] miss;
  logic [SLOTS-1:0]      hit;
  logic [SLOTS-1:0]      near;

  // Candidate within one bin of an active slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      near[s] = slot_active[s]
              & ((probe_bin == slot_bin[s]) | (probe_bin == slot_bin[s] + 9'd1) | (probe_bin + 9'd1 == slot_bin[s]));
    end
  end

  assign probe_near = |near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= '0;
    end else if (clear_hits) begin
      hit <= '0;
    end else if (mark) begin
      hit <= hit | near;
    end
  end

  // Keep or release
  logic [SLOTS-1:0][3:0] miss_next;
  logic [SLOTS-1:0]      keep;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      miss_next[s] = miss[s] + 4'd1;
      keep[s] = slot_active[s] & (hit[s] | (miss_next[s] < release_frames));
    end
  end

  // Free slots take ranked candidates in order
  logic [SLOTS-1:0]      assign_slot;
  logic [SLOTS-1:0][8:0] assign_bin;
  logic [RANK_BITS-1:0]  rank;

  always_comb begin
    rank = '0;
    for (int s = 0; s < SLOTS; s++) begin
      assign_slot[s] = 1'b0;
      assign_bin[s] = slot_bin[s];
      if (!keep[s]) begin
        assign_slot[s] = rank_valid[rank];
        assign_bin[s] = rank_bins[rank];
        rank = rank + 1'b1;
      end
    end
  end

  // A reassigned slot always moves, because ranked candidates are at least two bins from every
  // slot that was active, so released or assigned slots are exactly the changed entries.
  assign changed = |(slot_active & ~keep) | |assign_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_bin    <= '0;
      slot_gen    <= '0;
      miss        <= '0;
    end else if (commit) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_active[s] <= keep[s] | assign_slot[s];
        slot_gen[s]    <= slot_gen[s] ^ assign_slot[s];
        miss[s]        <= (keep[s] & ~hit[s]) ? miss_next[s] : 4'd0;
        if (assign_slot[s]) begin
          slot_bin[s] <= assign_bin[s];
        end
      end
    end
  end

endmodule
