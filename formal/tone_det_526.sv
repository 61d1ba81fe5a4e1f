// Mutant tone_det.sv:526, the hold path of cand_bin[6] stuck at 0: the bit falls to 0 on every
// gated edge without a load. cand_bin reaches the rank list and the slot table only in a rank
// step. A rank step comes in the cycle after the load, except at the start of pass B, where the
// bin is left from the last frame and the rank list is cleared in the same cycle. The proof
// follows the mutant's bin and a second rank list fed by it, and holds both to the detector's
// own wherever an entry is valid.
module tone_det_526 #(
  parameter int SLOTS = 4
) (
  input logic                   clk,
  input logic                   gclk,
  input logic                   rst_n,
  input logic                   in_b,
  input logic [10:0]            pass_cycle,
  input logic [8:0]             bin_k,
  input logic                   rank_step,
  input logic [8:0]             cand_bin,
  input logic [25:0][23:0]      line_level,
  input logic [SLOTS-1:0]       slot_active,
  input logic [SLOTS-1:0][8:0]  slot_bin,
  input logic [SLOTS-1:0]       rank_valid,
  input logic [SLOTS-1:0][8:0]  rank_bins,
  input logic [SLOTS-1:0][23:0] rank_level
);

  // Start in reset, with the mutant's bin equal to the detector's
  logic       first_step = 1'b1;
  logic [8:0] mutant_bin;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (mutant_bin == cand_bin);
    end
  end

  // Candidate bin of the mutant
  always_ff @(posedge gclk) begin
    if (in_b & pass_cycle[0]) begin
      mutant_bin <= bin_k;
    end else begin
      mutant_bin[6] <= 1'b0;
    end
  end

  // Slot test and rank list of the mutant
  logic [SLOTS-1:0]       mutant_near;
  logic [SLOTS-1:0]       mutant_valid;
  logic [SLOTS-1:0][8:0]  mutant_bins;

  for (genvar s = 0; s < SLOTS; s++) begin : g_near
    assign mutant_near[s] = slot_active[s] & ((mutant_bin == slot_bin[s]) | (mutant_bin == slot_bin[s] + 9'd1) |
                                              (mutant_bin + 9'd1 == slot_bin[s]));
  end

  det_rank #(.SLOTS(SLOTS)) u_mutant_rank (
    .clk(gclk),
    .rst_n(rst_n),
    .clear(in_b & (pass_cycle == 11'd0)),
    .insert(rank_step & ~(|mutant_near)),
    .cand_level(line_level[15]),
    .cand_bin(mutant_bin),
    .entry_valid(mutant_valid),
    .entry_bin(mutant_bins)
  );

  // Same bin in every rank step outside the clear, same valid entries, valid entries in a row
  always_comb begin
    if (rank_step && pass_cycle != 11'd0) begin
      assert (mutant_bin == cand_bin);
    end
    assert (mutant_valid == rank_valid);
    assert ((rank_valid & (rank_valid + 1'b1)) == '0);
    for (int i = 0; i < SLOTS; i++) begin
      if (rank_valid[i]) begin
        assert (mutant_bins[i] == rank_bins[i]);
        assert (u_mutant_rank.entry_level[i] == rank_level[i]);
      end
    end
  end

endmodule

bind tone_det tone_det_526 #(.SLOTS(SLOTS)) u_mutant_526 (.*, .rank_level(u_rank.entry_level));
