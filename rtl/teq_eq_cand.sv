// ----------------------------------------------------------------------
// teq_eq_cand.sv
// Candidate references and a-priori terms per slot
// ----------------------------------------------------------------------

module teq_eq_cand #(
  parameter int SLOTS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   qam32,
  input  logic [9:0]             tap0,
  // issue, one cycle of lane work
  input  logic                   issue_valid,
  input  logic                   issue_half,
  input  logic                   issue_known,
  input  logic                   issue_first,
  input  logic                   issue_last,
  input  logic [4:0]             issue_label,
  input  logic [4:0]             issue_base,
  input  logic [2:0]             issue_offset,
  input  logic [34:0]            issue_apriori,
  // slot values for the lanes
  output logic [SLOTS-1:0][19:0] reference,
  output logic [SLOTS-1:0][9:0]  prior,
  output logic [2:0]             lane_offset,
  // tag two cycles after issue
  output logic                   tag_valid,
  output logic                   tag_half,
  output logic                   tag_known,
  output logic                   tag_first,
  output logic                   tag_last,
  output logic [4:0]             tag_base,
  output logic [2:0]             tag_offset
);

  import teq_eq_pkg::*;

  logic [34:0]                held_apriori;
  logic [34:0]                apriori;
  logic [SLOTS-1:0][7:0]      slot_point;
  logic [SLOTS-1:0][8:0]      slot_low;
  logic [SLOTS-1:0][7:0]      slot_high;
  logic                       c1_valid;
  logic                       c1_half;
  logic                       c1_known;
  logic                       c1_first;
  logic                       c1_last;
  logic [4:0]                 c1_base;
  logic [2:0]                 c1_offset;

  // a-priori of the step, held from its first cycle
  assign apriori = issue_first ? issue_apriori : held_apriori;

  always_ff @(posedge clk) begin
    if (issue_valid && issue_first)
      held_apriori <= issue_apriori;
  end

  // labels, points and prior sums
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [4:0]      label;
    logic [4:0][6:0] term;
    logic [8:0]      low_sum;
    logic [7:0]      high_sum;

    assign label = issue_known ? issue_label : 5'(issue_base + 5'(slot));

    for (genvar k = 0; k < 5; k++) begin : g_bit
      logic signed [6:0] value;
      logic [6:0]        one_side;
      logic [6:0]        zero_side;
      assign value     = apriori[7*k +: 7];
      assign one_side  = value[6] ? 7'd0 : value;
      assign zero_side = value[6] ? 7'(-value) : 7'd0;
      assign term[k]   = label[k] ? one_side : zero_side;
    end

    assign low_sum  = 9'(term[0]) + 9'(term[1]) + 9'(term[2]);
    assign high_sum = 8'(term[3]) + (qam32 ? 8'(term[4]) : 8'd0);

    always_ff @(posedge clk) begin
      slot_point[slot] <= point(qam32, label);
      slot_low[slot]   <= issue_known ? 9'd0 : low_sum;
      slot_high[slot]  <= issue_known ? 8'd0 : high_sum;
    end
  end

  always_ff @(posedge clk) begin
    c1_valid  <= issue_valid && !rst;
    c1_half   <= issue_half;
    c1_known  <= issue_known;
    c1_first  <= issue_first;
    c1_last   <= issue_last;
    c1_base   <= issue_known ? issue_label : issue_base;
    c1_offset <= issue_offset;
  end

  // references 2 h0 p(c) and prior a(c)
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_reference
    logic signed [4:0] tap_i;
    logic signed [4:0] tap_q;
    logic signed [3:0] point_i;
    logic signed [3:0] point_q;
    logic signed [9:0] ref_i;
    logic signed [9:0] ref_q;

    assign tap_i   = tap0[4:0];
    assign tap_q   = tap0[9:5];
    assign point_i = slot_point[slot][7:4];
    assign point_q = slot_point[slot][3:0];
    assign ref_i   = 10'((10'(tap_i) * 10'(point_i) - 10'(tap_q) * 10'(point_q)) <<< 1);
    assign ref_q   = 10'((10'(tap_i) * 10'(point_q) + 10'(tap_q) * 10'(point_i)) <<< 1);

    always_ff @(posedge clk) begin
      reference[slot] <= {ref_i, ref_q};
      prior[slot]     <= 10'({slot_low[slot], 1'b0} + {slot_high[slot], 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    tag_valid   <= c1_valid && !rst;
    tag_half    <= c1_half;
    tag_known   <= c1_known;
    tag_first   <= c1_first;
    tag_last    <= c1_last;
    tag_base    <= c1_base;
    tag_offset  <= c1_offset;
    lane_offset <= c1_offset;
  end

endmodule
