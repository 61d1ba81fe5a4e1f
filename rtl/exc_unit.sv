// Excision unit
// Bins are captured two to a word into the symbol buffer, each slot's operations run through the
// correcting multiply Z = Y - wA, and corrected bins leave in index order. The loop state lives in
// lanes, one per slot. A continuing slot keeps its lane, and a new slot takes the first lane that
// finishes its previous symbol, so that a slot moved between back-to-back symbols does not wait for
// its own old symbol. Lane l issues in cycle phase l of eight, and in the even phases 2l and 2l+8 of
// sixteen, the second shared with lane l+4, while a weight-update symbol is in progress. An operation
// is issued only when its word has been captured and every slot with a higher centre covering the
// word has written it back, which gives the result of running the slots in descending order of centre.
module exc_unit #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_exc_en,
  input  logic [3:0]             cfg_mu_a_shift,
  input  logic [3:0]             cfg_mu_w_shift,
  input  logic [6:0]             cfg_k,
  input  logic [15:0]            cfg_err_thresh,
  input  logic [7:0]             cfg_erase_age,
  input  logic [3:0]             cfg_quiet_en,
  input  logic [3:0][11:0]       cfg_quiet_start,
  input  logic [3:0][11:0]       cfg_quiet_end,

  input  logic [SLOTS-1:0]       slot_active,
  input  logic [SLOTS-1:0][8:0]  slot_bin,
  input  logic [SLOTS-1:0]       slot_gen,

  input  logic                   bin_in_valid,
  input  logic [11:0]            bin_in_index,
  input  logic [15:0]            bin_in_re,
  input  logic [15:0]            bin_in_im,
  output logic                   bin_in_ready,

  output logic                   bin_out_valid,
  output logic [11:0]            bin_out_index,
  output logic [15:0]            bin_out_re,
  output logic [15:0]            bin_out_im,
  output logic                   bin_out_erasure,
  input  logic                   bin_out_ready,

  output logic                   ev_seq_err,
  output logic [SLOTS-1:0][11:0] slot_centre,
  output logic [SLOTS-1:0][7:0]  slot_age,
  output logic [SLOTS-1:0]       slot_trained,
  output logic [SLOTS-1:0]       slot_erasing,

  output logic                   op_valid,
  output logic                   op_probe,
  output logic                   op_end,
  output logic                   op_sweep,
  output logic [2:0]             op_slot,
  output logic [10:0]            op_tone,
  output logic                   op_trained,
  output logic                   op_weight_update,
  output logic [5:0]             op_weight_offset,
  output logic [5:0]             op_kernel_index,
  output logic                   op_kernel_valid,
  output logic [3:0]             op_mu_a_shift,
  output logic [3:0]             op_mu_w_shift,
  output logic                   op_quiet,
  output logic                   amp_clear,
  output logic [2:0]             amp_clear_slot,

  input  logic signed [15:0]     weight_re,
  input  logic signed [16:0]     weight_sum,
  input  logic signed [16:0]     weight_diff,
  input  logic signed [15:0]     amp_re,
  input  logic signed [15:0]     amp_im,
  input  logic signed [16:0]     amp_sum,

  output logic signed [15:0]     corr_re,
  output logic signed [15:0]     corr_im,

  input  logic signed [15:0]     err_re,
  input  logic signed [15:0]     err_im,
  input  logic [17:0]            err_mean
);

  // Only four slots keep every symbol within the latency limit, so other counts are refused
  if (SLOTS != 4) begin : g_slots_refused
    $fatal(1, "exc_unit: SLOTS is %0d, and only 4 is supported", SLOTS);
  end

  // Slot states
  localparam logic [2:0] ST_IDLE  = 3'd0;
  localparam logic [2:0] ST_PROBE = 3'd1;
  localparam logic [2:0] ST_WAIT  = 3'd2;
  localparam logic [2:0] ST_ACQ   = 3'd3;
  localparam logic [2:0] ST_SWEEP = 3'd4;
  localparam logic [2:0] ST_END   = 3'd5;

  // Turn kinds
  localparam logic [2:0] K_NONE  = 3'd0;
  localparam logic [2:0] K_PROBE = 3'd1;
  localparam logic [2:0] K_WAIT  = 3'd2;
  localparam logic [2:0] K_ACQ   = 3'd3;
  localparam logic [2:0] K_SWEEP = 3'd4;
  localparam logic [2:0] K_END   = 3'd5;
  localparam logic [2:0] K_START = 3'd6;

  function automatic logic [10:0] clamp_start(input logic signed [12:0] value);
    if (value < 13'sd0) begin
      return 11'd0;
    end else if (value > 13'sd1984) begin
      return 11'd1984;
    end
    return value[10:0];
  endfunction

  function automatic logic [16:0] magnitude(input logic signed [15:0] re, input logic signed [15:0] im);
    logic [15:0] mag_re;
    logic [15:0] mag_im;
    mag_re = re[15] ? 16'(-re) : re;
    mag_im = im[15] ? 16'(-im) : im;
    return 17'(mag_re) + 17'(mag_im);
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Bin input port
  logic        in_valid;
  logic [11:0] in_index;
  logic [31:0] in_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bin_in_valid & bin_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_in_valid & bin_in_ready) begin
      in_index <= bin_in_index;
      in_bin <= {bin_in_im, bin_in_re};
    end
  end

  // Coarse clock gate
  logic gated_clk;
  logic busy;
  logic unit_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= in_valid | ~unit_idle;
    end
  end

  rfi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid | busy),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  // Snapshots, one per symbol parity
  logic [1:0]                    snap_wu;
  logic [1:0]                    snap_en;
  logic [1:0][3:0]               snap_mu_a;
  logic [1:0][3:0]               snap_mu_w;
  logic [1:0][15:0]              snap_err_thresh;
  logic [1:0][7:0]               snap_erase_age;
  logic [1:0][3:0]               snap_quiet_en;
  logic [1:0][3:0][11:0]         snap_quiet_start;
  logic [1:0][3:0][11:0]         snap_quiet_end;
  logic [1:0][SLOTS-1:0]         snap_active;
  logic [1:0][SLOTS-1:0]         snap_new;
  logic [1:0][SLOTS-1:0][8:0]    snap_kb;
  logic [SLOTS-1:0]              prev_active;
  logic [SLOTS-1:0]              prev_gen;
  logic [SLOTS-1:0][8:0]         prev_bin;
  logic [5:0]                    wu_count;
  logic [1:0]                    snap_count;
  logic [1:0]                    snap_latest;

  assign snap_latest = snap_count - 2'd1;

  // Capture
  logic        synced;
  logic [11:0] cap_pos;
  logic [31:0] pair_bin;
  logic        store;
  logic        take_snapshot;
  logic        snap_par;

  assign store = in_valid & (synced | (in_index == 12'd0));
  assign take_snapshot = store & (cap_pos[10:0] == 11'd0);
  assign snap_par = cap_pos[11];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      cap_pos <= '0;
      ev_seq_err <= 1'b0;
    end else begin
      ev_seq_err <= store & synced & (in_index != {1'b0, cap_pos[10:0]});
      if (store) begin
        synced <= 1'b1;
        cap_pos <= cap_pos + 12'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store & ~cap_pos[0]) begin
      pair_bin <= in_bin;
    end
  end

  // Capture queues of whole words, one per macro, so that a write can go to whichever macro the
  // loop leaves free. Words reach a macro in address order from 0, so the count of words written
  // there is also the next write's address.
  logic [1:0][3:0][63:0] queue_data;
  logic [1:0][1:0]       queue_head;
  logic [1:0][1:0]       queue_tail;
  logic [1:0][2:0]       queue_count;
  logic [1:0][2:0]       queue_count_next;
  logic [1:0]            queue_push;
  logic [1:0]            cap_go;
  logic [1:0][9:0]       cap_wr_seq;

  for (genvar m = 0; m < 2; m++) begin : g_queue
    assign queue_push[m] = store & cap_pos[0] & (cap_pos[1] == 1'(m));
    assign queue_count_next[m] = queue_count[m] + 3'(queue_push[m]) - 3'(cap_go[m]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head[m] <= '0;
        queue_tail[m] <= '0;
        queue_count[m] <= '0;
        cap_wr_seq[m] <= '0;
      end else begin
        queue_count[m] <= queue_count_next[m];
        if (queue_push[m]) begin
          queue_tail[m] <= queue_tail[m] + 2'd1;
        end
        if (cap_go[m]) begin
          queue_head[m] <= queue_head[m] + 2'd1;
          cap_wr_seq[m] <= cap_wr_seq[m] + 10'd1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (queue_push[m]) begin
        queue_data[m][queue_tail[m]] <= {in_bin, pair_bin};
      end
    end
  end

  // Ready looks two bins ahead, because the bin port is registered on both sides
  logic [11:0] cap_pos_next;
  logic [10:0] word_next;
  logic [10:0] word_after;
  logic [10:0] out_sent_seq;
  logic        ready_next;

  assign cap_pos_next = cap_pos + 12'(store);
  assign word_next = cap_pos_next[11:1];
  assign word_after = word_next + 11'(cap_pos_next[0]);
  assign ready_next = (11'(word_next - out_sent_seq) < 11'd1024) & (11'(word_after - out_sent_seq) < 11'd1024) & (queue_count_next[0] <= 3'd3) & (queue_count_next[1] <= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_in_ready <= 1'b0;
    end else begin
      bin_in_ready <= ready_next;
    end
  end

  // Snapshot
  logic [6:0]       k_clamped;
  logic [SLOTS-1:0] active_taken;
  logic [SLOTS-1:0] bin_moved;

  for (genvar s = 0; s < SLOTS; s++) begin : g_moved
    assign bin_moved[s] = prev_bin[s] != slot_bin[s];
  end

  // Lane state. Lane_slot is the slot that the lane serves in its present
  // symbol when lane_has is set, and whose amplitude and weights it holds
  // when lane_owns is set.
  logic [SLOTS-1:0][2:0]        lane_state;
  logic [SLOTS-1:0][5:0]        lane_step;
  logic [SLOTS-1:0][1:0]        lane_sym;
  logic [SLOTS-1:0][6:0]        lane_koff;
  logic [SLOTS-1:0][9:0]        lane_written;
  logic [SLOTS-1:0][31:0]       lane_hold_y;
  logic [SLOTS-1:0][31:0]       lane_hold_z;
  logic [SLOTS-1:0][11:0]       lane_centre;
  logic [SLOTS-1:0][7:0]        lane_age;
  logic [SLOTS-1:0]             lane_trained;
  logic [SLOTS-1:0][2:0]        lane_slot;
  logic [SLOTS-1:0]             lane_has;
  logic [SLOTS-1:0]             lane_owns;
  logic [SLOTS-1:0][2:0]        slot_lane;

  // Reported centre: 4kb until a new slot has started a symbol. A slot taken
  // as new in a snapshot stays stale until its start turn, because its
  // lane's centre register moves only then.
  logic [SLOTS-1:0] centre_pending;
  logic [SLOTS-1:0] centre_stale;
  logic [SLOTS-1:0] centre_started;

  for (genvar s = 0; s < SLOTS; s++) begin : g_status_centre
    assign centre_pending[s] = slot_active[s] & (~prev_active[s] | (prev_gen[s] ^ slot_gen[s]) | bin_moved[s]);
    assign slot_centre[s] = (centre_pending[s] | centre_stale[s]) ? 12'({slot_bin[s], 2'b00}) : lane_centre[slot_lane[s]];
  end

  assign k_clamped = (cfg_k < 7'd2) ? 7'd2 : ((cfg_k > 7'd64) ? 7'd64 : cfg_k);
  assign active_taken = cfg_exc_en ? slot_active : '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_stale <= '0;
    end else if (take_snapshot) begin
      centre_stale <= (centre_stale & ~centre_started) | (active_taken & (~prev_active | (prev_gen ^ slot_gen) | bin_moved));
    end else begin
      centre_stale <= centre_stale & ~centre_started;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wu <= '0;
      snap_en <= '0;
      snap_active <= '0;
      snap_new <= '0;
      prev_active <= '0;
      prev_gen <= '0;
      prev_bin <= '0;
      wu_count <= '0;
      snap_count <= '0;
    end else if (take_snapshot) begin
      snap_wu[snap_par] <= cfg_exc_en & (wu_count == 6'd0);
      snap_en[snap_par] <= cfg_exc_en;
      snap_active[snap_par] <= active_taken;
      snap_new[snap_par] <= active_taken & (~prev_active | (prev_gen ^ slot_gen) | bin_moved);
      snap_count <= snap_count + 2'd1;
      if (cfg_exc_en) begin
        prev_active <= slot_active;
        prev_gen <= slot_gen;
        prev_bin <= slot_bin;
        wu_count <= (7'(wu_count) + 7'd1 >= k_clamped) ? 6'd0 : wu_count + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_snapshot) begin
      snap_mu_a[snap_par] <= cfg_mu_a_shift;
      snap_mu_w[snap_par] <= cfg_mu_w_shift;
      snap_err_thresh[snap_par] <= cfg_err_thresh;
      snap_erase_age[snap_par] <= cfg_erase_age;
      snap_quiet_en[snap_par] <= cfg_quiet_en;
      snap_quiet_start[snap_par] <= cfg_quiet_start;
      snap_quiet_end[snap_par] <= cfg_quiet_end;
      snap_kb[snap_par] <= slot_bin;
    end
  end

  // Window of each slot and symbol parity, for the interlock and the output
  logic [SLOTS-1:0][1:0][10:0]  slot_ws;
  logic [SLOTS-1:0][1:0]        slot_known;
  logic [SLOTS-1:0][1:0]        slot_done;
  logic [SLOTS-1:0][1:0]        slot_erase;
  logic [1:0][SLOTS-1:0]        slot_taken;

  // Issue schedule
  logic [3:0] phase;
  logic       frame_wu;
  logic       frame_wu_next;
  logic       wu_demand;
  logic [SLOTS-1:0] lane_wu_demand;

  // A lane wants weight-update frames while it works on, or may be about to start, such a symbol.
  // Which slot an idle lane takes is decided only at its start turn, so any active slot counts.
  for (genvar l = 0; l < SLOTS; l++) begin : g_demand
    logic [1:0] sym;

    assign sym = lane_sym[l];
    assign lane_wu_demand[l] = (lane_state[l] != ST_IDLE) ? snap_wu[sym[0]] : ((sym != snap_latest) & snap_wu[~sym[0]] & (|snap_active[~sym[0]]));
  end

  assign wu_demand = |lane_wu_demand;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frame_wu <= 1'b0;
      frame_wu_next <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd13) begin
        frame_wu_next <= wu_demand;
      end
      if (phase == 4'd15) begin
        frame_wu <= frame_wu_next;
      end
    end
  end

  // Turn preparation, two cycles before the issue cycle
  logic [3:0]         turn_cycle;
  logic               turn_wu;
  logic [2:0]         turn_lane;
  logic               turn_open;
  logic [2:0]         t_state;
  logic [5:0]         t_step;
  logic [1:0]         t_sym;
  logic               t_par;
  logic [11:0]        t_centre;
  logic signed [6:0]  t_koff;
  logic [1:0][10:0]   t_ws_pair;
  logic [10:0]        t_ws;
  logic [SLOTS-1:0][8:0] t_kb_row;
  logic [8:0]         t_kb;
  logic signed [12:0] t_base;
  logic signed [12:0] t_delta;
  logic signed [12:0] t_tone;
  logic               t_outside;
  logic signed [3:0]  acq_offset;
  logic signed [7:0]  sweep_kernel;
  logic [2:0]         t_kind;
  logic               t_first;
  logic               t_last;
  logic               t_read;
  logic [5:0]         t_woff;
  logic [5:0]         t_kidx;
  logic               t_kvalid;

  assign turn_cycle = phase + 4'd2;
  assign turn_wu = (phase >= 4'd14) ? frame_wu_next : frame_wu;

  // Turn owners
  // Even phase 2j of a weight-update frame belongs to lane j, and passes to lane j xor 4 when lane j
  // is missing, has nothing to do or had a turn less than eight cycles ago. With four lanes or fewer
  // every lane then issues once in eight cycles in weight-update symbols as well, which keeps stacked
  // windows inside the latency limit. A turn within seven cycles of the lane's last one stays closed,
  // because its loop closes in eight; this happens only where the frame kind changes.
  logic [7:0]       lane_present;
  logic [7:0]       lane_wants;
  logic [7:0]       lane_recent;
  logic [7:1]       turn_hist_valid;
  logic [7:1][2:0]  turn_hist_lane;
  logic [2:0]       wu_primary;
  logic [2:0]       wu_partner;
  logic             wu_primary_ok;
  logic [2:0]       sched_lane;
  logic             sched_open;
  logic [2:0]       cand_kind;
  logic [2:0]       cand_lane;

  for (genvar l = 0; l < 8; l++) begin : g_turn_owner
    logic [7:1] hit;

    for (genvar h = 1; h <= 7; h++) begin : g_hist
      assign hit[h] = turn_hist_valid[h] & (turn_hist_lane[h] == 3'(l));
    end

    assign lane_recent[l] = |hit;
    if (l < SLOTS) begin : g_present
      assign lane_present[l] = 1'b1;
      assign lane_wants[l] = (lane_state[l] != ST_IDLE) | (lane_sym[l] != snap_latest);
    end else begin : g_missing
      assign lane_present[l] = 1'b0;
      assign lane_wants[l] = 1'b0;
    end
  end

  assign wu_primary = turn_cycle[3:1];
  assign wu_partner = {~turn_cycle[3], turn_cycle[2:1]};
  assign wu_primary_ok = lane_wants[wu_primary] & ~lane_recent[wu_primary];
  assign sched_lane = ~turn_wu ? turn_cycle[2:0] : ((wu_primary_ok | ~lane_present[wu_partner]) ? wu_primary : wu_partner);
  assign sched_open = (~turn_wu | ~turn_cycle[0]) & lane_present[sched_lane] & ~lane_recent[sched_lane];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_hist_valid <= '0;
    end else begin
      turn_hist_valid <= {turn_hist_valid[6:1], sched_open};
    end
  end

  always_ff @(posedge gated_clk) begin
    turn_hist_lane <= {turn_hist_lane[6:1], sched_lane};
  end

  // Starts in free cycles
  // A lane that waits idle for its next symbol takes its start in a cycle that the schedule leaves
  // closed, so that its first operation can go in its next turn of the schedule. The start comes at
  // least five cycles after the lane's last turn, when the end of its previous symbol has updated
  // the slot, and it stays out of the turn history, because it sends nothing round the loop. The
  // choice is made a cycle ahead, so a lane whose start is prepared or checked in that cycle is left out.
  logic [SLOTS-1:0] start_due;
  logic             free_valid;
  logic [2:0]       free_lane;
  logic             free_go;

  for (genvar l = 0; l < SLOTS; l++) begin : g_start_due
    logic [3:1] hit;
    logic       busy_now;

    for (genvar h = 1; h <= 3; h++) begin : g_hist
      assign hit[h] = turn_hist_valid[h] & (turn_hist_lane[h] == 3'(l));
    end

    assign busy_now = (sched_open & (sched_lane == 3'(l))) | (free_go & (free_lane == 3'(l))) | ((cand_kind == K_START) & (cand_lane == 3'(l)));
    assign start_due[l] = (lane_state[l] == ST_IDLE) & (lane_sym[l] != snap_latest) & ~(|hit) & ~busy_now;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= |start_due;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = SLOTS - 1; l >= 0; l--) begin
      if (start_due[l]) begin
        free_lane <= 3'(l);
      end
    end
  end

  assign free_go = ~sched_open & free_valid;
  assign turn_lane = sched_open ? sched_lane : free_lane;
  assign turn_open = sched_open | free_go;

  assign t_state = lane_state[turn_lane];
  assign t_step = lane_step[turn_lane];
  assign t_sym = lane_sym[turn_lane];
  assign t_par = t_sym[0];
  assign t_centre = lane_centre[turn_lane];
  assign t_koff = lane_koff[turn_lane];
  assign t_ws_pair = slot_ws[lane_slot[turn_lane]];
  assign t_ws = t_ws_pair[t_par];
  assign t_kb_row = snap_kb[t_par];
  assign t_kb = t_kb_row[lane_slot[turn_lane]];

  // Acquisition order c, c+1, c-1, c+2, c-2, c+3, c-3, c+4
  assign acq_offset = t_step[0] ? 4'(t_step[2:1]) + 4'sd1 : -4'(t_step[2:1]);

  always_comb begin
    case (t_state)
      ST_SWEEP: begin
        t_base = 13'(t_ws);
        t_delta = 13'(t_step);
      end
      ST_ACQ: begin
        t_base = 13'(t_centre);
        t_delta = 13'(acq_offset);
      end
      default: begin
        t_base = 13'({t_kb, 2'b00});
        t_delta = 13'(t_step[2:0]) - 13'sd2;
      end
    endcase
  end

  assign t_tone = t_base + t_delta;

  // Tones outside the band
  // Only probe and acquisition turns use this, so it is decided from the centre or detector bin and
  // the step alone, without waiting for the carry of the tone adder. Sweep tones never lie outside.
  logic probe_under;
  logic probe_over;
  logic acq_under;
  logic acq_over;

  assign probe_under = (t_kb == 9'd0) & (t_step[2:1] == 2'd0);
  assign probe_over = (&t_kb) & t_step[2] & t_step[1];
  assign acq_under = ~t_step[0] & (t_centre[10:2] == 9'd0) & (t_centre[1:0] < t_step[2:1]);
  assign acq_over = t_step[0] & (&t_centre[10:2]) & ((3'(t_centre[1:0]) + 3'(t_step[2:1])) >= 3'd3);

  always_comb begin
    case (t_state)
      ST_SWEEP: t_outside = 1'b0;
      ST_ACQ: t_outside = t_centre[11] ? ~acq_under : (acq_under | acq_over);
      default: t_outside = probe_under | probe_over;
    endcase
  end
  assign sweep_kernel = 8'(t_step) + 8'(t_koff);

  always_comb begin
    t_kind = K_NONE;
    case (t_state)
      ST_IDLE: t_kind = ((t_sym != snap_latest) & ~((cand_kind == K_START) & (cand_lane == turn_lane))) ? K_START : K_NONE;
      ST_PROBE: t_kind = K_PROBE;
      ST_WAIT: t_kind = K_WAIT;
      ST_ACQ: t_kind = K_ACQ;
      ST_SWEEP: t_kind = K_SWEEP;
      ST_END: t_kind = K_END;
      default: t_kind = K_NONE;
    endcase
    if (t_state != ST_IDLE && snap_wu[t_par] && !turn_wu) begin
      t_kind = K_NONE;
    end
    if (!turn_open) begin
      t_kind = K_NONE;
    end
  end

  assign t_first = ~t_tone[0] | (t_step == 6'd0);
  assign t_last = t_tone[0] | (t_step == 6'd63);
  assign t_read = (t_state == ST_SWEEP) ? t_first : 1'b1;
  assign t_woff = (t_state == ST_SWEEP) ? t_step : 6'(7'sd32 + 7'(acq_offset) - t_koff);
  assign t_kidx = (t_state == ST_SWEEP) ? sweep_kernel[5:0] : 6'(7'sd32 + 7'(acq_offset));
  assign t_kvalid = (t_state != ST_SWEEP) | (sweep_kernel[7:6] == 2'b00);

  logic [10:0] cand_tone;
  logic [1:0]  cand_sym;
  logic [8:0]  cand_kb;
  logic        cand_first;
  logic        cand_last;
  logic        cand_read;
  logic        cand_outside;
  logic        cand_trained;
  logic        cand_wu_frame;
  logic [5:0]  cand_woff;
  logic [5:0]  cand_kidx;
  logic        cand_kvalid;
  logic [5:0]  cand_step;
  logic [2:0]  cand_state;
  logic [11:0] cand_centre;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_kind <= K_NONE;
    end else begin
      cand_kind <= t_kind;
    end
  end

  always_ff @(posedge gated_clk) begin
    cand_lane <= turn_lane;
    cand_tone <= t_tone[10:0];
    cand_sym <= t_sym;
    cand_kb <= t_kb;
    cand_first <= t_first;
    cand_last <= t_last;
    cand_read <= t_read;
    cand_outside <= t_outside;
    cand_trained <= lane_trained[turn_lane];
    cand_wu_frame <= turn_wu;
    cand_woff <= t_woff;
    cand_kidx <= t_kidx;
    cand_kvalid <= t_kvalid;
    cand_step <= t_step;
    cand_state <= t_state;
    cand_centre <= t_centre;
  end

  // Interlock, one cycle before the issue cycle
  logic             c_par;
  logic [9:0]       c_word;
  logic [9:0]       c_captured;
  logic             c_capture_ok;
  logic [SLOTS-1:0] c_block;
  logic             c_blocked;
  logic             c_skip;
  logic [1:0]       sym_write_next;
  logic             wgt_write_next;
  logic             c_sym_ok;
  logic             c_wgt_ok;
  logic             c_go;
  logic             c_issue;

  assign c_par = cand_sym[0];
  assign c_word = cand_tone[10:1];
  assign c_captured = cap_wr_seq[c_word[0]] - {c_par, c_word[9:1]};
  assign c_capture_ok = (c_captured != 10'd0) & (c_captured <= 10'd512);

  logic [SLOTS-1:0]      c_active;
  logic [SLOTS-1:0][8:0] c_kb;

  assign c_active = snap_active[c_par];
  assign c_kb = snap_kb[c_par];

  // A lane has written a word of slot s when it serves s in the candidate's symbol and has passed it
  logic [SLOTS-1:0][SLOTS-1:0] c_lane_written;

  for (genvar l = 0; l < SLOTS; l++) begin : g_lane_written
    logic passed;

    assign passed = lane_has[l] & (lane_sym[l] == cand_sym) & (c_word < lane_written[l]);

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign c_lane_written[s][l] = passed & (lane_slot[l] == 3'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_block
    logic        higher;
    logic [10:0] ws;
    logic        known;
    logic        done;
    logic [10:0] distance;
    logic        covered;
    logic        written;

    assign ws = slot_ws[s][c_par];
    assign known = slot_known[s][c_par];
    assign done = slot_done[s][c_par];
    assign higher = c_active[s] & (c_kb[s] > cand_kb);
    assign distance = {1'b0, c_word} - {1'b0, ws[10:1]};
    assign covered = ~distance[10] & (known ? (distance[9:0] <= 10'd31 + 10'(ws[0])) : (distance[9:0] <= 10'd33));
    assign written = done | (|c_lane_written[s]);
    assign c_block[s] = higher & covered & ~written;
  end

  // An operation also waits a turn when a loop write takes its macro or the weight bank in its
  // issue cycle, because the write cannot move. A probe or acquisition turn on a tone outside the
  // band is used up here without an operation; sweep tones never lie outside.
  assign c_blocked = |c_block;
  assign c_skip = cand_outside & ((cand_kind == K_PROBE) | (cand_kind == K_ACQ));
  assign c_sym_ok = ~cand_read | c_skip | (c_capture_ok & ~c_blocked & ~sym_write_next[c_word[0]]);
  assign c_wgt_ok = ~cand_trained | ~wgt_write_next | c_skip;

  always_comb begin
    case (cand_kind)
      K_PROBE: c_go = c_sym_ok;
      K_WAIT: c_go = 1'b1;
      K_ACQ: c_go = c_sym_ok & c_wgt_ok;
      K_SWEEP: c_go = c_sym_ok & c_wgt_ok;
      K_END: c_go = 1'b1;
      K_START: c_go = 1'b1;
      default: c_go = 1'b0;
    endcase
  end

  assign c_issue = c_go & (cand_kind != K_START) & (cand_kind != K_WAIT) & ~c_skip;

  // Lane start. A lane whose slot continues into the next symbol serves it again. Any other lane
  // takes the new slot with the highest centre that no lane has taken yet, or idles through the
  // symbol. There are as many lanes as slots and a continuing slot holds only its own lane, so every
  // new slot finds one. A symbol taken with the excision off changes no lane's slot.
  logic [1:0]            start_sym;
  logic                  start_par;
  logic                  start_en;
  logic [SLOTS-1:0]      start_active_row;
  logic [SLOTS-1:0]      start_new_row;
  logic [SLOTS-1:0][8:0] start_kb;
  logic [2:0]            keep_slot;
  logic                  keep;
  logic [SLOTS-1:0]      pick_open;
  logic                  pick_valid;
  logic [2:0]            pick_slot;
  logic [8:0]            pick_kb;
  logic                  start_has;
  logic                  start_new;
  logic [2:0]            start_slot;
  logic [10:0]           start_ws;
  logic                  start_go;

  assign start_sym = cand_sym + 2'd1;
  assign start_par = start_sym[0];
  assign start_en = snap_en[start_par];
  assign start_active_row = snap_active[start_par];
  assign start_new_row = snap_new[start_par];
  assign start_kb = snap_kb[start_par];
  assign keep_slot = lane_slot[cand_lane];
  assign keep = lane_owns[cand_lane] & start_active_row[keep_slot] & ~start_new_row[keep_slot];
  assign pick_open = start_active_row & start_new_row & ~slot_taken[start_par];

  // Highest free new slot, ties to the lower slot. The slots are compared in pairs and then the pair
  // winners, so that the choice takes two compare stages instead of a chain of three.
  logic [1:0]      pair_valid;
  logic [1:0][2:0] pair_slot;
  logic [1:0][8:0] pair_kb;
  logic            pick_upper;

  for (genvar h = 0; h < 2; h++) begin : g_pick_pair
    logic upper;

    assign upper = pick_open[2 * h + 1] & (~pick_open[2 * h] | (start_kb[2 * h + 1] > start_kb[2 * h]));
    assign pair_valid[h] = pick_open[2 * h] | pick_open[2 * h + 1];
    assign pair_slot[h] = upper ? 3'(2 * h + 1) : 3'(2 * h);
    assign pair_kb[h] = upper ? start_kb[2 * h + 1] : start_kb[2 * h];
  end

  assign pick_upper = pair_valid[1] & (~pair_valid[0] | (pair_kb[1] > pair_kb[0]));
  assign pick_valid = |pair_valid;
  assign pick_slot = pick_upper ? pair_slot[1] : pair_slot[0];
  assign pick_kb = pick_upper ? pair_kb[1] : pair_kb[0];

  assign start_has = keep | pick_valid;
  assign start_new = ~keep & pick_valid;
  assign start_slot = keep ? keep_slot : pick_slot;
  assign start_ws = clamp_start(13'(cand_centre) - 13'sd32);
  assign start_go = cand_kind == K_START;

  // Next state of the slot whose turn it is
  logic [2:0] c_state_next;
  logic [5:0] c_step_next;

  always_comb begin
    c_state_next = ST_IDLE;
    c_step_next = 6'd0;
    case (cand_kind)
      K_START: c_state_next = start_has ? (start_new ? ST_PROBE : ST_ACQ) : ST_IDLE;
      K_WAIT: c_state_next = ST_ACQ;
      K_PROBE: begin
        c_state_next = (cand_step[2:0] == 3'd4) ? ST_WAIT : ST_PROBE;
        c_step_next = (cand_step[2:0] == 3'd4) ? 6'd0 : cand_step + 6'd1;
      end
      K_ACQ: begin
        c_state_next = (cand_step[2:0] == 3'd7) ? ST_SWEEP : ST_ACQ;
        c_step_next = (cand_step[2:0] == 3'd7) ? 6'd0 : cand_step + 6'd1;
      end
      K_SWEEP: begin
        c_state_next = (cand_step == 6'd63) ? ST_END : ST_SWEEP;
        c_step_next = cand_step + 6'd1;
      end
      default: c_state_next = ST_IDLE;
    endcase
  end

  // Issue registers
  logic        iss_valid;
  logic [2:0]  iss_kind;
  logic [2:0]  iss_lane;
  logic [10:0] iss_tone;
  logic        iss_first;
  logic        iss_last;
  logic        iss_read;
  logic        iss_par;
  logic        iss_wu_frame;
  logic        iss_wu_sym;
  logic [2:0]  iss_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      op_valid <= 1'b0;
      amp_clear <= 1'b0;
    end else begin
      iss_valid <= c_issue;
      op_valid <= c_issue;
      amp_clear <= start_go & start_new;
    end
  end

  always_ff @(posedge gated_clk) begin
    iss_kind <= cand_kind;
    iss_lane <= cand_lane;
    iss_tone <= cand_tone;
    iss_first <= cand_first;
    iss_last <= cand_last;
    iss_read <= cand_read & (cand_kind != K_END);
    iss_par <= c_par;
    iss_wu_frame <= cand_wu_frame;
    iss_wu_sym <= snap_wu[c_par];
    iss_step <= cand_step[2:0];
    op_probe <= cand_kind == K_PROBE;
    op_end <= cand_kind == K_END;
    op_sweep <= cand_kind == K_SWEEP;
    op_slot <= cand_lane;
    op_tone <= cand_tone;
    op_trained <= cand_trained;
    op_weight_update <= snap_wu[c_par];
    op_weight_offset <= cand_woff;
    op_kernel_index <= cand_kidx;
    op_kernel_valid <= cand_kvalid;
    op_mu_a_shift <= snap_mu_a[c_par];
    op_mu_w_shift <= snap_mu_w[c_par];
    amp_clear_slot <= cand_lane;
  end

  // Quiet bands of the issued tone
  logic [3:0]       quiet_hit;
  logic [3:0]       quiet_en;
  logic [3:0][11:0] quiet_start;
  logic [3:0][11:0] quiet_end;

  assign quiet_en = snap_quiet_en[iss_par];
  assign quiet_start = snap_quiet_start[iss_par];
  assign quiet_end = snap_quiet_end[iss_par];

  for (genvar q = 0; q < 4; q++) begin : g_quiet
    assign quiet_hit[q] = quiet_en[q] & ({1'b0, iss_tone} >= quiet_start[q]) & ({1'b0, iss_tone} <= quiet_end[q]);
  end

  always_ff @(posedge gated_clk) begin
    op_quiet <= |quiet_hit;
  end

  // Operation pipeline, entry n holds the operation issued n cycles ago
  logic [7:1]        pipe_valid;
  logic [7:1][2:0]   pipe_kind;
  logic [7:1][2:0]   pipe_lane;
  logic [7:1][10:0]  pipe_tone;
  logic [7:1]        pipe_first;
  logic [7:1]        pipe_last;
  logic [2:1]        pipe_read;
  logic [7:1]        pipe_par;
  logic [7:1]        pipe_wu_frame;
  logic [7:1][2:0]   pipe_step;
  logic [12:1]       wgt_write_pipe;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      wgt_write_pipe <= '0;
    end else begin
      pipe_valid <= {pipe_valid[6:1], iss_valid};
      wgt_write_pipe <= {wgt_write_pipe[11:1], iss_valid & (iss_kind == K_SWEEP) & iss_wu_sym};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_kind <= {pipe_kind[6:1], iss_kind};
    pipe_lane <= {pipe_lane[6:1], iss_lane};
    pipe_tone <= {pipe_tone[6:1], iss_tone};
    pipe_first <= {pipe_first[6:1], iss_first};
    pipe_last <= {pipe_last[6:1], iss_last};
    pipe_read <= {pipe_read[1], iss_read};
    pipe_par <= {pipe_par[6:1], iss_par};
    pipe_wu_frame <= {pipe_wu_frame[6:1], iss_wu_frame};
    pipe_step <= {pipe_step[6:1], iss_step};
  end

  assign wgt_write_next = wgt_write_pipe[12];

  // Loop write-back queue: a write leaves 8 cycles after issue, or 9 in a weight-update frame so
  // that it falls on an odd cycle, where no loop read is issued.
  logic        wqa_valid;
  logic        wqa_wu;
  logic [9:0]  wqa_word;
  logic [2:0]  wqa_lane;
  logic [63:0] wqa_data;
  logic        wqb_valid;
  logic [9:0]  wqb_word;
  logic [2:0]  wqb_lane;
  logic [63:0] wqb_data;
  logic        p7_write;

  assign p7_write = pipe_valid[7] & (pipe_kind[7] == K_SWEEP) & pipe_last[7];
  assign sym_write_next[0] = (p7_write & ~pipe_wu_frame[7] & ~pipe_tone[7][1]) | (wqa_valid & wqa_wu & ~wqa_word[0]);
  assign sym_write_next[1] = (p7_write & ~pipe_wu_frame[7] & pipe_tone[7][1]) | (wqa_valid & wqa_wu & wqa_word[0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wqa_valid <= 1'b0;
      wqb_valid <= 1'b0;
    end else begin
      wqa_valid <= p7_write;
      wqb_valid <= wqa_valid & wqa_wu;
    end
  end

  always_ff @(posedge gated_clk) begin
    wqa_wu <= pipe_wu_frame[7];
    wqa_word <= pipe_tone[7][10:1];
    wqa_lane <= pipe_lane[7];
    if (pipe_tone[7][0]) begin
      wqa_data <= {corr_im, corr_re, pipe_first[7] ? lane_hold_y[pipe_lane[7]] : lane_hold_z[pipe_lane[7]]};
    end else begin
      wqa_data <= {lane_hold_y[pipe_lane[7]], corr_im, corr_re};
    end
    wqb_word <= wqa_word;
    wqb_lane <= wqa_lane;
    wqb_data <= wqa_data;
  end

  logic        loop_write;
  logic [9:0]  loop_write_word;
  logic [2:0]  loop_write_lane;
  logic [63:0] loop_write_data;

  assign loop_write = (wqa_valid & ~wqa_wu) | wqb_valid;
  assign loop_write_word = wqb_valid ? wqb_word : wqa_word;
  assign loop_write_lane = wqb_valid ? wqb_lane : wqa_lane;
  assign loop_write_data = wqb_valid ? wqb_data : wqa_data;

  // Symbol buffer ports: loop first, then capture, then output
  logic [1:0]        loop_read_m;
  logic [1:0]        loop_write_m;
  logic [1:0]        loop_use;
  logic [1:0]        mem_en;
  logic [1:0]        mem_we;
  logic [1:0][8:0]   mem_addr;
  logic [1:0][63:0]  mem_wdata;
  logic [1:0][63:0]  mem_rdata;
  logic              out_go;
  logic [10:0]       out_rd_seq;
  logic              out_want;
  logic              out_ok;
  logic              out_space;
  assign loop_read_m[0] = iss_valid & iss_read & ~iss_tone[1];
  assign loop_read_m[1] = iss_valid & iss_read & iss_tone[1];
  assign loop_write_m[0] = loop_write & ~loop_write_word[0];
  assign loop_write_m[1] = loop_write & loop_write_word[0];
  assign loop_use = loop_read_m | loop_write_m;
  assign out_want = out_ok & out_space;

  for (genvar m = 0; m < 2; m++) begin : g_sym_port
    logic cap_here;
    logic out_here;

    // Capture lets the output go first on a macro while its own queue there has room
    assign cap_go[m] = (queue_count[m] != 3'd0) & ~loop_use[m] & ~(out_want & (out_rd_seq[0] == 1'(m)) & (queue_count[m] < 3'd3));
    assign cap_here = cap_go[m];
    assign out_here = out_go & (out_rd_seq[0] == 1'(m));
    assign mem_en[m] = loop_use[m] | cap_here | out_here;
    assign mem_we[m] = loop_write_m[m] | (~loop_read_m[m] & cap_here);

    always_comb begin
      if (loop_read_m[m]) begin
        mem_addr[m] = iss_tone[10:2];
      end else if (loop_write_m[m]) begin
        mem_addr[m] = loop_write_word[9:1];
      end else if (cap_here) begin
        mem_addr[m] = cap_wr_seq[m][8:0];
      end else begin
        mem_addr[m] = out_rd_seq[9:1];
      end
      mem_wdata[m] = loop_write_m[m] ? loop_write_data : queue_data[m][queue_head[m]];
    end
  end

  rfi_sram_sp #(.WORDS(512), .BITS(64)) u_sym_mem0 (
    .clk(gated_clk),
    .en(mem_en[0]),
    .we(mem_we[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0]),
    .rdata(mem_rdata[0])
  );

  rfi_sram_sp #(.WORDS(512), .BITS(64)) u_sym_mem1 (
    .clk(gated_clk),
    .en(mem_en[1]),
    .we(mem_we[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1]),
    .rdata(mem_rdata[1])
  );

  // Read data select
  logic [63:0]        loop_rdata;
  logic [31:0]        y_3;
  logic               hold_y_write;
  logic [31:0]        hold_y_value;

  assign loop_rdata = mem_rdata[pipe_tone[2][1]];
  assign hold_y_write = pipe_valid[2] & (pipe_kind[2] == K_SWEEP) & pipe_read[2];
  assign hold_y_value = pipe_tone[2][0] ? loop_rdata[31:0] : loop_rdata[63:32];

  always_ff @(posedge gated_clk) begin
    if (pipe_kind[2] == K_SWEEP & ~pipe_read[2]) begin
      y_3 <= lane_hold_y[pipe_lane[2]];
    end else if (pipe_tone[2][0]) begin
      y_3 <= loop_rdata[63:32];
    end else begin
      y_3 <= loop_rdata[31:0];
    end
  end

  logic [31:0] y_4;

  always_ff @(posedge gated_clk) begin
    y_4 <= y_3;
  end

  // Centre move: each probe measures m = |E.r| + |E.i| of its tone, and the pair m(x-1) + m(x)
  // is weighed against the best pair so far, kept with the previous m in the slot's hold registers
  logic        probe_valid_8;
  logic [2:0]  probe_lane_8;
  logic [10:0] probe_tone_8;
  logic [2:0]  probe_step_8;
  logic        probe_par_8;
  logic        probe_valid_9;
  logic [2:0]  probe_lane_9;
  logic [10:0] probe_tone_9;
  logic [2:0]  probe_step_9;
  logic        probe_par_9;
  logic [16:0] probe_m_9;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid_8 <= 1'b0;
      probe_valid_9 <= 1'b0;
    end else begin
      probe_valid_8 <= pipe_valid[7] & (pipe_kind[7] == K_PROBE);
      probe_valid_9 <= probe_valid_8;
    end
  end

  always_ff @(posedge gated_clk) begin
    probe_lane_8 <= pipe_lane[7];
    probe_tone_8 <= pipe_tone[7];
    probe_step_8 <= pipe_step[7];
    probe_par_8 <= pipe_par[7];
    probe_lane_9 <= probe_lane_8;
    probe_tone_9 <= probe_tone_8;
    probe_step_9 <= probe_step_8;
    probe_par_9 <= probe_par_8;
    probe_m_9 <= magnitude(err_re, err_im);
  end

  // The probe state lives in the lane's hold registers: the previous m in hold_y, and in hold_z the
  // best centre so far with the best pair less the previous m. A new pair m(x-1) + m(x) beats the best
  // when m(x) is above that difference, which keeps the adder off the path to the hold enables.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        probe_prev_word;
  logic [31:0]        probe_best_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]        probe_prev;
  logic signed [18:0] probe_margin;
  logic [11:0]        probe_best_centre;
  logic               probe_pair_ok;
  logic               probe_earlier;
  logic               probe_take;
  logic signed [18:0] probe_margin_next;
  logic [31:0]        probe_state_next;
  logic               move_decide;
  logic [11:0]        move_centre;

  assign probe_prev_word = lane_hold_y[probe_lane_9];
  assign probe_best_word = lane_hold_z[probe_lane_9];
  assign probe_prev = 17'(probe_prev_word);
  assign probe_margin = probe_best_word[18:0];
  assign probe_best_centre = probe_best_word[30:19];
  assign probe_pair_ok = (probe_step_9 != 3'd0) & (probe_tone_9 != 11'd0);
  assign probe_earlier = (probe_step_9 >= 3'd2) & (probe_tone_9 >= 11'd2);
  assign probe_take = probe_pair_ok & (~probe_earlier | ($signed({3'b000, probe_m_9}) > 20'(probe_margin)));
  assign probe_margin_next = probe_take ? 19'(probe_prev) : 19'(probe_margin + 19'(probe_prev) - 19'(probe_m_9));
  assign probe_state_next = {1'b0, probe_take ? 12'(probe_tone_9 - 11'd1) : probe_best_centre, probe_margin_next};
  assign move_decide = probe_valid_9 & (probe_step_9 == 3'd4);
  assign move_centre = probe_take ? 12'(probe_tone_9 - 11'd1) : probe_best_centre;

  logic        move_valid_10;
  logic [2:0]  move_lane_10;
  logic        move_par_10;
  logic [11:0] move_centre_10;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_valid_10 <= 1'b0;
    end else begin
      move_valid_10 <= move_decide;
    end
  end

  always_ff @(posedge gated_clk) begin
    move_lane_10 <= probe_lane_9;
    move_par_10 <= probe_par_9;
    move_centre_10 <= move_centre;
  end

  logic [10:0] move_ws;
  logic [6:0]  move_koff;

  assign move_ws = clamp_start(13'(move_centre_10) - 13'sd32);
  assign move_koff = 7'(12'(move_ws) - move_centre_10 + 12'd32);

  // End of a slot's symbol
  logic       end_done;
  logic [2:0] end_lane;
  logic       end_par;
  logic       end_erase;

  assign end_done = pipe_valid[3] & (pipe_kind[3] == K_END);
  assign end_lane = pipe_lane[3];
  assign end_par = pipe_par[3];
  assign end_erase = (lane_age[end_lane] < snap_erase_age[end_par]) | ~lane_trained[end_lane] | (err_mean > 18'(snap_err_thresh[end_par]));

  // Correcting multiply w * A, first stage
  logic signed [25:0] ma_low;
  logic signed [24:0] ma_high;
  logic signed [25:0] mb_low;
  logic signed [24:0] mb_high;
  logic signed [25:0] mc_low;
  logic signed [24:0] mc_high;
  logic [31:0]        y_5;

  exc_mul #(.WIDTH(17)) u_corr_mul_a (
    .clk(gated_clk),
    .a(weight_re),
    .b(amp_sum),
    .low(ma_low),
    .high(ma_high)
  );

  exc_mul #(.WIDTH(17)) u_corr_mul_b (
    .clk(gated_clk),
    .a(amp_re),
    .b(weight_diff),
    .low(mb_low),
    .high(mb_high)
  );

  exc_mul #(.WIDTH(17)) u_corr_mul_c (
    .clk(gated_clk),
    .a(amp_im),
    .b(weight_sum),
    .low(mc_low),
    .high(mc_high)
  );

  always_ff @(posedge gated_clk) begin
    y_5 <= y_4;
  end

  // Second stage: Y * 2^15 - w A + 2^14 - 1, so that a shift by 15 gives Y - rnd(w A, 15)
  logic signed [35:0] ka_full;
  logic signed [35:0] kb_full;
  logic signed [35:0] kc_full;
  logic signed [20:0] zf_re_6;
  logic signed [20:0] zf_im_6;

  assign ka_full = (36'(ma_high) <<< 8) + 36'(ma_low);
  assign kb_full = (36'(mb_high) <<< 8) + 36'(mb_low);
  assign kc_full = (36'(mc_high) <<< 8) + 36'(mc_low);

  always_ff @(posedge gated_clk) begin
    zf_re_6 <= 21'(((36'($signed(y_5[15:0])) <<< 15) + 36'sd16383 - ka_full + kc_full) >>> 15);
    zf_im_6 <= 21'(((36'($signed(y_5[31:16])) <<< 15) + 36'sd16383 - ka_full - kb_full) >>> 15);
  end

  // Corrected bin
  always_ff @(posedge gated_clk) begin
    corr_re <= sat16(zf_re_6);
    corr_im <= sat16(zf_im_6);
  end

  // Lane state updates
  logic       chk_here_any;
  logic       hold_z_sweep;

  assign chk_here_any = c_go & (cand_kind != K_NONE);
  assign hold_z_sweep = pipe_valid[7] & (pipe_kind[7] == K_SWEEP) & pipe_first[7] & ~pipe_last[7];

  for (genvar l = 0; l < SLOTS; l++) begin : g_lane
    logic chk_here;
    logic start_here;
    logic end_here;

    assign chk_here = chk_here_any & (cand_lane == 3'(l));
    assign start_here = start_go & (cand_lane == 3'(l));
    assign end_here = end_done & (end_lane == 3'(l));

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_state[l] <= ST_IDLE;
        lane_step[l] <= '0;
        lane_sym[l] <= 2'd3;
      end else if (chk_here) begin
        lane_state[l] <= c_state_next;
        lane_step[l] <= c_step_next;
        if (start_here) begin
          lane_sym[l] <= start_sym;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_slot[l] <= '0;
        lane_has[l] <= 1'b0;
        lane_owns[l] <= 1'b0;
      end else if (start_here) begin
        lane_has[l] <= start_has;
        if (start_en) begin
          lane_owns[l] <= start_has;
        end
        if (start_has) begin
          lane_slot[l] <= start_slot;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_centre[l] <= '0;
        lane_koff[l] <= '0;
      end else begin
        if (start_here & start_new) begin
          lane_centre[l] <= 12'({pick_kb, 2'b00});
        end else if (move_decide & (probe_lane_9 == 3'(l))) begin
          lane_centre[l] <= move_centre;
        end
        if (move_valid_10 & (move_lane_10 == 3'(l))) begin
          lane_koff[l] <= move_koff;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_age[l] <= '0;
        lane_trained[l] <= 1'b0;
      end else if (start_here & start_new) begin
        lane_age[l] <= '0;
        lane_trained[l] <= 1'b0;
      end else if (end_here) begin
        lane_age[l] <= (lane_age[l] == 8'd255) ? 8'd255 : lane_age[l] + 8'd1;
        lane_trained[l] <= lane_trained[l] | snap_wu[end_par];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_written[l] <= '0;
      end else if (start_here) begin
        lane_written[l] <= '0;
      end else if (loop_write & (loop_write_lane == 3'(l))) begin
        lane_written[l] <= loop_write_word + 10'd1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (hold_y_write & (pipe_lane[2] == 3'(l))) begin
        lane_hold_y[l] <= hold_y_value;
      end else if (probe_valid_9 & (probe_lane_9 == 3'(l))) begin
        lane_hold_y[l] <= 32'(probe_m_9);
      end
      if (probe_valid_9 & (probe_lane_9 == 3'(l))) begin
        lane_hold_z[l] <= probe_state_next;
      end else if (hold_z_sweep & (pipe_lane[7] == 3'(l))) begin
        lane_hold_z[l] <= {corr_im, corr_re};
      end
    end
  end

  // Slot updates from the lane that serves the slot. Once the slot has started again on another lane,
  // the end of its old symbol sets only ERASING, and only while the newer symbol has not ended, so
  // that ERASING always tells the decision of the symbol that ended last.
  logic [2:0] end_slot;
  logic [2:0] move_slot;
  logic       end_status;
  logic [2:0] end_newer_lane;
  logic       end_newer_open;
  logic [7:0] end_age;
  logic       end_trained;

  assign end_slot = lane_slot[end_lane];
  assign move_slot = lane_slot[move_lane_10];
  assign end_status = slot_lane[end_slot] == end_lane;
  assign end_newer_lane = slot_lane[end_slot];
  assign end_newer_open = lane_has[end_newer_lane] & (lane_slot[end_newer_lane] == end_slot) & (lane_state[end_newer_lane] != ST_IDLE);
  assign end_age = (lane_age[end_lane] == 8'd255) ? 8'd255 : lane_age[end_lane] + 8'd1;
  assign end_trained = lane_trained[end_lane] | snap_wu[end_par];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic start_here;
    logic start_fresh;
    logic end_here;

    assign start_here = start_go & start_has & (start_slot == 3'(s));
    assign start_fresh = start_here & start_new;
    assign end_here = end_done & (end_slot == 3'(s));
    assign centre_started[s] = start_fresh;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_lane[s] <= '0;
      end else if (start_here) begin
        slot_lane[s] <= cand_lane;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_age[s] <= '0;
        slot_trained[s] <= 1'b0;
        slot_erasing[s] <= 1'b0;
      end else begin
        if (start_fresh) begin
          slot_age[s] <= '0;
          slot_trained[s] <= 1'b0;
        end else if (end_here & end_status) begin
          slot_age[s] <= end_age;
          slot_trained[s] <= end_trained;
        end
        if (end_here & (end_status | end_newer_open)) begin
          slot_erasing[s] <= end_erase;
        end
      end
    end

    for (genvar p = 0; p < 2; p++) begin : g_par
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_taken[p][s] <= 1'b0;
        end else if (take_snapshot & (snap_par == 1'(p))) begin
          slot_taken[p][s] <= 1'b0;
        end else if (start_fresh & (start_par == 1'(p))) begin
          slot_taken[p][s] <= 1'b1;
        end
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_ws[s][p] <= '0;
          slot_known[s][p] <= 1'b0;
          slot_done[s][p] <= 1'b1;
          slot_erase[s][p] <= 1'b0;
        end else if (take_snapshot & (snap_par == 1'(p))) begin
          slot_ws[s][p] <= clamp_start(13'({slot_bin[s], 2'b00}) - 13'sd34);
          slot_known[s][p] <= 1'b0;
          slot_done[s][p] <= ~active_taken[s];
          slot_erase[s][p] <= 1'b0;
        end else begin
          if (start_here & ~start_new & (start_par == 1'(p))) begin
            slot_ws[s][p] <= start_ws;
            slot_known[s][p] <= 1'b1;
          end else if (move_valid_10 & (move_slot == 3'(s)) & (move_par_10 == 1'(p))) begin
            slot_ws[s][p] <= move_ws;
            slot_known[s][p] <= 1'b1;
          end
          if (end_here & (end_par == 1'(p))) begin
            slot_done[s][p] <= 1'b1;
            slot_erase[s][p] <= end_erase;
          end
        end
      end
    end
  end

  // Output: a word is read once it is captured and every slot covering it has finished. The check is
  // made both for the word at the read pointer and for the one after it, and the read grant picks one,
  // so that the late grant does not pass through the window compares. The erasure flags are taken in
  // the read cycle itself, because every slot that covers the word has ended by then.
  logic [10:0]      out_next_seq;
  logic [1:0]       out_ok_next;
  logic [1:0]       out_erase;
  logic [2:0]       out_used;

  assign out_next_seq = out_rd_seq + 11'(out_go);

  for (genvar j = 0; j < 2; j++) begin : g_out_seq
    logic [10:0]      seq;
    logic             par;
    logic [9:0]       word;
    logic [9:0]       captured;
    logic [SLOTS-1:0] active;
    logic [SLOTS-1:0] block;
    logic [SLOTS-1:0] erase_even;
    logic [SLOTS-1:0] erase_odd;

    assign seq = out_rd_seq + 11'(j);
    assign par = seq[10];
    assign word = seq[9:0];
    assign captured = cap_wr_seq[seq[0]] - {par, word[9:1]};
    assign active = snap_active[par];

    for (genvar s = 0; s < SLOTS; s++) begin : g_out
      logic [10:0] ws;
      logic        known;
      logic        done;
      logic        erase;
      logic [10:0] distance;
      logic        covered;

      assign ws = slot_ws[s][par];
      assign known = slot_known[s][par];
      assign done = slot_done[s][par];
      assign erase = active[s] & slot_erase[s][par];
      assign distance = {1'b0, word} - {1'b0, ws[10:1]};
      assign covered = ~distance[10] & (known ? (distance[9:0] <= 10'd31 + 10'(ws[0])) : (distance[9:0] <= 10'd33));
      assign block[s] = active[s] & ~done & covered;
      if (j == 0) begin : g_erase
        assign erase_even[s] = erase & ~distance[10] & (ws[0] ? ((distance[9:0] >= 10'd1) & (distance[9:0] <= 10'd32)) : (distance[9:0] <= 10'd31));
        assign erase_odd[s] = erase & ~distance[10] & (distance[9:0] <= 10'd31);
      end else begin : g_no_erase
        assign erase_even[s] = 1'b0;
        assign erase_odd[s] = 1'b0;
      end
    end

    assign out_ok_next[j] = (captured != 10'd0) & (captured <= 10'd512) & ~(|block);
    if (j == 0) begin : g_erase_flags
      assign out_erase = {|erase_odd, |erase_even};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ok <= 1'b0;
    end else begin
      out_ok <= out_ok_next[out_go];
    end
  end

  assign out_space = out_used < 3'd4;
  assign out_go = out_want & ~loop_use[out_rd_seq[0]] & ~cap_go[out_rd_seq[0]];

  // Reads in flight and the output word buffer
  logic [2:1]       fly_valid;
  logic [2:1]       fly_macro;
  logic [2:1][1:0]  fly_erase;
  logic [3:0][63:0] buf_data;
  logic [9:0]       head_word;
  logic [3:0][1:0]  buf_erase;
  logic [1:0]       buf_head;
  logic [1:0]       buf_tail;
  logic [2:0]       buf_count;
  logic             buf_pop;
  logic             out_load;
  logic             out_half;
  logic             out_sent;

  logic [63:0]      head_data;
  logic [1:0]       head_erase;

  // Words leave in the order they were read, so the head holds the word after the last one taken
  assign head_word = 10'(out_rd_seq - 11'(out_used));
  assign head_data = buf_data[buf_head];
  assign head_erase = buf_erase[buf_head];
  assign out_load = ~bin_out_valid | bin_out_ready;
  assign buf_pop = out_load & (buf_count != 3'd0) & out_half;
  assign out_sent = bin_out_valid & bin_out_ready & bin_out_index[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rd_seq <= '0;
      out_sent_seq <= '0;
      out_used <= '0;
      fly_valid <= '0;
      buf_head <= '0;
      buf_tail <= '0;
      buf_count <= '0;
      out_half <= 1'b0;
    end else begin
      out_rd_seq <= out_next_seq;
      out_used <= out_used + 3'(out_go) - 3'(buf_pop);
      fly_valid <= {fly_valid[1], out_go};
      buf_count <= buf_count + 3'(fly_valid[2]) - 3'(buf_pop);
      if (fly_valid[2]) begin
        buf_tail <= buf_tail + 2'd1;
      end
      if (buf_pop) begin
        buf_head <= buf_head + 2'd1;
      end
      if (out_load & (buf_count != 3'd0)) begin
        out_half <= ~out_half;
      end
      if (out_sent) begin
        out_sent_seq <= out_sent_seq + 11'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    fly_macro <= {fly_macro[1], out_rd_seq[0]};
    fly_erase <= {fly_erase[1], out_erase};
    if (fly_valid[2]) begin
      buf_data[buf_tail] <= mem_rdata[fly_macro[2]];
      buf_erase[buf_tail] <= fly_erase[2];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_out_valid <= 1'b0;
      bin_out_index <= '0;
      bin_out_re <= '0;
      bin_out_im <= '0;
      bin_out_erasure <= 1'b0;
    end else if (out_load) begin
      bin_out_valid <= buf_count != 3'd0;
      if (buf_count != 3'd0) begin
        bin_out_index <= {1'b0, head_word, out_half};
        bin_out_re <= out_half ? head_data[47:32] : head_data[15:0];
        bin_out_im <= out_half ? head_data[63:48] : head_data[31:16];
        bin_out_erasure <= head_erase[out_half];
      end
    end
  end

  // Idle when nothing is captured, in flight, queued or pending for any slot
  logic lanes_idle;

  always_comb begin
    lanes_idle = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (lane_state[s] != ST_IDLE || lane_sym[s] != snap_latest) begin
        lanes_idle = 1'b0;
      end
    end
  end

  assign unit_idle = lanes_idle & (queue_count[0] == 3'd0) & (queue_count[1] == 3'd0) & (cap_pos[11:1] == out_sent_seq) & ~bin_out_valid & (cand_kind == K_NONE) & ~iss_valid & ~(|pipe_valid) & ~(|wgt_write_pipe) & ~wqa_valid & ~wqb_valid & ~probe_valid_8 & ~probe_valid_9 & ~move_valid_10 & ~ev_seq_err & ~amp_clear & (ready_next == bin_in_ready);

endmodule
