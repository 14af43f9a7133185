// ----------------------------------------------------------------------------
// teq_sample_in.sv
// Sample stream input and buffer bookkeeping
// ----------------------------------------------------------------------------

module teq_sample_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [39:0] smp_data,
  output logic        smp_ready,

  output logic [1:0]  ram_ce,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,

  output logic [1:0]  buffer_full,
  output logic [1:0]  header_qam32,
  output logic [3:0]  header_set,
  output logic [15:0] header_tag,
  input  logic [1:0]  buffer_release,
  input  logic        hold,
  output logic        quiet,
  output logic        empty,
  output logic        stream_error_toggle,
  input  logic        stream_error_ack
);

  localparam int BLOCK_WORDS = 157;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        word_valid;
  logic        word_first;
  logic [39:0] word_data;
  logic        offered;
  logic        ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      offered    <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      offered    <= smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= smp_first;
    word_data  <= smp_data;
  end

  // The reset gate drops ready in the cycle in which rst_n falls.
  assign smp_ready = ready_q & ~rst;

  // ==========================================================================
  // Framing and buffer state
  // ==========================================================================

  logic       taken;
  logic       fill_active;
  logic       fill_buffer;
  logic [7:0] fill_count;
  logic [1:0] full;
  logic       fill_active_next;
  logic       fill_buffer_next;
  logic [7:0] fill_count_next;
  logic [1:0] full_next;
  logic       write;
  logic [7:0] write_addr;
  logic       header_write;
  logic       stream_error;
  logic       ready_next;

  assign taken = word_valid & offered;

  always_comb begin
    fill_active_next = fill_active;
    fill_buffer_next = fill_buffer;
    fill_count_next  = fill_count;
    full_next        = full & ~buffer_release;
    write            = 1'b0;
    write_addr       = fill_count;
    header_write     = 1'b0;
    stream_error     = 1'b0;

    if (taken) begin
      if (word_first) begin
        // ready guarantees a free buffer when no block is being filled
        stream_error     = fill_active;
        write            = 1'b1;
        write_addr       = 8'd0;
        header_write     = 1'b1;
        fill_active_next = 1'b1;
        fill_count_next  = 8'd1;
      end else if (fill_active) begin
        write           = 1'b1;
        fill_count_next = fill_count + 8'd1;
        if (fill_count == 8'(BLOCK_WORDS - 1)) begin
          fill_active_next       = 1'b0;
          fill_buffer_next       = ~fill_buffer;
          fill_count_next        = 8'd0;
          full_next[fill_buffer] = 1'b1;
        end
      end else begin
        stream_error = 1'b1;
      end
    end
  end

  // Ready is a register, so one more word can arrive after it falls. It rises
  // only with room for that word and the next.
  always_comb begin
    if (hold) begin
      ready_next = 1'b0;
    end else if (fill_active_next) begin
      if (!full_next[~fill_buffer_next]) begin
        ready_next = 1'b1;
      end else if (ready_q) begin
        ready_next = fill_count_next <= 8'(BLOCK_WORDS - 2);
      end else begin
        ready_next = fill_count_next <= 8'(BLOCK_WORDS - 1);
      end
    end else begin
      ready_next = !full_next[fill_buffer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active         <= 1'b0;
      fill_buffer         <= 1'b0;
      fill_count          <= 8'd0;
      full                <= 2'b00;
      ready_q             <= 1'b0;
    end else begin
      fill_active         <= fill_active_next;
      fill_buffer         <= fill_buffer_next;
      fill_count          <= fill_count_next;
      full                <= full_next;
      ready_q             <= ready_next;
    end
  end

  // ==========================================================================
  // Stream fault event
  // ==========================================================================

  // The toggle changes again only once pclk has returned its last value, so
  // two changes never meet in the synchronizer. Faults in the meantime are
  // kept in error_pending and sent as one further change.
  logic ack_sync;
  logic error_pending;

  teq_sync u_ack_sync (.clk(clk), .rst(rst), .data_in(stream_error_ack), .data_out(ack_sync));

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_error_toggle <= 1'b0;
      error_pending       <= 1'b0;
    end else if (stream_error_toggle == ack_sync) begin
      if (error_pending | stream_error) begin
        stream_error_toggle <= ~stream_error_toggle;
      end
      error_pending <= 1'b0;
    end else if (stream_error) begin
      error_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (header_write) begin
      header_qam32[fill_buffer]      <= word_data[0];
      // Constant offsets, because Verilator misreads the negative part-select Yosys writes for a variable-offset write
      for (int b = 0; b < 2; b++) begin
        if (fill_buffer == 1'(b)) begin
          header_set[2*b +: 2] <= word_data[2:1];
          header_tag[8*b +: 8] <= word_data[15:8];
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ram_ce[0]   = write & ~fill_buffer;
  assign ram_ce[1]   = write & fill_buffer;
  assign ram_addr    = write_addr;
  assign ram_wdata   = {24'd0, word_data};
  assign buffer_full = full;

  // No word is in the port register and none can arrive at the next edge.
  assign quiet = ~ready_q & ~offered;
  assign empty = quiet & ~fill_active & ~full[0] & ~full[1];

endmodule
