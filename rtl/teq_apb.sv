// ----------------------------------------------------------------------------
// teq_apb.sv
// APB registers and core handshakes
// ----------------------------------------------------------------------------

module teq_apb #(
  parameter int LANES = 16
) (
  input  logic         pclk,
  input  logic         prst,
  input  logic         core_in_reset,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  output logic         access_req,
  output logic [1:0]   access_kind,
  output logic [7:0]   access_word,
  output logic [3:0]   access_macro,
  output logic [127:0] access_wdata,
  input  logic         access_ack,
  input  logic         access_err,
  input  logic [127:0] access_rdata,

  input  logic         config_req,
  input  logic [1:0]   config_set,
  output logic         config_ack,
  output logic [77:0]  config_data,

  input  logic         core_idle,
  input  logic         block_running,
  input  logic         block_waiting,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail_any,
  input  logic [11:0]  bist_fail,
  input  logic         block_done_toggle,
  input  logic         stream_error_toggle,
  output logic         stream_error_ack
);

  localparam logic [1:0] KIND_TABLE = 2'd1;
  localparam logic [1:0] KIND_MEM   = 2'd2;
  localparam logic [1:0] KIND_BIST  = 2'd3;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // These sample the bus at every edge and are read only after that, so they
  // take no reset. An access whose setup phase falls in the release of presetn
  // is then still seen.
  logic [11:2] addr_q;
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        irq_q;

  always_ff @(posedge pclk) begin
    addr_q   <= paddr[11:2];
    sel_q    <= psel;
    enable_q <= penable;
    write_q  <= pwrite;
    wdata_q  <= pwdata;
  end

  // reset gates
  assign pready = ready_q & ~prst;
  assign irq    = irq_q & ~prst;

  // ==========================================================================
  // Crossings from the core
  // ==========================================================================

  logic ack_sync;
  logic config_req_sync;
  logic idle_sync;
  logic running_sync;
  logic waiting_sync;
  logic bist_busy_sync;
  logic bist_done_sync;
  logic bist_fail_sync;
  logic done_toggle_sync;
  logic error_toggle_sync;

  teq_sync u_ack_sync          (.clk(pclk), .rst(prst), .data_in(access_ack),          .data_out(ack_sync));
  teq_sync u_config_req_sync   (.clk(pclk), .rst(prst), .data_in(config_req),          .data_out(config_req_sync));
  teq_sync u_idle_sync         (.clk(pclk), .rst(prst), .data_in(core_idle),           .data_out(idle_sync));
  teq_sync u_running_sync      (.clk(pclk), .rst(prst), .data_in(block_running),       .data_out(running_sync));
  teq_sync u_waiting_sync      (.clk(pclk), .rst(prst), .data_in(block_waiting),       .data_out(waiting_sync));
  teq_sync u_bist_busy_sync    (.clk(pclk), .rst(prst), .data_in(bist_busy),           .data_out(bist_busy_sync));
  teq_sync u_bist_done_sync    (.clk(pclk), .rst(prst), .data_in(bist_done),           .data_out(bist_done_sync));
  teq_sync u_bist_fail_sync    (.clk(pclk), .rst(prst), .data_in(bist_fail_any),       .data_out(bist_fail_sync));
  teq_sync u_done_toggle_sync  (.clk(pclk), .rst(prst), .data_in(block_done_toggle),   .data_out(done_toggle_sync));
  teq_sync u_error_toggle_sync (.clk(pclk), .rst(prst), .data_in(stream_error_toggle), .data_out(error_toggle_sync));

  // Synchronizers restart from 0 after presetn, and the core's toggles return
  // to 0 in a core reset. Events are ignored for three cycles after either, so
  // neither shows as an interrupt.
  logic [2:0] startup_history;
  logic [2:0] core_history;
  logic       startup_hold;
  logic       event_hold;
  logic       done_toggle_prev;
  logic       error_toggle_prev;
  logic       bist_done_prev;
  logic       bist_busy_prev;
  logic       block_done_event;
  logic       stream_error_event;
  logic       bist_done_event;
  logic       bist_end;

  always_ff @(posedge pclk) begin
    if (prst) begin
      startup_history   <= 3'b111;
      core_history      <= 3'b111;
      done_toggle_prev  <= 1'b0;
      error_toggle_prev <= 1'b0;
      bist_done_prev    <= 1'b0;
      bist_busy_prev    <= 1'b0;
    end else begin
      startup_history   <= {startup_history[1:0], 1'b0};
      core_history      <= {core_history[1:0], core_in_reset};
      done_toggle_prev  <= done_toggle_sync;
      error_toggle_prev <= error_toggle_sync;
      bist_done_prev    <= bist_done_sync;
      bist_busy_prev    <= bist_busy_sync;
    end
  end

  assign startup_hold       = |startup_history;
  assign event_hold         = startup_hold | core_in_reset | (|core_history);
  assign block_done_event   = (done_toggle_sync ^ done_toggle_prev) & ~event_hold;
  assign stream_error_event = (error_toggle_sync ^ error_toggle_prev) & ~event_hold;
  assign stream_error_ack   = error_toggle_prev;
  assign bist_done_event    = bist_done_sync & ~bist_done_prev & ~event_hold;

  // BIST end, also by a core reset, clears every loaded mark
  assign bist_end = bist_busy_prev & ~bist_busy_sync;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        responded;
  logic        access;
  logic        is_bist_start;
  logic        is_table_write;
  logic        is_mem_addr;
  logic        core_side;
  logic        local_done;
  logic        respond;
  logic        respond_err;
  logic [31:0] read_data;
  logic        set_select;
  logic [1:0]  set_index;
  logic [2:0]  set_field;

  assign access         = sel_q & enable_q & ~responded & ~ready_q;
  assign is_bist_start  = write_q && addr_q == 10'h004 && wdata_q[0];
  assign is_table_write = write_q && addr_q == 10'h00D;
  assign is_mem_addr    = write_q && addr_q == 10'h010;
  assign core_side      = is_bist_start | is_table_write | is_mem_addr;
  assign local_done     = access & ~core_side;

  assign set_select = addr_q[11:8] == 4'h1 && !addr_q[7] && addr_q[4:2] < 3'd6;
  assign set_index  = addr_q[6:5];
  assign set_field  = addr_q[4:2];

  always_ff @(posedge pclk) begin
    if (prst) begin
      responded <= 1'b0;
    end else if (respond) begin
      responded <= 1'b1;
    end else if (!enable_q) begin
      responded <= 1'b0;
    end
  end

  logic [2:0]   irq_status;
  logic [2:0]   irq_enable;
  logic [7:0]   table_addr;
  logic [127:0] table_data;
  logic [127:0] mem_data;
  logic [11:0]  bist_fail_q;
  logic [3:0]   set_valid;
  logic [3:0]   set_loaded;
  logic [1:0]   set_iterations [4];
  logic [3:0]   set_dshift [4];
  logic [11:0]  set_k [4];
  logic [7:0]   set_base [4];
  logic [13:0]  set_rate [4];
  logic [11:0]  set_jp1 [4];
  logic [11:0]  set_jp2 [4];
  logic [11:0]  set_jtail [4];
  logic         local_write;

  // ==========================================================================
  // Core-side access
  // ==========================================================================

  typedef enum logic {ACCESS_IDLE, ACCESS_WAIT} access_state_t;

  access_state_t access_state;
  logic core_respond;
  logic core_respond_err;

  always_ff @(posedge pclk) begin
    if (prst) begin
      access_state <= ACCESS_IDLE;
      access_req   <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access && core_side && !core_in_reset && !startup_hold && !ack_sync) begin
            access_req   <= 1'b1;
            access_state <= ACCESS_WAIT;
          end
        end
        default: begin
          if (core_in_reset || ack_sync) begin
            access_req   <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // held for the core while the request is up
  always_ff @(posedge pclk) begin
    if (access_state == ACCESS_IDLE && access && core_side) begin
      access_kind  <= is_table_write ? KIND_TABLE : (is_mem_addr ? KIND_MEM : KIND_BIST);
      access_word  <= is_mem_addr ? wdata_q[15:8] : table_addr;
      access_macro <= wdata_q[3:0];
      access_wdata <= table_data;
    end
  end

  always_comb begin
    core_respond     = 1'b0;
    core_respond_err = 1'b0;
    if (access_state == ACCESS_IDLE) begin
      if (access && core_side && core_in_reset) begin
        core_respond     = 1'b1;
        core_respond_err = 1'b1;
      end
    end else if (core_in_reset) begin
      core_respond     = 1'b1;
      core_respond_err = 1'b1;
    end else if (ack_sync) begin
      core_respond     = 1'b1;
      core_respond_err = access_err;
    end
  end

  logic access_ok;

  assign respond     = local_done | core_respond;
  assign respond_err = core_respond & core_respond_err;
  assign access_ok   = access_state == ACCESS_WAIT && !core_in_reset && ack_sync && !access_err;

  // ==========================================================================
  // Registers
  // ==========================================================================


  assign local_write = local_done & write_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status  <= 3'd0;
      irq_enable  <= 3'd0;
      table_addr  <= 8'd0;
      table_data  <= 128'd0;
      mem_data    <= 128'd0;
      bist_fail_q <= 12'd0;
      set_valid   <= 4'd0;
      set_loaded  <= 4'd0;
      for (int n = 0; n < 4; n++) begin
        set_iterations[n] <= 2'd3;
        set_dshift[n]     <= 4'd0;
        set_k[n]          <= 12'd0;
        set_base[n]       <= 8'd0;
        set_rate[n]       <= 14'd0;
        set_jp1[n]        <= 12'd0;
        set_jp2[n]        <= 12'd0;
        set_jtail[n]      <= 12'd0;
      end
    end else begin
      // interrupt status, set wins over clear
      if (local_write && addr_q == 10'h002) begin
        irq_status <= (irq_status & ~wdata_q[2:0]) | {stream_error_event, bist_done_event, block_done_event};
      end else begin
        irq_status <= irq_status | {stream_error_event, bist_done_event, block_done_event};
      end

      if (local_write && addr_q == 10'h003) begin
        irq_enable <= wdata_q[2:0];
      end

      if (local_write && addr_q == 10'h008) begin
        table_addr <= wdata_q[7:0];
      end else if (access_ok && access_kind == KIND_TABLE) begin
        table_addr <= table_addr + 8'd1;
      end

      if (local_write) begin
        case (addr_q)
          10'h009: table_data[31:0]   <= wdata_q;
          10'h00A: table_data[63:32]  <= wdata_q;
          10'h00B: table_data[95:64]  <= wdata_q;
          10'h00C: table_data[127:96] <= wdata_q;
          default: ;
        endcase
      end

      if (access_ok && access_kind == KIND_MEM) begin
        mem_data <= access_rdata;
      end

      if (bist_done_sync && !bist_done_prev) begin
        bist_fail_q <= bist_fail;
      end

      if (local_write && set_select) begin
        case (set_field)
          3'd0: begin
            set_valid[set_index]      <= wdata_q[0];
            set_loaded[set_index]     <= wdata_q[1];
            set_iterations[set_index] <= wdata_q[3:2];
            set_dshift[set_index]     <= wdata_q[7:4];
          end
          3'd1: begin
            set_k[set_index]    <= wdata_q[11:0];
            set_base[set_index] <= wdata_q[23:16];
          end
          3'd2: set_rate[set_index]  <= wdata_q[13:0];
          3'd3: set_jp1[set_index]   <= wdata_q[11:0];
          3'd4: set_jp2[set_index]   <= wdata_q[11:0];
          default: set_jtail[set_index] <= wdata_q[11:0];
        endcase
      end
      if (bist_end) begin
        set_loaded <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_data = 32'd0;
    case (addr_q)
      10'h000: read_data = {16'hC7E0, 8'd0, 8'(LANES)};
      10'h001: read_data = {25'd0, bist_fail_sync, bist_done_sync, bist_busy_sync,
                            waiting_sync, running_sync, idle_sync, core_in_reset};
      10'h002: read_data = {29'd0, irq_status};
      10'h003: read_data = {29'd0, irq_enable};
      10'h005: read_data = {20'd0, bist_fail_q};
      10'h008: read_data = {24'd0, table_addr};
      10'h009: read_data = table_data[31:0];
      10'h00A: read_data = table_data[63:32];
      10'h00B: read_data = table_data[95:64];
      10'h00C: read_data = table_data[127:96];
      10'h011: read_data = mem_data[31:0];
      10'h012: read_data = mem_data[63:32];
      10'h013: read_data = mem_data[95:64];
      10'h014: read_data = mem_data[127:96];
      default: begin
        if (set_select) begin
          case (set_field)
            3'd0: read_data = {24'd0, set_dshift[set_index], set_iterations[set_index],
                               set_loaded[set_index], set_valid[set_index]};
            3'd1: read_data = {8'd0, set_base[set_index], 4'd0, set_k[set_index]};
            3'd2: read_data = {18'd0, set_rate[set_index]};
            3'd3: read_data = {20'd0, set_jp1[set_index]};
            3'd4: read_data = {20'd0, set_jp2[set_index]};
            default: read_data = {20'd0, set_jtail[set_index]};
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      ready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      irq_q   <= 1'b0;
    end else begin
      ready_q <= respond;
      pslverr <= respond_err;
      irq_q   <= |(irq_status & irq_enable);
      if (local_done && !write_q) begin
        prdata <= read_data;
      end else if (respond) begin
        prdata <= 32'd0;
      end
    end
  end

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  // The snapshot takes no reset, so a presetn during the core's capture cannot
  // change it under the core.
  always_ff @(posedge pclk) begin
    if (config_req_sync && !config_ack) begin
      config_data <= {set_valid[config_set], set_loaded[config_set], set_iterations[config_set],
                      set_dshift[config_set], set_k[config_set], set_base[config_set],
                      set_rate[config_set], set_jp1[config_set], set_jp2[config_set],
                      set_jtail[config_set]};
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      config_ack <= 1'b0;
    end else if (config_req_sync && !config_ack) begin
      config_ack <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

endmodule
