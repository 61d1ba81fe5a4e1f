// Mutant exc_unit.sv:955, '~wqa_word[0]' stuck at 1. In a weight-update frame it reserves macro 0
// for every loop write, whatever macro the write goes to. The reservation is read by the issue
// decision c_go alone, and the rest of that decision, the lane interlock c_blocked included, is
// taken from the unit. The mutant is therefore equivalent if its c_go equals the unit's own in
// every state that the unit reaches from reset.
module exc_unit_955 (
  input logic             clk,
  input logic             rst_n,
  input logic             p7_write,
  input logic [7:1]       pipe_wu_frame,
  input logic [7:1][10:0] pipe_tone,
  input logic             wqa_valid,
  input logic             wqa_wu,
  input logic [1:0]       sym_write_next,
  input logic             cand_read,
  input logic             c_capture_ok,
  input logic             c_blocked,
  input logic             c_skip,
  input logic [9:0]       c_word,
  input logic             c_wgt_ok,
  input logic [2:0]       cand_kind,
  input logic             c_go
);

  // Start in reset
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // Issue decision of the mutant, kinds as in the unit
  logic [1:0] mutant_write_next;
  logic       mutant_sym_ok;
  logic       mutant_go;

  assign mutant_write_next[0] = (p7_write & ~pipe_wu_frame[7] & ~pipe_tone[7][1]) | (wqa_valid & wqa_wu);
  assign mutant_write_next[1] = sym_write_next[1];
  assign mutant_sym_ok = ~cand_read | c_skip | (c_capture_ok & ~c_blocked & ~mutant_write_next[c_word[0]]);

  always_comb begin
    case (cand_kind)
      3'd1: mutant_go = mutant_sym_ok;
      3'd2: mutant_go = 1'b1;
      3'd3: mutant_go = mutant_sym_ok & c_wgt_ok;
      3'd4: mutant_go = mutant_sym_ok & c_wgt_ok;
      3'd5: mutant_go = 1'b1;
      3'd6: mutant_go = 1'b1;
      default: mutant_go = 1'b0;
    endcase
  end

  always_comb begin
    assert (mutant_go == c_go);
  end

endmodule

bind exc_unit exc_unit_955 u_mutant_955 (.*);
