// ----------------------------------------------------------------------
// teq_equalizer.sv
// Turbo equalizer pass over the four bursts
// ----------------------------------------------------------------------

module teq_equalizer #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          start,
  output logic          done,
  input  logic          qam32,
  input  logic [3:0]    dshift,
  input  logic [11:0]   k_len,
  input  logic [13:0]   rm_step,
  // sample buffer
  output logic          smp_ce,
  output logic [7:0]    smp_addr,
  input  logic [63:0]   smp_rdata,
  // a-priori memory
  output logic          apr_ce,
  output logic [7:0]    apr_addr,
  input  logic [127:0]  apr_rdata,
  // forward metrics memory
  output logic          fwd_ce,
  output logic          fwd_we,
  output logic [7:0]    fwd_addr,
  output logic [127:0]  fwd_wdata,
  input  logic [127:0]  fwd_rdata,
  // decoder input memories
  output logic          sys_ce,
  output logic          sys_we,
  output logic [7:0]    sys_addr,
  output logic [63:0]   sys_wdata,
  input  logic [63:0]   sys_rdata,
  output logic          par1_ce,
  output logic          par1_we,
  output logic [7:0]    par1_addr,
  output logic [63:0]   par1_wdata,
  input  logic [63:0]   par1_rdata,
  output logic          par2_ce,
  output logic          par2_we,
  output logic [7:0]    par2_addr,
  output logic [63:0]   par2_wdata,
  input  logic [63:0]   par2_rdata,
  // tail channel values
  output logic          tail_we,
  output logic [3:0]    tail_index,
  output logic [4:0]    tail_value
);

  localparam int SLOTS = (LANES % 8 == 0) ? LANES / 8 : (LANES + 6) / 8 + 1;

  // ====================================================================
  // Clock gates
  // ====================================================================

  logic busy;
  logic unit_enable;
  logic address_clk;
  logic isi_clk;
  logic lanes_clk;
  logic core_clk;

  assign unit_enable = busy | rst;

  teq_clock_gate u_cg_address (.clk(clk), .enable(unit_enable), .test_mode(test_mode), .gated_clk(address_clk));
  teq_clock_gate u_cg_isi     (.clk(clk), .enable(unit_enable), .test_mode(test_mode), .gated_clk(isi_clk));
  teq_clock_gate u_cg_lanes   (.clk(clk), .enable(unit_enable), .test_mode(test_mode), .gated_clk(lanes_clk));
  teq_clock_gate u_cg_core    (.clk(clk), .enable(unit_enable), .test_mode(test_mode), .gated_clk(core_clk));

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic                  pass_start;
  logic                  backward;
  logic [1:0]            burst;
  logic                  init_forward;
  logic                  init_backward;
  logic [1:0][6:0]       fetched;
  logic                  taps_ready;
  logic [1:0][6:0]       steps_issued;
  logic                  issue_valid;
  logic                  issue_half;
  logic                  issue_known;
  logic                  issue_first;
  logic                  issue_last;
  logic [4:0]            issue_label;
  logic [4:0]            issue_base;
  logic [2:0]            issue_offset;
  logic [2:0]            issue_slot;
  logic                  push_valid;
  logic                  push_first;
  logic [3:0]            queue_count;
  logic                  queue_idle;
  logic                  job_valid;
  logic                  job_half;
  logic [2:0]            job_state;
  logic [6:0]            job_center;
  logic [3:1][2:0]       job_slot;
  logic                  job_done;
  logic                  job_done_half;
  logic                  path_clear;
  logic                  path_update;
  logic                  path_half;
  logic                  load_valid;
  logic                  load_half;
  logic [6:0]            load_index;
  logic                  final_now;
  logic                  final_half;
  logic                  final_soon;
  logic                  final_soon_half;
  logic                  job_soon;
  logic                  job_soon_half;
  logic [1:0][23:0]      decision;
  logic                  stored_write;
  logic                  stored_half;
  logic [2:0]            stored_slot;
  logic [23:0]           stored_decision;
  logic                  read_valid;
  logic                  read_alpha;
  logic                  read_zero;
  logic                  read_half;
  logic [7:0]            read_address;
  logic [2:0]            read_slot;
  logic [1:0][7:0][50:0] ring;
  logic [5:0][9:0]       taps;
  logic [34:0]           step_apriori;

  teq_eq_ctrl #(.LANES(LANES)) u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .done           (done),
    .busy           (busy),
    .qam32          (qam32),
    .pass_start     (pass_start),
    .backward       (backward),
    .burst          (burst),
    .init_forward   (init_forward),
    .init_backward  (init_backward),
    .fetched        (fetched),
    .taps_ready     (taps_ready),
    .steps_issued   (steps_issued),
    .issue_valid    (issue_valid),
    .issue_half     (issue_half),
    .issue_known    (issue_known),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_label    (issue_label),
    .issue_base     (issue_base),
    .issue_offset   (issue_offset),
    .issue_slot     (issue_slot),
    .push_valid     (push_valid),
    .push_first     (push_first),
    .queue_count    (queue_count),
    .queue_idle     (queue_idle),
    .job_valid      (job_valid),
    .job_half       (job_half),
    .job_state      (job_state),
    .job_center     (job_center),
    .job_slot       (job_slot),
    .job_done       (job_done),
    .job_done_half  (job_done_half),
    .path_clear     (path_clear),
    .path_update    (path_update),
    .path_half      (path_half),
    .load_valid     (load_valid),
    .load_half      (load_half),
    .load_index     (load_index),
    .final_now      (final_now),
    .final_half     (final_half),
    .final_soon     (final_soon),
    .final_soon_half(final_soon_half),
    .job_soon       (job_soon),
    .job_soon_half  (job_soon_half),
    .stored_write   (stored_write),
    .stored_half    (stored_half),
    .read_valid     (read_valid),
    .read_alpha     (read_alpha),
    .read_zero      (read_zero),
    .read_half      (read_half),
    .read_address   (read_address),
    .read_slot      (read_slot)
  );

  // ====================================================================
  // Samples, taps and a-priori values
  // ====================================================================

  teq_eq_fetch u_fetch (
    .clk          (address_clk),
    .rst          (rst),
    .qam32        (qam32),
    .start        (pass_start),
    .backward     (backward),
    .burst        (burst),
    .steps_issued (steps_issued),
    .smp_ce       (smp_ce),
    .smp_addr     (smp_addr),
    .smp_rdata    (smp_rdata),
    .apr_ce       (apr_ce),
    .apr_addr     (apr_addr),
    .apr_rdata    (apr_rdata),
    .ring         (ring),
    .fetched      (fetched),
    .taps         (taps),
    .taps_ready   (taps_ready)
  );

  assign step_apriori = ring[issue_half][issue_slot][44:10];

  // ====================================================================
  // ISI, candidates, lanes and recursion
  // ====================================================================

  logic [7:0][17:0]       z_state;
  logic [SLOTS-1:0][19:0] reference;
  logic [SLOTS-1:0][9:0]  prior;
  logic [2:0]             lane_offset;
  logic                   tag_valid;
  logic                   tag_half;
  logic                   tag_known;
  logic                   tag_first;
  logic                   tag_last;
  logic [4:0]             tag_base;
  logic [2:0]             tag_offset;
  logic [LANES-1:0][10:0] metric;
  logic [34:0]            demap_apriori;
  logic                   demap_valid;
  logic [24:0]            demap_value;

  teq_isi u_isi (
    .clk             (isi_clk),
    .rst             (rst),
    .qam32           (qam32),
    .backward        (backward),
    .taps            (taps[5:1]),
    .ring            (ring),
    .job_valid       (job_valid),
    .job_half        (job_half),
    .job_state       (job_state),
    .job_center      (job_center),
    .job_slot        (job_slot),
    .job_done        (job_done),
    .job_done_half   (job_done_half),
    .job_soon        (job_soon),
    .job_soon_half   (job_soon_half),
    .path_clear      (path_clear),
    .path_update     (path_update),
    .path_half       (path_half),
    .decision        (decision),
    .stored_write    (stored_write),
    .stored_half     (stored_half),
    .stored_slot     (stored_slot),
    .stored_decision (stored_decision),
    .load_valid      (load_valid),
    .load_half       (load_half),
    .load_index      (load_index),
    .z_state         (z_state)
  );

  teq_eq_cand #(.SLOTS(SLOTS)) u_cand (
    .clk           (core_clk),
    .rst           (rst),
    .qam32         (qam32),
    .tap0          (taps[0]),
    .issue_valid   (issue_valid),
    .issue_half    (issue_half),
    .issue_known   (issue_known),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_label   (issue_label),
    .issue_base    (issue_base),
    .issue_offset  (issue_offset),
    .issue_apriori (step_apriori),
    .reference     (reference),
    .prior         (prior),
    .lane_offset   (lane_offset),
    .tag_valid     (tag_valid),
    .tag_half      (tag_half),
    .tag_known     (tag_known),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_base      (tag_base),
    .tag_offset    (tag_offset)
  );

  teq_lanes #(.LANES(LANES), .SLOTS(SLOTS)) u_lanes (
    .clk       (lanes_clk),
    .z_state   (z_state),
    .offset    (lane_offset),
    .reference (reference),
    .prior     (prior),
    .dshift    (dshift),
    .metric    (metric)
  );

  teq_eq_core #(.LANES(LANES), .SLOTS(SLOTS)) u_eq_core (
    .clk             (core_clk),
    .rst             (rst),
    .qam32           (qam32),
    .backward        (backward),
    .init_forward    (init_forward),
    .init_backward   (init_backward),
    .metric          (metric),
    .tag_valid       (tag_valid),
    .tag_half        (tag_half),
    .tag_known       (tag_known),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .tag_base        (tag_base),
    .tag_offset      (tag_offset),
    .final_now       (final_now),
    .final_half      (final_half),
    .final_soon      (final_soon),
    .final_soon_half (final_soon_half),
    .decision        (decision),
    .read_valid      (read_valid),
    .read_alpha      (read_alpha),
    .read_zero       (read_zero),
    .read_half       (read_half),
    .read_address    (read_address),
    .read_slot       (read_slot),
    .stored_write    (stored_write),
    .stored_half     (stored_half),
    .stored_slot     (stored_slot),
    .stored_decision (stored_decision),
    .fwd_ce          (fwd_ce),
    .fwd_we          (fwd_we),
    .fwd_addr        (fwd_addr),
    .fwd_wdata       (fwd_wdata),
    .fwd_rdata       (fwd_rdata),
    .demap_apriori   (demap_apriori),
    .demap_valid     (demap_valid),
    .demap_value     (demap_value)
  );

  // ====================================================================
  // Channel values into the decoder inputs
  // ====================================================================

  teq_eq_rmw u_rmw (
    .clk           (address_clk),
    .rst           (rst),
    .qam32         (qam32),
    .k_len         (k_len),
    .rm_step       (rm_step),
    .clear         (init_forward && burst == 2'd0),
    .push_valid    (push_valid),
    .push_half     (issue_half),
    .push_burst    (burst),
    .push_first    (push_first),
    .push_apriori  (step_apriori),
    .count         (queue_count),
    .idle          (queue_idle),
    .demap_apriori (demap_apriori),
    .demap_valid   (demap_valid),
    .demap_value   (demap_value),
    .sys_ce        (sys_ce),
    .sys_we        (sys_we),
    .sys_addr      (sys_addr),
    .sys_wdata     (sys_wdata),
    .sys_rdata     (sys_rdata),
    .par1_ce       (par1_ce),
    .par1_we       (par1_we),
    .par1_addr     (par1_addr),
    .par1_wdata    (par1_wdata),
    .par1_rdata    (par1_rdata),
    .par2_ce       (par2_ce),
    .par2_we       (par2_we),
    .par2_addr     (par2_addr),
    .par2_wdata    (par2_wdata),
    .par2_rdata    (par2_rdata),
    .tail_we       (tail_we),
    .tail_index    (tail_index),
    .tail_value    (tail_value)
  );

endmodule
