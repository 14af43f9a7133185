// ----------------------------------------------------------------------------
// teq_dec_out.sv
// Decoded-bit stream output
// ----------------------------------------------------------------------------

module teq_dec_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic        push_first,
  input  logic        push_last,
  input  logic [31:0] push_data,
  output logic        space,

  output logic        dec_valid,
  output logic        dec_first,
  output logic        dec_last,
  output logic [31:0] dec_data,
  input  logic        dec_ready,

  output logic        last_taken
);

  // ==========================================================================
  // Two-word queue
  // ==========================================================================

  logic [33:0] entry [2];
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      space <= 1'b0;
    end else begin
      count <= count_next;
      space <= count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push) begin
      if (count_next == 2'd2) begin
        entry[1] <= {push_first, push_last, push_data};
      end else begin
        entry[0] <= {push_first, push_last, push_data};
      end
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // dec_ready is registered at the port, so a transfer shows one cycle
  // late, as offered & ready_seen. The word stays in the port register with
  // dec_valid high until then, and dec_valid is 0 in the cycle in which the
  // next word is loaded.
  logic offered;
  logic ready_seen;
  logic held;
  logic taken;

  assign taken = offered & ready_seen;
  assign pop   = (~held | taken) & (count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      offered    <= 1'b0;
      ready_seen <= 1'b0;
      held       <= 1'b0;
    end else begin
      offered    <= dec_valid;
      ready_seen <= dec_ready;
      if (~held | taken) begin
        held <= pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {dec_first, dec_last, dec_data} <= 34'd0;
    end else if (pop) begin
      {dec_first, dec_last, dec_data} <= entry[0];
    end
  end

  assign dec_valid  = held & ~taken & ~rst;
  assign last_taken = taken & dec_last;

endmodule
