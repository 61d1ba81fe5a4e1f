// APB register file and clock-domain crossings
// Software reaches the configuration, status, interrupts, the bit-loading table and the tone
// histories through APB3 on pclk. Configuration goes to the core by a toggle handshake from a
// holding register that the APB reset leaves alone, status comes back the same way as a
// snapshot, events cross as rate-limited toggles, and table accesses as a request and
// acknowledge pair. Each reset reaches the other domain through a synchronizer and there only
// clears the handshake flops, synchronously, so a reset on one side never cuts a load in flight
// on the other.
module apb_regs #(
  parameter int SLOTS = 8
) (
  input  logic                   pclk,
  input  logic                   apb_rst_n,
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  // Address bits 1:0 and the data bits outside every field are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  output logic                   cfg_exc_en,
  output logic                   cfg_det_en,
  output logic [2:0]             cfg_avg_shift,
  output logic [7:0]             cfg_thresh,
  output logic [3:0]             cfg_persist,
  output logic [3:0]             cfg_release,
  output logic [7:0]             cfg_min_power,
  output logic [3:0]             cfg_mu_a_shift,
  output logic [3:0]             cfg_mu_w_shift,
  output logic [6:0]             cfg_k,
  output logic [15:0]            cfg_err_thresh,
  output logic [7:0]             cfg_erase_age,
  output logic [3:0]             cfg_quiet_en,
  output logic [3:0][11:0]       cfg_quiet_start,
  output logic [3:0][11:0]       cfg_quiet_end,

  input  logic                   ev_overrun,
  input  logic                   ev_slots,
  input  logic                   ev_seq_err,
  input  logic [15:0]            fft_max_cycles,
  input  logic [15:0]            overrun_count,
  input  logic [SLOTS-1:0]       slot_active,
  input  logic [SLOTS-1:0][11:0] slot_centre,
  input  logic [SLOTS-1:0][7:0]  slot_age,
  input  logic [SLOTS-1:0]       slot_trained,
  input  logic [SLOTS-1:0]       slot_erasing,

  output logic                   tbl_req,
  output logic                   tbl_sel,
  output logic                   tbl_we,
  output logic [8:0]             tbl_addr,
  output logic [15:0]            tbl_wdata,
  input  logic                   tbl_ack,
  input  logic [31:0]            tbl_rdata
);

  // Register words (byte offset / 4)
  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_DET_CFG    = 10'h001;
  localparam logic [9:0] WORD_LOOP_CFG   = 10'h002;
  localparam logic [9:0] WORD_ERASE_CFG  = 10'h003;
  localparam logic [9:0] WORD_STATUS     = 10'h008;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h009;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h00A;
  localparam logic [9:0] WORD_FFT_STAT   = 10'h00B;
  localparam logic [9:0] WORD_TBL_ADDR   = 10'h020;
  localparam logic [9:0] WORD_TBL_DATA   = 10'h021;
  localparam logic [9:0] WORD_TBL_CMD    = 10'h022;

  // Configuration as sent to the core
  typedef struct packed {
    logic             exc_en;
    logic             det_en;
    logic [2:0]       avg_shift;
    logic [7:0]       thresh;
    logic [3:0]       persist;
    logic [3:0]       release_count;
    logic [7:0]       min_power;
    logic [3:0]       mu_a_shift;
    logic [3:0]       mu_w_shift;
    logic [6:0]       k;
    logic [15:0]      err_thresh;
    logic [7:0]       erase_age;
    logic [3:0]       quiet_en;
    logic [3:0][11:0] quiet_start;
    logic [3:0][11:0] quiet_end;
  } config_t;

  // Register defaults
  localparam logic [2:0]  DEFAULT_AVG_SHIFT  = 3'd3;
  localparam logic [7:0]  DEFAULT_THRESH     = 8'd160;
  localparam logic [3:0]  DEFAULT_PERSIST    = 4'd3;
  localparam logic [3:0]  DEFAULT_RELEASE    = 4'd4;
  localparam logic [7:0]  DEFAULT_MIN_POWER  = 8'd4;
  localparam logic [3:0]  DEFAULT_MU_A_SHIFT = 4'd0;
  localparam logic [3:0]  DEFAULT_MU_W_SHIFT = 4'd0;
  localparam logic [6:0]  DEFAULT_K          = 7'd8;
  localparam logic [15:0] DEFAULT_ERR_THRESH = 16'd16;
  localparam logic [7:0]  DEFAULT_ERASE_AGE  = 8'd4;

  localparam config_t CONFIG_DEFAULT = {
    1'b0, 1'b0, DEFAULT_AVG_SHIFT, DEFAULT_THRESH, DEFAULT_PERSIST, DEFAULT_RELEASE,
    DEFAULT_MIN_POWER, DEFAULT_MU_A_SHIFT, DEFAULT_MU_W_SHIFT, DEFAULT_K, DEFAULT_ERR_THRESH, DEFAULT_ERASE_AGE,
    4'd0, 48'd0, 48'd0
  };

  // Snapshot: core_ok, two 16-bit statistics and 23 bits a slot
  localparam int SNAPSHOT_BITS = 33 + SLOTS * 23;

  // Flops launched in one domain and synchronized in the other
  logic       core_up;
  logic       config_request;
  logic       config_ack;
  logic       table_request;
  logic       table_ack;
  logic       status_request;
  logic       status_ack;
  logic [2:0] event_toggle;

  // APB domain

  // Reset presence, sent to the core. Bit 0 rises on the first edge after the APB reset;
  // bit 3 gates the event detectors until their synchronizers and history flops hold
  // values taken after the reset.
  logic [3:0] apb_live;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_live <= '0;
    end else begin
      apb_live <= {apb_live[2:0], 1'b1};
    end
  end

  // Core reset as seen on pclk. The synchronizer resets to 1 so that an APB reset alone
  // does not look like a core reset.
  logic core_up_sync;
  logic core_up_last;
  logic core_reset_seen;

  rfi_sync #(.RESET_VALUE(1'b1)) u_core_up_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(core_up),
    .q(core_up_sync)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_up_last <= 1'b1;
    end else begin
      core_up_last <= core_up_sync;
    end
  end

  assign core_reset_seen = core_up_last & ~core_up_sync;

  // Bus phases. Outputs are registered in the first cycle with psel high, so a register
  // access ends in its first access cycle.
  logic       access;
  logic       start;
  logic       finish;
  logic       write;
  logic [9:0] word;

  assign word   = apb_paddr[11:2];
  assign start  = apb_psel & ~access;
  assign finish = access & apb_psel & apb_penable & apb_pready;
  assign write  = start & apb_pwrite;

  // Address decode
  logic hit_ctrl;
  logic hit_det_cfg;
  logic hit_loop_cfg;
  logic hit_erase_cfg;
  logic hit_quiet;
  logic hit_status;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_fft_stat;
  logic hit_slot;
  logic hit_tbl_addr;
  logic hit_tbl_data;
  logic hit_tbl_cmd;
  logic mapped;

  assign hit_ctrl       = word == WORD_CTRL;
  assign hit_det_cfg    = word == WORD_DET_CFG;
  assign hit_loop_cfg   = word == WORD_LOOP_CFG;
  assign hit_erase_cfg  = word == WORD_ERASE_CFG;
  assign hit_quiet      = word[9:2] == 8'h01;
  assign hit_status     = word == WORD_STATUS;
  assign hit_irq_status = word == WORD_IRQ_STATUS;
  assign hit_irq_enable = word == WORD_IRQ_ENABLE;
  assign hit_fft_stat   = word == WORD_FFT_STAT;
  assign hit_slot       = word[9:3] == 7'h02;
  assign hit_tbl_addr   = word == WORD_TBL_ADDR;
  assign hit_tbl_data   = word == WORD_TBL_DATA;
  assign hit_tbl_cmd    = word == WORD_TBL_CMD;

  assign mapped = hit_ctrl | hit_det_cfg | hit_loop_cfg | hit_erase_cfg | hit_quiet
                | hit_status | hit_irq_status | hit_irq_enable | hit_fft_stat | hit_slot
                | hit_tbl_addr | hit_tbl_data | hit_tbl_cmd;

  // Table access requests. A TBL_CMD write without READ touches nothing. The histories are
  // read only, and TABLE values 2 and 3 name no table, so those accesses are refused at once.
  logic [1:0] table_select;
  logic       core_access;
  logic       table_invalid;
  logic       refused;
  logic       table_go;

  assign core_access   = write & (hit_tbl_data | hit_tbl_cmd);
  assign table_invalid = table_select[1] | (table_select[0] & hit_tbl_data);
  assign refused       = core_access & (~core_up_sync | table_invalid);
  assign table_go      = core_access & ~refused & (hit_tbl_data | apb_pwdata[0]);

  // Configuration registers
  config_t config_reg;
  logic    config_write;

  assign config_write = write & (hit_ctrl | hit_det_cfg | hit_loop_cfg | hit_erase_cfg | hit_quiet);

  // EXC_EN is held clear while the core is in reset, so the resend after it runs with
  // excision off whatever software writes meanwhile.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_reg.exc_en <= 1'b0;
      config_reg.det_en <= 1'b0;
    end else begin
      if (!core_up_sync) begin
        config_reg.exc_en <= 1'b0;
      end else if (write & hit_ctrl) begin
        config_reg.exc_en <= apb_pwdata[0];
      end
      if (write & hit_ctrl) begin
        config_reg.det_en <= apb_pwdata[1];
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_reg.avg_shift     <= DEFAULT_AVG_SHIFT;
      config_reg.thresh        <= DEFAULT_THRESH;
      config_reg.persist       <= DEFAULT_PERSIST;
      config_reg.release_count <= DEFAULT_RELEASE;
      config_reg.min_power     <= DEFAULT_MIN_POWER;
    end else if (write & hit_det_cfg) begin
      config_reg.avg_shift     <= apb_pwdata[2:0];
      config_reg.thresh        <= apb_pwdata[15:8];
      config_reg.persist       <= apb_pwdata[19:16];
      config_reg.release_count <= apb_pwdata[23:20];
      config_reg.min_power     <= apb_pwdata[31:24];
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_reg.mu_a_shift <= DEFAULT_MU_A_SHIFT;
      config_reg.mu_w_shift <= DEFAULT_MU_W_SHIFT;
      config_reg.k          <= DEFAULT_K;
    end else if (write & hit_loop_cfg) begin
      config_reg.mu_a_shift <= apb_pwdata[3:0];
      config_reg.mu_w_shift <= apb_pwdata[7:4];
      config_reg.k          <= apb_pwdata[14:8];
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_reg.err_thresh <= DEFAULT_ERR_THRESH;
      config_reg.erase_age  <= DEFAULT_ERASE_AGE;
    end else if (write & hit_erase_cfg) begin
      config_reg.err_thresh <= apb_pwdata[15:0];
      config_reg.erase_age  <= apb_pwdata[23:16];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quiet
    always_ff @(posedge pclk or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        config_reg.quiet_en[q]    <= 1'b0;
        config_reg.quiet_start[q] <= '0;
        config_reg.quiet_end[q]   <= '0;
      end else if (write & hit_quiet & (word[1:0] == q)) begin
        config_reg.quiet_en[q]    <= apb_pwdata[31];
        config_reg.quiet_start[q] <= apb_pwdata[11:0];
        config_reg.quiet_end[q]   <= apb_pwdata[27:16];
      end
    end
  end

  // Status snapshot receive
  logic                     status_request_sync;
  logic                     status_copy;
  logic                     status_valid;
  logic [SNAPSHOT_BITS-1:0] status_core;
  logic [SNAPSHOT_BITS-1:0] status_reg;

  rfi_sync u_status_request_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  assign status_copy = core_up_sync & (status_request_sync ^ status_ack);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_ack   <= 1'b0;
      status_valid <= 1'b0;
    end else if (!core_up_sync) begin
      status_ack   <= 1'b0;
      status_valid <= 1'b0;
    end else if (status_copy) begin
      status_ack   <= status_request_sync;
      status_valid <= 1'b1;
    end
  end

  // The snapshot register in the core is stable from its request toggle until this copy
  // has been acknowledged.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_reg <= '0;
    end else if (status_copy) begin
      status_reg <= status_core;
    end
  end

  logic                   snap_core_ok;
  logic [15:0]            snap_overruns;
  logic [15:0]            snap_fft_max;
  logic [SLOTS-1:0]       snap_active;
  logic [SLOTS-1:0]       snap_trained;
  logic [SLOTS-1:0]       snap_erasing;
  logic [SLOTS-1:0][7:0]  snap_age;
  logic [SLOTS-1:0][11:0] snap_centre;

  assign {snap_core_ok, snap_overruns, snap_fft_max, snap_active, snap_trained, snap_erasing,
          snap_age, snap_centre} = status_reg;

  // Configuration send. A transfer starts when a write is pending, or when the core reports
  // that it has had no configuration since its reset and none has been sent since. The
  // holding register is loaded a cycle before the request toggles, so a reset that lands on
  // either edge never pairs a toggle with a partly loaded holding register.
  logic    config_ack_sync;
  logic    config_launch;
  logic    config_pending;
  logic    config_sent;
  logic    config_idle;
  logic    resend_needed;
  logic    config_start;
  config_t config_hold;

  rfi_sync u_config_ack_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(config_ack),
    .q(config_ack_sync)
  );

  assign config_idle   = ~config_launch & (config_request == config_ack_sync);
  assign resend_needed = status_valid & ~snap_core_ok & ~config_sent;
  assign config_start  = core_up_sync & config_idle & (config_pending | resend_needed);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_launch  <= 1'b0;
      config_request <= 1'b0;
      config_sent    <= 1'b0;
    end else if (!core_up_sync) begin
      config_launch  <= 1'b0;
      config_request <= 1'b0;
      config_sent    <= 1'b0;
    end else begin
      config_launch <= config_start;
      if (config_launch) begin
        config_request <= ~config_request;
      end
      if (config_start) begin
        config_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_pending <= 1'b0;
    end else if (config_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  // No reset on the holding register: an APB reset must not change it while the core may be
  // loading it. The core loads it only after a request, which always follows a load here.
  always_ff @(posedge pclk) begin
    if (config_start) begin
      config_hold <= config_reg;
    end
  end

  // Table access, APB side. The holding register is loaded a cycle before the request
  // toggles, as for the configuration. The acknowledge gets one stage more than the core
  // reset flag, so an acknowledge that toggles as the core enters reset always loses to the
  // abort and never reports data that the reset has cleared.
  logic        table_ack_sync;
  logic        table_ack_delayed;
  logic        table_launch;
  logic        table_load;
  logic        table_busy;
  logic        table_done;
  logic        table_abort;
  logic        table_hold_we;
  logic        table_hold_sel;
  logic [8:0]  table_hold_address;
  logic [15:0] table_hold_data;
  logic [31:0] table_read_core;
  logic [8:0]  table_address;
  logic [31:0] table_data;

  rfi_sync u_table_ack_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(table_ack),
    .q(table_ack_sync)
  );

  assign table_done  = table_busy & ~table_launch & core_up_sync & (table_request == table_ack_delayed);
  assign table_abort = table_busy & ~core_up_sync;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      table_ack_delayed <= 1'b0;
      table_launch      <= 1'b0;
      table_request     <= 1'b0;
    end else begin
      table_ack_delayed <= table_ack_sync;
      if (!core_up_sync) begin
        table_launch  <= 1'b0;
        table_request <= 1'b0;
      end else begin
        table_launch <= table_go;
        if (table_launch) begin
          table_request <= ~table_request;
        end
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      table_busy <= 1'b0;
    end else if (table_go) begin
      table_busy <= 1'b1;
    end else if (table_done | table_abort) begin
      table_busy <= 1'b0;
    end
  end

  // Held without reset for the same reason as the configuration. The load comes from the bus,
  // which may still show a transfer after presetn falls, so it is blocked during the reset.
  assign table_load = table_go & apb_rst_n;

  always_ff @(posedge pclk) begin
    if (table_load) begin
      table_hold_we      <= hit_tbl_data;
      table_hold_sel     <= table_select[0];
      table_hold_address <= table_address;
      table_hold_data    <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      table_select  <= '0;
      table_address <= '0;
    end else if (write & hit_tbl_addr) begin
      table_select  <= apb_pwdata[13:12];
      table_address <= apb_pwdata[8:0];
    end else if (table_done) begin
      table_address <= table_address + 9'd1;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      table_data <= '0;
    end else if (write & hit_tbl_data & ~refused) begin
      table_data <= apb_pwdata;
    end else if (table_done & ~table_hold_we) begin
      table_data <= table_read_core;
    end
  end

  // Events. The history flop is one stage behind the synchronizer so that a toggle seen as
  // the core enters reset is always masked by the core reset flag, which has one stage less.
  logic [2:0] event_sync;
  logic [2:0] event_delayed;
  logic [2:0] event_seen;
  logic [2:0] event_hit;

  for (genvar e = 0; e < 3; e++) begin : g_event_sync
    rfi_sync u_event_sync (
      .clk(pclk),
      .rst_n(apb_rst_n),
      .d(event_toggle[e]),
      .q(event_sync[e])
    );
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      event_delayed <= '0;
      event_seen    <= '0;
    end else begin
      event_delayed <= event_sync;
      event_seen    <= event_delayed;
    end
  end

  assign event_hit = (event_delayed ^ event_seen) & {3{apb_live[3] & core_up_sync}};

  // Interrupts
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set   = {table_done, event_hit[2], core_reset_seen, event_hit[1], event_hit[0]};
  assign irq_clear = (write & hit_irq_status) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write & hit_irq_enable) begin
        irq_enable <= apb_pwdata[4:0];
      end
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // Read words
  logic             core_ready;
  logic             config_busy;
  logic [7:0]       active_word;
  logic [31:0]      ctrl_word;
  logic [31:0]      det_cfg_word;
  logic [31:0]      loop_cfg_word;
  logic [31:0]      erase_cfg_word;
  logic [31:0]      status_word;
  logic [31:0]      fft_stat_word;
  logic [3:0][31:0] quiet_word;
  logic [7:0][31:0] slot_word;
  logic [1:0]       quiet_index;
  logic [2:0]       slot_index;
  logic [31:0]      read_data;

  assign core_ready  = status_valid & snap_core_ok;
  assign config_busy = config_pending | ~config_idle | resend_needed;
  assign active_word = status_valid ? 8'(snap_active) : 8'd0;

  assign ctrl_word      = {30'd0, config_reg.det_en, config_reg.exc_en};
  assign det_cfg_word   = {config_reg.min_power, config_reg.release_count, config_reg.persist, config_reg.thresh,
                           5'd0, config_reg.avg_shift};
  assign loop_cfg_word  = {17'd0, config_reg.k, config_reg.mu_w_shift, config_reg.mu_a_shift};
  assign erase_cfg_word = {8'd0, config_reg.erase_age, config_reg.err_thresh};
  assign status_word    = {16'd0, active_word, 5'd0, table_busy, config_busy, core_ready};
  assign fft_stat_word  = status_valid ? {snap_overruns, snap_fft_max} : 32'd0;

  for (genvar q = 0; q < 4; q++) begin : g_quiet_word
    assign quiet_word[q] = {config_reg.quiet_en[q], 3'd0, config_reg.quiet_end[q],
                            4'd0, config_reg.quiet_start[q]};
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot_word
    if (s < SLOTS) begin : g_present
      assign slot_word[s] = status_valid ? {8'd0, snap_age[s], 1'b0, snap_erasing[s], snap_trained[s],
                                            snap_active[s], snap_centre[s]} : 32'd0;
    end else begin : g_absent
      assign slot_word[s] = '0;
    end
  end

  assign quiet_index = word[1:0];
  assign slot_index  = word[2:0];

  always_comb begin
    case (word)
      WORD_CTRL:       read_data = ctrl_word;
      WORD_DET_CFG:    read_data = det_cfg_word;
      WORD_LOOP_CFG:   read_data = loop_cfg_word;
      WORD_ERASE_CFG:  read_data = erase_cfg_word;
      10'h004, 10'h005, 10'h006, 10'h007: begin
        read_data = quiet_word[quiet_index];
      end
      WORD_STATUS:     read_data = status_word;
      WORD_IRQ_STATUS: read_data = {27'd0, irq_status};
      WORD_IRQ_ENABLE: read_data = {27'd0, irq_enable};
      WORD_FFT_STAT:   read_data = fft_stat_word;
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
        read_data = slot_word[slot_index];
      end
      WORD_TBL_ADDR:   read_data = {18'd0, table_select, 3'd0, table_address};
      WORD_TBL_DATA:   read_data = table_data;
      default:         read_data = '0;
    endcase
  end

  // Bus outputs. pready resets low so that a transfer whose setup phase fell in the last
  // cycle of the synchronized reset is still taken, with one wait state.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access      <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        access <= 1'b1;
      end else if (finish) begin
        access <= 1'b0;
      end

      apb_pready <= ~(start & table_go) & ~(table_busy & ~table_done & ~table_abort);

      if (start) begin
        apb_pslverr <= ~mapped | refused;
      end else if (table_abort) begin
        apb_pslverr <= 1'b1;
      end else if (finish) begin
        apb_pslverr <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (start) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_data;
    end else if (finish) begin
      apb_prdata <= '0;
    end
  end

  // Core domain

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // APB reset as seen on clk; low means clear the handshake flops
  logic apb_up_sync;

  rfi_sync u_apb_up_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(apb_live[0]),
    .q(apb_up_sync)
  );

  // Configuration load, all fields in one cycle
  logic    config_request_sync;
  logic    config_load;
  logic    core_ok;
  config_t config_core;

  rfi_sync u_config_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  assign config_load = apb_up_sync & (config_request_sync ^ config_ack);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
    end else if (!apb_up_sync) begin
      config_ack <= 1'b0;
    end else if (config_load) begin
      config_ack <= config_request_sync;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ok <= 1'b0;
    end else if (config_load) begin
      core_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_core <= CONFIG_DEFAULT;
    end else if (config_load) begin
      config_core <= config_hold;
    end
  end

  assign cfg_exc_en      = config_core.exc_en;
  assign cfg_det_en      = config_core.det_en;
  assign cfg_avg_shift   = config_core.avg_shift;
  assign cfg_thresh      = config_core.thresh;
  assign cfg_persist     = config_core.persist;
  assign cfg_release     = config_core.release_count;
  assign cfg_min_power   = config_core.min_power;
  assign cfg_mu_a_shift  = config_core.mu_a_shift;
  assign cfg_mu_w_shift  = config_core.mu_w_shift;
  assign cfg_k           = config_core.k;
  assign cfg_err_thresh  = config_core.err_thresh;
  assign cfg_erase_age   = config_core.erase_age;
  assign cfg_quiet_en    = config_core.quiet_en;
  assign cfg_quiet_start = config_core.quiet_start;
  assign cfg_quiet_end   = config_core.quiet_end;

  // Table access, core side. An access already given to the table finishes even if the APB
  // side is reset meanwhile, so table_wait is left alone by the clear. The acknowledge then
  // returns the value taken at issue, which the clear has zeroed, and reports nothing.
  logic table_request_sync;
  logic table_taken;
  logic table_wait;
  logic table_issue;

  rfi_sync u_table_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(table_request),
    .q(table_request_sync)
  );

  assign table_issue = apb_up_sync & ~table_wait & (table_request_sync ^ table_ack);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_taken <= 1'b0;
      table_ack   <= 1'b0;
    end else if (!apb_up_sync) begin
      table_taken <= 1'b0;
      table_ack   <= 1'b0;
    end else begin
      if (table_issue) begin
        table_taken <= table_request_sync;
      end
      if (table_wait & tbl_ack) begin
        table_ack <= table_taken;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_wait <= 1'b0;
      tbl_req    <= 1'b0;
    end else begin
      tbl_req <= table_issue;
      if (table_issue) begin
        table_wait <= 1'b1;
      end else if (tbl_ack) begin
        table_wait <= 1'b0;
      end
    end
  end

  // Address and data stay fixed from the request to the next one
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_sel   <= 1'b0;
      tbl_we    <= 1'b0;
      tbl_addr  <= '0;
      tbl_wdata <= '0;
    end else if (table_issue) begin
      tbl_sel   <= table_hold_sel;
      tbl_we    <= table_hold_we;
      tbl_addr  <= table_hold_address;
      tbl_wdata <= table_hold_data;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_read_core <= '0;
    end else if (table_wait & tbl_ack) begin
      table_read_core <= tbl_rdata;
    end
  end

  // Status snapshot send, refreshed as soon as the APB side has taken the last one
  logic status_ack_sync;
  logic status_load;

  rfi_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  assign status_load = apb_up_sync & (status_ack_sync == status_request);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (!apb_up_sync) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_core <= '0;
    end else if (status_load) begin
      status_core <= {core_ok, overrun_count, fft_max_cycles, slot_active, slot_trained,
                      slot_erasing, slot_age, slot_centre};
    end
  end

  // Event toggles. After a toggle the next is held off for two cycles, so every level lasts
  // longer than a pclk period and is sampled. Events in the hold-off fall on an interrupt bit
  // that the toggle before them is already setting.
  logic [2:0] event_pulse;
  logic [2:0] event_send;
  logic [2:0] event_hold_1;
  logic [2:0] event_hold_2;

  assign event_pulse = {ev_seq_err, ev_slots, ev_overrun};
  assign event_send  = event_pulse & ~event_hold_1 & ~event_hold_2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_toggle <= '0;
      event_hold_1 <= '0;
      event_hold_2 <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_send;
      event_hold_1 <= event_send;
      event_hold_2 <= event_hold_1;
    end
  end

endmodule
