// Strongest new candidates of a frame, sorted by average
module det_rank #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  insert,
  input  logic [23:0]           cand_level,
  input  logic [8:0]            cand_bin,
  output logic [SLOTS-1:0]      entry_valid,
  output logic [SLOTS-1:0][8:0] entry_bin
);

  logic [SLOTS-1:0][23:0] entry_level;
  logic [SLOTS-1:0]       ahead;

  // Candidates arrive in ascending bin order, so an entry with an equal average stays ahead
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ahead[i] = entry_valid[i] & (entry_level[i] >= cand_level);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[SLOTS-2:0], 1'b1};
    end
  end

  // Insertion
  always_ff @(posedge clk) begin
    if (insert) begin
      if (!ahead[0]) begin
        entry_level[0] <= cand_level;
        entry_bin[0]   <= cand_bin;
      end
      for (int i = 1; i < SLOTS; i++) begin
        if (!ahead[i]) begin
          entry_level[i] <= ahead[i-1] ? cand_level : entry_level[i-1];
          entry_bin[i]   <= ahead[i-1] ? cand_bin : entry_bin[i-1];
        end
      end
    end
  end

endmodule
