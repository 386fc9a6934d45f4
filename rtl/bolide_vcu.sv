// BOLIDE-VCU top

module bolide_vcu #(
  parameter int WALK_LANES = 8
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // link intake
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         link_credit,
  output logic         link_rst_n,

  // viral
  output logic         viral_active,
  output logic [7:0]   viral_sockets,
  output logic [7:0]   viral_failed,

  // home pipeline request
  input  logic         hp_req_valid,
  input  logic [127:0] hp_req_data,
  output logic         hp_req_ready,

  // home pipeline response
  output logic         hp_rsp_valid,
  output logic [127:0] hp_rsp_data,
  input  logic         hp_rsp_ready,
  output logic         hp_rst_n,

  // poison
  output logic         poison_valid,
  output logic [63:0]  poison_data,
  input  logic         poison_credit,
  output logic         poison_rst_n,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         test_se,
  input  logic         test_mbist,
  input  logic [15:0]  test_si,
  output logic [15:0]  test_so,
  output logic         test_mbist_done,
  output logic         test_mbist_fail
);

  // resets
  logic                         core_sync;
  logic                         core_reset_n;
  logic                         rst_n;
  logic                         apb_sync;
  logic                         apb_reset_n;

  // link intake
  logic                         intake_slot_want;
  logic                         intake_slot_ok;
  logic [2:0]                   alloc_waiting;
  logic [2:0][7:0]              alloc_waiting_entry;
  logic                         rsp_valid;
  logic [7:0]                   rsp_entry;
  logic [15:0]                  rsp_group;
  logic [15:0]                  rsp_member;
  logic [7:0]                   rsp_bit;
  logic [15:0]                  rsp_clear_group;
  logic [15:0]                  rsp_clear_member;
  logic [123:0]                 rsp_payload;
  logic                         fail_valid;
  logic [2:0]                   fail_socket;
  logic                         viral_valid;
  logic [2:0]                   viral_socket;
  logic                         link_bad;
  logic                         intake_busy;

  // walk control
  logic [7:0]                   mask;
  logic [WALK_LANES-1:0][7:0]   lane_mask;
  logic                         walk_restart;
  logic                         init_start;
  logic                         init_busy;
  logic                         walk_busy;
  logic                         bist_busy;
  logic                         hold;
  logic                         credit_start;
  logic                         sweep_done;
  logic [15:0]                  sweep_cycles;
  logic                         test_mbist_q;

  // directory lanes
  logic [WALK_LANES-1:0]        dir_sweep_busy;
  logic [WALK_LANES-1:0]        dir_walk_read;
  logic [WALK_LANES-1:0]        dir_busy;
  logic [WALK_LANES-1:0]        home_load;
  logic [WALK_LANES-1:0]        home_busy;
  logic [7:0]                   home_index;
  logic [63:0]                  home_word;
  logic                         home_flip_a;
  logic [5:0]                   home_bit_a;
  logic                         home_flip_b;
  logic [5:0]                   home_bit_b;
  logic [WALK_LANES-1:0]        hit_valid;
  logic [WALK_LANES-1:0][63:0]  hit_data;
  logic [WALK_LANES-1:0]        hit_pop;
  logic [WALK_LANES-1:0]        corr_event;
  logic [WALK_LANES-1:0]        uncorr_event;
  logic [WALK_LANES-1:0][7:0]   uncorr_index;
  logic [WALK_LANES-1:0][63:0]  dir_rdata;

  // tracker lanes
  logic [1:0]                   trk_sweep_busy;
  logic [1:0]                   trk_walk_read;
  logic [1:0]                   alloc_valid;
  logic [6:0]                   alloc_index;
  logic [63:0]                  alloc_record;
  logic [1:0]                   alloc_grant;
  logic [1:0]                   trk_slot_want;
  logic [1:0]                   trk_slot_ok;
  logic [1:0]                   map_walk_valid;
  logic [1:0][6:0]              map_walk_index;
  logic [1:0][7:0]              map_walk_group;
  logic [1:0][15:0]             map_walk_member;
  logic [1:0][7:0]              map_clear_group;
  logic [1:0][15:0]             map_clear_member;
  logic [1:0][7:0]              map_walk_live;
  logic [1:0][7:0]              walk_exclude;
  logic [1:0]                   walk_synth_valid;
  logic [1:0][6:0]              walk_synth_index;
  logic [1:0][7:0]              walk_synth_sockets;
  logic [1:0][11:0]             walk_synth_txn;
  logic [1:0][2:0]              walk_synth_requester;
  logic [1:0][39:0]             walk_synth_addr;
  logic [1:0]                   trk_release;
  logic [1:0][63:0]             trk_rdata;

  // pending map and race window
  logic                         rsp_live;
  logic                         rsp_forward;
  logic                         rsp_drop;
  logic                         map_alloc_valid;
  logic [7:0]                   map_alloc_entry;
  logic [7:0]                   map_alloc_bits;
  logic                         any_live;

  // home pipeline request
  logic                         alloc_synth_valid;
  logic [7:0]                   alloc_synth_entry;
  logic [7:0]                   alloc_synth_sockets;
  logic [11:0]                  alloc_synth_txn;
  logic [2:0]                   alloc_synth_requester;
  logic [39:0]                  alloc_synth_addr;
  logic                         alloc_release;
  logic                         hp_bad;
  logic                         hp_busy;
  logic                         inject_armed;
  logic                         inject_flip_a;
  logic [5:0]                   inject_bit_a;
  logic                         inject_flip_b;
  logic [5:0]                   inject_bit_b;
  logic                         inject_used;

  // queues
  logic [1:0]                   synth_count;
  logic                         rsp_busy;
  logic                         poison_sent;
  logic                         poison_busy;

  // register file and crossing
  logic                         acc_valid;
  logic                         acc_write;
  logic [11:0]                  acc_addr;
  logic [31:0]                  acc_wdata;
  logic                         acc_done;
  logic [31:0]                  acc_rdata;
  logic                         acc_err;
  logic [7:0]                   fail_set;
  logic [7:0]                   fail_clr;
  logic [7:0]                   viral_clr;
  logic                         bist_start;
  logic [2:0]                   bist_background;

  // BIST
  logic                         mbist_start;
  logic [WALK_LANES+1:0]        lane_bist;
  logic [2:0]                   mbist_background;
  logic                         bist_running;
  logic                         bist_done;
  logic                         bist_fail;
  logic [9:0]                   bist_fail_macros;
  logic                         op_valid;
  logic                         op_write;
  logic [7:0]                   op_addr;
  logic [63:0]                  op_wdata;

  // status and events
  logic                         idle;
  logic [3:0]                   corr_sum;
  logic [3:0]                   uncorr_sum;
  logic [3:0]                   corr_count;
  logic [3:0]                   uncorr_count;
  logic                         uncorr_valid;
  logic [2:0]                   uncorr_bank;
  logic [7:0]                   uncorr_log_index;
  logic                         rsp_dropped;

  // Synchronize the core reset; scan mode hands it to the tester
  vcu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_sync)
  );

  assign core_reset_n = test_mode ? rst_core_n : core_sync;

  // Hold the partners' channels in reset one cycle behind the block
  // Entering reset, the block's port registers are already cleared when the channels see
  // it; leaving it, the block's counters already run when the channels send again.
  always_ff @(posedge clk_core) begin
    rst_n <= core_reset_n;
  end

  always_ff @(posedge clk_core) begin
    link_rst_n   <= rst_n;
    hp_rst_n     <= rst_n;
    poison_rst_n <= rst_n;
  end

  // Synchronize the APB reset
  vcu_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (rst_apb_n),
    .q     (apb_sync)
  );

  assign apb_reset_n = test_mode ? rst_apb_n : apb_sync;

  // Register the test inputs and outputs
  always_ff @(posedge clk_core) begin
    test_mbist_q <= test_mbist;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      test_mbist_done <= 1'b0;
      test_mbist_fail <= 1'b0;
    end else begin
      test_mbist_done <= bist_done;
      test_mbist_fail <= bist_fail;
    end
  end

  // Scan chains are stitched by the flow
  assign test_so = 16'd0;

  // Link intake
  vcu_link_intake u_intake (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_se          (test_se),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_credit      (link_credit),
    .credit_start     (credit_start),
    .slot_want        (intake_slot_want),
    .slot_ok          (intake_slot_ok),
    .alloc_waiting    (alloc_waiting),
    .alloc_entry      (alloc_waiting_entry),
    .rsp_valid        (rsp_valid),
    .rsp_entry        (rsp_entry),
    .rsp_group        (rsp_group),
    .rsp_member       (rsp_member),
    .rsp_bit          (rsp_bit),
    .rsp_clear_group  (rsp_clear_group),
    .rsp_clear_member (rsp_clear_member),
    .rsp_payload      (rsp_payload),
    .fail_valid       (fail_valid),
    .fail_socket      (fail_socket),
    .viral_valid      (viral_valid),
    .viral_socket     (viral_socket),
    .link_bad         (link_bad),
    .busy             (intake_busy)
  );

  // Walk control
  vcu_walk_ctrl #(
    .WALK_LANES (WALK_LANES)
  ) u_walk (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .fail_valid       (fail_valid),
    .fail_socket      (fail_socket),
    .fail_set         (fail_set),
    .fail_clr         (fail_clr),
    .mask             (mask),
    .lane_mask        (lane_mask),
    .test_mbist       (test_mbist_q),
    .bist_start       (bist_start),
    .bist_background  (bist_background),
    .bist_running     (bist_running),
    .mbist_start      (mbist_start),
    .mbist_background (mbist_background),
    .lane_bist        (lane_bist),
    .dir_sweep_busy   (dir_sweep_busy),
    .trk_sweep_busy   (trk_sweep_busy),
    .dir_walk_read    (dir_walk_read),
    .trk_walk_read    (trk_walk_read),
    .walk_restart     (walk_restart),
    .init_start       (init_start),
    .init_busy        (init_busy),
    .walk_busy        (walk_busy),
    .bist_busy        (bist_busy),
    .hold             (hold),
    .credit_start     (credit_start),
    .sweep_done       (sweep_done),
    .sweep_cycles     (sweep_cycles)
  );

  // Directory lanes
  for (genvar i = 0; i < WALK_LANES; i++) begin : u_lane
    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    vcu_sram_256x64 u_bank (
      .clk   (clk_core),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );

    vcu_dir_lane u_ctrl (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_se      (test_se),
      .mask         (lane_mask[i]),
      .walk_restart (walk_restart),
      .init_start   (init_start),
      .sweep_busy   (dir_sweep_busy[i]),
      .walk_read    (dir_walk_read[i]),
      .home_load    (home_load[i]),
      .home_index   (home_index),
      .home_word    (home_word),
      .home_flip_a  (home_flip_a),
      .home_bit_a   (home_bit_a),
      .home_flip_b  (home_flip_b),
      .home_bit_b   (home_bit_b),
      .home_busy    (home_busy[i]),
      .hit_valid    (hit_valid[i]),
      .hit_data     (hit_data[i]),
      .hit_pop      (hit_pop[i]),
      .corr_event   (corr_event[i]),
      .uncorr_event (uncorr_event[i]),
      .uncorr_index (uncorr_index[i]),
      .mem_ce       (mem_ce),
      .mem_we       (mem_we),
      .mem_addr     (mem_addr),
      .mem_wdata    (mem_wdata),
      .mem_rdata    (mem_rdata),
      .bist_mode    (lane_bist[i]),
      .op_valid     (op_valid),
      .op_write     (op_write),
      .op_addr      (op_addr),
      .op_wdata     (op_wdata),
      .read_data    (dir_rdata[i]),
      .busy         (dir_busy[i])
    );
  end

  // Tracker lanes
  for (genvar i = 0; i < 2; i++) begin : u_trk
    logic        mem_ce;
    logic        mem_we;
    logic [6:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    vcu_sram_128x64 u_bank (
      .clk   (clk_core),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );

    vcu_trk_lane u_ctrl (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .test_se          (test_se),
      .mask             (mask),
      .walk_restart     (walk_restart),
      .init_start       (init_start),
      .sweep_busy       (trk_sweep_busy[i]),
      .walk_read        (trk_walk_read[i]),
      .alloc_valid      (alloc_valid[i]),
      .alloc_index      (alloc_index),
      .alloc_record     (alloc_record),
      .alloc_grant      (alloc_grant[i]),
      .slot_want        (trk_slot_want[i]),
      .slot_ok          (trk_slot_ok[i]),
      .map_valid        (map_walk_valid[i]),
      .map_index        (map_walk_index[i]),
      .map_group        (map_walk_group[i]),
      .map_member       (map_walk_member[i]),
      .map_clear_group  (map_clear_group[i]),
      .map_clear_member (map_clear_member[i]),
      .map_live         (map_walk_live[i]),
      .race_exclude     (walk_exclude[i]),
      .synth_valid      (walk_synth_valid[i]),
      .synth_index      (walk_synth_index[i]),
      .synth_sockets    (walk_synth_sockets[i]),
      .synth_txn        (walk_synth_txn[i]),
      .synth_requester  (walk_synth_requester[i]),
      .synth_addr       (walk_synth_addr[i]),
      .slot_release     (trk_release[i]),
      .mem_ce           (mem_ce),
      .mem_we           (mem_we),
      .mem_addr         (mem_addr),
      .mem_wdata        (mem_wdata),
      .mem_rdata        (mem_rdata),
      .bist_mode        (lane_bist[WALK_LANES + i]),
      .op_valid         (op_valid),
      .op_write         (op_write),
      .op_addr          (op_addr),
      .op_wdata         (op_wdata),
      .read_data        (trk_rdata[i])
    );
  end

  // Pending map
  vcu_pending_map u_map (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .clear             (init_start),
    .rsp_valid         (rsp_valid),
    .rsp_group         (rsp_group),
    .rsp_member        (rsp_member),
    .rsp_bit           (rsp_bit),
    .rsp_clear_group   (rsp_clear_group),
    .rsp_clear_member  (rsp_clear_member),
    .rsp_live          (rsp_live),
    .walk_valid        (map_walk_valid),
    .walk_group        (map_walk_group),
    .walk_member       (map_walk_member),
    .walk_clear_group  (map_clear_group),
    .walk_clear_member (map_clear_member),
    .walk_clear        (mask),
    .walk_live         (map_walk_live),
    .alloc_valid       (map_alloc_valid),
    .alloc_entry       (map_alloc_entry),
    .alloc_bits        (map_alloc_bits),
    .any_live          (any_live)
  );

  // Race window
  vcu_race_window u_race (
    .rsp_valid    (rsp_valid),
    .rsp_entry    (rsp_entry),
    .rsp_bit      (rsp_bit),
    .rsp_live     (rsp_live),
    .walk_valid   (map_walk_valid),
    .walk_index   (map_walk_index),
    .walk_exclude (walk_exclude),
    .rsp_forward  (rsp_forward),
    .rsp_drop     (rsp_drop)
  );

  // Home pipeline request
  vcu_hp_req #(
    .WALK_LANES (WALK_LANES)
  ) u_hp_req (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_se         (test_se),
    .hp_req_valid    (hp_req_valid),
    .hp_req_data     (hp_req_data),
    .hp_req_ready    (hp_req_ready),
    .hold            (hold),
    .mask            (mask),
    .inject_armed    (inject_armed),
    .inject_flip_a   (inject_flip_a),
    .inject_bit_a    (inject_bit_a),
    .inject_flip_b   (inject_flip_b),
    .inject_bit_b    (inject_bit_b),
    .inject_used     (inject_used),
    .home_busy       (home_busy),
    .home_load       (home_load),
    .home_index      (home_index),
    .home_word       (home_word),
    .home_flip_a     (home_flip_a),
    .home_bit_a      (home_bit_a),
    .home_flip_b     (home_flip_b),
    .home_bit_b      (home_bit_b),
    .alloc_valid     (alloc_valid),
    .alloc_index     (alloc_index),
    .alloc_record    (alloc_record),
    .alloc_grant     (alloc_grant),
    .map_valid       (map_alloc_valid),
    .map_entry       (map_alloc_entry),
    .map_bits        (map_alloc_bits),
    .synth_valid     (alloc_synth_valid),
    .synth_entry     (alloc_synth_entry),
    .synth_sockets   (alloc_synth_sockets),
    .synth_txn       (alloc_synth_txn),
    .synth_requester (alloc_synth_requester),
    .synth_addr      (alloc_synth_addr),
    .slot_release    (alloc_release),
    .waiting_valid   (alloc_waiting),
    .waiting_entry   (alloc_waiting_entry),
    .hp_bad          (hp_bad),
    .busy            (hp_busy)
  );

  // Response queue
  vcu_rsp_queue u_rsp (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_se          (test_se),
    .trk_slot_want    (trk_slot_want),
    .trk_slot_ok      (trk_slot_ok),
    .intake_slot_want (intake_slot_want),
    .intake_slot_ok   (intake_slot_ok),
    .trk_release      (trk_release),
    .alloc_release    (alloc_release),
    .fwd_present      (rsp_valid),
    .fwd_valid        (rsp_forward),
    .fwd_payload      (rsp_payload),
    .walk_valid       (walk_synth_valid),
    .walk_index       (walk_synth_index),
    .walk_sockets     (walk_synth_sockets),
    .walk_txn         (walk_synth_txn),
    .walk_requester   (walk_synth_requester),
    .walk_addr        (walk_synth_addr),
    .alloc_valid      (alloc_synth_valid),
    .alloc_entry      (alloc_synth_entry),
    .alloc_sockets    (alloc_synth_sockets),
    .alloc_txn        (alloc_synth_txn),
    .alloc_requester  (alloc_synth_requester),
    .alloc_addr       (alloc_synth_addr),
    .hp_rsp_valid     (hp_rsp_valid),
    .hp_rsp_data      (hp_rsp_data),
    .hp_rsp_ready     (hp_rsp_ready),
    .synth_count      (synth_count),
    .busy             (rsp_busy)
  );

  // Poison gather and queue
  vcu_poison_queue #(
    .WALK_LANES (WALK_LANES)
  ) u_poison (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_pop       (hit_pop),
    .poison_valid  (poison_valid),
    .poison_data   (poison_data),
    .poison_credit (poison_credit),
    .poison_sent   (poison_sent),
    .busy          (poison_busy)
  );

  // Viral flags
  vcu_viral u_viral (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .viral_valid   (viral_valid),
    .viral_socket  (viral_socket),
    .viral_clr     (viral_clr),
    .mask          (mask),
    .viral_active  (viral_active),
    .viral_sockets (viral_sockets),
    .viral_failed  (viral_failed)
  );

  // Collect ECC events; the lowest bank is logged when several fail at once
  always_comb begin
    corr_sum   = 4'd0;
    uncorr_sum = 4'd0;
    for (int lane = 0; lane < WALK_LANES; lane++) begin
      corr_sum   = corr_sum + 4'(corr_event[lane]);
      uncorr_sum = uncorr_sum + 4'(uncorr_event[lane]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      corr_count       <= 4'd0;
      uncorr_count     <= 4'd0;
      uncorr_valid     <= 1'b0;
      uncorr_bank      <= 3'd0;
      uncorr_log_index <= 8'd0;
      rsp_dropped      <= 1'b0;
      idle             <= 1'b0;
    end else begin
      corr_count   <= corr_sum;
      uncorr_count <= uncorr_sum;
      uncorr_valid <= (uncorr_event != '0);
      for (int lane = WALK_LANES - 1; lane >= 0; lane--) begin
        if (uncorr_event[lane]) begin
          uncorr_bank      <= 3'(lane);
          uncorr_log_index <= uncorr_index[lane];
        end
      end
      rsp_dropped  <= rsp_drop;
      idle         <= !init_busy && !walk_busy && !bist_busy && !any_live && !intake_busy
                   && !rsp_busy && !poison_busy && !hp_busy && (dir_busy == '0)
                   && (trk_sweep_busy == 2'b00);
    end
  end

  // APB slave and crossing
  vcu_apb u_apb (
    .clk_apb     (clk_apb),
    .apb_rst_n   (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .core_rst_n  (rst_n),
    .test_se     (test_se),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .acc_err     (acc_err)
  );

  // Register file
  vcu_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_se          (test_se),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .acc_err          (acc_err),
    .init_busy        (init_busy),
    .walk_busy        (walk_busy),
    .bist_busy        (bist_busy),
    .idle             (idle),
    .failed_mask      (mask),
    .viral_flags      (viral_sockets),
    .corr_count       (corr_count),
    .uncorr_count     (uncorr_count),
    .uncorr_valid     (uncorr_valid),
    .uncorr_bank      (uncorr_bank),
    .uncorr_index     (uncorr_log_index),
    .rsp_dropped      (rsp_dropped),
    .poison_sent      (poison_sent),
    .synth_count      (synth_count),
    .sweep_done       (sweep_done),
    .sweep_cycles     (sweep_cycles),
    .link_bad         (link_bad),
    .hp_bad           (hp_bad),
    .corr_seen        (corr_count != 4'd0),
    .fail_set         (fail_set),
    .fail_clr         (fail_clr),
    .viral_clr        (viral_clr),
    .inject_armed     (inject_armed),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_flip_a    (inject_flip_a),
    .inject_flip_b    (inject_flip_b),
    .inject_used      (inject_used),
    .bist_start       (bist_start),
    .bist_background  (bist_background),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_macros (bist_fail_macros)
  );

  // Memory BIST
  vcu_mbist #(
    .WALK_LANES (WALK_LANES)
  ) u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_se     (test_se),
    .start       (mbist_start),
    .background  (mbist_background),
    .running     (bist_running),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_macros (bist_fail_macros),
    .op_valid    (op_valid),
    .op_write    (op_write),
    .op_addr     (op_addr),
    .op_wdata    (op_wdata),
    .dir_rdata   (dir_rdata),
    .trk_rdata   (trk_rdata)
  );

endmodule
