// ----------------------------------------------------------------------
// teq_isi.sv
// Soft symbols, survivor histories and per-state ISI
// ----------------------------------------------------------------------

module teq_isi (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      qam32,
  input  logic                      backward,
  input  logic [4:0][9:0]           taps,
  // position ring of each half: known, label, a-priori, sample
  input  logic [1:0][7:0][50:0]     ring,
  // one state of a job a cycle
  input  logic                      job_valid,
  input  logic                      job_half,
  input  logic [2:0]                job_state,
  input  logic [6:0]                job_center,
  input  logic [3:1][2:0]           job_slot,
  output logic                      job_done,
  output logic                      job_done_half,
  output logic                      job_soon,
  output logic                      job_soon_half,
  // forward survivors
  input  logic                      path_clear,
  input  logic                      path_update,
  input  logic                      path_half,
  input  logic [1:0][23:0]          decision,
  // backward decisions read from the forward metrics
  input  logic                      stored_write,
  input  logic                      stored_half,
  input  logic [2:0]                stored_slot,
  input  logic [23:0]               stored_decision,
  // z of a step, loaded one cycle after its issue
  input  logic                      load_valid,
  input  logic                      load_half,
  input  logic [6:0]                load_index,
  output logic [7:0][17:0]          z_state
);

  import teq_eq_pkg::*;

  logic [1:0][7:0][8:0]   path;
  logic [1:0][7:0][23:0]  stored;
  logic [1:0][7:0][23:0]  bank_r;
  logic [1:0][7:0][27:0]  bank_q;

  // ====================================================================
  // Survivor paths
  // ====================================================================

  always_ff @(posedge clk) begin
    if (path_clear) begin
      path <= '0;
    end else if (path_update) begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0] from;
        from = decision[path_half][3*s +: 3];
        path[path_half][s] <= {from, path[path_half][from][8:3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored_write)
      stored[stored_half][stored_slot] <= stored_decision;
  end

  // ====================================================================
  // I0: history subsets and position parameters
  // ====================================================================

  // the half is chosen first, so the wide selects below are eight-way
  logic [7:0][50:0]    job_ring;
  logic [7:0][23:0]    job_stored;
  logic [7:0][8:0]     job_path;

  assign job_ring   = ring[job_half];
  assign job_stored = stored[job_half];
  assign job_path   = path[job_half];

  logic [2:0]          i0_h1;
  logic [2:0]          i0_h2;
  logic [2:0]          i0_h3;
  logic [5:1][2:0]     i0_subset;
  logic [5:1][50:0]    i0_entry;
  logic [50:0]         i0_center;

  always_comb begin
    if (backward) begin
      i0_h1 = job_stored[job_slot[1]][3*job_state +: 3];
      i0_h2 = job_stored[job_slot[2]][3*i0_h1 +: 3];
      i0_h3 = job_stored[job_slot[3]][3*i0_h2 +: 3];
    end else begin
      i0_h1 = job_path[job_state][8:6];
      i0_h2 = job_path[job_state][5:3];
      i0_h3 = job_path[job_state][2:0];
    end
    i0_subset[1] = job_state;
    i0_subset[2] = job_state;
    i0_subset[3] = i0_h1;
    i0_subset[4] = i0_h2;
    i0_subset[5] = i0_h3;
    i0_center = job_ring[job_center[2:0]];
    for (int k = 1; k <= 5; k++) begin
      logic [2:0] slot;
      slot = backward ? 3'(job_center + 7'(k)) : 3'(job_center - 7'(k));
      i0_entry[k] = job_ring[slot];
    end
  end

  logic                i1_valid;
  logic                i1_half;
  logic [2:0]          i1_state;
  logic                i1_last;
  logic [9:0]          i1_sample;
  logic [5:1][4:0]     i1_label;
  logic [5:1][2:0]     i1_subset;
  logic [5:1]          i1_known;
  logic [5:1][3:0]     i1_weight;

  always_ff @(posedge clk) begin
    i1_valid  <= job_valid && !rst;
    i1_half   <= job_half;
    i1_state  <= job_state;
    i1_last   <= job_valid && job_state == 3'd7;
    i1_sample <= i0_center[9:0];
    for (int k = 1; k <= 5; k++) begin
      logic signed [6:0] a3;
      logic signed [6:0] a4;
      logic [6:0]        mag3;
      logic [6:0]        mag4;
      logic [3:0]        w3;
      logic [3:0]        w4;
      logic [1:0]        high;
      a3   = i0_entry[k][37:31];
      a4   = i0_entry[k][44:38];
      mag3 = a3[6] ? 7'(-a3) : a3;
      mag4 = a4[6] ? 7'(-a4) : a4;
      w3   = (mag3 >= 7'd4) ? 4'd8 : {mag3[2:0], 1'b0};
      w4   = (mag4 >= 7'd4) ? 4'd8 : {mag4[2:0], 1'b0};
      high = {qam32 & a4[6], a3[6]};
      i1_known[k]  <= i0_entry[k][50];
      i1_label[k]  <= i0_entry[k][50] ? i0_entry[k][49:45] : {high, i0_subset[k]};
      i1_subset[k] <= i0_subset[k];
      i1_weight[k] <= (qam32 && w4 < w3) ? w4 : w3;
    end
  end

  // ====================================================================
  // I1: points and subset means
  // ====================================================================

  logic                i2_valid;
  logic                i2_half;
  logic [2:0]          i2_state;
  logic                i2_last;
  logic [9:0]          i2_sample;
  logic [5:1][13:0]    i2_base;
  logic [5:1][13:0]    i2_spread;
  logic [5:1][3:0]     i2_weight;

  always_ff @(posedge clk) begin
    i2_valid  <= i1_valid && !rst;
    i2_half   <= i1_half;
    i2_state  <= i1_state;
    i2_last   <= i1_last;
    i2_sample <= i1_sample;
    for (int k = 1; k <= 5; k++) begin
      logic [7:0]        p;
      logic [9:0]        m;
      logic signed [6:0] p8_i;
      logic signed [6:0] p8_q;
      logic signed [6:0] m8_i;
      logic signed [6:0] m8_q;
      p    = point(qam32, i1_label[k]);
      m    = mean8(qam32, i1_subset[k]);
      p8_i = 7'(signed'(p[7:4])) <<< 3;
      p8_q = 7'(signed'(p[3:0])) <<< 3;
      m8_i = 7'(signed'(m[9:5]));
      m8_q = 7'(signed'(m[4:0]));
      // a known symbol is its point exactly, so its spread is zero
      if (i1_known[k]) begin
        i2_base[k]   <= {p8_i, p8_q};
        i2_spread[k] <= '0;
      end else begin
        i2_base[k]   <= {m8_i, m8_q};
        i2_spread[k] <= {7'(p8_i - m8_i), 7'(p8_q - m8_q)};
      end
      i2_weight[k] <= i1_weight[k];
    end
  end

  // ====================================================================
  // I2: soft symbols
  // ====================================================================

  logic                i3_valid;
  logic                i3_half;
  logic [2:0]          i3_state;
  logic                i3_last;
  logic [9:0]          i3_sample;
  logic [5:1][13:0]    i3_soft;

  always_ff @(posedge clk) begin
    i3_valid  <= i2_valid && !rst;
    i3_half   <= i2_half;
    i3_state  <= i2_state;
    i3_last   <= i2_last;
    i3_sample <= i2_sample;
    for (int k = 1; k <= 5; k++) begin
      logic signed [6:0]  base_i;
      logic signed [6:0]  base_q;
      logic signed [6:0]  spread_i;
      logic signed [6:0]  spread_q;
      logic signed [11:0] scaled_i;
      logic signed [11:0] scaled_q;
      base_i   = i2_base[k][13:7];
      base_q   = i2_base[k][6:0];
      spread_i = i2_spread[k][13:7];
      spread_q = i2_spread[k][6:0];
      scaled_i = 12'(spread_i) * 12'(signed'({1'b0, i2_weight[k]}));
      scaled_q = 12'(spread_q) * 12'(signed'({1'b0, i2_weight[k]}));
      i3_soft[k] <= {7'(base_i + 7'(scaled_i >>> 3)), 7'(base_q + 7'(scaled_q >>> 3))};
    end
  end

  // ====================================================================
  // I3: tap products
  // ====================================================================

  logic                i4_valid;
  logic                i4_half;
  logic [2:0]          i4_state;
  logic                i4_last;
  logic [9:0]          i4_sample;
  logic [5:1][23:0]    i4_product;

  always_ff @(posedge clk) begin
    i4_valid  <= i3_valid && !rst;
    i4_half   <= i3_half;
    i4_state  <= i3_state;
    i4_last   <= i3_last;
    i4_sample <= i3_sample;
    for (int k = 1; k <= 5; k++) begin
      logic signed [4:0]  tap_i;
      logic signed [4:0]  tap_q;
      logic signed [6:0]  soft_i;
      logic signed [6:0]  soft_q;
      logic signed [11:0] part_i;
      logic signed [11:0] part_q;
      tap_i  = taps[k-1][4:0];
      tap_q  = taps[k-1][9:5];
      soft_i = i3_soft[k][13:7];
      soft_q = i3_soft[k][6:0];
      part_i = 12'(tap_i) * 12'(soft_i) - 12'(tap_q) * 12'(soft_q);
      part_q = 12'(tap_i) * 12'(soft_q) + 12'(tap_q) * 12'(soft_i);
      i4_product[k] <= {part_i, part_q};
    end
  end

  // ====================================================================
  // I4: newest-tap term R and older-tap term Q into the bank
  // ====================================================================

  always_ff @(posedge clk) begin
    if (i4_valid) begin
      logic signed [4:0]  sample_i;
      logic signed [4:0]  sample_q;
      logic signed [13:0] older_i;
      logic signed [13:0] older_q;
      sample_i = i4_sample[4:0];
      sample_q = i4_sample[9:5];
      older_i = 14'(signed'(i4_product[2][23:12])) + 14'(signed'(i4_product[3][23:12]))
              + 14'(signed'(i4_product[4][23:12])) + 14'(signed'(i4_product[5][23:12]));
      older_q = 14'(signed'(i4_product[2][11:0])) + 14'(signed'(i4_product[3][11:0]))
              + 14'(signed'(i4_product[4][11:0])) + 14'(signed'(i4_product[5][11:0]));
      bank_r[i4_half][i4_state] <= {12'((12'(sample_i) <<< 3) - signed'(i4_product[1][23:12])),
                                    12'((12'(sample_q) <<< 3) - signed'(i4_product[1][11:0]))};
      bank_q[i4_half][i4_state] <= {older_i, older_q};
    end
  end

  // the bank is written at the end of this cycle, in time for a load in the next
  assign job_done      = i4_valid && i4_last;
  assign job_done_half = i4_half;
  assign job_soon      = i3_valid && i3_last;
  assign job_soon_half = i3_half;

  // ====================================================================
  // z of each state through its survivor
  // ====================================================================

  logic [7:0][23:0] load_r;
  logic [7:0][27:0] load_q;
  logic [23:0]      load_decision;

  assign load_r        = bank_r[load_half];
  assign load_q        = bank_q[load_half];
  assign load_decision = backward ? stored[load_half][load_index[2:0]] : decision[load_half];

  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0]         from;
        logic signed [14:0] difference_i;
        logic signed [14:0] difference_q;
        logic signed [14:0] quarter_i;
        logic signed [14:0] quarter_q;
        from = load_decision[3*s +: 3];
        difference_i = 15'(signed'(load_r[s][23:12])) - 15'(signed'(load_q[from][27:14]));
        difference_q = 15'(signed'(load_r[s][11:0])) - 15'(signed'(load_q[from][13:0]));
        quarter_i = difference_i >>> 2;
        quarter_q = difference_q >>> 2;
        z_state[s][17:9] <= (quarter_i > 15'sd255) ? 9'sd255 : (quarter_i < -15'sd256) ? -9'sd256 : quarter_i[8:0];
        z_state[s][8:0]  <= (quarter_q > 15'sd255) ? 9'sd255 : (quarter_q < -15'sd256) ? -9'sd256 : quarter_q[8:0];
      end
    end
  end

endmodule
