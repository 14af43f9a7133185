// ----------------------------------------------------------------------
// teq_eq_core.sv
// Add-compare-select, forward metrics and bit demapper
// ----------------------------------------------------------------------

module teq_eq_core #(
  parameter int LANES = 16,
  parameter int SLOTS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   qam32,
  input  logic                   backward,
  input  logic                   init_forward,
  input  logic                   init_backward,
  // lane results and the tag of their issue cycle, two cycles after issue
  input  logic [LANES-1:0][10:0] metric,
  input  logic                   tag_valid,
  input  logic                   tag_half,
  input  logic                   tag_known,
  input  logic                   tag_first,
  input  logic                   tag_last,
  input  logic [4:0]             tag_base,
  input  logic [2:0]             tag_offset,
  // step ends
  output logic                   final_now,
  output logic                   final_half,
  output logic                   final_soon,
  output logic                   final_soon_half,
  output logic [1:0][23:0]       decision,
  // backward reads of the forward metrics
  input  logic                   read_valid,
  input  logic                   read_alpha,
  input  logic                   read_zero,
  input  logic                   read_half,
  input  logic [7:0]             read_address,
  input  logic [2:0]             read_slot,
  output logic                   stored_write,
  output logic                   stored_half,
  output logic [2:0]             stored_slot,
  output logic [23:0]            stored_decision,
  // forward metrics memory
  output logic                   fwd_ce,
  output logic                   fwd_we,
  output logic [7:0]             fwd_addr,
  output logic [127:0]           fwd_wdata,
  input  logic [127:0]           fwd_rdata,
  // demapper
  input  logic [34:0]            demap_apriori,
  output logic                   demap_valid,
  output logic [24:0]            demap_value
);

  localparam int POSITIONS = 8 * SLOTS;
  localparam int PAIRS = (SLOTS + 1) / 2;

  // wrapped compare of 13-bit metrics
  function automatic logic wrapped_less(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] difference;
    difference = a - b;
    return difference[12];
  endfunction

  logic [1:0][7:0][12:0] alpha;
  logic [1:0][7:0][12:0] beta;
  logic [1:0][7:0][12:0] beta_norm;
  logic [1:0][12:0]      alpha_min;
  logic [1:0][7:0]       fwd_position;

  logic         read1_valid;
  logic         read1_alpha;
  logic         read1_zero;
  logic         read1_half;
  logic [2:0]   read1_slot;
  logic         read2_valid;
  logic         read2_alpha;
  logic         read2_zero;
  logic         read2_half;
  logic [2:0]   read2_slot;
  logic         word_valid;
  logic         word_alpha;
  logic         word_half;
  logic [2:0]   word_slot;
  logic [127:0] word;

  // ====================================================================
  // Tag delay to the lane outputs
  // ====================================================================

  typedef struct packed {
    logic       valid;
    logic       half;
    logic       known;
    logic       first;
    logic       last;
    logic [4:0] base;
    logic [2:0] offset;
  } tag_t;

  tag_t tag_in;
  tag_t t3;
  tag_t t4;
  tag_t t5;
  tag_t t6;
  tag_t t7;
  tag_t t8;
  tag_t t9;
  tag_t t10;
  tag_t t11;
  tag_t t12;

  assign tag_in = '{tag_valid, tag_half, tag_known, tag_first, tag_last, tag_base, tag_offset};

  always_ff @(posedge clk) begin
    t3  <= tag_in;
    t4  <= t3;
    t5  <= t4;
    t6  <= t5;
    t7  <= t6;
    t8  <= t7;
    t9  <= t8;
    t10 <= t9;
    t11 <= t10;
    t12 <= t11;
    // The gate closes once the reset ends, which may be two edges later, so
    // the valid bits are cleared by the reset itself and not by a flush.
    if (rst) begin
      t3.valid  <= 1'b0;
      t4.valid  <= 1'b0;
      t5.valid  <= 1'b0;
      t6.valid  <= 1'b0;
      t7.valid  <= 1'b0;
      t8.valid  <= 1'b0;
      t9.valid  <= 1'b0;
      t10.valid <= 1'b0;
      t11.valid <= 1'b0;
      t12.valid <= 1'b0;
    end
  end

  function automatic logic [4:0] slot_label(input tag_t tag, input int slot);
    return tag.known ? tag.base : 5'(tag.base + 5'(slot));
  endfunction

  function automatic logic slot_valid(input tag_t tag, input int slot, input logic wide);
    logic [5:0] label;
    label = 6'(tag.base) + 6'(slot);
    if (!tag.valid)
      return 1'b0;
    if (tag.known)
      return slot == 0;
    return label < (wide ? 6'd32 : 6'd16);
  endfunction

  // beta of each slot's subset, ready for R1
  logic [SLOTS-1:0][12:0] beta_slot;

  always_ff @(posedge clk) begin
    for (int o = 0; o < SLOTS; o++)
      beta_slot[o] <= beta[t5.half][3'(slot_label(t5, o))];
  end

  // ====================================================================
  // R1: lanes to positions, metrics plus alpha and beta
  // ====================================================================

  logic [POSITIONS-1:0][12:0] r1_alpha;
  logic [POSITIONS-1:0][12:0] r1_beta;
  logic [POSITIONS-1:0]       r1_valid;

  always_ff @(posedge clk) begin
    for (int v = 0; v < POSITIONS; v++) begin
      logic [10:0] branch;
      logic        covered;
      branch  = '0;
      covered = 1'b0;
      for (int o = 0; o < 8; o++) begin
        if (t6.offset == 3'(o) && v - o >= 0 && v - o < LANES) begin
          branch  = metric[v-o];
          covered = 1'b1;
        end
      end
      r1_alpha[v] <= 13'(branch) + alpha[t6.half][v % 8];
      r1_beta[v]  <= 13'(branch) + beta_slot[v / 8];
      r1_valid[v] <= covered && slot_valid(t6, v / 8, qam32);
    end
  end

  // ====================================================================
  // R2: first levels of the slot trees and the state trees
  // ====================================================================

  logic [SLOTS-1:0][1:0][12:0] r2_slot_value;
  logic [SLOTS-1:0][1:0][2:0]  r2_slot_state;
  logic [SLOTS-1:0][1:0]       r2_slot_valid;
  logic [7:0][PAIRS-1:0][12:0] r2_state_value;
  logic [7:0][PAIRS-1:0]       r2_state_valid;

  always_ff @(posedge clk) begin
    for (int o = 0; o < SLOTS; o++) begin
      for (int half = 0; half < 2; half++) begin
        logic [1:0][12:0] value;
        logic [1:0][2:0]  state;
        logic [1:0]       valid;
        for (int pair = 0; pair < 2; pair++) begin
          int left;
          int right;
          left  = 8 * o + 4 * half + 2 * pair;
          right = left + 1;
          if (r1_valid[right] && (!r1_valid[left] || wrapped_less(r1_alpha[right], r1_alpha[left]))) begin
            value[pair] = r1_alpha[right];
            state[pair] = 3'(right % 8);
          end else begin
            value[pair] = r1_alpha[left];
            state[pair] = 3'(left % 8);
          end
          valid[pair] = r1_valid[left] | r1_valid[right];
        end
        if (valid[1] && (!valid[0] || wrapped_less(value[1], value[0]))) begin
          r2_slot_value[o][half] <= value[1];
          r2_slot_state[o][half] <= state[1];
        end else begin
          r2_slot_value[o][half] <= value[0];
          r2_slot_state[o][half] <= state[0];
        end
        r2_slot_valid[o][half] <= valid[0] | valid[1];
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        int left;
        int right;
        left  = 8 * (2 * pair) + s;
        right = left + 8;
        if (right < POSITIONS) begin
          if (r1_valid[right] && (!r1_valid[left] || wrapped_less(r1_beta[right], r1_beta[left])))
            r2_state_value[s][pair] <= r1_beta[right];
          else
            r2_state_value[s][pair] <= r1_beta[left];
          r2_state_valid[s][pair] <= r1_valid[left] | r1_valid[right];
        end else begin
          r2_state_value[s][pair] <= r1_beta[left];
          r2_state_valid[s][pair] <= r1_valid[left];
        end
      end
    end
  end

  // ====================================================================
  // R3: slot minima and accumulation
  // ====================================================================

  logic [7:0][12:0]       acc_value;
  logic [7:0][2:0]        acc_state;
  logic [7:0]             acc_valid;
  logic [7:0][12:0]       acc_beta;
  logic [SLOTS-1:0][12:0] slot_value;
  logic [SLOTS-1:0]       slot_live;
  logic [SLOTS-1:0][12:0] slot_norm;

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0][12:0] value;
    logic [SLOTS-1:0][2:0]  state;
    logic [SLOTS-1:0]       valid;
    for (int o = 0; o < SLOTS; o++) begin
      if (r2_slot_valid[o][1] && (!r2_slot_valid[o][0] || wrapped_less(r2_slot_value[o][1], r2_slot_value[o][0]))) begin
        value[o] = r2_slot_value[o][1];
        state[o] = r2_slot_state[o][1];
      end else begin
        value[o] = r2_slot_value[o][0];
        state[o] = r2_slot_state[o][0];
      end
      valid[o] = r2_slot_valid[o][0] | r2_slot_valid[o][1];
      slot_value[o] <= value[o];
      slot_live[o]  <= valid[o] && !t8.known && backward;
      slot_norm[o]  <= beta_norm[t8.half][3'(slot_label(t8, o))];
    end

    // each subset takes at most one slot a cycle
    for (int t = 0; t < 8; t++) begin
      logic [12:0] new_value;
      logic [2:0]  new_state;
      logic        new_valid;
      logic        take;
      new_value = '0;
      new_state = '0;
      new_valid = 1'b0;
      for (int o = 0; o < SLOTS; o++) begin
        if (valid[o] && slot_label(t8, o) % 5'd8 == 5'(t)) begin
          new_value = value[o];
          new_state = state[o];
          new_valid = 1'b1;
        end
      end
      take = new_valid && (t8.first || !acc_valid[t] || wrapped_less(new_value, acc_value[t]) ||
                           (new_value == acc_value[t] && new_state < acc_state[t]));
      if (t8.valid) begin
        if (take) begin
          acc_value[t] <= new_value;
          acc_state[t] <= new_state;
        end
        acc_valid[t] <= new_valid | (acc_valid[t] & ~t8.first);
      end
    end

    for (int s = 0; s < 8; s++) begin
      logic [12:0] best;
      logic        live;
      best = r2_state_value[s][0];
      live = r2_state_valid[s][0];
      for (int pair = 1; pair < PAIRS; pair++) begin
        if (r2_state_valid[s][pair] && (!live || wrapped_less(r2_state_value[s][pair], best)))
          best = r2_state_value[s][pair];
        live = live | r2_state_valid[s][pair];
      end
      if (t8.valid && live && (t8.first || wrapped_less(best, acc_beta[s])))
        acc_beta[s] <= best;
    end
  end

  // ====================================================================
  // Step end: alpha, decisions and forward word, or beta
  // ====================================================================

  assign final_now       = t9.valid && t9.last;
  assign final_half      = t9.half;
  assign final_soon      = t8.valid && t8.last;
  assign final_soon_half = t8.half;

  always_ff @(posedge clk) begin
    if (init_forward) begin
      for (int s = 0; s < 8; s++) begin
        alpha[0][s] <= (s == 0) ? 13'd0 : 13'd2048;
        alpha[1][s] <= (s == 1) ? 13'd0 : 13'd2048;
      end
      decision        <= '0;
      fwd_position[0] <= 8'd0;
      fwd_position[1] <= 8'd82;
    end else if (final_now && !backward) begin
      logic [2:0] known_subset;
      known_subset = t9.base[2:0];
      for (int s = 0; s < 8; s++) begin
        if (t9.known) begin
          alpha[t9.half][s]            <= (3'(s) == known_subset) ? acc_value[known_subset] : acc_value[known_subset] + 13'd2048;
          decision[t9.half][3*s +: 3]  <= acc_state[known_subset];
        end else begin
          alpha[t9.half][s]            <= acc_value[s];
          decision[t9.half][3*s +: 3]  <= acc_state[s];
        end
      end
      fwd_position[t9.half] <= fwd_position[t9.half] + 8'd1;
    end else if (word_valid && word_alpha) begin
      for (int s = 0; s < 8; s++)
        alpha[word_half][s] <= word[13*s +: 13];
    end
  end

  always_ff @(posedge clk) begin
    if (init_backward) begin
      for (int s = 0; s < 8; s++) begin
        beta[0][s] <= (s == 1) ? 13'd0 : 13'd2048;
        beta[1][s] <= (s == 0) ? 13'd0 : 13'd2048;
      end
    end else if (final_now && backward) begin
      beta[t9.half] <= acc_beta;
    end
  end

  // ====================================================================
  // Forward metrics memory
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_ce    <= 1'b0;
      fwd_we    <= 1'b0;
    end else if (final_now && !backward) begin
      fwd_ce    <= 1'b1;
      fwd_we    <= 1'b1;
      fwd_addr  <= fwd_position[t9.half];
      for (int s = 0; s < 8; s++) begin
        fwd_wdata[13*s +: 13]     <= t9.known ? ((3'(s) == t9.base[2:0]) ? acc_value[t9.base[2:0]] : acc_value[t9.base[2:0]] + 13'd2048)
                                              : acc_value[s];
        fwd_wdata[104+3*s +: 3]   <= t9.known ? acc_state[t9.base[2:0]] : acc_state[s];
      end
    end else begin
      fwd_ce    <= read_valid && !read_zero;
      fwd_we    <= 1'b0;
      fwd_addr  <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    read1_valid <= read_valid && !rst;
    read1_alpha <= read_alpha;
    read1_zero  <= read_zero;
    read1_half  <= read_half;
    read1_slot  <= read_slot;
    read2_valid <= read1_valid && !rst;
    read2_alpha <= read1_alpha;
    read2_zero  <= read1_zero;
    read2_half  <= read1_half;
    read2_slot  <= read1_slot;
    word_valid  <= read2_valid && !rst;
    word_alpha  <= read2_alpha;
    word_half   <= read2_half;
    word_slot   <= read2_slot;
    word        <= read2_zero ? '0 : fwd_rdata;
  end

  assign stored_write    = word_valid && !word_alpha;
  assign stored_half     = word_half;
  assign stored_slot     = word_slot;
  assign stored_decision = word[127:104];

  // ====================================================================
  // Normalization of alpha and beta
  // ====================================================================

  function automatic logic [12:0] wrapped_min2(input logic [12:0] a, input logic [12:0] b);
    return wrapped_less(b, a) ? b : a;
  endfunction

  logic              alpha_norm1_valid;
  logic              alpha_norm1_half;
  logic [1:0][12:0]  alpha_norm1;
  logic              beta_norm1_valid;
  logic              beta_norm1_half;
  logic [1:0][12:0]  beta_norm1;
  logic              beta_norm2_valid;
  logic              beta_norm2_half;
  logic [12:0]       beta_norm2;

  always_ff @(posedge clk) begin
    alpha_norm1_valid <= word_valid && word_alpha && !rst;
    alpha_norm1_half  <= word_half;
    for (int pair = 0; pair < 2; pair++)
      alpha_norm1[pair] <= wrapped_min2(wrapped_min2(word[13*(4*pair) +: 13], word[13*(4*pair+1) +: 13]),
                                        wrapped_min2(word[13*(4*pair+2) +: 13], word[13*(4*pair+3) +: 13]));
    if (alpha_norm1_valid)
      alpha_min[alpha_norm1_half] <= wrapped_min2(alpha_norm1[0], alpha_norm1[1]);
  end

  always_ff @(posedge clk) begin
    beta_norm1_valid <= final_now && backward && !rst;
    beta_norm1_half  <= t9.half;
    for (int pair = 0; pair < 2; pair++)
      beta_norm1[pair] <= wrapped_min2(wrapped_min2(acc_beta[4*pair], acc_beta[4*pair+1]),
                                       wrapped_min2(acc_beta[4*pair+2], acc_beta[4*pair+3]));
    beta_norm2_valid <= beta_norm1_valid && !rst;
    beta_norm2_half  <= beta_norm1_half;
    beta_norm2       <= wrapped_min2(beta_norm1[0], beta_norm1[1]);
    if (init_backward) begin
      for (int s = 0; s < 8; s++) begin
        beta_norm[0][s] <= (s == 1) ? 13'd0 : 13'd2048;
        beta_norm[1][s] <= (s == 0) ? 13'd0 : 13'd2048;
      end
    end else if (beta_norm2_valid) begin
      for (int s = 0; s < 8; s++)
        beta_norm[beta_norm2_half][s] <= beta[beta_norm2_half][s] - beta_norm2;
    end
  end

  // ====================================================================
  // Demapper: per-bit minima of a' + BM + b'
  // ====================================================================

  logic [SLOTS-1:0][12:0] dm1_value;
  logic [SLOTS-1:0]       dm1_valid;

  always_ff @(posedge clk) begin
    for (int o = 0; o < SLOTS; o++) begin
      dm1_value[o] <= slot_value[o] - alpha_min[t9.half] + slot_norm[o];
      dm1_valid[o] <= slot_live[o];
    end
  end

  logic [4:0][1:0][PAIRS-1:0][12:0] dm2_value;
  logic [4:0][1:0][PAIRS-1:0]       dm2_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          logic [12:0] best;
          logic        live;
          best = '1;
          live = 1'b0;
          for (int o = 2 * pair; o < 2 * pair + 2 && o < SLOTS; o++) begin
            logic [4:0] label;
            label = slot_label(t10, o);
            if (dm1_valid[o] && label[k] == bit_value[0] && (!live || dm1_value[o] < best)) begin
              best = dm1_value[o];
              live = 1'b1;
            end
          end
          dm2_value[k][bit_value][pair] <= best;
          dm2_valid[k][bit_value][pair] <= live;
        end
      end
    end
  end

  logic [4:0][1:0][12:0] dm_acc;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        logic [12:0] best;
        logic        live;
        best = t11.first ? 13'h1fff : dm_acc[k][bit_value];
        live = 1'b0;
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (dm2_valid[k][bit_value][pair] && dm2_value[k][bit_value][pair] < best) begin
            best = dm2_value[k][bit_value][pair];
            live = 1'b1;
          end
        end
        if (t11.valid && (live || t11.first))
          dm_acc[k][bit_value] <= best;
      end
    end
  end

  always_ff @(posedge clk) begin
    demap_valid <= t12.valid && t12.last && !t12.known && backward && !rst;
    for (int k = 0; k < 5; k++) begin
      logic signed [13:0] difference;
      logic signed [13:0] extrinsic;
      logic signed [6:0]  limited;
      logic signed [6:0]  half_value;
      difference = 14'(dm_acc[k][1]) - 14'(dm_acc[k][0]) - (14'(signed'(demap_apriori[7*k +: 7])) <<< 1);
      extrinsic  = difference;
      limited    = (extrinsic > 14'sd63) ? 7'sd63 : (extrinsic < -14'sd64) ? -7'sd64 : extrinsic[6:0];
      half_value = limited >>> 1;
      demap_value[5*k +: 5] <= (half_value > 7'sd15) ? 5'sd15 : (half_value < -7'sd16) ? -5'sd16 : half_value[4:0];
    end
  end

endmodule
